// ============================================================================
// hoolock_scanner.sv : probe visit timer and pair walk
// ============================================================================

module hoolock_scanner
  import hoolock_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 running,
  input  logic [15:0]          probe_gap,
  input  logic                 issue,
  output logic                 due,
  output logic [ROW_BITS-1:0]  row,
  output logic [PATH_BITS-1:0] path
);

  logic [15:0]                   elapsed;
  logic [15:0]                   elapsed_step;
  logic [15:0]                   elapsed_next;
  logic                          reached;
  logic [ROW_BITS+PATH_BITS-1:0] pair;

  // Cycles since the last visit, or since the core started
  assign elapsed_step = running && elapsed != 16'hFFFF ? elapsed + 16'd1 : elapsed;
  assign elapsed_next = issue ? 16'd1 : elapsed_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '0;
    end else begin
      elapsed <= elapsed_next;
    end
  end

  // The gap compare is made one cycle ahead on the next count, so a new
  // PROBE_GAP is seen one cycle after it reaches the core. The compare
  // would otherwise sit in front of the tag macro address.
  always_ff @(posedge clk) begin
    if (rst) begin
      reached <= 1'b0;
    end else begin
      reached <= issue ? probe_gap == 16'd1 : probe_gap != 16'd0 && elapsed_step >= probe_gap;
    end
  end

  // Path fastest, row = pair / 8
  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
    end else if (issue) begin
      pair <= pair + 1'b1;
    end
  end

  assign due  = running & reached;
  assign row  = pair[ROW_BITS+PATH_BITS-1:PATH_BITS];
  assign path = pair[PATH_BITS-1:0];

endmodule
