// ============================================================================
// hoolock_pse.sv : SRv6 path selector, top level
// ============================================================================

module hoolock_pse
  import hoolock_pkg::*;
#(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  // core clock and reset
  input  logic              core_clk,
  input  logic              core_rst_n,

  // descriptor in
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  // feedback in
  input  logic              fb_valid,
  output logic              fb_ready,
  input  logic [FB_W-1:0]   fb_data,

  // selected path out
  output logic              sel_valid,
  input  logic              sel_ready,
  output logic [SEL_W-1:0]  sel_data,

  // register ring
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,

  // scan
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]        scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst;
  logic ring_rst;

  hoolock_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  hoolock_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // --------------------------------------------------------------------------
  // Core to ring signals
  // --------------------------------------------------------------------------
  logic [7:0]             cfg_def_weight;
  logic [7:0]             cfg_def_window;
  logic [15:0]            cfg_def_srtt;
  logic [7:0]             cfg_max_weight;
  logic [7:0]             cfg_max_window;
  logic [15:0]            cfg_probe_gap;
  logic                   cfg_loaded;
  logic                   cat_wr_valid;
  logic [CAT_BITS-1:0]    cat_wr_index;
  logic [CONT_W-1:0]      cat_wr_data;
  logic                   cat_wr_done;
  logic [COUNTERS*32-1:0] counters;
  logic                   core_running;

  // --------------------------------------------------------------------------
  // Core pipeline
  // --------------------------------------------------------------------------
  hoolock_core u_core (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .fb_valid       (fb_valid),
    .fb_ready       (fb_ready),
    .fb_data        (fb_data),
    .sel_valid      (sel_valid),
    .sel_ready      (sel_ready),
    .sel_data       (sel_data),
    .cfg_def_weight (cfg_def_weight),
    .cfg_def_window (cfg_def_window),
    .cfg_def_srtt   (cfg_def_srtt),
    .cfg_max_weight (cfg_max_weight),
    .cfg_max_window (cfg_max_window),
    .cfg_probe_gap  (cfg_probe_gap),
    .cfg_loaded     (cfg_loaded),
    .cat_wr_valid   (cat_wr_valid),
    .cat_wr_index   (cat_wr_index),
    .cat_wr_data    (cat_wr_data),
    .cat_wr_done    (cat_wr_done),
    .counters       (counters),
    .core_running   (core_running)
  );

  // --------------------------------------------------------------------------
  // Register ring and crossings
  // --------------------------------------------------------------------------
  hoolock_ring #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .scan_en        (scan_en),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cfg_def_weight (cfg_def_weight),
    .cfg_def_window (cfg_def_window),
    .cfg_def_srtt   (cfg_def_srtt),
    .cfg_max_weight (cfg_max_weight),
    .cfg_max_window (cfg_max_window),
    .cfg_probe_gap  (cfg_probe_gap),
    .cfg_loaded     (cfg_loaded),
    .cat_wr_valid   (cat_wr_valid),
    .cat_wr_index   (cat_wr_index),
    .cat_wr_data    (cat_wr_data),
    .cat_wr_done    (cat_wr_done),
    .counters       (counters),
    .core_running   (core_running)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, so the RTL ties the outputs low and
  // leaves scan_in unread.
  assign scan_out = '0;

endmodule
