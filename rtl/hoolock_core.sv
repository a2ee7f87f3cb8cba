// ============================================================================
// hoolock_core.sv : core clock domain of the path selector
// ============================================================================

module hoolock_core
  import hoolock_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // descriptor, feedback and selected path
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_W-1:0]      desc_data,
  input  logic                   fb_valid,
  output logic                   fb_ready,
  input  logic [FB_W-1:0]        fb_data,
  output logic                   sel_valid,
  input  logic                   sel_ready,
  output logic [SEL_W-1:0]       sel_data,

  // configuration copy
  input  logic [7:0]             cfg_def_weight,
  input  logic [7:0]             cfg_def_window,
  input  logic [15:0]            cfg_def_srtt,
  input  logic [7:0]             cfg_max_weight,
  input  logic [7:0]             cfg_max_window,
  input  logic [15:0]            cfg_probe_gap,
  input  logic                   cfg_loaded,

  // catalog write
  input  logic                   cat_wr_valid,
  input  logic [CAT_BITS-1:0]    cat_wr_index,
  input  logic [CONT_W-1:0]      cat_wr_data,
  output logic                   cat_wr_done,

  output logic [COUNTERS*32-1:0] counters,
  output logic                   core_running
);

  // ==========================================================================
  // Input queue and stage A
  // ==========================================================================

  logic        head_valid;
  logic        head_is_feedback;
  logic [4:0]  head_set;
  logic [91:0] head_data;
  logic        pop;

  hoolock_input_queue u_input_queue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .running          (core_running),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .fb_valid         (fb_valid),
    .fb_ready         (fb_ready),
    .fb_data          (fb_data),
    .head_valid       (head_valid),
    .head_is_feedback (head_is_feedback),
    .head_set         (head_set),
    .head_data        (head_data),
    .pop              (pop)
  );

  logic                 cleared;
  logic                 fill_hold;
  logic                 credit_free;
  logic                 credit_take;
  logic                 credit_release;
  logic                 scan_due;
  logic                 scan_issue;
  logic [ROW_BITS-1:0]  scan_row;
  logic [PATH_BITS-1:0] scan_path;
  logic [15:0]          lfsr;
  logic                 lfsr_advance;

  logic                 a_valid;
  logic [1:0]           a_type;
  logic                 a_read_tags;
  logic [SET_BITS-1:0]  a_set;
  logic [WAY_BITS-1:0]  a_way;
  logic [PATH_BITS-1:0] a_path;
  logic [TAG_BITS-1:0]  a_tag;
  logic [4:0]           a_group;
  logic [19:0]          a_cookie;
  logic [15:0]          a_value;
  logic [7:0]           a_count;
  logic [1:0]           a_fb_kind;
  logic                 a_no_alloc;

  hoolock_arbiter u_arbiter (
    .clk              (clk),
    .rst              (rst),
    .cfg_loaded       (cfg_loaded),
    .cleared          (cleared),
    .core_running     (core_running),
    .head_valid       (head_valid),
    .head_is_feedback (head_is_feedback),
    .head_set         (head_set),
    .head_data        (head_data),
    .pop              (pop),
    .cat_wr_valid     (cat_wr_valid),
    .scan_due         (scan_due),
    .scan_row         (scan_row),
    .scan_path        (scan_path),
    .scan_issue       (scan_issue),
    .lfsr             (lfsr),
    .lfsr_advance     (lfsr_advance),
    .fill_hold        (fill_hold),
    .credit_free      (credit_free),
    .credit_take      (credit_take),
    .a_valid          (a_valid),
    .a_type           (a_type),
    .a_read_tags      (a_read_tags),
    .a_set            (a_set),
    .a_way            (a_way),
    .a_path           (a_path),
    .a_tag            (a_tag),
    .a_group          (a_group),
    .a_cookie         (a_cookie),
    .a_value          (a_value),
    .a_count          (a_count),
    .a_fb_kind        (a_fb_kind),
    .a_no_alloc       (a_no_alloc)
  );

  hoolock_lfsr u_lfsr (
    .clk     (clk),
    .rst     (rst),
    .advance (lfsr_advance),
    .value   (lfsr)
  );

  hoolock_scanner u_scanner (
    .clk       (clk),
    .rst       (rst),
    .running   (core_running),
    .probe_gap (cfg_probe_gap),
    .issue     (scan_issue),
    .due       (scan_due),
    .row       (scan_row),
    .path      (scan_path)
  );

  // ==========================================================================
  // Stage T
  // ==========================================================================

  logic                 t_valid;
  logic [1:0]           t_type;
  logic                 t_live;
  logic                 t_alloc;
  logic [ROW_BITS-1:0]  t_row;
  logic [PATH_BITS-1:0] t_path;
  logic [4:0]           t_group;
  logic [19:0]          t_cookie;
  logic [15:0]          t_value;
  logic [7:0]           t_count;
  logic [1:0]           t_fb_kind;
  logic                 count_miss;
  logic                 count_fill;
  logic                 count_fb_applied;
  logic                 count_fb_dropped;

  hoolock_tag_unit u_tag_unit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cleared          (cleared),
    .fill_hold        (fill_hold),
    .a_valid          (a_valid),
    .a_type           (a_type),
    .a_read_tags      (a_read_tags),
    .a_set            (a_set),
    .a_way            (a_way),
    .a_path           (a_path),
    .a_tag            (a_tag),
    .a_group          (a_group),
    .a_cookie         (a_cookie),
    .a_value          (a_value),
    .a_count          (a_count),
    .a_fb_kind        (a_fb_kind),
    .a_no_alloc       (a_no_alloc),
    .t_valid          (t_valid),
    .t_type           (t_type),
    .t_live           (t_live),
    .t_alloc          (t_alloc),
    .t_row            (t_row),
    .t_path           (t_path),
    .t_group          (t_group),
    .t_cookie         (t_cookie),
    .t_value          (t_value),
    .t_count          (t_count),
    .t_fb_kind        (t_fb_kind),
    .count_miss       (count_miss),
    .count_fill       (count_fill),
    .count_fb_applied (count_fb_applied),
    .count_fb_dropped (count_fb_dropped)
  );

  // ==========================================================================
  // Stages R to U
  // ==========================================================================

  logic                u_valid;
  logic                u_catalog_write;
  logic [1:0]          u_kind;
  logic [9:0]          u_handle;
  logic [19:0]         u_cookie;
  logic [CAT_BITS-1:0] u_cat_index;
  logic                u_read;
  logic                count_selection;
  logic                count_no_path;
  logic                count_excess;
  logic [7:0]          excess;
  logic                count_probe_sent;
  logic                count_probe_lost;

  hoolock_state_unit u_state_unit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_def_weight    (cfg_def_weight),
    .cfg_def_window    (cfg_def_window),
    .cfg_def_srtt      (cfg_def_srtt),
    .cfg_max_weight    (cfg_max_weight),
    .cfg_max_window    (cfg_max_window),
    .in_valid          (t_valid),
    .in_type           (t_type),
    .in_live           (t_live),
    .in_alloc          (t_alloc),
    .in_row            (t_row),
    .in_path           (t_path),
    .in_group          (t_group),
    .in_cookie         (t_cookie),
    .in_value          (t_value),
    .in_count          (t_count),
    .in_fb_kind        (t_fb_kind),
    .out_valid         (u_valid),
    .out_catalog_write (u_catalog_write),
    .out_kind          (u_kind),
    .out_handle        (u_handle),
    .out_cookie        (u_cookie),
    .out_cat_index     (u_cat_index),
    .out_read          (u_read),
    .credit_release    (credit_release),
    .count_selection   (count_selection),
    .count_no_path     (count_no_path),
    .count_excess      (count_excess),
    .excess            (excess),
    .count_probe_sent  (count_probe_sent),
    .count_probe_lost  (count_probe_lost)
  );

  // ==========================================================================
  // Stages C and O, output queue
  // ==========================================================================

  logic             push_valid;
  logic [SEL_W-1:0] push_data;

  hoolock_catalog_unit u_catalog_unit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (u_valid),
    .in_catalog_write (u_catalog_write),
    .in_kind          (u_kind),
    .in_handle        (u_handle),
    .in_cookie        (u_cookie),
    .in_cat_index     (u_cat_index),
    .in_read          (u_read),
    .cat_wr_index     (cat_wr_index),
    .cat_wr_data      (cat_wr_data),
    .cat_wr_done      (cat_wr_done),
    .push_valid       (push_valid),
    .push_data        (push_data)
  );

  hoolock_output_queue u_output_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .sel_valid      (sel_valid),
    .sel_ready      (sel_ready),
    .sel_data       (sel_data),
    .credit_take    (credit_take),
    .credit_release (credit_release),
    .credit_free    (credit_free)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  hoolock_counters u_counters (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .event_valid ({count_probe_lost, count_probe_sent, count_excess,
                   count_fb_dropped, count_fb_applied, count_fill,
                   count_miss, count_no_path, count_selection}),
    .excess      (excess),
    .counters    (counters)
  );

endmodule
