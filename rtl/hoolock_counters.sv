// ============================================================================
// hoolock_counters.sv : event counters of the core
// ============================================================================

module hoolock_counters
  import hoolock_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [COUNTERS-1:0]    event_valid,
  input  logic [7:0]             excess,
  output logic [COUNTERS*32-1:0] counters
);

  localparam int INFLIGHT_EXCESS = 6;

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;
    logic [31:0] step;

    // Reset opens the gate, since the reset is synchronous
    hoolock_clock_gate u_gate (
      .clk       (clk),
      .enable    (event_valid[n] | rst),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    if (n == INFLIGHT_EXCESS) begin : g_excess
      assign step = {24'd0, excess};
    end else begin : g_single
      assign step = 32'd1;
    end

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value <= value + step;
      end
    end

    assign counters[n*32 +: 32] = value;
  end

endmodule
