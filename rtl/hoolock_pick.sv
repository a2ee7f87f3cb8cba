// ============================================================================
// hoolock_pick.sv : nine weighted candidate picks of stage P
// ============================================================================

module hoolock_pick
  import hoolock_pkg::*;
(
  input  logic [PATHS-1:0]               eligible,
  input  logic [PATHS*8-1:0]             weight,
  input  logic [PATHS*24-1:0]            product,
  output logic [PATHS:0]                 candidate_valid,
  output logic [(PATHS+1)*PATH_BITS-1:0] candidate_path
);

  // Candidate k < PATHS has path k's eligibility inverted, PATHS is the base.
  // 65536 x prefix > sum is tested as prefix > sum / 65536, which is exact
  // because the left side is a multiple of 65536.
  localparam int SUM_W     = 27;
  localparam int PREFIX_W  = 11;
  localparam int PRODUCT_W = 24;
  localparam int BASE      = PATHS;

  typedef logic [PATHS-1:0][SUM_W-1:0] operands_t;

  // 3:2 compressor, sum and shifted carry
  function automatic logic [1:0][SUM_W-1:0] compress(input logic [SUM_W-1:0] a,
                                                    input logic [SUM_W-1:0] b,
                                                    input logic [SUM_W-1:0] c);
    logic [1:0][SUM_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Eight operands to two in four compressor levels. No carry is lost at
  // SUM_W bits, because every partial value is at most the total.
  function automatic logic [1:0][SUM_W-1:0] reduce(input operands_t operand);
    logic [1:0][SUM_W-1:0] first;
    logic [1:0][SUM_W-1:0] second;
    logic [1:0][SUM_W-1:0] third;
    logic [1:0][SUM_W-1:0] fourth;
    logic [1:0][SUM_W-1:0] fifth;
    logic [1:0][SUM_W-1:0] sixth;

    first  = compress(operand[0], operand[1], operand[2]);
    second = compress(operand[3], operand[4], operand[5]);

    third  = compress(first[0], first[1], second[0]);
    fourth = compress(second[1], operand[6], operand[7]);

    fifth  = compress(third[0], third[1], fourth[0]);

    sixth  = compress(fifth[0], fifth[1], fourth[1]);
    return sixth;
  endfunction

  logic [PATHS-1:0]    mask        [PATHS+1];
  logic [PREFIX_W-1:0] threshold   [PATHS+1];
  logic [PREFIX_W-1:0] prefix      [PATHS+1][PATHS];
  logic [PREFIX_W-1:0] tree_prefix [PATHS+1][PATHS];
  logic [PATHS-1:0]    above       [PATHS+1];

  // ==========================================================================
  // Candidate masks
  // ==========================================================================

  assign mask[BASE] = eligible;

  for (genvar k = 0; k < PATHS; k++) begin : g_mask
    assign mask[k] = eligible ^ (PATHS'(1) << k);
  end

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  // The low 16 bits of the final add only produce a carry, which is a
  // compare of one row against the complement of the other.
  for (genvar k = 0; k <= PATHS; k++) begin : g_threshold
    operands_t             operand;
    logic [1:0][SUM_W-1:0] rows;
    logic                  carry;

    for (genvar j = 0; j < PATHS; j++) begin : g_operand
      assign operand[j] = mask[k][j] ? SUM_W'(product[j*PRODUCT_W +: PRODUCT_W]) : '0;
    end

    assign rows         = reduce(operand);
    assign carry        = rows[0][15:0] > ~rows[1][15:0];
    assign threshold[k] = rows[0][SUM_W-1:16] + rows[1][SUM_W-1:16] + PREFIX_W'(carry);
  end

  // ==========================================================================
  // Prefix sums
  // ==========================================================================

  // Below position k the inverted candidate has the base prefix, so only the
  // positions from k up get their own trees.
  for (genvar k = 0; k <= PATHS; k++) begin : g_prefix
    for (genvar i = 0; i < PATHS; i++) begin : g_position
      if (k < BASE && i < k) begin : g_shared
        assign prefix[k][i] = tree_prefix[BASE][i];
      end else begin : g_own
        operands_t             operand;
        logic [1:0][SUM_W-1:0] rows;

        for (genvar j = 0; j < PATHS; j++) begin : g_operand
          if (j <= i) begin : g_used
            assign operand[j] = mask[k][j] ? SUM_W'(weight[j*8 +: 8]) : '0;
          end else begin : g_unused
            assign operand[j] = '0;
          end
        end

        assign rows              = reduce(operand);
        assign tree_prefix[k][i] = PREFIX_W'(rows[0] + rows[1]);
        assign prefix[k][i]      = tree_prefix[k][i];
      end
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  for (genvar k = 0; k <= PATHS; k++) begin : g_select
    logic [PATHS-1:0] first;

    for (genvar i = 0; i < PATHS; i++) begin : g_above
      assign above[k][i] = prefix[k][i] > threshold[k];
    end

    // First position above the threshold, as a one-hot vector
    for (genvar i = 0; i < PATHS; i++) begin : g_first
      assign first[i] = above[k][i] & ~|(above[k] & PATHS'((1 << i) - 1));
    end

    assign candidate_valid[k] = |above[k];

    for (genvar b = 0; b < PATH_BITS; b++) begin : g_bit
      logic [PATHS-1:0] has_bit;

      for (genvar i = 0; i < PATHS; i++) begin : g_path
        assign has_bit[i] = ((i >> b) & 1) != 0;
      end

      assign candidate_path[k*PATH_BITS + b] = |(first & has_bit);
    end
  end

endmodule
