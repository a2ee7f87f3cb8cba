// ============================================================================
// hoolock_input_queue.sv : merged descriptor and feedback queue
// ============================================================================

module hoolock_input_queue
  import hoolock_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              running,

  // Reserved descriptor bits and value[19:16] are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,
  input  logic              fb_valid,
  output logic              fb_ready,
  input  logic [FB_W-1:0]   fb_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic              head_valid,
  output logic              head_is_feedback,
  output logic [4:0]        head_set,
  output logic [91:0]       head_data,
  input  logic              pop
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  localparam int DEPTH   = 4;
  localparam int ENTRY_W = 98;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [1:0]         read_ptr;
  logic [1:0]         write_ptr;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic               ready;

  logic               push_feedback;
  logic               push_desc;
  logic [1:0]         desc_slot;
  logic [ENTRY_W-1:0] feedback_entry;
  logic [ENTRY_W-1:0] desc_entry;

  assign push_feedback  = fb_valid & ready;
  assign push_desc      = desc_valid & ready;
  assign desc_slot      = write_ptr + {1'b0, push_feedback};
  assign feedback_entry = {1'b1, fb_data[11:7], 32'd0, fb_data[59:0]};
  assign desc_entry     = {1'b0, desc_data[4:0], desc_data[91:0]};

  // Each entry keeps its set index beside the data, so the tag address
  // does not wait for the head's type.
  // Feedback first on a shared edge
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic load_feedback;
    logic load_desc;

    assign load_feedback = push_feedback && write_ptr == 2'(slot);
    assign load_desc     = push_desc && desc_slot == 2'(slot);

    hoolock_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_feedback | load_desc),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= load_feedback ? feedback_entry : desc_entry;
    end

    assign entry[slot] = value;
  end

  // ==========================================================================
  // Pointers and ready
  // ==========================================================================

  assign count_next = count + {2'd0, push_feedback} + {2'd0, push_desc} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
      ready     <= 1'b0;
    end else begin
      read_ptr  <= read_ptr + {1'b0, pop};
      write_ptr <= write_ptr + {1'b0, push_feedback} + {1'b0, push_desc};
      count     <= count_next;
      ready     <= running && count_next <= 3'd2;
    end
  end

  assign desc_ready       = ready;
  assign fb_ready         = ready;
  assign head_valid       = count != 3'd0;
  assign head_is_feedback = entry[read_ptr][ENTRY_W-1];
  assign head_set         = entry[read_ptr][96:92];
  assign head_data        = entry[read_ptr][91:0];

endmodule
