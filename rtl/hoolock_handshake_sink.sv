// ============================================================================
// hoolock_handshake_sink.sv : four-phase handshake, acknowledging side
// ============================================================================

module hoolock_handshake_sink (
  input  logic clk,
  input  logic rst,
  input  logic req_async,
  input  logic done,
  output logic pending,
  output logic ack
);

  logic req;

  hoolock_sync u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (req_async),
    .sync_out (req)
  );

  assign pending = req & ~ack;

  // A done that arrives after the request has fallen belongs to a request
  // withdrawn by a reset of the other side, so it raises no acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req & (ack | done);
    end
  end

endmodule
