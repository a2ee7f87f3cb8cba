// ============================================================================
// hoolock_ring_regs.sv : ring register map and access decisions
// ============================================================================

module hoolock_ring_regs
  import hoolock_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // access from the node
  input  logic [15:0]            address,
  input  logic [31:0]            write_data,
  input  logic                   write_execute,
  output logic [31:0]            read_data,
  output logic [7:0]             read_status,
  output logic [7:0]             write_status,

  // transfer state
  input  logic                   core_running,
  input  logic                   config_busy,
  input  logic                   catalog_busy,
  input  logic                   snapshot_busy,
  input  logic [COUNTERS*32-1:0] counters,

  // transfer starts
  output logic [CFG_W-1:0]       config_value,
  output logic                   config_write,
  output logic                   catalog_start,
  output logic [CONT_W-1:0]      catalog_data,
  output logic                   snapshot_start
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic hit_config;
  logic hit_snapshot;
  logic hit_cat_data;
  logic hit_cat_index;
  logic hit_counter;
  logic catalog_ready;
  logic snapshot_ready;
  logic catalog_write;

  assign hit_config    = (address >= REG_DEF_WEIGHT) && (address <= REG_PROBE_GAP);
  assign hit_snapshot  = (address == REG_SNAPSHOT);
  assign hit_cat_data  = (address >= REG_CAT_DATA0) && (address <= REG_CAT_DATA0 + 16'd3);
  assign hit_cat_index = (address == REG_CAT_INDEX);
  assign hit_counter   = (address >= REG_COUNTER0) && (address < REG_COUNTER0 + 16'(COUNTERS));

  assign catalog_ready  = core_running & ~catalog_busy;
  assign snapshot_ready = core_running & ~snapshot_busy;

  assign config_write   = write_execute & hit_config;
  assign catalog_write  = write_execute & hit_cat_data;
  assign catalog_start  = write_execute & hit_cat_index & catalog_ready;
  assign snapshot_start = write_execute & hit_snapshot & snapshot_ready;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [7:0]  def_weight;
  logic [7:0]  def_window;
  logic [15:0] def_srtt;
  logic [7:0]  max_weight;
  logic [7:0]  max_window;
  logic [15:0] probe_gap;
  logic [7:0]  write_floored;
  logic        config_clk;

  // Weights and windows are stored as at least 1
  assign write_floored = (write_data[7:0] == 8'd0) ? 8'd1 : write_data[7:0];

  hoolock_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write | rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      def_weight <= DEF_WEIGHT_RST;
      def_window <= DEF_WINDOW_RST;
      def_srtt   <= DEF_SRTT_RST;
      max_weight <= MAX_WEIGHT_RST;
      max_window <= MAX_WINDOW_RST;
      probe_gap  <= PROBE_GAP_RST;
    end else if (config_write) begin
      case (address)
        REG_DEF_WEIGHT: def_weight <= write_floored;
        REG_DEF_WINDOW: def_window <= write_floored;
        REG_DEF_SRTT:   def_srtt   <= write_data[15:0];
        REG_MAX_WEIGHT: max_weight <= write_floored;
        REG_MAX_WINDOW: max_window <= write_floored;
        REG_PROBE_GAP:  probe_gap  <= write_data[15:0];
        default: ;
      endcase
    end
  end

  assign config_value = {probe_gap, max_window, max_weight, def_srtt, def_window, def_weight};

  // --------------------------------------------------------------------------
  // Catalog staging registers
  // --------------------------------------------------------------------------
  logic [CAT_BITS-1:0] catalog_index;
  logic                catalog_clk;

  hoolock_clock_gate u_catalog_gate (
    .clk       (clk),
    .enable    (catalog_write | catalog_start | rst),
    .scan_en   (scan_en),
    .gated_clk (catalog_clk)
  );

  always_ff @(posedge catalog_clk) begin
    if (rst) begin
      catalog_index <= '0;
      catalog_data  <= '0;
    end else if (catalog_start) begin
      catalog_index <= write_data[CAT_BITS-1:0];
    end else if (catalog_write) begin
      case (address[1:0])
        2'd0: catalog_data[31:0]   <= write_data;
        2'd1: catalog_data[63:32]  <= write_data;
        2'd2: catalog_data[95:64]  <= write_data;
        2'd3: catalog_data[127:96] <= write_data;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read and write outcome
  // --------------------------------------------------------------------------
  logic [3:0] counter_select;

  assign counter_select = address[3:0];

  always_comb begin
    read_data    = 32'd0;
    read_status  = RING_ST_DONE;
    write_status = RING_ST_BADADDR;
    if (address == REG_ID) begin
      read_data = ID_VALUE;
    end else if (address == REG_STATUS) begin
      read_data[0] = core_running;
      read_data[1] = catalog_busy;
      read_data[2] = snapshot_busy;
      read_data[3] = config_busy;
    end else if (hit_config) begin
      write_status = RING_ST_DONE;
      case (address)
        REG_DEF_WEIGHT: read_data[7:0]  = def_weight;
        REG_DEF_WINDOW: read_data[7:0]  = def_window;
        REG_DEF_SRTT:   read_data[15:0] = def_srtt;
        REG_MAX_WEIGHT: read_data[7:0]  = max_weight;
        REG_MAX_WINDOW: read_data[7:0]  = max_window;
        REG_PROBE_GAP:  read_data[15:0] = probe_gap;
        default: ;
      endcase
    end else if (hit_snapshot) begin
      write_status = snapshot_ready ? RING_ST_DONE : RING_ST_NOTREADY;
    end else if (hit_cat_data) begin
      write_status = RING_ST_DONE;
      read_data    = catalog_data[32*address[1:0] +: 32];
    end else if (hit_cat_index) begin
      write_status            = catalog_ready ? RING_ST_DONE : RING_ST_NOTREADY;
      read_data[CAT_BITS-1:0] = catalog_index;
    end else if (hit_counter) begin
      read_data = counters[32*counter_select +: 32];
    end else begin
      read_status = RING_ST_BADADDR;
    end
  end

endmodule
