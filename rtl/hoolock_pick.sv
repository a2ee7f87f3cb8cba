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
  localparam int SUM_W    = 27;
  localparam int PREFIX_W = 11;
  localparam int BASE     = PATHS;

  logic [SUM_W-1:0]    product_sum;
  logic [PREFIX_W-1:0] prefix     [PATHS];
  logic [PREFIX_W-1:0] weight_ext [PATHS];
  logic [SUM_W-1:0]    product_ext[PATHS];
  logic [PREFIX_W-1:0] threshold  [PATHS+1];
  logic [PATHS-1:0]    above      [PATHS+1];

  for (genvar i = 0; i < PATHS; i++) begin : g_extend
    assign weight_ext[i]  = PREFIX_W'(weight[i*8 +: 8]);
    assign product_ext[i] = SUM_W'(product[i*24 +: 24]);
  end

  // ==========================================================================
  // Base sums
  // ==========================================================================

  always_comb begin
    product_sum = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (eligible[i]) begin
        product_sum = product_sum + product_ext[i];
      end
    end
  end

  always_comb begin
    logic [PREFIX_W-1:0] total;
    total = '0;
    for (int i = 0; i < PATHS; i++) begin
      if (eligible[i]) begin
        total = total + weight_ext[i];
      end
      prefix[i] = total;
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  assign threshold[BASE] = product_sum[SUM_W-1:16];

  for (genvar i = 0; i < PATHS; i++) begin : g_base
    assign above[BASE][i] = prefix[i] > threshold[BASE];
  end

  for (genvar k = 0; k < PATHS; k++) begin : g_inverted
    assign threshold[k] = PREFIX_W'((eligible[k] ? product_sum - product_ext[k]
                                                 : product_sum + product_ext[k]) >> 16);

    for (genvar i = 0; i < PATHS; i++) begin : g_position
      if (i < k) begin : g_before
        assign above[k][i] = prefix[i] > threshold[k];
      end else begin : g_after
        logic [PREFIX_W-1:0] shifted;

        assign shifted     = eligible[k] ? prefix[i] - weight_ext[k] : prefix[i] + weight_ext[k];
        assign above[k][i] = shifted > threshold[k];
      end
    end
  end

  // First position above the threshold
  for (genvar k = 0; k <= PATHS; k++) begin : g_select
    assign candidate_valid[k] = |above[k];

    always_comb begin
      candidate_path[k*PATH_BITS +: PATH_BITS] = '0;
      for (int i = PATHS - 1; i >= 0; i--) begin
        if (above[k][i]) begin
          candidate_path[k*PATH_BITS +: PATH_BITS] = PATH_BITS'(i);
        end
      end
    end
  end

endmodule
