// ============================================================================
// hoolock_sync.sv : two-stage synchroniser for a level signal
// ============================================================================

module hoolock_sync (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  // The first stage has no reset and stays out of the scan chains.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= async_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_out <= 1'b0;
    end else begin
      sync_out <= meta;
    end
  end

endmodule
