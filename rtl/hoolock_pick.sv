// ============================================================================
// hoolock_pick.sv : nine weighted candidate picks of stage P
// ============================================================================

module hoolock_pick
  import hoolock_pkg::*;
(
  input  logic [PATHS-1:0]               eligible,
  input  logic [PATHS-1:0]               flip,
  input  logic [PATHS*8-1:0]             weight,
  input  logic [PATHS*24-1:0]            product,
  output logic [PATHS:0]                 candidate_valid,
  output logic [(PATHS+1)*PATH_BITS-1:0] candidate_path
);

  // The picks use the mask eligible ^ flip, where flip has at most one bit
  // set. Candidate k < PATHS also has path k inverted, PATHS is the base.
  // The sums are formed on the registered mask, and the two inversions join
  // the last compressor levels as signed operands, so the late flip steers
  // only those operands.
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

  // Eight operands to two in four compressor levels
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

  // Adds a signed operand to two rows. A negative operand is given as its
  // complement, and the missing one enters at bit 0 of the carry row, which
  // the compressor always leaves clear.
  function automatic logic [1:0][SUM_W-1:0] correct(input logic [1:0][SUM_W-1:0] rows,
                                                   input logic [SUM_W-1:0]      operand,
                                                   input logic                  negative);
    logic [1:0][SUM_W-1:0] result;
    result       = compress(rows[0], rows[1], operand);
    result[1][0] = negative;
    return result;
  endfunction

  // Sums wrap at SUM_W and PREFIX_W bits. Every final value is a masked sum,
  // which fits, so the wrap cancels.
  logic [PATHS-1:0]      mask;
  logic [PATHS-1:0]      inverted;
  logic                  flip_negative;
  logic [SUM_W-1:0]      flip_product;
  logic [SUM_W-1:0]      flip_weight;
  logic [SUM_W-1:0]      path_product [PATHS];
  logic [SUM_W-1:0]      path_weight  [PATHS];
  logic [1:0][SUM_W-1:0] base_sum;
  logic [1:0][SUM_W-1:0] mask_sum;
  logic [1:0][SUM_W-1:0] sum          [PATHS+1];
  logic [1:0][SUM_W-1:0] base_prefix  [PATHS];
  logic [1:0][SUM_W-1:0] flip_prefix  [PATHS];
  logic [PREFIX_W-1:0]   threshold    [PATHS+1];
  logic [PREFIX_W-1:0]   mask_prefix  [PATHS];
  logic [PREFIX_W-1:0]   prefix       [PATHS+1][PATHS];
  logic [PATHS-1:0]      above        [PATHS+1];

  // ==========================================================================
  // Inversions
  // ==========================================================================

  // A path leaving the mask is subtracted, a path joining it is added
  assign mask          = eligible ^ flip;
  assign inverted      = eligible & flip;
  assign flip_negative = |inverted;

  always_comb begin
    flip_product = '0;
    flip_weight  = '0;
    for (int j = 0; j < PATHS; j++) begin
      if (flip[j]) begin
        flip_product = SUM_W'(product[j*PRODUCT_W +: PRODUCT_W]);
        flip_weight  = SUM_W'(weight[j*8 +: 8]);
      end
    end
    if (flip_negative) begin
      flip_product = ~flip_product;
      flip_weight  = ~flip_weight;
    end
  end

  for (genvar k = 0; k < PATHS; k++) begin : g_path_operand
    assign path_product[k] = mask[k] ? ~SUM_W'(product[k*PRODUCT_W +: PRODUCT_W]) : SUM_W'(product[k*PRODUCT_W +: PRODUCT_W]);
    assign path_weight[k]  = mask[k] ? ~SUM_W'(weight[k*8 +: 8]) : SUM_W'(weight[k*8 +: 8]);
  end

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  operands_t sum_operand;

  for (genvar j = 0; j < PATHS; j++) begin : g_sum_operand
    assign sum_operand[j] = eligible[j] ? SUM_W'(product[j*PRODUCT_W +: PRODUCT_W]) : '0;
  end

  assign base_sum  = reduce(sum_operand);
  assign mask_sum  = correct(base_sum, flip_product, flip_negative);
  assign sum[BASE] = mask_sum;

  for (genvar k = 0; k < PATHS; k++) begin : g_sum
    assign sum[k] = correct(mask_sum, path_product[k], mask[k]);
  end

  // The low 16 bits of the final add only produce a carry, which is a
  // compare of one row against the complement of the other.
  for (genvar k = 0; k <= PATHS; k++) begin : g_threshold
    logic carry;

    assign carry        = sum[k][0][15:0] > ~sum[k][1][15:0];
    assign threshold[k] = sum[k][0][SUM_W-1:16] + sum[k][1][SUM_W-1:16] + PREFIX_W'(carry);
  end

  // ==========================================================================
  // Prefix sums
  // ==========================================================================

  for (genvar i = 0; i < PATHS; i++) begin : g_base_prefix
    operands_t operand;
    logic      flip_below;

    for (genvar j = 0; j < PATHS; j++) begin : g_operand
      if (j <= i) begin : g_used
        assign operand[j] = eligible[j] ? SUM_W'(weight[j*8 +: 8]) : '0;
      end else begin : g_unused
        assign operand[j] = '0;
      end
    end

    assign flip_below     = |flip[i:0];
    assign base_prefix[i] = reduce(operand);
    assign flip_prefix[i] = correct(base_prefix[i], flip_below ? flip_weight : '0, flip_negative & flip_below);
    assign mask_prefix[i]  = PREFIX_W'(flip_prefix[i][0] + flip_prefix[i][1]);
    assign prefix[BASE][i] = mask_prefix[i];
  end

  // Below position k the inverted candidate has the base prefix
  for (genvar k = 0; k < PATHS; k++) begin : g_prefix
    for (genvar i = 0; i < PATHS; i++) begin : g_position
      if (i < k) begin : g_shared
        assign prefix[k][i] = mask_prefix[i];
      end else begin : g_own
        logic [1:0][SUM_W-1:0] rows;

        assign rows         = correct(flip_prefix[i], path_weight[k], mask[k]);
        assign prefix[k][i] = PREFIX_W'(rows[0] + rows[1]);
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
