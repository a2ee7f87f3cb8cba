// ============================================================================
// hoolock_snapshot_cdc.sv : counter snapshot from core to ring
// ============================================================================

module hoolock_snapshot_cdc
  import hoolock_pkg::*;
(
  input  logic                   scan_en,

  // ring side
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   ring_start,
  output logic                   ring_busy,
  output logic [COUNTERS*32-1:0] ring_counters,

  // core side
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic [COUNTERS*32-1:0] counters
);

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  logic                   req;
  logic                   ack;
  logic                   idle;
  logic                   complete;
  logic                   counter_clk;
  logic [COUNTERS*32-1:0] hold;

  hoolock_handshake_source u_source (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .start     (ring_start),
    .ack_async (ack),
    .req       (req),
    .idle      (idle),
    .complete  (complete)
  );

  assign ring_busy = ~idle;

  // Ring copy
  hoolock_clock_gate u_counter_gate (
    .clk       (ring_clk),
    .enable    (complete | ring_rst),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (ring_rst) begin
      ring_counters <= '0;
    end else begin
      ring_counters <= hold;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic take;
  logic hold_clk;

  hoolock_handshake_sink u_sink (
    .clk       (core_clk),
    .rst       (core_rst),
    .req_async (req),
    .done      (1'b1),
    .pending   (take),
    .ack       (ack)
  );

  // Held counters
  hoolock_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= counters;
  end

endmodule
