// ============================================================================
// hoolock_reset_sync.sv : raw reset to synchronous active-high reset
// ============================================================================

module hoolock_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // The raw reset is sampled like any asynchronous input, so every register
  // behind it sees a clean synchronous reset that lasts while rst_n is low.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= meta;
  end

endmodule
