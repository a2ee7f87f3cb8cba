// ============================================================================
// hoolock_state_unit.sv : path state banks, pick and update (R to U)
// ============================================================================

module hoolock_state_unit
  import hoolock_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [7:0]           cfg_def_weight,
  input  logic [7:0]           cfg_def_window,
  input  logic [15:0]          cfg_def_srtt,
  input  logic [7:0]           cfg_max_weight,
  input  logic [7:0]           cfg_max_window,

  // result of T
  input  logic                 in_valid,
  input  logic [1:0]           in_type,
  input  logic                 in_live,
  input  logic                 in_alloc,
  input  logic [ROW_BITS-1:0]  in_row,
  input  logic [PATH_BITS-1:0] in_path,
  input  logic [4:0]           in_group,
  input  logic [19:0]          in_cookie,
  input  logic [15:0]          in_value,
  input  logic [7:0]           in_count,
  input  logic [1:0]           in_fb_kind,

  // operation entering C
  output logic                 out_valid,
  output logic                 out_catalog_write,
  output logic [1:0]           out_kind,
  output logic [9:0]           out_handle,
  output logic [19:0]          out_cookie,
  output logic [CAT_BITS-1:0]  out_cat_index,
  output logic                 out_read,
  output logic                 credit_release,

  // counter events
  output logic                 count_selection,
  output logic                 count_no_path,
  output logic                 count_excess,
  output logic [7:0]           excess,
  output logic                 count_probe_sent,
  output logic                 count_probe_lost
);

  localparam logic [1:0] OP_DESC     = 2'd0;
  localparam logic [1:0] OP_FEEDBACK = 2'd1;
  localparam logic [1:0] OP_PROBE    = 2'd2;
  localparam logic [1:0] OP_CATALOG  = 2'd3;

  // Bits 63:57 are reserved and always written as zero, so the pipeline
  // carries the low 57 bits of each word.
  localparam int STATE_W   = W_PROBE_BIT + 1;
  localparam int PRODUCT_W = 24;
  localparam int BASE      = PATHS;

  // ==========================================================================
  // Last bank write
  // ==========================================================================

  // One record serves S, P and U: in each cycle it holds the write of the
  // operation that is three ahead of S, two ahead of P and one ahead of U.
  logic                 last_valid;
  logic [ROW_BITS-1:0]  last_row;
  logic                 last_fill;
  logic [PATH_BITS-1:0] last_path;
  logic [PATHS-1:0]     last_paths;
  logic [PATHS-1:0]     last_eligible;
  logic [STATE_W-1:0]   last_word;
  logic                 last_changed;
  logic [STATE_W-1:0]   last_merge_word [PATHS];
  logic [ROW_BITS-1:0]  u_row;
  logic                 u_alloc;
  logic [STATE_W-1:0]   u_word [PATHS];

  // A fill record keeps word 0 of the default row
  for (genvar i = 0; i < PATHS; i++) begin : g_last_word
    always_comb begin
      last_merge_word[i] = last_word;
      if (last_fill) begin
        last_merge_word[i][W_CAT_LSB +: PATH_BITS]  = PATH_BITS'(i);
        last_merge_word[i][W_INFLIGHT_LSB +: 8]     = last_path == PATH_BITS'(i) ? 8'd1 : 8'd0;
      end
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  typedef struct packed {
    logic [STATE_W-1:0] word;
    logic [7:0]         excess;
    logic               eligible;
    logic               changed;
  } update_t;

  // 3:2 compressor, sum and shifted carry
  function automatic logic [1:0][PRODUCT_W-1:0] compress(input logic [PRODUCT_W-1:0] a,
                                                        input logic [PRODUCT_W-1:0] b,
                                                        input logic [PRODUCT_W-1:0] c);
    logic [1:0][PRODUCT_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Radix-4 product on multiples of the draw formed ahead of the weight, so
  // the late weight bits only steer four muxes in front of the adder tree.
  function automatic logic [PRODUCT_W-1:0] multiply(input logic [3:0][17:0] multiple,
                                                    input logic [7:0]       weight);
    logic [3:0][PRODUCT_W-1:0] partial;
    logic [1:0][PRODUCT_W-1:0] first;
    logic [1:0][PRODUCT_W-1:0] second;

    for (int k = 0; k < 4; k++) begin
      partial[k] = PRODUCT_W'(multiple[weight[2*k +: 2]]) << (2 * k);
    end

    first  = compress(partial[0], partial[1], partial[2]);
    second = compress(first[0], first[1], partial[3]);
    return second[0] + second[1];
  endfunction

  // Feedback event or probe visit on one path word
  function automatic update_t update(input logic [STATE_W-1:0] word,
                                     input logic               visit,
                                     input logic [1:0]         fb_kind,
                                     input logic [7:0]         count,
                                     input logic [15:0]        sample,
                                     input logic [7:0]         max_weight,
                                     input logic [7:0]         max_window);
    update_t     result;
    logic [7:0]  weight;
    logic [7:0]  inflight;
    logic [7:0]  window;
    logic [15:0] srtt;
    logic [7:0]  ecn;
    logic [7:0]  inflight_left;
    logic [15:0] srtt_average;
    logic [7:0]  ecn_decayed;
    logic [8:0]  ecn_marked;

    weight   = word[W_WEIGHT_LSB +: 8];
    inflight = word[W_INFLIGHT_LSB +: 8];
    window   = word[W_WINDOW_LSB +: 8];
    srtt     = word[W_SRTT_LSB +: 16];
    ecn      = word[W_ECN_LSB +: 8];

    // Decrements saturate at zero and the rest is counted
    if (count > inflight) begin
      inflight_left = 8'd0;
      result.excess = count - inflight;
    end else begin
      inflight_left = inflight - count;
      result.excess = 8'd0;
    end

    srtt_average = srtt - (srtt >> 3) + (sample >> 3);
    ecn_decayed  = ecn - (ecn >> 4);
    ecn_marked   = {1'b0, ecn_decayed} + 9'd16;

    result.word = word;

    if (visit) begin
      // A visit sets a missing probe, or clears one that a full walk left
      result.word[W_PROBE_BIT] = ~word[W_PROBE_BIT];
      result.excess            = 8'd0;
    end else begin
      case (fb_kind)
        FB_ACK: begin
          result.word[W_INFLIGHT_LSB +: 8] = inflight_left;
          result.word[W_SRTT_LSB +: 16]    = srtt_average;
          result.word[W_ECN_LSB +: 8]      = ecn_decayed;
          if (weight < max_weight) begin
            result.word[W_WEIGHT_LSB +: 8] = weight + 8'd1;
          end
          if (window < max_window) begin
            result.word[W_WINDOW_LSB +: 8] = window + 8'd1;
          end
        end

        FB_ECN: begin
          result.word[W_INFLIGHT_LSB +: 8] = inflight_left;
          result.word[W_ECN_LSB +: 8]      = ecn_marked[8] ? 8'hFF : ecn_marked[7:0];
          result.word[W_WEIGHT_LSB +: 8]   = weight - (weight >> 2);
          result.word[W_WINDOW_LSB +: 8]   = window - (window >> 2);
        end

        FB_PROBE: begin
          result.word[W_SRTT_LSB +: 16] = srtt_average;
          result.word[W_PROBE_BIT]      = 1'b0;
          result.excess                 = 8'd0;
        end

        default: begin
          result.word[W_INFLIGHT_LSB +: 8] = inflight_left;
          result.word[W_WEIGHT_LSB +: 8]   = weight > 8'd1 ? weight >> 1 : 8'd1;
          result.word[W_WINDOW_LSB +: 8]   = window > 8'd1 ? window >> 1 : 8'd1;
        end
      endcase
    end

    result.eligible = result.word[W_INFLIGHT_LSB +: 8] < result.word[W_WINDOW_LSB +: 8];
    result.changed  = (inflight < window) != result.eligible;
    return result;
  endfunction

  // ==========================================================================
  // R: present the row
  // ==========================================================================

  logic                 r_clk;
  logic                 r_valid;
  logic [1:0]           r_type;
  logic                 r_live;
  logic                 r_alloc;
  logic [ROW_BITS-1:0]  r_row;
  logic [PATH_BITS-1:0] r_path;
  logic [4:0]           r_group;
  logic [19:0]          r_cookie;
  logic [15:0]          r_value;
  logic [7:0]           r_count;
  logic [1:0]           r_fb_kind;
  logic [7:0]           r_fill_weight;
  logic [7:0]           r_fill_window;
  logic [15:0]          r_fill_srtt;

  hoolock_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= in_valid;
    end
  end

  // Defaults are sampled at the end of T
  always_ff @(posedge r_clk) begin
    r_type        <= in_type;
    r_live        <= in_live;
    r_alloc       <= in_alloc;
    r_row         <= in_row;
    r_path        <= in_path;
    r_group       <= in_group;
    r_cookie      <= in_cookie;
    r_value       <= in_value;
    r_count       <= in_count;
    r_fb_kind     <= in_fb_kind;
    r_fill_weight <= cfg_def_weight;
    r_fill_window <= cfg_def_window;
    r_fill_srtt   <= cfg_def_srtt;
  end

  // ==========================================================================
  // State banks
  // ==========================================================================

  logic [WORD_W-1:0]  bank_data [PATHS];
  logic [PATHS-1:0]   bank_write;
  logic [STATE_W-1:0] bank_write_word [PATHS];

  for (genvar i = 0; i < PATHS; i++) begin : g_bank
    hoolock_state_ram u_bank (
      .clk        (clk),
      .read       (r_valid & r_live & ~r_alloc),
      .read_addr  (r_row),
      .read_data  (bank_data[i]),
      .write      (bank_write[i]),
      .write_addr (u_row),
      .write_data ({{(WORD_W-STATE_W){1'b0}}, bank_write_word[i]})
    );
  end

  // ==========================================================================
  // S: merge, default row, products
  // ==========================================================================

  logic                 s_clk;
  logic                 s_valid;
  logic [1:0]           s_type;
  logic                 s_live;
  logic                 s_alloc;
  logic [ROW_BITS-1:0]  s_row;
  logic [PATH_BITS-1:0] s_path;
  logic [4:0]           s_group;
  logic [19:0]          s_cookie;
  logic [15:0]          s_value;
  logic [7:0]           s_count;
  logic [1:0]           s_fb_kind;
  logic [7:0]           s_fill_weight;
  logic [7:0]           s_fill_window;
  logic [15:0]          s_fill_srtt;

  hoolock_clock_gate u_s_gate (
    .clk       (clk),
    .enable    (r_valid),
    .scan_en   (scan_en),
    .gated_clk (s_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= r_valid;
    end
  end

  always_ff @(posedge s_clk) begin
    s_type        <= r_type;
    s_live        <= r_live;
    s_alloc       <= r_alloc;
    s_row         <= r_row;
    s_path        <= r_path;
    s_group       <= r_group;
    s_cookie      <= r_cookie;
    s_value       <= r_value;
    s_count       <= r_count;
    s_fb_kind     <= r_fb_kind;
    s_fill_weight <= r_fill_weight;
    s_fill_window <= r_fill_window;
    s_fill_srtt   <= r_fill_srtt;
  end

  logic                 s_last_row;
  logic [STATE_W-1:0]   s_word     [PATHS];
  logic [PRODUCT_W-1:0] s_product  [PATHS];
  logic [PATHS-1:0]     s_eligible;
  logic [3:0][17:0]     s_multiple;
  logic                 s_ahead_row;

  assign s_last_row = last_valid && last_row == s_row;

  // Draw multiples
  assign s_multiple[0] = '0;
  assign s_multiple[1] = 18'(s_value);
  assign s_multiple[2] = 18'(s_value) << 1;
  assign s_multiple[3] = 18'(s_value) + (18'(s_value) << 1);

  for (genvar i = 0; i < PATHS; i++) begin : g_s_word
    logic [STATE_W-1:0] default_word;

    assign default_word = {1'b0, s_group, PATH_BITS'(i), 8'd0, s_fill_srtt, s_fill_window, 8'd0, s_fill_weight};

    always_comb begin
      if (s_alloc) begin
        s_word[i] = default_word;
      end else if (s_last_row && (last_fill || last_path == PATH_BITS'(i))) begin
        s_word[i] = last_merge_word[i];
      end else begin
        s_word[i] = bank_data[i][STATE_W-1:0];
      end
    end

    assign s_product[i]  = multiply(s_multiple, s_word[i][W_WEIGHT_LSB +: 8]);
    assign s_eligible[i] = s_word[i][W_INFLIGHT_LSB +: 8] < s_word[i][W_WINDOW_LSB +: 8];
  end

  // Row compare for the merge in P
  assign s_ahead_row = ~s_alloc && u_row == s_row;

  // ==========================================================================
  // P: merge the word written one cycle before, candidate picks
  // ==========================================================================

  logic                 p_clk;
  logic                 p_row_clk;
  logic                 p_valid;
  logic [1:0]           p_type;
  logic                 p_live;
  logic                 p_alloc;
  logic [ROW_BITS-1:0]  p_row;
  logic [PATH_BITS-1:0] p_path;
  logic [19:0]          p_cookie;
  logic [15:0]          p_value;
  logic [7:0]           p_count;
  logic [1:0]           p_fb_kind;
  logic                 p_ahead_row;
  logic [STATE_W-1:0]   p_word     [PATHS];
  logic [PRODUCT_W-1:0] p_product  [PATHS];
  logic [PATHS-1:0]     p_eligible;

  hoolock_clock_gate u_p_gate (
    .clk       (clk),
    .enable    (s_valid),
    .scan_en   (scan_en),
    .gated_clk (p_clk)
  );

  hoolock_clock_gate u_p_row_gate (
    .clk       (clk),
    .enable    (s_valid & s_live),
    .scan_en   (scan_en),
    .gated_clk (p_row_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= s_valid;
    end
  end

  always_ff @(posedge p_clk) begin
    p_type      <= s_type;
    p_live      <= s_live;
    p_alloc     <= s_alloc;
    p_row       <= s_row;
    p_path      <= s_path;
    p_cookie    <= s_cookie;
    p_value     <= s_value;
    p_count     <= s_count;
    p_fb_kind   <= s_fb_kind;
    p_ahead_row <= s_ahead_row;
  end

  always_ff @(posedge p_row_clk) begin
    for (int i = 0; i < PATHS; i++) begin
      p_word[i]    <= s_word[i];
      p_product[i] <= s_product[i];
    end
    p_eligible <= s_eligible;
  end

  logic                           p_last_row;
  logic                           p_fill_merge;
  logic [PATHS-1:0]               p_merge;
  logic [STATE_W-1:0]             p_merged [PATHS];
  logic [PATHS-1:0]               flip;
  logic [PATHS*8-1:0]             pick_weight;
  logic [PATHS*PRODUCT_W-1:0]     pick_product;
  logic [PATHS:0]                 row_valid;
  logic [(PATHS+1)*PATH_BITS-1:0] row_path;
  logic [PATHS:0]                 fill_valid;
  logic [(PATHS+1)*PATH_BITS-1:0] fill_path;
  logic [PATHS:0]                 candidate_valid;
  logic [(PATHS+1)*PATH_BITS-1:0] candidate_path;

  // An allocating operation keeps its default row
  assign p_last_row   = last_valid & p_ahead_row;
  assign p_fill_merge = p_last_row & last_fill;

  // The pick keeps the weights read in S unless the record is a fill. The
  // merged word still carries the new weight to U and the bank. Only the
  // eligibility of the merged path can differ from S, and it reaches the
  // pick as a late flip of the registered mask.
  for (genvar i = 0; i < PATHS; i++) begin : g_p_word
    assign p_merge[i]  = p_last_row & last_paths[i];
    assign p_merged[i] = p_merge[i] ? last_merge_word[i] : p_word[i];
    assign flip[i]     = p_merge[i] & ~last_fill & (last_eligible[i] ^ p_eligible[i]);

    assign pick_weight[i*8 +: 8]                  = p_word[i][W_WEIGHT_LSB +: 8];
    assign pick_product[i*PRODUCT_W +: PRODUCT_W] = p_product[i];
  end

  hoolock_pick u_pick (
    .eligible        (p_eligible),
    .flip            (flip),
    .weight          (pick_weight),
    .product         (pick_product),
    .candidate_valid (row_valid),
    .candidate_path  (row_path)
  );

  // Picks after a fill two ahead. Every path then has the default weight w,
  // so 65536 x w x count > draw x w x total reduces to a compare of the
  // eligible count with (draw x total) / 65536, and a zero weight picks none.
  logic fill_weight_zero;

  assign fill_weight_zero = last_word[W_WEIGHT_LSB +: 8] == 8'd0;

  for (genvar k = 0; k <= PATHS; k++) begin : g_fill_pick
    logic [PATHS-1:0]      mask;
    logic [PATH_BITS:0]    count [PATHS];
    logic [PATH_BITS+16:0] scaled;
    logic [PATH_BITS-1:0]  limit;
    logic [PATHS-1:0]      above;
    logic [PATH_BITS-1:0]  first;

    if (k < BASE) begin : g_inverted
      assign mask = last_eligible ^ (PATHS'(1) << k);
    end else begin : g_base
      assign mask = last_eligible;
    end

    always_comb begin
      logic [PATH_BITS:0] running;
      running = '0;
      for (int i = 0; i < PATHS; i++) begin
        running  = running + (PATH_BITS+1)'(mask[i]);
        count[i] = running;
      end
    end

    assign scaled = (PATH_BITS+17)'(p_value) * (PATH_BITS+17)'(count[PATHS-1]);
    assign limit  = PATH_BITS'(scaled >> 16);

    for (genvar i = 0; i < PATHS; i++) begin : g_above
      assign above[i] = count[i] > (PATH_BITS+1)'(limit);
    end

    always_comb begin
      first = '0;
      for (int i = PATHS - 1; i >= 0; i--) begin
        if (above[i]) begin
          first = PATH_BITS'(i);
        end
      end
    end

    assign fill_valid[k]                       = ~fill_weight_zero & above[PATHS-1];
    assign fill_path[k*PATH_BITS +: PATH_BITS] = first;
  end

  assign candidate_valid = p_fill_merge ? fill_valid : row_valid;
  assign candidate_path  = p_fill_merge ? fill_path : row_path;

  // Updates that do not depend on the operation one ahead
  logic [7:0]         p_inflight_next [PATHS];
  logic [PATHS-1:0]   p_becomes_full;
  update_t            p_update;
  logic               p_row_ahead;

  for (genvar i = 0; i < PATHS; i++) begin : g_p_increment
    assign p_inflight_next[i] = p_merged[i][W_INFLIGHT_LSB +: 8] + 8'd1;
    assign p_becomes_full[i]  = p_inflight_next[i] == p_merged[i][W_WINDOW_LSB +: 8];
  end

  // Both inputs of the update are registered and the row match only picks
  // the result, to keep the merge select off the update logic.
  update_t p_read_update;
  update_t p_merge_update;

  assign p_read_update  = update(p_word[p_path], p_type == OP_PROBE, p_fb_kind, p_count, p_value,
                                 cfg_max_weight, cfg_max_window);
  assign p_merge_update = update(last_merge_word[p_path], p_type == OP_PROBE, p_fb_kind, p_count, p_value,
                                 cfg_max_weight, cfg_max_window);
  assign p_update       = p_merge[p_path] ? p_merge_update : p_read_update;

  // Row compare for the bypass in U
  assign p_row_ahead = ~p_alloc && u_row == p_row;

  // ==========================================================================
  // U: bypass, choose the pick, update and write
  // ==========================================================================

  logic                 u_clk;
  logic                 u_row_clk;
  logic                 u_valid;
  logic [1:0]           u_type;
  logic                 u_live;
  logic [PATH_BITS-1:0] u_path;
  logic [19:0]          u_cookie;
  logic [15:0]          u_sample;
  logic [7:0]           u_count;
  logic [1:0]           u_fb_kind;
  logic                 u_ahead_row;
  logic [PATHS:0]       u_candidate_valid;
  logic [PATH_BITS-1:0] u_candidate_path [PATHS+1];
  logic [7:0]           u_inflight_next  [PATHS];
  logic [PATHS-1:0]     u_becomes_full;
  update_t              u_update;

  hoolock_clock_gate u_u_gate (
    .clk       (clk),
    .enable    (p_valid),
    .scan_en   (scan_en),
    .gated_clk (u_clk)
  );

  hoolock_clock_gate u_u_row_gate (
    .clk       (clk),
    .enable    (p_valid & p_live),
    .scan_en   (scan_en),
    .gated_clk (u_row_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= p_valid;
    end
  end

  always_ff @(posedge u_clk) begin
    u_type      <= p_type;
    u_live      <= p_live;
    u_alloc     <= p_alloc;
    u_row       <= p_row;
    u_path      <= p_path;
    u_cookie    <= p_cookie;
    u_sample    <= p_value;
    u_count     <= p_count;
    u_fb_kind   <= p_fb_kind;
    u_ahead_row <= p_row_ahead;
  end

  always_ff @(posedge u_row_clk) begin
    for (int i = 0; i < PATHS; i++) begin
      u_word[i]          <= p_merged[i];
      u_inflight_next[i] <= p_inflight_next[i];
    end
    for (int k = 0; k <= PATHS; k++) begin
      u_candidate_path[k] <= candidate_path[k*PATH_BITS +: PATH_BITS];
    end
    u_candidate_valid <= candidate_valid;
    u_becomes_full    <= p_becomes_full;
    u_update          <= p_update;
  end

  logic is_desc;
  logic is_feedback;
  logic is_probe;
  logic is_catalog;
  logic same_row;

  assign is_desc     = u_valid && u_type == OP_DESC;
  assign is_feedback = u_valid && u_type == OP_FEEDBACK;
  assign is_probe    = u_valid && u_type == OP_PROBE;
  assign is_catalog  = u_valid && u_type == OP_CATALOG;

  // The operation behind a fill is at least two cycles behind it, so the
  // record here is never a fill of the same row.
  assign same_row = last_valid & u_ahead_row;

  // Pick, with the candidate of the path that the operation ahead changed
  logic                 pick_valid;
  logic [PATH_BITS-1:0] pick;
  logic                 use_changed;

  assign use_changed = same_row & last_changed;
  assign pick_valid  = use_changed ? u_candidate_valid[{1'b0, last_path}] : u_candidate_valid[BASE];
  assign pick        = use_changed ? u_candidate_path[{1'b0, last_path}] : u_candidate_path[BASE];

  // Selection word, from the word written one cycle before on a path match
  logic [STATE_W-1:0] inc_word;
  logic [7:0]         last_inflight_next;
  logic               last_becomes_full;
  logic               pick_ahead;
  logic               pick_full;

  assign last_inflight_next = last_word[W_INFLIGHT_LSB +: 8] + 8'd1;
  assign last_becomes_full  = last_inflight_next == last_word[W_WINDOW_LSB +: 8];
  assign pick_ahead         = same_row && last_path == pick;

  always_comb begin
    if (pick_ahead) begin
      inc_word                         = last_word;
      inc_word[W_INFLIGHT_LSB +: 8]    = last_inflight_next;
    end else begin
      inc_word                         = u_word[pick];
      inc_word[W_INFLIGHT_LSB +: 8]    = u_inflight_next[pick];
    end
  end

  assign pick_full = pick_ahead ? last_becomes_full : u_becomes_full[pick];

  // Feedback and probe word, redone on the bypassed word on a path match
  logic    target_ahead;
  update_t ahead_update;
  update_t target_update;
  logic    target_probe;

  assign target_ahead  = same_row && last_path == u_path;
  assign ahead_update  = update(last_word, u_type == OP_PROBE, u_fb_kind, u_count, u_sample,
                                cfg_max_weight, cfg_max_window);
  assign target_update = target_ahead ? ahead_update : u_update;
  assign target_probe  = target_ahead ? last_word[W_PROBE_BIT] : u_word[u_path][W_PROBE_BIT];

  // Default row of a fill
  logic [STATE_W-1:0] fill_word [PATHS];
  logic [PATHS-1:0]   fill_eligible;

  for (genvar i = 0; i < PATHS; i++) begin : g_fill_word
    always_comb begin
      fill_word[i] = u_word[i];
      fill_word[i][W_INFLIGHT_LSB +: 8] = pick == PATH_BITS'(i) ? 8'd1 : 8'd0;
    end

    assign fill_eligible[i] = pick != PATH_BITS'(i) || u_word[i][W_WINDOW_LSB +: 8] > 8'd1;
  end

  // ==========================================================================
  // Bank write
  // ==========================================================================

  logic                 write_any;
  logic [PATH_BITS-1:0] write_path;
  logic [STATE_W-1:0]   single_word;
  logic                 single_eligible;

  assign write_any  = u_live && (is_feedback || is_probe || (is_desc && pick_valid));
  assign write_path = is_desc ? pick : u_path;

  // A selection only picks an eligible path, so its path stays eligible
  // unless the increment fills it.
  assign single_word     = is_desc ? inc_word : target_update.word;
  assign single_eligible = is_desc ? ~pick_full : target_update.eligible;

  for (genvar i = 0; i < PATHS; i++) begin : g_write
    assign bank_write[i]      = write_any && (u_alloc || write_path == PATH_BITS'(i));
    assign bank_write_word[i] = u_alloc ? fill_word[i] : single_word;
  end

  logic last_clk;

  hoolock_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (write_any),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_any;
    end
  end

  always_ff @(posedge last_clk) begin
    last_row      <= u_row;
    last_fill     <= u_alloc;
    last_path     <= write_path;
    last_paths    <= u_alloc ? '1 : PATHS'(1) << write_path;
    last_eligible <= u_alloc ? fill_eligible : {PATHS{single_eligible}};
    last_word     <= u_alloc ? u_word[0] : single_word;
    last_changed  <= ~u_alloc & (is_desc ? pick_full : is_feedback & target_update.changed);
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic probe_emit;

  assign probe_emit = u_live & ~target_probe;

  always_comb begin
    out_kind      = SEL_PROBE;
    out_handle    = {u_row, u_path};
    out_cat_index = u_word[u_path][W_CAT_LSB +: CAT_BITS];
    out_read      = probe_emit;
    if (is_desc) begin
      out_cat_index = u_word[pick][W_CAT_LSB +: CAT_BITS];
      out_read      = u_live & pick_valid;
      if (!u_live) begin
        out_kind   = SEL_NOENTRY;
        out_handle = '0;
      end else if (pick_valid) begin
        out_kind   = SEL_PATH;
        out_handle = {u_row, pick};
      end else begin
        out_kind   = SEL_NOPATH;
        out_handle = {u_row, {PATH_BITS{1'b0}}};
      end
    end
  end

  assign out_valid         = is_desc | (is_probe & probe_emit) | is_catalog;
  assign out_catalog_write = u_type == OP_CATALOG;
  assign out_cookie        = u_cookie;
  assign credit_release    = is_probe & ~probe_emit;

  assign count_selection  = is_desc & u_live & pick_valid;
  assign count_no_path    = is_desc & u_live & ~pick_valid;
  assign count_excess     = is_feedback & u_live & target_update.excess != 8'd0;
  assign excess           = target_update.excess;
  assign count_probe_sent = is_probe & probe_emit;
  assign count_probe_lost = is_probe & u_live & target_probe;

endmodule
