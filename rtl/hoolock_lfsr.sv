// ============================================================================
// hoolock_lfsr.sv : draw source for the weighted pick
// ============================================================================

module hoolock_lfsr (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  output logic [15:0] value
);

  localparam logic [15:0] SEED = 16'hACE1;

  // x^16 + x^14 + x^13 + x^11 + 1, Fibonacci form
  always_ff @(posedge clk) begin
    if (rst) begin
      value <= SEED;
    end else if (advance) begin
      value <= {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    end
  end

endmodule
