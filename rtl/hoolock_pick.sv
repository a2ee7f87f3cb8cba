// ============================================================================
// hoolock_pick.sv : nine weighted candidate picks of stage Q
// ============================================================================

module hoolock_pick
  import hoolock_pkg::*;
#(
  parameter int TERM_W = 25,
  parameter int SUM_W  = 28
) (
  input  logic [PATHS-1:0]               eligible,
  input  logic [PATHS-1:0]               flip,
  input  logic [PATHS*8-1:0]             pos_high,
  input  logic [PATHS*TERM_W-1:0]        neg,
  input  logic [PATHS*2*(SUM_W-16)-1:0]  sum_high,
  input  logic [2*16-1:0]                sum_low,
  output logic [PATHS:0]                 candidate_valid,
  output logic [(PATHS+1)*PATH_BITS-1:0] candidate_path
);

  localparam int BASE = PATHS;
  localparam int HIGH = SUM_W - 16;

  // Term c_ik of path k in sum i, widened
  function automatic logic [SUM_W-1:0] term(input logic [PATHS*8-1:0]      pos_terms,
                                            input logic [PATHS*TERM_W-1:0] neg_terms,
                                            input int                      k,
                                            input int                      i);
    logic [TERM_W-1:0] value;
    if (k <= i) begin
      return SUM_W'({pos_terms[k*8 +: 8], neg_terms[k*TERM_W +: 16]});
    end
    value = neg_terms[k*TERM_W +: TERM_W];
    return {{(SUM_W-TERM_W){value[TERM_W-1]}}, value};
  endfunction

  // ==========================================================================
  // Change two ahead
  // ==========================================================================

  // The sums arrive as D_i - 1. flip is one-hot or zero. A path leaving the
  // mask is subtracted as its complement plus one, a path joining it is
  // added. The signed terms depend only on registered inputs, so the late
  // flip only steers an AND-OR in front of the adder.
  logic             carry_in;
  logic [SUM_W-1:0] level      [PATHS];
  logic [PATHS-1:0] level_pass;
  logic [PATHS-1:0] read_pass;

  assign carry_in = |(flip & eligible);

  for (genvar i = 0; i < PATHS; i++) begin : g_level
    logic [SUM_W-1:0] correction;
    logic [SUM_W-1:0] read_sum;
    logic [SUM_W-1:0] row0;
    logic [SUM_W-1:0] row1;

    always_comb begin
      correction = '0;
      for (int k = 0; k < PATHS; k++) begin
        correction = correction | ({SUM_W{flip[k]}} & (eligible[k] ? ~term(pos_high, neg, k, i) : term(pos_high, neg, k, i)));
      end
    end

    assign row0          = {sum_high[2*i*HIGH +: HIGH], sum_low[0 +: 16]};
    assign row1          = {sum_high[(2*i+1)*HIGH +: HIGH], sum_low[16 +: 16]};
    assign level[i]      = row0 + row1 + correction + SUM_W'(carry_in);
    assign read_sum      = row0 + row1;
    assign level_pass[i] = ~level[i][SUM_W-1];
    assign read_pass[i]  = ~read_sum[SUM_W-1];
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // Path i passes when D_i - 1 is not negative. The low 16 bits of every
  // term are those of -draw x w, so the low half of D_i is the same for every
  // i, and each inverted candidate needs one carry out of it and a 12-bit sum
  // per path. Inverting the path that the change two ahead flipped gives the
  // sums as read, before the change.
  logic [PATHS-1:0] pass [PATHS+1];

  assign pass[BASE] = level_pass;

  for (genvar k = 0; k < PATHS; k++) begin : g_inverted
    logic             remove;
    logic [15:0]      low;
    logic [16:0]      low_sum;
    logic [PATHS-1:0] moved_pass;

    assign remove  = eligible[k];
    assign low     = remove ? ~neg[k*TERM_W +: 16] : neg[k*TERM_W +: 16];
    assign low_sum = {1'b0, level[0][15:0]} + {1'b0, low} + 17'(remove);

    for (genvar i = 0; i < PATHS; i++) begin : g_path
      logic [SUM_W-1:0] value;
      logic [HIGH-1:0]  high;
      logic [HIGH-1:0]  high_sum;

      assign value         = term(pos_high, neg, k, i);
      assign high          = remove ? ~value[SUM_W-1:16] : value[SUM_W-1:16];
      assign high_sum      = level[i][SUM_W-1:16] + high + HIGH'(low_sum[16]);
      assign moved_pass[i] = ~high_sum[HIGH-1];
    end

    assign pass[k] = flip[k] ? read_pass : moved_pass;
  end

  // First passing path of each candidate
  for (genvar k = 0; k <= PATHS; k++) begin : g_select
    logic [PATHS-1:0] first;

    for (genvar i = 0; i < PATHS; i++) begin : g_first
      assign first[i] = pass[k][i] & ~|(pass[k] & PATHS'((1 << i) - 1));
    end

    assign candidate_valid[k] = |pass[k];

    for (genvar b = 0; b < PATH_BITS; b++) begin : g_bit
      logic [PATHS-1:0] has_bit;

      for (genvar i = 0; i < PATHS; i++) begin : g_path
        assign has_bit[i] = ((i >> b) & 1) != 0;
      end

      assign candidate_path[k*PATH_BITS + b] = |(first & has_bit);
    end
  end

endmodule
