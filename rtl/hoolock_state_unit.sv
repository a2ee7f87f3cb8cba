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
  localparam int STATE_W = W_PROBE_BIT + 1;
  localparam int TERM_W  = 25;
  localparam int SUM_W   = 28;
  localparam int BASE    = PATHS;

  // ==========================================================================
  // Last bank write
  // ==========================================================================

  // One record serves S, P, Q and U: in each cycle it holds the write of the
  // operation that is four ahead of S, three ahead of P, two ahead of Q and
  // one ahead of U. A selection writes in-flight alone, so its record holds
  // only in-flight and window, and last_full is clear.
  logic                 last_valid;
  logic                 last_fill;
  logic                 last_full;
  logic [PATHS-1:0]     last_onehot;
  logic [PATHS-1:0]     last_change;
  logic                 last_eligible;
  logic                 last_changed;
  logic [STATE_W-1:0]   last_word;

  // ==========================================================================
  // Word helpers
  // ==========================================================================

  typedef struct packed {
    logic [STATE_W-1:0] word;
    logic [7:0]         excess;
    logic               eligible;
    logic               changed;
  } update_t;

  // Word after a record of the same path
  function automatic logic [STATE_W-1:0] merge(input logic [STATE_W-1:0] word,
                                               input logic [STATE_W-1:0] record,
                                               input logic               full);
    logic [STATE_W-1:0] result;
    result = word;
    if (full) begin
      result = record;
    end else begin
      result[W_INFLIGHT_LSB +: 8] = record[W_INFLIGHT_LSB +: 8];
      result[W_WINDOW_LSB +: 8]   = record[W_WINDOW_LSB +: 8];
    end
    return result;
  endfunction

  // Word i of a default row, from its path-0 word
  function automatic logic [STATE_W-1:0] default_path(input logic [STATE_W-1:0] word,
                                                      input int                 path);
    logic [STATE_W-1:0] result;
    result                             = word;
    result[W_CAT_LSB +: PATH_BITS]     = PATH_BITS'(path);
    result[W_INFLIGHT_LSB +: 8]        = 8'd0;
    return result;
  endfunction

  // Radix-4 product on multiples of the multiplicand formed ahead of the
  // weight, so the late weight bits only steer four muxes in front of the
  // adder. Negative multiples wrap at TERM_W bits.
  function automatic logic [TERM_W-1:0] multiply(input logic [3:0][TERM_W-1:0] multiple,
                                                 input logic [7:0]              weight);
    logic [3:0][TERM_W-1:0] partial;
    logic [TERM_W-1:0]      sum;
    logic [TERM_W-1:0]      carry;
    logic [TERM_W-1:0]      sum2;
    logic [TERM_W-1:0]      carry2;

    for (int k = 0; k < 4; k++) begin
      partial[k] = multiple[weight[2*k +: 2]] << (2 * k);
    end

    sum    = partial[0] ^ partial[1] ^ partial[2];
    carry  = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    sum2   = sum ^ carry ^ partial[3];
    carry2 = ((sum & carry) | (sum & partial[3]) | (carry & partial[3])) << 1;
    return sum2 + carry2;
  endfunction

  // Nine operands to two rows in four levels of 3:2 compressors
  function automatic logic [1:0][SUM_W-1:0] carry_save(input logic [PATHS:0][SUM_W-1:0] operand);
    logic [5:0][SUM_W-1:0] first;
    logic [3:0][SUM_W-1:0] second;
    logic [2:0][SUM_W-1:0] third;
    logic [1:0][SUM_W-1:0] fourth;

    for (int k = 0; k < 3; k++) begin
      first[2*k]   = operand[3*k] ^ operand[3*k+1] ^ operand[3*k+2];
      first[2*k+1] = ((operand[3*k] & operand[3*k+1]) | (operand[3*k] & operand[3*k+2]) |
                      (operand[3*k+1] & operand[3*k+2])) << 1;
    end

    for (int k = 0; k < 2; k++) begin
      second[2*k]   = first[3*k] ^ first[3*k+1] ^ first[3*k+2];
      second[2*k+1] = ((first[3*k] & first[3*k+1]) | (first[3*k] & first[3*k+2]) |
                       (first[3*k+1] & first[3*k+2])) << 1;
    end

    third[0] = second[0] ^ second[1] ^ second[2];
    third[1] = ((second[0] & second[1]) | (second[0] & second[2]) | (second[1] & second[2])) << 1;
    third[2] = second[3];

    fourth[0] = third[0] ^ third[1] ^ third[2];
    fourth[1] = ((third[0] & third[1]) | (third[0] & third[2]) | (third[1] & third[2])) << 1;
    return fourth;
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
  logic [STATE_W-1:0] bank_write_mask;
  logic [ROW_BITS-1:0] u_row;

  // Reserved bits are written as zero on every whole-word write
  for (genvar i = 0; i < PATHS; i++) begin : g_bank
    hoolock_state_ram u_bank (
      .clk        (clk),
      .read       (r_valid & r_live & ~r_alloc),
      .read_addr  (r_row),
      .read_data  (bank_data[i]),
      .write      (bank_write[i]),
      .write_addr (u_row),
      .write_data ({{(WORD_W-STATE_W){1'b0}}, bank_write_word[i]}),
      .write_mask ({{(WORD_W-STATE_W){bank_write_mask[STATE_W-1]}}, bank_write_mask})
    );
  end

  // ==========================================================================
  // S: merge, default row, pick terms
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
  logic                 s_fill_q;
  logic                 s_fill_u;
  logic                 s_ahead;

  // Later stages, read here for fills ahead
  logic                 p_valid;
  logic                 p_live;
  logic                 p_alloc;
  logic [ROW_BITS-1:0]  p_row;
  logic                 q_valid;
  logic                 q_live;
  logic                 q_alloc;
  logic [ROW_BITS-1:0]  q_row;
  logic [STATE_W-1:0]   q_word;
  logic                 u_valid;
  logic                 u_live;
  logic                 u_alloc;
  logic [STATE_W-1:0]   u_word;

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
    s_fill_q      <= p_valid & p_live & p_alloc & p_row == r_row;
    s_fill_u      <= q_valid & q_live & q_alloc & q_row == r_row;
    s_ahead       <= u_row == r_row;
  end

  logic                 s_default;
  logic [STATE_W-1:0]   s_own_default;
  logic [STATE_W-1:0]   s_default_word;
  logic                 s_last_row;
  logic [STATE_W-1:0]   s_word [PATHS];
  logic [3:0][TERM_W-1:0] s_pos_multiple;
  logic [3:0][TERM_W-1:0] s_neg_multiple;
  logic [TERM_W-1:0]    s_pos  [PATHS];
  logic [TERM_W-1:0]    s_neg  [PATHS];
  logic [PATHS-1:0]     s_neg_sign;
  logic [TERM_W-1:0]    s_draw_neg;

  // A fill of this row in Q or U makes the row read and every record ahead
  // of it stale, so the fill's default row is taken instead. The row
  // compares are made one stage early.
  assign s_default = s_alloc | s_fill_q | s_fill_u;

  assign s_own_default  = {1'b0, s_group, PATH_BITS'(0), 8'd0, s_fill_srtt, s_fill_window, 8'd0, s_fill_weight};
  assign s_default_word = s_alloc ? s_own_default : s_fill_q ? q_word : u_word;
  assign s_last_row     = last_valid & s_ahead;

  for (genvar i = 0; i < PATHS; i++) begin : g_s_word
    logic [STATE_W-1:0] record_word;

    always_comb begin
      record_word = default_path(last_word, i);
      if (last_onehot[i]) begin
        record_word[W_INFLIGHT_LSB +: 8] = last_word[W_INFLIGHT_LSB +: 8];
      end
    end

    always_comb begin
      if (s_default) begin
        s_word[i] = default_path(s_default_word, i);
      end else if (s_last_row && last_fill) begin
        s_word[i] = record_word;
      end else if (s_last_row && last_onehot[i]) begin
        s_word[i] = merge(bank_data[i][STATE_W-1:0], last_word, last_full);
      end else begin
        s_word[i] = bank_data[i][STATE_W-1:0];
      end
    end
  end

  // Multiples of -draw and of 65536 - draw
  assign s_draw_neg = -TERM_W'(s_value);

  assign s_neg_multiple[0] = '0;
  assign s_neg_multiple[1] = s_draw_neg;
  assign s_neg_multiple[2] = s_draw_neg << 1;
  assign s_neg_multiple[3] = s_draw_neg + (s_draw_neg << 1);

  // m x (65536 - draw) is m x -draw plus m x 65536. Both products then share
  // their low 16 bits by construction, and only the high byte of the positive
  // one is stored; its top bit is zero because (65536 - draw) x w < 2^24.
  for (genvar m = 0; m < 4; m++) begin : g_s_multiple
    assign s_pos_multiple[m] = {s_neg_multiple[m][TERM_W-1:16] + (TERM_W-16)'(m), s_neg_multiple[m][15:0]};
  end

  // draw x w stays below 2^24, so -draw x w is negative exactly when neither
  // factor is zero, and its sign does not wait for the product's top carry.
  for (genvar i = 0; i < PATHS; i++) begin : g_s_term
    assign s_pos[i]      = multiply(s_pos_multiple, s_word[i][W_WEIGHT_LSB +: 8]);
    assign s_neg[i]      = multiply(s_neg_multiple, s_word[i][W_WEIGHT_LSB +: 8]);
    assign s_neg_sign[i] = |s_value & |s_word[i][W_WEIGHT_LSB +: 8];
  end

  // ==========================================================================
  // P: merge three ahead, eligibility, masked sums
  // ==========================================================================

  logic                 p_clk;
  logic                 p_row_clk;
  logic [1:0]           p_type;
  logic [PATH_BITS-1:0] p_path;
  logic [19:0]          p_cookie;
  logic [15:0]          p_value;
  logic [7:0]           p_count;
  logic [1:0]           p_fb_kind;
  logic                 p_ahead;
  logic [STATE_W-1:0]   p_word;
  logic [PATHS-1:0][7:0] p_inflight;
  logic [PATHS-1:0][7:0] p_window;
  logic [PATHS-1:0][CAT_BITS-1:0] p_cat;
  logic [PATHS-1:0]     p_eligible_read;
  logic [PATHS-1:0][7:0]        p_pos_high;
  logic [PATHS-1:0][TERM_W-1:0] p_neg;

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

  // The operation in U now is three ahead once it has written. Behind a fill
  // in Q it is older than the fill and is dropped.
  always_ff @(posedge p_clk) begin
    p_type    <= s_type;
    p_live    <= s_live;
    p_alloc   <= s_alloc;
    p_row     <= s_row;
    p_path    <= s_path;
    p_cookie  <= s_cookie;
    p_value   <= s_value;
    p_count   <= s_count;
    p_fb_kind <= s_fb_kind;
    p_ahead   <= ~s_alloc & ~s_fill_q & u_row == s_row;
  end

  always_ff @(posedge p_row_clk) begin
    p_word <= s_alloc ? s_own_default : s_word[s_path];
    for (int i = 0; i < PATHS; i++) begin
      p_inflight[i] <= s_word[i][W_INFLIGHT_LSB +: 8];
      p_window[i]   <= s_word[i][W_WINDOW_LSB +: 8];
      p_cat[i]      <= s_word[i][W_CAT_LSB +: CAT_BITS];
      p_eligible_read[i] <= s_word[i][W_INFLIGHT_LSB +: 8] < s_word[i][W_WINDOW_LSB +: 8];
      p_pos_high[i] <= s_pos[i][23:16];
      p_neg[i]      <= {s_neg_sign[i], s_neg[i][TERM_W-2:0]};
    end
  end

  logic                  p_match;
  logic [7:0]            p_inflight_merged [PATHS];
  logic [7:0]            p_window_merged   [PATHS];
  logic [PATHS-1:0]      p_eligible;
  logic [STATE_W-1:0]    p_word_merged;
  logic [1:0][SUM_W-1:0] p_sum [PATHS];

  assign p_match = last_valid & p_ahead;

  // The record's eligibility is that of its own in-flight and window, so the
  // merge needs no compare here.
  for (genvar i = 0; i < PATHS; i++) begin : g_p_merge
    logic hit;

    assign hit                  = p_match & last_onehot[i];
    assign p_inflight_merged[i] = hit ? last_word[W_INFLIGHT_LSB +: 8] : p_inflight[i];
    assign p_window_merged[i]   = hit ? last_word[W_WINDOW_LSB +: 8] : p_window[i];
    assign p_eligible[i]        = hit ? last_eligible : p_eligible_read[i];
  end

  assign p_word_merged = p_match && last_onehot[p_path] ? merge(p_word, last_word, last_full) : p_word;

  // D_i - 1 for each path i, in carry-save form
  for (genvar i = 0; i < PATHS; i++) begin : g_p_sum
    logic [PATHS:0][SUM_W-1:0] operand;

    for (genvar j = 0; j < PATHS; j++) begin : g_operand
      if (j <= i) begin : g_low
        assign operand[j] = p_eligible[j] ? SUM_W'({p_pos_high[j], p_neg[j][15:0]}) : '0;
      end else begin : g_high
        assign operand[j] = p_eligible[j] ? {{(SUM_W-TERM_W){p_neg[j][TERM_W-1]}}, p_neg[j]} : '0;
      end
    end

    assign operand[PATHS] = '1;
    assign p_sum[i]       = carry_save(operand);
  end

  // ==========================================================================
  // Q: change two ahead, candidates
  // ==========================================================================

  logic                 q_clk;
  logic                 q_row_clk;
  logic [1:0]           q_type;
  logic [PATH_BITS-1:0] q_path;
  logic [19:0]          q_cookie;
  logic [15:0]          q_value;
  logic [7:0]           q_count;
  logic [1:0]           q_fb_kind;
  logic                 q_ahead;
  logic [PATHS-1:0]     q_eligible;
  logic [PATHS-1:0][7:0] q_inflight;
  logic [PATHS-1:0][7:0] q_window;
  logic [PATHS-1:0][CAT_BITS-1:0] q_cat;
  logic [PATHS-1:0][7:0]        q_pos_high;
  logic [PATHS-1:0][TERM_W-1:0] q_neg;
  logic [PATHS-2:0][1:0][SUM_W-17:0] q_sum_high;
  logic [SUM_W-19:0]    q_sum_last_row0;
  logic [SUM_W-18:0]    q_sum_last_row1;
  logic [15:0]          q_sum_low_row0;
  logic [15:2]          q_sum_low_row1;

  hoolock_clock_gate u_q_gate (
    .clk       (clk),
    .enable    (p_valid),
    .scan_en   (scan_en),
    .gated_clk (q_clk)
  );

  hoolock_clock_gate u_q_row_gate (
    .clk       (clk),
    .enable    (p_valid & p_live),
    .scan_en   (scan_en),
    .gated_clk (q_row_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= p_valid;
    end
  end

  always_ff @(posedge q_clk) begin
    q_type    <= p_type;
    q_live    <= p_live;
    q_alloc   <= p_alloc;
    q_row     <= p_row;
    q_path    <= p_path;
    q_cookie  <= p_cookie;
    q_value   <= p_value;
    q_count   <= p_count;
    q_fb_kind <= p_fb_kind;
    q_ahead   <= ~p_alloc & u_row == p_row;
  end

  always_ff @(posedge q_row_clk) begin
    q_word     <= p_word_merged;
    q_eligible <= p_eligible;
    for (int i = 0; i < PATHS; i++) begin
      q_inflight[i] <= p_inflight_merged[i];
      q_window[i]   <= p_window_merged[i];
      q_cat[i]      <= p_cat[i];
      q_pos_high[i] <= p_pos_high[i];
      q_neg[i]      <= p_neg[i];
    end
    for (int i = 0; i < PATHS - 1; i++) begin
      q_sum_high[i] <= {p_sum[i][1][SUM_W-1:16], p_sum[i][0][SUM_W-1:16]};
    end
    q_sum_last_row0 <= p_sum[PATHS-1][0][SUM_W-3:16];
    q_sum_last_row1 <= p_sum[PATHS-1][1][SUM_W-2:16];

    // Every term has the low 16 bits of -draw x w, so both carry-save rows
    // agree below bit 16 in all eight sums and are stored once.
    q_sum_low_row0 <= p_sum[0][0][15:0];
    q_sum_low_row1 <= p_sum[0][1][15:2];
  end

  // Constant bits are not stored: the carry row's two low bits, and the top
  // of the last sum, which adds only positive terms (below 2^24) and the -1,
  // so that its rows read 11 and 0 there.
  logic [PATHS-1:0][1:0][SUM_W-17:0] q_sum_word_high;
  logic [1:0][15:0]                  q_sum_word_low;

  assign q_sum_word_high = {1'b0, q_sum_last_row1, 2'b11, q_sum_last_row0, q_sum_high};
  assign q_sum_word_low  = {q_sum_low_row1, 2'b00, q_sum_low_row0};

  logic                           q_match;
  logic [PATHS-1:0]               q_flip;
  logic [7:0]                     q_inflight_merged [PATHS];
  logic [7:0]                     q_window_merged   [PATHS];
  logic [7:0]                     q_inflight_next   [PATHS];
  logic [PATHS-1:0]               q_becomes_full;
  logic [STATE_W-1:0]             q_word_merged;
  logic [PATHS:0]                 candidate_valid;
  logic [(PATHS+1)*PATH_BITS-1:0] candidate_path;
  update_t                        q_update;

  assign q_match = last_valid & q_ahead;
  assign q_flip  = {PATHS{q_match}} & last_onehot & ({PATHS{last_eligible}} ^ q_eligible);

  for (genvar i = 0; i < PATHS; i++) begin : g_q_merge
    logic hit;

    assign hit                  = q_match & last_onehot[i];
    assign q_inflight_merged[i] = hit ? last_word[W_INFLIGHT_LSB +: 8] : q_inflight[i];
    assign q_window_merged[i]   = hit ? last_word[W_WINDOW_LSB +: 8] : q_window[i];
    assign q_inflight_next[i]   = q_inflight_merged[i] + 8'd1;
    assign q_becomes_full[i]    = q_inflight_next[i] == q_window_merged[i];
  end

  assign q_word_merged = q_match && last_onehot[q_path] ? merge(q_word, last_word, last_full) : q_word;
  assign q_update      = update(q_word_merged, q_type == OP_PROBE, q_fb_kind, q_count, q_value,
                                cfg_max_weight, cfg_max_window);

  hoolock_pick u_pick (
    .eligible        (q_eligible),
    .flip            (q_flip),
    .pos_high        (q_pos_high),
    .neg             (q_neg),
    .sum_high        (q_sum_word_high),
    .sum_low         (q_sum_word_low),
    .candidate_valid (candidate_valid),
    .candidate_path  (candidate_path)
  );

  // ==========================================================================
  // U: bypass, choose the pick, update and write
  // ==========================================================================

  logic                 u_clk;
  logic                 u_row_clk;
  logic [1:0]           u_type;
  logic [PATH_BITS-1:0] u_path;
  logic [19:0]          u_cookie;
  logic [7:0]           u_count;
  logic [15:0]          u_sample;
  logic [1:0]           u_fb_kind;
  logic                 u_ahead;
  logic [PATHS:0]       u_candidate_valid;
  logic [PATHS:0][PATH_BITS-1:0] u_candidate_path;
  logic [PATHS-1:0][7:0] u_inflight_next;
  logic [PATHS-1:0][7:0] u_window;
  logic [PATHS-1:0][CAT_BITS-1:0] u_cat;
  logic [PATHS-1:0]     u_becomes_full;
  update_t              u_update;

  hoolock_clock_gate u_u_gate (
    .clk       (clk),
    .enable    (q_valid),
    .scan_en   (scan_en),
    .gated_clk (u_clk)
  );

  hoolock_clock_gate u_u_row_gate (
    .clk       (clk),
    .enable    (q_valid & q_live),
    .scan_en   (scan_en),
    .gated_clk (u_row_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= q_valid;
    end
  end

  always_ff @(posedge u_clk) begin
    u_type    <= q_type;
    u_live    <= q_live;
    u_alloc   <= q_alloc;
    u_row     <= q_row;
    u_path    <= q_path;
    u_cookie  <= q_cookie;
    u_sample  <= q_value;
    u_count   <= q_count;
    u_fb_kind <= q_fb_kind;
    u_ahead   <= ~q_alloc & u_row == q_row;
  end

  always_ff @(posedge u_row_clk) begin
    u_word <= q_word_merged;
    for (int i = 0; i < PATHS; i++) begin
      u_inflight_next[i] <= q_inflight_next[i];
      u_window[i]        <= q_window_merged[i];
      u_cat[i]           <= q_cat[i];
    end
    for (int k = 0; k <= PATHS; k++) begin
      u_candidate_path[k] <= candidate_path[k*PATH_BITS +: PATH_BITS];
    end
    u_candidate_valid <= candidate_valid;
    u_becomes_full    <= q_becomes_full;
    u_update          <= q_update;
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
  assign same_row = last_valid & u_ahead;

  // Pick, with the candidate of the path that the operation ahead changed
  logic                 pick_valid;
  logic [PATH_BITS-1:0] pick;
  logic                 use_changed;

  logic                 changed_valid;
  logic [PATH_BITS-1:0] changed_path;

  always_comb begin
    changed_valid = 1'b0;
    changed_path  = '0;
    for (int k = 0; k < PATHS; k++) begin
      changed_valid = changed_valid | (last_change[k] & u_candidate_valid[k]);
      changed_path  = changed_path | ({PATH_BITS{last_change[k]}} & u_candidate_path[k]);
    end
  end

  assign use_changed = same_row & last_changed;
  assign pick_valid  = use_changed ? changed_valid : u_candidate_valid[BASE];
  assign pick        = use_changed ? changed_path : u_candidate_path[BASE];

  // Selection count, from the record on a path match
  logic       pick_ahead;
  logic [7:0] pick_inflight;
  logic [7:0] pick_window;
  logic [7:0] last_inflight_next;
  logic       pick_full;

  assign last_inflight_next = last_word[W_INFLIGHT_LSB +: 8] + 8'd1;
  assign pick_ahead         = same_row & last_onehot[pick];
  assign pick_inflight      = pick_ahead ? last_inflight_next : u_inflight_next[pick];
  assign pick_window        = pick_ahead ? last_word[W_WINDOW_LSB +: 8] : u_window[pick];
  assign pick_full          = pick_ahead ? last_inflight_next == last_word[W_WINDOW_LSB +: 8]
                                         : u_becomes_full[pick];

  // Feedback and probe word, redone on the bypassed word on a path match
  logic    target_ahead;
  update_t ahead_update;
  update_t target_update;
  logic    target_probe;

  assign target_ahead  = same_row & last_onehot[u_path];
  assign ahead_update  = update(merge(u_word, last_word, last_full), u_type == OP_PROBE, u_fb_kind,
                                u_count, u_sample, cfg_max_weight, cfg_max_window);
  assign target_update = target_ahead ? ahead_update : u_update;
  assign target_probe  = target_ahead && last_full ? last_word[W_PROBE_BIT] : u_word[W_PROBE_BIT];

  // Default row of a fill
  logic [STATE_W-1:0] fill_word [PATHS];

  for (genvar i = 0; i < PATHS; i++) begin : g_fill_word
    always_comb begin
      fill_word[i] = default_path(u_word, i);
      if (pick_valid && pick == PATH_BITS'(i)) begin
        fill_word[i][W_INFLIGHT_LSB +: 8] = 8'd1;
      end
    end
  end

  // ==========================================================================
  // Bank write
  // ==========================================================================

  logic                 write_any;
  logic                 write_fill;
  logic                 write_count;
  logic [PATH_BITS-1:0] write_path;
  logic [STATE_W-1:0]   count_word;
  logic [STATE_W-1:0]   count_mask;

  assign write_any   = u_live && (is_feedback || is_probe || (is_desc && pick_valid));
  assign write_fill  = is_desc & u_live & u_alloc;
  assign write_count = is_desc & ~u_alloc;
  assign write_path  = is_desc ? pick : u_path;

  // A selection writes its in-flight count alone
  always_comb begin
    count_word                         = '0;
    count_word[W_INFLIGHT_LSB +: 8]    = pick_inflight;
    count_word[W_WINDOW_LSB +: 8]      = pick_window;
    count_mask                         = '0;
    count_mask[W_INFLIGHT_LSB +: 8]    = '1;
  end

  assign bank_write_mask = write_count ? count_mask : '1;

  for (genvar i = 0; i < PATHS; i++) begin : g_write
    assign bank_write[i]      = (write_any && write_path == PATH_BITS'(i)) || write_fill;
    assign bank_write_word[i] = u_alloc ? fill_word[i] : write_count ? count_word : target_update.word;
  end

  logic last_clk;

  hoolock_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (write_any | write_fill),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_any | write_fill;
    end
  end

  // A fill records the word of its picked path (path 0 without a pick), from
  // which S rebuilds the whole row.
  always_ff @(posedge last_clk) begin
    last_fill     <= u_alloc;
    last_full     <= ~write_count;
    last_onehot   <= PATHS'(1) << write_path;
    last_change   <= (is_desc ? pick_valid & pick_full : is_feedback & target_update.changed) ?
                     PATHS'(1) << write_path : '0;
    last_word     <= u_alloc ? fill_word[write_path] : write_count ? count_word : target_update.word;
    last_eligible <= is_desc ? ~(pick_valid & pick_full) : target_update.eligible;
    last_changed  <= is_desc ? pick_valid & pick_full : is_feedback & target_update.changed;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic probe_emit;

  assign probe_emit = u_live & ~target_probe;

  always_comb begin
    out_kind      = SEL_PROBE;
    out_handle    = {u_row, u_path};
    out_cat_index = u_word[W_CAT_LSB +: CAT_BITS];
    out_read      = probe_emit;
    if (is_desc) begin
      out_cat_index = u_cat[pick];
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
