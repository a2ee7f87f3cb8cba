// ============================================================================
// hoolock_plru.sv : tree pseudo-LRU bits of the 32 sets
// ============================================================================

module hoolock_plru
  import hoolock_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic [SET_BITS-1:0] set,
  input  logic                touch,
  input  logic [WAY_BITS-1:0] touch_way,
  output logic [WAY_BITS-1:0] victim_way
);

  logic [2:0] tree [SETS];
  logic [2:0] current;
  logic [2:0] touched;

  assign current = tree[set];

  // Victim by the tree
  always_comb begin
    if (current[0]) begin
      victim_way = {1'b1, current[2]};
    end else begin
      victim_way = {1'b0, current[1]};
    end
  end

  // Point every bit on the path away from the way
  always_comb begin
    touched = current;
    touched[0] = ~touch_way[1];
    if (touch_way[1]) begin
      touched[2] = ~touch_way[0];
    end else begin
      touched[1] = ~touch_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < SETS; index++) begin
        tree[index] <= '0;
      end
    end else if (touch) begin
      tree[set] <= touched;
    end
  end

endmodule
