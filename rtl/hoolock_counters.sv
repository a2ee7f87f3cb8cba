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

  // Events are held one cycle before the adds to keep U's logic off the
  // counter paths. A snapshot is asynchronous, so the lag cannot be seen.
  logic [COUNTERS-1:0] event_held;
  logic [7:0]          excess_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_held <= '0;
    end else begin
      event_held <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    excess_held <= excess;
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;
    logic [31:0] step;

    // Reset opens the gate, since the reset is synchronous
    hoolock_clock_gate u_gate (
      .clk       (clk),
      .enable    (event_held[n] | rst),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    if (n == INFLIGHT_EXCESS) begin : g_excess
      assign step = {24'd0, excess_held};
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
