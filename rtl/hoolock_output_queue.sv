// ============================================================================
// hoolock_output_queue.sv : selected-path queue and its credits
// ============================================================================

module hoolock_output_queue
  import hoolock_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [SEL_W-1:0] push_data,

  output logic             sel_valid,
  input  logic             sel_ready,
  output logic [SEL_W-1:0] sel_data,

  input  logic             credit_take,
  input  logic             credit_release,
  output logic             credit_free
);

  // The output register is the sixteenth entry, so sel_data comes straight
  // from a flop.
  localparam int DEPTH      = 16;
  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int PTR_W      = 4;
  localparam int COUNT_W    = 5;

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic             out_clk;
  logic             out_valid;
  logic [SEL_W-1:0] out_data;
  logic             pop;
  logic             out_free;
  logic             load_from_fifo;
  logic             load_from_push;
  logic             fifo_empty;
  logic [SEL_W-1:0] fifo_head;

  assign pop            = out_valid & sel_ready;
  assign out_free       = ~out_valid | pop;
  assign load_from_fifo = out_free & ~fifo_empty;
  assign load_from_push = out_free & fifo_empty & push_valid;

  hoolock_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_from_fifo | load_from_push),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= ~fifo_empty | push_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= load_from_fifo ? fifo_head : push_data;
  end

  assign sel_valid = out_valid;
  assign sel_data  = out_data & {SEL_W{out_valid}};

  // ==========================================================================
  // FIFO behind it
  // ==========================================================================

  logic [SEL_W-1:0]   entry [FIFO_DEPTH];
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   fifo_count;
  logic               fifo_push;

  assign fifo_push  = push_valid & ~load_from_push;
  assign fifo_empty = fifo_count == '0;
  assign fifo_head  = entry[read_ptr];

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
    logic entry_clk;

    hoolock_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_push && write_ptr == PTR_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [SEL_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[slot] = value;
  end

  function automatic logic [PTR_W-1:0] next_slot(input logic [PTR_W-1:0] slot);
    return slot == PTR_W'(FIFO_DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      fifo_count <= '0;
    end else begin
      if (load_from_fifo) begin
        read_ptr <= next_slot(read_ptr);
      end
      if (fifo_push) begin
        write_ptr <= next_slot(write_ptr);
      end
      fifo_count <= fifo_count + PTR_W'(fifo_push) - PTR_W'(load_from_fifo);
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A credit is held from entry into the pipeline until the word leaves,
  // or until a probe visit finds nothing to send.
  // The three counts are formed from the register, and the late take and
  // pop only select one of them.
  logic [COUNT_W-1:0] credits_used;
  logic [COUNT_W-1:0] credits_more;
  logic [COUNT_W-1:0] credits_less;
  logic [COUNT_W-1:0] credits_less_two;
  logic [1:0]         credits_back;

  assign credits_more     = credits_used + 1'b1;
  assign credits_less     = credits_used - 1'b1;
  assign credits_less_two = credits_used - COUNT_W'(2);
  assign credits_back     = {1'b0, pop} + {1'b0, credit_release};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      case ({credit_take, credits_back})
        3'b100:  credits_used <= credits_more;
        3'b001:  credits_used <= credits_less;
        3'b010:  credits_used <= credits_less_two;
        3'b110:  credits_used <= credits_less;
        default: credits_used <= credits_used;
      endcase
    end
  end

  assign credit_free = credits_used < COUNT_W'(DEPTH);

endmodule
