--- a/rtl/hoolock_arbiter.sv
+++ b/rtl/hoolock_arbiter.sv
@@ -18,6 +18,8 @@
   input  logic [91:0]          head_data,
   output logic                 pop,
   input  logic                 cat_wr_valid,
+  input  logic                 path_read_valid,
+  input  logic [HANDLE_W-1:0]  path_read_handle,
   input  logic                 scan_due,
   input  logic [ROW_BITS-1:0]  scan_row,
   input  logic [PATH_BITS-1:0] scan_path,
@@ -43,7 +45,8 @@
   output logic [15:0]          a_value,
   output logic [7:0]           a_count,
   output logic [1:0]           a_fb_kind,
-  output logic                 a_no_alloc
+  output logic                 a_no_alloc,
+  output logic                 a_path_read
 );
 
   localparam logic [1:0] OP_DESC     = 2'd0;
@@ -52,6 +55,7 @@
   localparam logic [1:0] OP_CATALOG  = 2'd3;
 
   localparam logic [6:0] CATALOG_PATIENCE = 7'd64;
+  localparam logic [6:0] READ_PATIENCE    = 7'd64;
 
   logic       running;
   logic       catalog_taken;
@@ -63,6 +67,13 @@
   logic       queue_issue;
   logic       scan_choice;
   logic       catalog_issue;
+  logic       read_taken;
+  logic [6:0] read_wait;
+  logic       read_pending;
+  logic       read_force;
+  logic       read_claim;
+  logic       read_choice;
+  logic       read_issue;
 
   // ==========================================================================
   // Running state
@@ -86,11 +97,19 @@
   assign catalog_pending = cat_wr_valid & ~catalog_taken;
   assign catalog_force   = catalog_pending && catalog_wait == CATALOG_PATIENCE;
 
+  // A path read is taken only while running, because the table clear drives
+  // the tag address until then. A pending catalog write goes first.
+  assign read_pending    = running & path_read_valid & ~read_taken;
+  assign read_force      = read_pending && read_wait == READ_PATIENCE;
+  assign read_claim      = read_force & ~catalog_pending;
+
   assign queue_can_enter = running & head_valid & (head_is_feedback | credit_free);
-  assign queue_choice    = queue_can_enter & ~catalog_force;
-  assign scan_choice     = scan_due & credit_free & ~queue_can_enter & ~catalog_pending;
+  assign queue_choice    = queue_can_enter & ~catalog_force & ~read_claim;
+  assign read_choice     = read_pending & ~catalog_pending & (read_force | ~queue_can_enter);
+  assign scan_choice     = scan_due & credit_free & ~queue_can_enter & ~catalog_pending & ~read_pending;
   assign queue_issue     = queue_choice & ~fill_hold;
   assign catalog_issue   = catalog_pending & ~fill_hold & (catalog_force | ~queue_can_enter);
+  assign read_issue      = read_choice & ~fill_hold;
   assign scan_issue      = scan_choice & ~fill_hold;
 
   assign pop          = queue_issue;
@@ -116,6 +135,25 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      read_taken <= 1'b0;
+      read_wait  <= '0;
+    end else begin
+      if (read_issue) begin
+        read_taken <= 1'b1;
+      end else if (!path_read_valid) begin
+        read_taken <= 1'b0;
+      end
+
+      if (!read_pending || read_issue) begin
+        read_wait <= '0;
+      end else if (read_wait != READ_PATIENCE) begin
+        read_wait <= read_wait + 7'd1;
+      end
+    end
+  end
+
   // ==========================================================================
   // Operation fields
   // ==========================================================================
@@ -124,8 +162,9 @@
   // during a hold and the fill addresses the tags itself, so the late tag
   // compare stays off the field muxes.
 
-  assign a_valid     = queue_issue | catalog_issue | scan_issue;
-  assign a_read_tags = queue_issue | scan_issue;
+  assign a_valid     = queue_issue | catalog_issue | scan_issue | read_issue;
+  assign a_read_tags = queue_issue | scan_issue | read_issue;
+  assign a_path_read = read_issue;
 
   always_comb begin
     a_type     = OP_CATALOG;
@@ -146,6 +185,14 @@
       a_type  = OP_FEEDBACK;
       a_tag   = {21'd0, head_data[F_CHECK_LSB +: 24]};
       a_value = head_data[F_VALUE_LSB +: 16];
+    end else if (read_choice) begin
+      // A path read keeps the catalog type, which writes no state, and is
+      // marked by a_path_read. It takes the probe-return kind, whose update
+      // keeps the in-flight count that U returns.
+      a_set     = path_read_handle[PATH_BITS+WAY_BITS +: SET_BITS];
+      a_way     = path_read_handle[PATH_BITS +: WAY_BITS];
+      a_path    = path_read_handle[PATH_BITS-1:0];
+      a_fb_kind = FB_PROBE;
     end else if (scan_choice) begin
       a_type = OP_PROBE;
       a_set  = scan_row[ROW_BITS-1:WAY_BITS];
--- a/rtl/hoolock_core.sv
+++ b/rtl/hoolock_core.sv
@@ -35,6 +35,14 @@
   input  logic [CONT_W-1:0]      cat_wr_data,
   output logic                   cat_wr_done,
 
+  // path read
+  input  logic                   path_read_valid,
+  input  logic [HANDLE_W-1:0]    path_read_handle,
+  output logic                   path_tag_load,
+  output logic [PATH_TAG_W:0]    path_tag,
+  output logic                   path_word_load,
+  output logic [WORD_W-1:0]      path_word,
+
   output logic [COUNTERS*32-1:0] counters,
   output logic                   core_running
 );
@@ -92,6 +100,7 @@
   logic [7:0]           a_count;
   logic [1:0]           a_fb_kind;
   logic                 a_no_alloc;
+  logic                 a_path_read;
 
   hoolock_arbiter u_arbiter (
     .clk              (clk),
@@ -105,6 +114,8 @@
     .head_data        (head_data),
     .pop              (pop),
     .cat_wr_valid     (cat_wr_valid),
+    .path_read_valid  (path_read_valid),
+    .path_read_handle (path_read_handle),
     .scan_due         (scan_due),
     .scan_row         (scan_row),
     .scan_path        (scan_path),
@@ -126,7 +137,8 @@
     .a_value          (a_value),
     .a_count          (a_count),
     .a_fb_kind        (a_fb_kind),
-    .a_no_alloc       (a_no_alloc)
+    .a_no_alloc       (a_no_alloc),
+    .a_path_read      (a_path_read)
   );
 
   hoolock_lfsr u_lfsr (
@@ -162,11 +174,14 @@
   logic [15:0]          t_value;
   logic [7:0]           t_count;
   logic [1:0]           t_fb_kind;
+  logic                 t_path_read;
   logic                 count_miss;
   logic                 count_fill;
   logic                 count_fb_applied;
   logic                 count_fb_dropped;
 
+  assign path_tag_load = t_path_read;
+
   hoolock_tag_unit u_tag_unit (
     .clk              (clk),
     .rst              (rst),
@@ -186,6 +201,7 @@
     .a_count          (a_count),
     .a_fb_kind        (a_fb_kind),
     .a_no_alloc       (a_no_alloc),
+    .a_path_read      (a_path_read),
     .t_valid          (t_valid),
     .t_type           (t_type),
     .t_live           (t_live),
@@ -197,6 +213,8 @@
     .t_value          (t_value),
     .t_count          (t_count),
     .t_fb_kind        (t_fb_kind),
+    .t_path_read      (t_path_read),
+    .path_tag         (path_tag),
     .count_miss       (count_miss),
     .count_fill       (count_fill),
     .count_fb_applied (count_fb_applied),
@@ -241,6 +259,7 @@
     .in_value          (t_value),
     .in_count          (t_count),
     .in_fb_kind        (t_fb_kind),
+    .in_path_read      (t_path_read),
     .out_valid         (u_valid),
     .out_catalog_write (u_catalog_write),
     .out_kind          (u_kind),
@@ -249,6 +268,8 @@
     .out_cat_index     (u_cat_index),
     .out_read          (u_read),
     .credit_release    (credit_release),
+    .u_path_read       (path_word_load),
+    .path_word         (path_word),
     .count_selection   (count_selection),
     .count_no_path     (count_no_path),
     .count_excess      (count_excess),
--- /dev/null
+++ b/rtl/hoolock_path_read_cdc.sv
@@ -0,0 +1,134 @@
+// ============================================================================
+// hoolock_path_read_cdc.sv : path read handle to core, result to ring
+// ============================================================================
+
+module hoolock_path_read_cdc
+  import hoolock_pkg::*;
+(
+  input  logic                     scan_en,
+
+  // ring side
+  input  logic                     ring_clk,
+  input  logic                     ring_rst,
+  input  logic                     ring_start,
+  input  logic [HANDLE_W-1:0]      ring_write_handle,
+  output logic                     ring_busy,
+  output logic [HANDLE_W-1:0]      ring_handle,
+  output logic [PATH_RESULT_W-1:0] ring_result,
+
+  // core side
+  input  logic                     core_clk,
+  input  logic                     core_rst,
+  output logic                     path_read_valid,
+  output logic [HANDLE_W-1:0]      handle,
+  input  logic                     path_tag_load,
+  input  logic [PATH_TAG_W:0]      path_tag,
+  input  logic                     path_word_load,
+  input  logic [WORD_W-1:0]        path_word
+);
+
+  // --------------------------------------------------------------------------
+  // Ring side
+  // --------------------------------------------------------------------------
+  logic                     req;
+  logic                     ack;
+  logic                     idle;
+  logic                     complete;
+  logic                     load;
+  logic                     handle_clk;
+  logic                     handle_loaded;
+  logic                     result_clk;
+  logic [PATH_RESULT_W-1:0] hold;
+
+  hoolock_handshake_source u_source (
+    .clk       (ring_clk),
+    .rst       (ring_rst),
+    .start     (ring_start),
+    .ack_async (ack),
+    .req       (req),
+    .idle      (idle),
+    .complete  (complete)
+  );
+
+  assign load      = ring_start & idle;
+  assign ring_busy = ~idle;
+
+  // Held handle
+  hoolock_clock_gate u_handle_gate (
+    .clk       (ring_clk),
+    .enable    (load),
+    .scan_en   (scan_en),
+    .gated_clk (handle_clk)
+  );
+
+  always_ff @(posedge handle_clk) begin
+    handle <= ring_write_handle;
+  end
+
+  // The held handle has no reset, so PATH_HANDLE reads as zero after a ring
+  // reset until the next accepted write.
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      handle_loaded <= 1'b0;
+    end else begin
+      handle_loaded <= handle_loaded | load;
+    end
+  end
+
+  assign ring_handle = handle & {HANDLE_W{handle_loaded}};
+
+  // Ring copy
+  hoolock_clock_gate u_result_gate (
+    .clk       (ring_clk),
+    .enable    (complete | ring_rst),
+    .scan_en   (scan_en),
+    .gated_clk (result_clk)
+  );
+
+  always_ff @(posedge result_clk) begin
+    if (ring_rst) begin
+      ring_result <= '0;
+    end else begin
+      ring_result <= hold;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Core side
+  // --------------------------------------------------------------------------
+  logic tag_clk;
+  logic word_clk;
+
+  hoolock_handshake_sink u_sink (
+    .clk       (core_clk),
+    .rst       (core_rst),
+    .req_async (req),
+    .done      (path_word_load),
+    .pending   (path_read_valid),
+    .ack       (ack)
+  );
+
+  // Held result, tag part from T and word part from U
+  hoolock_clock_gate u_tag_gate (
+    .clk       (core_clk),
+    .enable    (path_tag_load),
+    .scan_en   (scan_en),
+    .gated_clk (tag_clk)
+  );
+
+  hoolock_clock_gate u_word_gate (
+    .clk       (core_clk),
+    .enable    (path_word_load),
+    .scan_en   (scan_en),
+    .gated_clk (word_clk)
+  );
+
+  always_ff @(posedge tag_clk) begin
+    hold[PATH_RESULT_W-1:WORD_W] <= path_tag;
+  end
+
+  always_ff @(posedge word_clk) begin
+    hold[WORD_W-1:0] <= path_word;
+  end
+
+endmodule
--- a/rtl/hoolock_pkg.sv
+++ b/rtl/hoolock_pkg.sv
@@ -96,6 +96,10 @@
   localparam logic [15:0] REG_CAT_DATA0   = 16'h0030;  // 0x30 to 0x33, data[31:0] first
   localparam logic [15:0] REG_CAT_INDEX   = 16'h0034;
   localparam logic [15:0] REG_COUNTER0    = 16'h0040;  // 0x40 to 0x48
+  localparam logic [15:0] REG_PATH_HANDLE = 16'h0050;
+  localparam logic [15:0] REG_PATH_WORD0  = 16'h0051;
+  localparam logic [15:0] REG_PATH_WORD1  = 16'h0052;
+  localparam logic [15:0] REG_PATH_TAG    = 16'h0053;
 
   localparam logic [31:0] ID_VALUE        = 32'h484F_4C4B;
 
@@ -109,4 +113,9 @@
   localparam int COUNTERS  = 9;
   localparam int CFG_W     = 8 + 8 + 16 + 8 + 8 + 16;
 
+  // Path read result: word, stored tag bits 23:0, tag valid
+  localparam int HANDLE_W      = ROW_BITS + PATH_BITS;
+  localparam int PATH_TAG_W    = 24;
+  localparam int PATH_RESULT_W = WORD_W + PATH_TAG_W + 1;
+
 endpackage
--- a/rtl/hoolock_pse.sv
+++ b/rtl/hoolock_pse.sv
@@ -76,36 +76,48 @@
   logic                   cat_wr_done;
   logic [COUNTERS*32-1:0] counters;
   logic                   core_running;
+  logic                   path_read_valid;
+  logic [HANDLE_W-1:0]    path_read_handle;
+  logic                   path_tag_load;
+  logic [PATH_TAG_W:0]    path_tag;
+  logic                   path_word_load;
+  logic [WORD_W-1:0]      path_word;
 
   // --------------------------------------------------------------------------
   // Core pipeline
   // --------------------------------------------------------------------------
   hoolock_core u_core (
-    .clk            (core_clk),
-    .rst            (core_rst),
-    .scan_en        (scan_en),
-    .desc_valid     (desc_valid),
-    .desc_ready     (desc_ready),
-    .desc_data      (desc_data),
-    .fb_valid       (fb_valid),
-    .fb_ready       (fb_ready),
-    .fb_data        (fb_data),
-    .sel_valid      (sel_valid),
-    .sel_ready      (sel_ready),
-    .sel_data       (sel_data),
-    .cfg_def_weight (cfg_def_weight),
-    .cfg_def_window (cfg_def_window),
-    .cfg_def_srtt   (cfg_def_srtt),
-    .cfg_max_weight (cfg_max_weight),
-    .cfg_max_window (cfg_max_window),
-    .cfg_probe_gap  (cfg_probe_gap),
-    .cfg_loaded     (cfg_loaded),
-    .cat_wr_valid   (cat_wr_valid),
-    .cat_wr_index   (cat_wr_index),
-    .cat_wr_data    (cat_wr_data),
-    .cat_wr_done    (cat_wr_done),
-    .counters       (counters),
-    .core_running   (core_running)
+    .clk              (core_clk),
+    .rst              (core_rst),
+    .scan_en          (scan_en),
+    .desc_valid       (desc_valid),
+    .desc_ready       (desc_ready),
+    .desc_data        (desc_data),
+    .fb_valid         (fb_valid),
+    .fb_ready         (fb_ready),
+    .fb_data          (fb_data),
+    .sel_valid        (sel_valid),
+    .sel_ready        (sel_ready),
+    .sel_data         (sel_data),
+    .cfg_def_weight   (cfg_def_weight),
+    .cfg_def_window   (cfg_def_window),
+    .cfg_def_srtt     (cfg_def_srtt),
+    .cfg_max_weight   (cfg_max_weight),
+    .cfg_max_window   (cfg_max_window),
+    .cfg_probe_gap    (cfg_probe_gap),
+    .cfg_loaded       (cfg_loaded),
+    .cat_wr_valid     (cat_wr_valid),
+    .cat_wr_index     (cat_wr_index),
+    .cat_wr_data      (cat_wr_data),
+    .cat_wr_done      (cat_wr_done),
+    .counters         (counters),
+    .core_running     (core_running),
+    .path_read_valid  (path_read_valid),
+    .path_read_handle (path_read_handle),
+    .path_tag_load    (path_tag_load),
+    .path_tag         (path_tag),
+    .path_word_load   (path_word_load),
+    .path_word        (path_word)
   );
 
   // --------------------------------------------------------------------------
@@ -114,28 +126,34 @@
   hoolock_ring #(
     .NODE_ID (NODE_ID)
   ) u_ring (
-    .scan_en        (scan_en),
-    .ring_clk       (ring_clk),
-    .ring_rst       (ring_rst),
-    .ring_in_valid  (ring_in_valid),
-    .ring_in_data   (ring_in_data),
-    .ring_out_valid (ring_out_valid),
-    .ring_out_data  (ring_out_data),
-    .core_clk       (core_clk),
-    .core_rst       (core_rst),
-    .cfg_def_weight (cfg_def_weight),
-    .cfg_def_window (cfg_def_window),
-    .cfg_def_srtt   (cfg_def_srtt),
-    .cfg_max_weight (cfg_max_weight),
-    .cfg_max_window (cfg_max_window),
-    .cfg_probe_gap  (cfg_probe_gap),
-    .cfg_loaded     (cfg_loaded),
-    .cat_wr_valid   (cat_wr_valid),
-    .cat_wr_index   (cat_wr_index),
-    .cat_wr_data    (cat_wr_data),
-    .cat_wr_done    (cat_wr_done),
-    .counters       (counters),
-    .core_running   (core_running)
+    .scan_en          (scan_en),
+    .ring_clk         (ring_clk),
+    .ring_rst         (ring_rst),
+    .ring_in_valid    (ring_in_valid),
+    .ring_in_data     (ring_in_data),
+    .ring_out_valid   (ring_out_valid),
+    .ring_out_data    (ring_out_data),
+    .core_clk         (core_clk),
+    .core_rst         (core_rst),
+    .cfg_def_weight   (cfg_def_weight),
+    .cfg_def_window   (cfg_def_window),
+    .cfg_def_srtt     (cfg_def_srtt),
+    .cfg_max_weight   (cfg_max_weight),
+    .cfg_max_window   (cfg_max_window),
+    .cfg_probe_gap    (cfg_probe_gap),
+    .cfg_loaded       (cfg_loaded),
+    .cat_wr_valid     (cat_wr_valid),
+    .cat_wr_index     (cat_wr_index),
+    .cat_wr_data      (cat_wr_data),
+    .cat_wr_done      (cat_wr_done),
+    .counters         (counters),
+    .core_running     (core_running),
+    .path_read_valid  (path_read_valid),
+    .path_read_handle (path_read_handle),
+    .path_tag_load    (path_tag_load),
+    .path_tag         (path_tag),
+    .path_word_load   (path_word_load),
+    .path_word        (path_word)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/hoolock_ring.sv
+++ b/rtl/hoolock_ring.sv
@@ -32,7 +32,13 @@
   output logic [CONT_W-1:0]      cat_wr_data,
   input  logic                   cat_wr_done,
   input  logic [COUNTERS*32-1:0] counters,
-  input  logic                   core_running
+  input  logic                   core_running,
+  output logic                   path_read_valid,
+  output logic [HANDLE_W-1:0]    path_read_handle,
+  input  logic                   path_tag_load,
+  input  logic [PATH_TAG_W:0]    path_tag,
+  input  logic                   path_word_load,
+  input  logic [WORD_W-1:0]      path_word
 );
 
   // --------------------------------------------------------------------------
@@ -54,6 +60,11 @@
   logic                   catalog_start;
   logic [CONT_W-1:0]      catalog_data;
   logic                   snapshot_start;
+  logic                   path_busy;
+  logic                   path_start;
+  logic [HANDLE_W-1:0]    path_handle;
+  logic [WORD_W-1:0]      path_result_word;
+  logic [PATH_TAG_W:0]    path_result_tag;
 
   hoolock_ring_node #(
     .NODE_ID (NODE_ID)
@@ -93,12 +104,17 @@
     .config_busy    (config_busy),
     .catalog_busy   (catalog_busy),
     .snapshot_busy  (snapshot_busy),
+    .path_busy      (path_busy),
     .counters       (ring_counters),
+    .path_handle    (path_handle),
+    .path_word      (path_result_word),
+    .path_tag       (path_result_tag),
     .config_value   (config_value),
     .config_write   (config_write),
     .catalog_start  (catalog_start),
     .catalog_data   (catalog_data),
-    .snapshot_start (snapshot_start)
+    .snapshot_start (snapshot_start),
+    .path_start     (path_start)
   );
 
   // --------------------------------------------------------------------------
@@ -152,4 +168,23 @@
     .counters      (counters)
   );
 
+  hoolock_path_read_cdc u_path_read_cdc (
+    .scan_en           (scan_en),
+    .ring_clk          (ring_clk),
+    .ring_rst          (ring_rst),
+    .ring_start        (path_start),
+    .ring_write_handle (write_data[HANDLE_W-1:0]),
+    .ring_busy         (path_busy),
+    .ring_handle       (path_handle),
+    .ring_result       ({path_result_tag, path_result_word}),
+    .core_clk          (core_clk),
+    .core_rst          (core_rst),
+    .path_read_valid   (path_read_valid),
+    .handle            (path_read_handle),
+    .path_tag_load     (path_tag_load),
+    .path_tag          (path_tag),
+    .path_word_load    (path_word_load),
+    .path_word         (path_word)
+  );
+
 endmodule
--- a/rtl/hoolock_ring_regs.sv
+++ b/rtl/hoolock_ring_regs.sv
@@ -22,14 +22,19 @@
   input  logic                   config_busy,
   input  logic                   catalog_busy,
   input  logic                   snapshot_busy,
+  input  logic                   path_busy,
   input  logic [COUNTERS*32-1:0] counters,
+  input  logic [HANDLE_W-1:0]    path_handle,
+  input  logic [WORD_W-1:0]      path_word,
+  input  logic [PATH_TAG_W:0]    path_tag,
 
   // transfer starts
   output logic [CFG_W-1:0]       config_value,
   output logic                   config_write,
   output logic                   catalog_start,
   output logic [CONT_W-1:0]      catalog_data,
-  output logic                   snapshot_start
+  output logic                   snapshot_start,
+  output logic                   path_start
 );
 
   // --------------------------------------------------------------------------
@@ -40,8 +45,11 @@
   logic hit_cat_data;
   logic hit_cat_index;
   logic hit_counter;
+  logic hit_path_handle;
+  logic hit_path_result;
   logic catalog_ready;
   logic snapshot_ready;
+  logic path_ready;
   logic catalog_write;
 
   assign hit_config    = (address >= REG_DEF_WEIGHT) && (address <= REG_PROBE_GAP);
@@ -50,13 +58,18 @@
   assign hit_cat_index = (address == REG_CAT_INDEX);
   assign hit_counter   = (address >= REG_COUNTER0) && (address < REG_COUNTER0 + 16'(COUNTERS));
 
+  assign hit_path_handle = (address == REG_PATH_HANDLE);
+  assign hit_path_result = (address >= REG_PATH_WORD0) && (address <= REG_PATH_TAG);
+
   assign catalog_ready  = core_running & ~catalog_busy;
   assign snapshot_ready = core_running & ~snapshot_busy;
+  assign path_ready     = core_running & ~path_busy;
 
   assign config_write   = write_execute & hit_config;
   assign catalog_write  = write_execute & hit_cat_data;
   assign catalog_start  = write_execute & hit_cat_index & catalog_ready;
   assign snapshot_start = write_execute & hit_snapshot & snapshot_ready;
+  assign path_start     = write_execute & hit_path_handle & path_ready;
 
   // --------------------------------------------------------------------------
   // Configuration registers
@@ -151,6 +164,7 @@
       read_data[1] = catalog_busy;
       read_data[2] = snapshot_busy;
       read_data[3] = config_busy;
+      read_data[4] = path_busy;
     end else if (hit_config) begin
       write_status = RING_ST_DONE;
       case (address)
@@ -172,6 +186,15 @@
       read_data[CAT_BITS-1:0] = catalog_index;
     end else if (hit_counter) begin
       read_data = counters[32*counter_select +: 32];
+    end else if (hit_path_handle) begin
+      write_status            = path_ready ? RING_ST_DONE : RING_ST_NOTREADY;
+      read_data[HANDLE_W-1:0] = path_handle;
+    end else if (hit_path_result) begin
+      case (address[1:0])
+        2'd1:    read_data = path_word[31:0];
+        2'd2:    read_data = path_word[63:32];
+        default: read_data = {path_tag[PATH_TAG_W], 7'd0, path_tag[PATH_TAG_W-1:0]};
+      endcase
     end else begin
       read_status = RING_ST_BADADDR;
     end
--- a/rtl/hoolock_state_unit.sv
+++ b/rtl/hoolock_state_unit.sv
@@ -27,6 +27,7 @@
   input  logic [15:0]          in_value,
   input  logic [7:0]           in_count,
   input  logic [1:0]           in_fb_kind,
+  input  logic                 in_path_read,
 
   // operation entering C
   output logic                 out_valid,
@@ -38,6 +39,10 @@
   output logic                 out_read,
   output logic                 credit_release,
 
+  // path read word
+  output logic                 u_path_read,
+  output logic [WORD_W-1:0]    path_word,
+
   // counter events
   output logic                 count_selection,
   output logic                 count_no_path,
@@ -252,6 +257,7 @@
 
   logic                 r_clk;
   logic                 r_valid;
+  logic                 r_path_read;
   logic [1:0]           r_type;
   logic                 r_live;
   logic                 r_alloc;
@@ -275,9 +281,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      r_valid <= 1'b0;
+      r_valid     <= 1'b0;
+      r_path_read <= 1'b0;
     end else begin
-      r_valid <= in_valid;
+      r_valid     <= in_valid;
+      r_path_read <= in_path_read;
     end
   end
 
@@ -328,6 +336,7 @@
 
   logic                 s_clk;
   logic                 s_valid;
+  logic                 s_path_read;
   logic [1:0]           s_type;
   logic                 s_live;
   logic                 s_alloc;
@@ -369,9 +378,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      s_valid <= 1'b0;
+      s_valid     <= 1'b0;
+      s_path_read <= 1'b0;
     end else begin
-      s_valid <= r_valid;
+      s_valid     <= r_valid;
+      s_path_read <= r_path_read;
     end
   end
 
@@ -467,6 +478,7 @@
 
   logic                 p_clk;
   logic                 p_row_clk;
+  logic                 p_path_read;
   logic [1:0]           p_type;
   logic [PATH_BITS-1:0] p_path;
   logic [19:0]          p_cookie;
@@ -498,9 +510,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      p_valid <= 1'b0;
+      p_valid     <= 1'b0;
+      p_path_read <= 1'b0;
     end else begin
-      p_valid <= s_valid;
+      p_valid     <= s_valid;
+      p_path_read <= s_path_read;
     end
   end
 
@@ -575,6 +589,7 @@
 
   logic                 q_clk;
   logic                 q_row_clk;
+  logic                 q_path_read;
   logic [1:0]           q_type;
   logic [PATH_BITS-1:0] q_path;
   logic [19:0]          q_cookie;
@@ -610,9 +625,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      q_valid <= 1'b0;
+      q_valid     <= 1'b0;
+      q_path_read <= 1'b0;
     end else begin
-      q_valid <= p_valid;
+      q_valid     <= p_valid;
+      q_path_read <= p_path_read;
     end
   end
 
@@ -736,9 +753,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      u_valid <= 1'b0;
+      u_valid     <= 1'b0;
+      u_path_read <= 1'b0;
     end else begin
-      u_valid <= q_valid;
+      u_valid     <= q_valid;
+      u_path_read <= q_path_read;
     end
   end
 
@@ -832,6 +851,22 @@
   assign target_update = target_ahead ? ahead_update : u_update;
   assign target_probe  = target_ahead && last_full ? last_word[W_PROBE_BIT] : u_word[W_PROBE_BIT];
 
+  // Path read word, as a feedback event on the path would find it. Synthesis
+  // drops the in-flight count of u_word, which nothing else reads, so the
+  // count comes from the probe-return update formed in Q instead.
+  logic [STATE_W-1:0] read_word;
+
+  always_comb begin
+    if (target_ahead) begin
+      read_word = merge(u_word, last_word, last_full);
+    end else begin
+      read_word                      = u_word;
+      read_word[W_INFLIGHT_LSB +: 8] = u_update.word[W_INFLIGHT_LSB +: 8];
+    end
+  end
+
+  assign path_word = {{(WORD_W-STATE_W){1'b0}}, read_word};
+
   // Default row of a fill
   logic [STATE_W-1:0] fill_word [PATHS];
 
@@ -935,7 +970,7 @@
     end
   end
 
-  assign out_valid         = is_desc | (is_probe & probe_emit) | is_catalog;
+  assign out_valid         = is_desc | (is_probe & probe_emit) | (is_catalog & ~u_path_read);
   assign out_catalog_write = u_type == OP_CATALOG;
   assign out_cookie        = u_cookie;
   assign credit_release    = is_probe & ~probe_emit;
--- a/rtl/hoolock_tag_unit.sv
+++ b/rtl/hoolock_tag_unit.sv
@@ -25,6 +25,7 @@
   input  logic [7:0]           a_count,
   input  logic [1:0]           a_fb_kind,
   input  logic                 a_no_alloc,
+  input  logic                 a_path_read,
 
   // result of T
   output logic                 t_valid,
@@ -38,6 +39,8 @@
   output logic [15:0]          t_value,
   output logic [7:0]           t_count,
   output logic [1:0]           t_fb_kind,
+  output logic                 t_path_read,
+  output logic [PATH_TAG_W:0]  path_tag,
 
   // counter events
   output logic                 count_miss,
@@ -93,9 +96,11 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      t_valid <= 1'b0;
+      t_valid     <= 1'b0;
+      t_path_read <= 1'b0;
     end else begin
-      t_valid <= a_valid;
+      t_valid     <= a_valid;
+      t_path_read <= a_path_read;
     end
   end
 
@@ -234,11 +239,14 @@
   // Result
   // ==========================================================================
 
-  assign t_live   = live;
+  assign t_live   = live | t_path_read;
   assign t_alloc  = fill;
   assign t_row    = {op_set, t_type == OP_DESC ? (hit ? hit_way : victim) : op_way};
   assign t_cookie = t_type == OP_PROBE ? tag_word[op_way][19:0] : op_cookie;
 
+  // A path read returns the addressed way's tag and row, valid or not
+  assign path_tag = {way_valid[op_way], tag_word[op_way][PATH_TAG_W-1:0]};
+
   assign count_miss       = is_desc & ~hit;
   assign count_fill       = fill;
   assign count_fb_applied = is_feedback & live;
--- a/design.json
+++ b/design.json
@@ -25,6 +25,7 @@
     "rtl/hoolock_config_cdc.sv",
     "rtl/hoolock_catalog_cdc.sv",
     "rtl/hoolock_snapshot_cdc.sv",
+    "rtl/hoolock_path_read_cdc.sv",
     "rtl/hoolock_ring_node.sv",
     "rtl/hoolock_ring_regs.sv",
     "rtl/hoolock_ring.sv",
