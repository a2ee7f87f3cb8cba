// ============================================================================
// hoolock_ring_node.sv : ring frame detection, forwarding and execution
// ============================================================================

module hoolock_ring_node
  import hoolock_pkg::*;
#(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  input  logic        clk,
  input  logic        rst,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // register access
  output logic [15:0] address,
  output logic [31:0] write_data,
  output logic        write_execute,
  input  logic [31:0] read_data,
  input  logic [7:0]  read_status,
  input  logic [7:0]  write_status
);

  localparam logic [3:0] LAST_BYTE = 4'd8;
  localparam logic [3:0] TOO_LONG  = 4'd9;

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  logic       last_valid;
  logic       start;
  logic       symbol_valid;
  logic [7:0] symbol;
  logic       framed;
  logic [3:0] position;

  // last_valid leaves reset high, so a node released in mid-frame waits for
  // an idle cycle before it takes a frame.
  assign start = ring_in_valid & ~last_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid   <= 1'b1;
      symbol_valid <= 1'b0;
      framed       <= 1'b0;
    end else begin
      last_valid   <= ring_in_valid;
      symbol_valid <= ring_in_valid;
      framed       <= ring_in_valid & (start | framed);
    end
  end

  always_ff @(posedge clk) begin
    symbol <= ring_in_data;
    if (start) begin
      position <= 4'd0;
    end else if (position != TOO_LONG) begin
      position <= position + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame fields
  // --------------------------------------------------------------------------
  logic ours;
  logic is_read;
  logic is_write;

  always_ff @(posedge clk) begin
    if (framed) begin
      case (position)
        4'd0: ours          <= (symbol == NODE_ID);
        4'd1: begin
          is_read  <= (symbol == RING_OP_READ);
          is_write <= (symbol == RING_OP_WRITE);
        end
        4'd2: address[15:8] <= symbol;
        4'd3: address[7:0]  <= symbol;
        4'd4: write_data    <= {write_data[23:0], symbol};
        4'd5: write_data    <= {write_data[23:0], symbol};
        4'd6: write_data    <= {write_data[23:0], symbol};
        4'd7: write_data    <= {write_data[23:0], symbol};
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------
  logic        access;
  logic        read_byte;
  logic        nine_bytes;
  logic [23:0] read_rest;

  // Only a run of exactly nine bytes ends with the ring idle while its status
  // byte is still in the node, which is what qualifies a write.
  assign access        = framed & ours & (is_read | is_write);
  assign read_byte     = access & is_read & (position >= 4'd4) & (position <= 4'd7);
  assign nine_bytes    = access & (position == LAST_BYTE) & ~ring_in_valid;
  assign write_execute = nine_bytes & is_write;

  // The read word is taken whole with its first byte, so all four bytes come
  // from one cycle.
  always_ff @(posedge clk) begin
    if (read_byte) begin
      if (position == 4'd4) begin
        read_rest <= read_data[23:0];
      end else begin
        read_rest <= {read_rest[15:0], 8'd0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_byte) begin
      ring_out_data <= (position == 4'd4) ? read_data[31:24] : read_rest[23:16];
    end else if (nine_bytes) begin
      ring_out_data <= is_read ? read_status : write_status;
    end else begin
      ring_out_data <= symbol;
    end
  end

endmodule
