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
  logic [ROW_BITS+PATH_BITS-1:0] pair;

  // Cycles since the last visit, or since the core started
  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed <= '0;
    end else if (issue) begin
      elapsed <= 16'd1;
    end else if (running && elapsed != 16'hFFFF) begin
      elapsed <= elapsed + 16'd1;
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

  assign due  = running && probe_gap != 16'd0 && elapsed >= probe_gap;
  assign row  = pair[ROW_BITS+PATH_BITS-1:PATH_BITS];
  assign path = pair[PATH_BITS-1:0];

endmodule
