// ============================================================================
// hoolock_handshake_source.sv : four-phase handshake, requesting side
// ============================================================================

module hoolock_handshake_source (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic ack_async,
  output logic req,
  output logic idle,
  output logic complete
);

  logic ack;
  logic settled;

  hoolock_sync u_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (ack_async),
    .sync_out (ack)
  );

  // The synchroniser output reads its reset value for one cycle after reset,
  // so a new request waits for settled to avoid starting under a stale ack.
  assign idle     = settled & ~req & ~ack;
  assign complete = req & ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
      req     <= 1'b0;
    end else begin
      settled <= 1'b1;
      if (start && idle) begin
        req <= 1'b1;
      end else if (complete) begin
        req <= 1'b0;
      end
    end
  end

endmodule
