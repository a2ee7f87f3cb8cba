// ============================================================================
// hoolock_tb_icg.sv : kit clock gate for local Verilator runs
// ============================================================================

// Sign-off simulates the kit's own cell. This model is for tb/bench.mk only,
// because Verilator cannot read the kit's UDP-based cell models.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
