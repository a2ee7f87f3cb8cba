// ============================================================================
// hoolock_config_cdc.sv : configuration copy from ring to core
// ============================================================================

module hoolock_config_cdc
  import hoolock_pkg::*;
(
  input  logic             scan_en,

  // ring side
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic [CFG_W-1:0] ring_config,
  input  logic             ring_config_write,
  output logic             ring_busy,

  // core side
  input  logic             core_clk,
  input  logic             core_rst,
  output logic [7:0]       cfg_def_weight,
  output logic [7:0]       cfg_def_window,
  output logic [15:0]      cfg_def_srtt,
  output logic [7:0]       cfg_max_weight,
  output logic [7:0]       cfg_max_window,
  output logic [15:0]      cfg_probe_gap,
  output logic             cfg_loaded
);

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  logic             req;
  logic             ack;
  logic             want;
  logic             want_sync;
  logic             pending;
  logic             idle;
  logic             start;
  logic             hold_clk;
  logic [CFG_W-1:0] hold;

  hoolock_sync u_want_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (want),
    .sync_out (want_sync)
  );

  hoolock_handshake_source u_source (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .start     (pending),
    .ack_async (ack),
    .req       (req),
    .idle      (idle),
    .complete  ()
  );

  assign start     = pending & idle;
  assign ring_busy = pending | ~idle;

  // Pending starts set, so every ring reset is followed by one copy. A write
  // during a copy sets it again and is carried by the next copy.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b1;
    end else begin
      pending <= (pending & ~start) | ring_config_write | want_sync;
    end
  end

  // Held copy
  hoolock_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= ring_config;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic take;
  logic config_clk;

  hoolock_handshake_sink u_sink (
    .clk       (core_clk),
    .rst       (core_rst),
    .req_async (req),
    .done      (1'b1),
    .pending   (take),
    .ack       (ack)
  );

  // Copy request after a core reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      want <= 1'b0;
    end else begin
      want <= ~cfg_loaded;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_loaded <= 1'b0;
    end else if (take) begin
      cfg_loaded <= 1'b1;
    end
  end

  // Core copy
  hoolock_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (take | core_rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      cfg_def_weight <= DEF_WEIGHT_RST;
      cfg_def_window <= DEF_WINDOW_RST;
      cfg_def_srtt   <= DEF_SRTT_RST;
      cfg_max_weight <= MAX_WEIGHT_RST;
      cfg_max_window <= MAX_WINDOW_RST;
      cfg_probe_gap  <= PROBE_GAP_RST;
    end else begin
      cfg_def_weight <= hold[7:0];
      cfg_def_window <= hold[15:8];
      cfg_def_srtt   <= hold[31:16];
      cfg_max_weight <= hold[39:32];
      cfg_max_window <= hold[47:40];
      cfg_probe_gap  <= hold[63:48];
    end
  end

endmodule
