// ============================================================================
// hoolock_catalog_cdc.sv : catalog write from ring to core
// ============================================================================

module hoolock_catalog_cdc
  import hoolock_pkg::*;
(
  input  logic                  scan_en,

  // ring side
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  ring_start,
  input  logic [CAT_BITS-1:0]   ring_index,
  input  logic [CONT_W-1:0]     ring_data,
  output logic                  ring_busy,

  // core side
  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic                  cat_wr_valid,
  output logic [CAT_BITS-1:0]   cat_wr_index,
  output logic [CONT_W-1:0]     cat_wr_data,
  input  logic                  cat_wr_done
);

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  logic req;
  logic ack;
  logic idle;
  logic load;
  logic hold_clk;

  hoolock_handshake_source u_source (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .start     (ring_start),
    .ack_async (ack),
    .req       (req),
    .idle      (idle),
    .complete  ()
  );

  assign load      = ring_start & idle;
  assign ring_busy = ~idle;

  // Held entry
  hoolock_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cat_wr_index <= ring_index;
    cat_wr_data  <= ring_data;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  hoolock_handshake_sink u_sink (
    .clk       (core_clk),
    .rst       (core_rst),
    .req_async (req),
    .done      (cat_wr_done),
    .pending   (cat_wr_valid),
    .ack       (ack)
  );

endmodule
