// ============================================================================
// hoolock_pse.sv : SRv6 path selector, top level
// ============================================================================

module hoolock_pse
  import hoolock_pkg::*;
#(
  parameter logic [7:0] NODE_ID = 8'h01
) (
  // core clock and reset
  input  logic              core_clk,
  input  logic              core_rst_n,

  // descriptor in
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  // feedback in
  input  logic              fb_valid,
  output logic              fb_ready,
  input  logic [FB_W-1:0]   fb_data,

  // selected path out
  output logic              sel_valid,
  input  logic              sel_ready,
  output logic [SEL_W-1:0]  sel_data,

  // register ring
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,

  // scan
  input  logic              scan_en,
  input  logic [8:0]        scan_in,
  output logic [8:0]        scan_out
);

  // Chains are stitched after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
