// ============================================================================
// hoolock_ring.sv : register ring node, registers and clock crossings
// ============================================================================

module hoolock_ring
  import hoolock_pkg::*;
#(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  input  logic                   scan_en,

  // ring clock domain
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // core clock domain
  input  logic                   core_clk,
  input  logic                   core_rst,
  output logic [7:0]             cfg_def_weight,
  output logic [7:0]             cfg_def_window,
  output logic [15:0]            cfg_def_srtt,
  output logic [7:0]             cfg_max_weight,
  output logic [7:0]             cfg_max_window,
  output logic [15:0]            cfg_probe_gap,
  output logic                   cfg_loaded,
  output logic                   cat_wr_valid,
  output logic [CAT_BITS-1:0]    cat_wr_index,
  output logic [CONT_W-1:0]      cat_wr_data,
  input  logic                   cat_wr_done,
  input  logic [COUNTERS*32-1:0] counters,
  input  logic                   core_running
);

  // --------------------------------------------------------------------------
  // Node and registers
  // --------------------------------------------------------------------------
  logic [15:0]            address;
  logic [31:0]            write_data;
  logic                   write_execute;
  logic [31:0]            read_data;
  logic [7:0]             read_status;
  logic [7:0]             write_status;
  logic                   running;
  logic                   config_busy;
  logic                   catalog_busy;
  logic                   snapshot_busy;
  logic [COUNTERS*32-1:0] ring_counters;
  logic [CFG_W-1:0]       config_value;
  logic                   config_write;
  logic                   catalog_start;
  logic [CONT_W-1:0]      catalog_data;
  logic                   snapshot_start;

  hoolock_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .address        (address),
    .write_data     (write_data),
    .write_execute  (write_execute),
    .read_data      (read_data),
    .read_status    (read_status),
    .write_status   (write_status)
  );

  hoolock_sync u_running_sync (
    .clk      (ring_clk),
    .rst      (ring_rst),
    .async_in (core_running),
    .sync_out (running)
  );

  hoolock_ring_regs u_regs (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .address        (address),
    .write_data     (write_data),
    .write_execute  (write_execute),
    .read_data      (read_data),
    .read_status    (read_status),
    .write_status   (write_status),
    .core_running   (running),
    .config_busy    (config_busy),
    .catalog_busy   (catalog_busy),
    .snapshot_busy  (snapshot_busy),
    .counters       (ring_counters),
    .config_value   (config_value),
    .config_write   (config_write),
    .catalog_start  (catalog_start),
    .catalog_data   (catalog_data),
    .snapshot_start (snapshot_start)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  hoolock_config_cdc u_config_cdc (
    .scan_en           (scan_en),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_config       (config_value),
    .ring_config_write (config_write),
    .ring_busy         (config_busy),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .cfg_def_weight    (cfg_def_weight),
    .cfg_def_window    (cfg_def_window),
    .cfg_def_srtt      (cfg_def_srtt),
    .cfg_max_weight    (cfg_max_weight),
    .cfg_max_window    (cfg_max_window),
    .cfg_probe_gap     (cfg_probe_gap),
    .cfg_loaded        (cfg_loaded)
  );

  // The catalog hold takes the index being written, since CAT_INDEX itself
  // is loaded on the same edge.
  hoolock_catalog_cdc u_catalog_cdc (
    .scan_en      (scan_en),
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_start   (catalog_start),
    .ring_index   (write_data[CAT_BITS-1:0]),
    .ring_data    (catalog_data),
    .ring_busy    (catalog_busy),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .cat_wr_valid (cat_wr_valid),
    .cat_wr_index (cat_wr_index),
    .cat_wr_data  (cat_wr_data),
    .cat_wr_done  (cat_wr_done)
  );

  hoolock_snapshot_cdc u_snapshot_cdc (
    .scan_en       (scan_en),
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .ring_start    (snapshot_start),
    .ring_busy     (snapshot_busy),
    .ring_counters (ring_counters),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .counters      (counters)
  );

endmodule
