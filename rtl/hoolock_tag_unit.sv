// ============================================================================
// hoolock_tag_unit.sv : tag lookup, victim choice, fill and table clear
// ============================================================================

module hoolock_tag_unit
  import hoolock_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 cleared,
  output logic                 fill_hold,

  // operation in A
  input  logic                 a_valid,
  input  logic [1:0]           a_type,
  input  logic                 a_read_tags,
  input  logic [SET_BITS-1:0]  a_set,
  input  logic [WAY_BITS-1:0]  a_way,
  input  logic [PATH_BITS-1:0] a_path,
  input  logic [TAG_BITS-1:0]  a_tag,
  input  logic [4:0]           a_group,
  input  logic [19:0]          a_cookie,
  input  logic [15:0]          a_value,
  input  logic [7:0]           a_count,
  input  logic [1:0]           a_fb_kind,
  input  logic                 a_no_alloc,

  // result of T
  output logic                 t_valid,
  output logic [1:0]           t_type,
  output logic                 t_live,
  output logic                 t_alloc,
  output logic [ROW_BITS-1:0]  t_row,
  output logic [PATH_BITS-1:0] t_path,
  output logic [4:0]           t_group,
  output logic [19:0]          t_cookie,
  output logic [15:0]          t_value,
  output logic [7:0]           t_count,
  output logic [1:0]           t_fb_kind,

  // counter events
  output logic                 count_miss,
  output logic                 count_fill,
  output logic                 count_fb_applied,
  output logic                 count_fb_dropped
);

  localparam logic [1:0] OP_DESC     = 2'd0;
  localparam logic [1:0] OP_FEEDBACK = 2'd1;
  localparam logic [1:0] OP_PROBE    = 2'd2;

  localparam int TAG_WORD_W = TAG_BITS + 1;

  // ==========================================================================
  // Table clear after reset
  // ==========================================================================

  logic                clearing;
  logic [SET_BITS-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared   <= 1'b0;
      clear_set <= '0;
    end else if (!cleared) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(SETS - 1)) begin
        cleared <= 1'b1;
      end
    end
  end

  assign clearing = ~rst & ~cleared;

  // ==========================================================================
  // T register
  // ==========================================================================

  logic                 op_clk;
  logic [SET_BITS-1:0]  op_set;
  logic [WAY_BITS-1:0]  op_way;
  logic [TAG_BITS-1:0]  op_tag;
  logic                 op_no_alloc;
  logic [19:0]          op_cookie;

  hoolock_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= a_valid;
    end
  end

  always_ff @(posedge op_clk) begin
    t_type      <= a_type;
    op_set      <= a_set;
    op_way      <= a_way;
    t_path      <= a_path;
    op_tag      <= a_tag;
    t_group     <= a_group;
    op_cookie   <= a_cookie;
    t_value     <= a_value;
    t_count     <= a_count;
    t_fb_kind   <= a_fb_kind;
    op_no_alloc <= a_no_alloc;
  end

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  logic [TAG_WORD_W-1:0] tag_word [WAYS];
  logic [WAYS-1:0]       fill_way;
  logic                  fill;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                  enable;
    logic                  write;
    logic [SET_BITS-1:0]   addr;
    logic [TAG_WORD_W-1:0] write_data;

    // A fill writes at the end of T, so nothing reads in that cycle.
    assign write      = clearing | fill_way[way];
    assign enable     = write | a_read_tags;
    assign addr       = fill ? op_set : (clearing ? clear_set : a_set);
    assign write_data = {fill, op_tag};

    hoolock_tag_ram u_tag (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .addr       (addr),
      .write_data (write_data),
      .read_data  (tag_word[way])
    );
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     way_hit;
  logic                hit;
  logic [WAY_BITS-1:0] hit_way;
  logic [WAY_BITS-1:0] tree_victim;
  logic [WAY_BITS-1:0] victim;
  logic                is_desc;
  logic                is_feedback;
  logic                is_probe;
  logic                check_match;
  logic                live;

  assign is_desc     = t_valid && t_type == OP_DESC;
  assign is_feedback = t_valid && t_type == OP_FEEDBACK;
  assign is_probe    = t_valid && t_type == OP_PROBE;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_valid[way] = tag_word[way][TAG_BITS];
    assign way_hit[way]   = way_valid[way] && tag_word[way][TAG_BITS-1:0] == op_tag;
  end

  assign hit = |way_hit;

  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = WAY_BITS'(way);
      end
    end
  end

  // Lowest invalid way first, then the tree
  always_comb begin
    victim = tree_victim;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_valid[way]) begin
        victim = WAY_BITS'(way);
      end
    end
  end

  assign fill      = is_desc & ~hit & ~op_no_alloc;
  assign fill_hold = fill;

  always_comb begin
    fill_way = '0;
    fill_way[victim] = fill;
  end

  // Probe returns carry only 20 tag bits
  always_comb begin
    if (t_fb_kind == FB_PROBE) begin
      check_match = tag_word[op_way][19:0] == op_tag[19:0];
    end else begin
      check_match = tag_word[op_way][23:0] == op_tag[23:0];
    end
  end

  always_comb begin
    live = 1'b0;
    if (is_desc) begin
      live = hit | ~op_no_alloc;
    end else if (is_feedback) begin
      live = way_valid[op_way] & check_match;
    end else if (is_probe) begin
      live = way_valid[op_way];
    end
  end

  // ==========================================================================
  // pLRU
  // ==========================================================================

  hoolock_plru u_plru (
    .clk        (clk),
    .rst        (rst),
    .set        (op_set),
    .touch      (is_desc & (hit | fill)),
    .touch_way  (hit ? hit_way : victim),
    .victim_way (tree_victim)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  assign t_live   = live;
  assign t_alloc  = fill;
  assign t_row    = {op_set, t_type == OP_DESC ? (hit ? hit_way : victim) : op_way};
  assign t_cookie = t_type == OP_PROBE ? tag_word[op_way][19:0] : op_cookie;

  assign count_miss       = is_desc & ~hit;
  assign count_fill       = fill;
  assign count_fb_applied = is_feedback & live;
  assign count_fb_dropped = is_feedback & ~live;

endmodule
