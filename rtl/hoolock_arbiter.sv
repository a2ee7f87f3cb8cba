// ============================================================================
// hoolock_arbiter.sv : stage A operation select
// ============================================================================

module hoolock_arbiter
  import hoolock_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 cfg_loaded,
  input  logic                 cleared,
  output logic                 core_running,

  // sources
  input  logic                 head_valid,
  input  logic                 head_is_feedback,
  input  logic [SET_BITS-1:0]  head_set,
  input  logic [91:0]          head_data,
  output logic                 pop,
  input  logic                 cat_wr_valid,
  input  logic                 scan_due,
  input  logic [ROW_BITS-1:0]  scan_row,
  input  logic [PATH_BITS-1:0] scan_path,
  output logic                 scan_issue,
  input  logic [15:0]          lfsr,
  output logic                 lfsr_advance,

  // slot conditions
  input  logic                 fill_hold,
  input  logic                 credit_free,
  output logic                 credit_take,

  // operation entering T
  output logic                 a_valid,
  output logic [1:0]           a_type,
  output logic                 a_read_tags,
  output logic [SET_BITS-1:0]  a_set,
  output logic [WAY_BITS-1:0]  a_way,
  output logic [PATH_BITS-1:0] a_path,
  output logic [TAG_BITS-1:0]  a_tag,
  output logic [4:0]           a_group,
  output logic [19:0]          a_cookie,
  output logic [15:0]          a_value,
  output logic [7:0]           a_count,
  output logic [1:0]           a_fb_kind,
  output logic                 a_no_alloc
);

  localparam logic [1:0] OP_DESC     = 2'd0;
  localparam logic [1:0] OP_FEEDBACK = 2'd1;
  localparam logic [1:0] OP_PROBE    = 2'd2;
  localparam logic [1:0] OP_CATALOG  = 2'd3;

  localparam logic [6:0] CATALOG_PATIENCE = 7'd64;

  logic       running;
  logic       catalog_taken;
  logic [6:0] catalog_wait;
  logic       catalog_pending;
  logic       catalog_force;
  logic       queue_can_enter;
  logic       queue_choice;
  logic       queue_issue;
  logic       scan_choice;
  logic       catalog_issue;

  // ==========================================================================
  // Running state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= cleared & cfg_loaded;
    end
  end

  assign core_running = running;

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  // A catalog write is taken once for each rising request level.
  assign catalog_pending = cat_wr_valid & ~catalog_taken;
  assign catalog_force   = catalog_pending && catalog_wait == CATALOG_PATIENCE;

  assign queue_can_enter = running & head_valid & (head_is_feedback | credit_free);
  assign queue_choice    = queue_can_enter & ~catalog_force;
  assign scan_choice     = scan_due & credit_free & ~queue_can_enter & ~catalog_pending;
  assign queue_issue     = queue_choice & ~fill_hold;
  assign catalog_issue   = catalog_pending & ~fill_hold & (catalog_force | ~queue_can_enter);
  assign scan_issue      = scan_choice & ~fill_hold;

  assign pop          = queue_issue;
  assign lfsr_advance = queue_issue & ~head_is_feedback;
  assign credit_take  = (queue_issue & ~head_is_feedback) | scan_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      catalog_taken <= 1'b0;
      catalog_wait  <= '0;
    end else begin
      if (catalog_issue) begin
        catalog_taken <= 1'b1;
      end else if (!cat_wr_valid) begin
        catalog_taken <= 1'b0;
      end

      if (!catalog_pending || catalog_issue) begin
        catalog_wait <= '0;
      end else if (catalog_wait != CATALOG_PATIENCE) begin
        catalog_wait <= catalog_wait + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Operation fields
  // ==========================================================================

  // The fields follow the choice before the fill hold. Nothing is issued
  // during a hold and the fill addresses the tags itself, so the late tag
  // compare stays off the field muxes.

  assign a_valid     = queue_issue | catalog_issue | scan_issue;
  assign a_read_tags = queue_issue | scan_issue;

  always_comb begin
    a_type     = OP_CATALOG;
    a_set      = head_set;
    a_way      = head_data[6:5];
    a_path     = head_data[4:2];
    a_tag      = head_data[D_KEY_LSB+5 +: TAG_BITS];
    a_group    = head_data[D_GROUP_LSB +: 5];
    a_cookie   = head_data[D_COOKIE_LSB +: 20];
    a_value    = head_data[D_ENTROPY_LSB +: 16] ^ lfsr;
    a_count    = head_data[F_COUNT_LSB +: 8];
    a_fb_kind  = head_data[F_KIND_LSB +: 2];
    a_no_alloc = head_data[D_NOALLOC_BIT];

    if (queue_choice && !head_is_feedback) begin
      a_type = OP_DESC;
    end else if (queue_choice) begin
      a_type  = OP_FEEDBACK;
      a_tag   = {21'd0, head_data[F_CHECK_LSB +: 24]};
      a_value = head_data[F_VALUE_LSB +: 16];
    end else if (scan_choice) begin
      a_type = OP_PROBE;
      a_set  = scan_row[ROW_BITS-1:WAY_BITS];
      a_way  = scan_row[WAY_BITS-1:0];
      a_path = scan_path;
    end
  end

endmodule
