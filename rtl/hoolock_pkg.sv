// ============================================================================
// hoolock_pkg.sv : widths, field positions and codes of the path selector
// ============================================================================

package hoolock_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PATHS      = 8;
  localparam int WAYS       = 4;
  localparam int SETS       = 32;
  localparam int ROWS       = SETS * WAYS;
  localparam int SET_BITS   = 5;
  localparam int WAY_BITS   = 2;
  localparam int ROW_BITS   = 7;
  localparam int PATH_BITS  = 3;
  localparam int TAG_BITS   = 45;
  localparam int CAT_ENTRIES = 256;
  localparam int CAT_BITS   = 8;

  localparam int DESC_W     = 96;
  localparam int FB_W       = 64;
  localparam int SEL_W      = 160;
  localparam int WORD_W     = 64;
  localparam int CONT_W     = 128;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------
  localparam int D_KEY_LSB      = 0;   // dest_key[49:0]
  localparam int D_GROUP_LSB    = 50;  // path_group[4:0]
  localparam int D_COOKIE_LSB   = 55;  // cookie[19:0]
  localparam int D_ENTROPY_LSB  = 75;  // entropy[15:0]
  localparam int D_NOALLOC_BIT  = 91;  // no_alloc
                                        // [95:92] reserved

  // --------------------------------------------------------------------------
  // Feedback fields
  // --------------------------------------------------------------------------
  localparam int F_KIND_LSB     = 0;   // kind[1:0]
  localparam int F_HANDLE_LSB   = 2;   // handle[9:0]
  localparam int F_CHECK_LSB    = 12;  // key_check[23:0]
  localparam int F_COUNT_LSB    = 36;  // count[7:0]
  localparam int F_VALUE_LSB    = 44;  // value[19:0]

  localparam logic [1:0] FB_ACK    = 2'd0;
  localparam logic [1:0] FB_ECN    = 2'd1;
  localparam logic [1:0] FB_PROBE  = 2'd2;
  localparam logic [1:0] FB_LOSS   = 2'd3;

  // --------------------------------------------------------------------------
  // Selected-path fields
  // --------------------------------------------------------------------------
  localparam int S_CONT_LSB     = 0;   // container[127:0]
  localparam int S_COOKIE_LSB   = 128; // cookie[19:0]
  localparam int S_HANDLE_LSB   = 148; // handle[9:0]
  localparam int S_KIND_LSB     = 158; // kind[1:0]

  localparam logic [1:0] SEL_PATH    = 2'd0;
  localparam logic [1:0] SEL_NOPATH  = 2'd1;
  localparam logic [1:0] SEL_PROBE   = 2'd2;
  localparam logic [1:0] SEL_NOENTRY = 2'd3;

  // --------------------------------------------------------------------------
  // Path word fields
  // --------------------------------------------------------------------------
  localparam int W_WEIGHT_LSB   = 0;   // weight[7:0]
  localparam int W_INFLIGHT_LSB = 8;   // inflight[7:0]
  localparam int W_WINDOW_LSB   = 16;  // window[7:0]
  localparam int W_SRTT_LSB     = 24;  // srtt[15:0]
  localparam int W_ECN_LSB      = 40;  // ecn_frac[7:0]
  localparam int W_CAT_LSB      = 48;  // catalog_index[7:0]
  localparam int W_PROBE_BIT    = 56;  // probe outstanding
                                        // [63:57] reserved, written as zero

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  localparam logic [7:0] RING_OP_READ   = 8'h01;
  localparam logic [7:0] RING_OP_WRITE  = 8'h02;

  localparam logic [7:0] RING_ST_DONE     = 8'h01;
  localparam logic [7:0] RING_ST_NOTREADY = 8'h02;
  localparam logic [7:0] RING_ST_BADADDR  = 8'h03;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0001;
  localparam logic [15:0] REG_DEF_WEIGHT  = 16'h0010;
  localparam logic [15:0] REG_DEF_WINDOW  = 16'h0011;
  localparam logic [15:0] REG_DEF_SRTT    = 16'h0012;
  localparam logic [15:0] REG_MAX_WEIGHT  = 16'h0013;
  localparam logic [15:0] REG_MAX_WINDOW  = 16'h0014;
  localparam logic [15:0] REG_PROBE_GAP   = 16'h0015;
  localparam logic [15:0] REG_SNAPSHOT    = 16'h0020;
  localparam logic [15:0] REG_CAT_DATA0   = 16'h0030;  // 0x30 to 0x33, data[31:0] first
  localparam logic [15:0] REG_CAT_INDEX   = 16'h0034;
  localparam logic [15:0] REG_COUNTER0    = 16'h0040;  // 0x40 to 0x48

  localparam logic [31:0] ID_VALUE        = 32'h484F_4C4B;

  localparam logic [7:0]  DEF_WEIGHT_RST  = 8'd16;
  localparam logic [7:0]  DEF_WINDOW_RST  = 8'd8;
  localparam logic [15:0] DEF_SRTT_RST    = 16'd0;
  localparam logic [7:0]  MAX_WEIGHT_RST  = 8'd64;
  localparam logic [7:0]  MAX_WINDOW_RST  = 8'd32;
  localparam logic [15:0] PROBE_GAP_RST   = 16'd256;

  localparam int COUNTERS  = 9;
  localparam int CFG_W     = 8 + 8 + 16 + 8 + 8 + 16;

endpackage
