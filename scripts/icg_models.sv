// ============================================================================
// icg_models.sv : kit clock gates for the project's own simulations
// ============================================================================

// Yosys builds the other kit cells from their Liberty functions but leaves
// out the clock gates, whose Liberty view is a state table. Each gate latches
// ENA | SE while CLK is low and passes CLK while the latch holds a one.
`define KIT_ICG(name)                   \
  module name (                         \
    output logic GCLK,                  \
    input  logic ENA,                   \
    input  logic SE,                    \
    input  logic CLK                    \
  );                                    \
    logic enable_latched;               \
    always_latch                        \
      if (!CLK)                         \
        enable_latched = ENA | SE;      \
    assign GCLK = CLK & enable_latched; \
  endmodule

// ----------------------------------------------------------------------------
// Every drive in every threshold voltage
// ----------------------------------------------------------------------------

`KIT_ICG(ICGx1_ASAP7_75t_R)
`KIT_ICG(ICGx2_ASAP7_75t_R)
`KIT_ICG(ICGx2p67DC_ASAP7_75t_R)
`KIT_ICG(ICGx3_ASAP7_75t_R)
`KIT_ICG(ICGx4DC_ASAP7_75t_R)
`KIT_ICG(ICGx4_ASAP7_75t_R)
`KIT_ICG(ICGx5_ASAP7_75t_R)
`KIT_ICG(ICGx5p33DC_ASAP7_75t_R)
`KIT_ICG(ICGx6p67DC_ASAP7_75t_R)
`KIT_ICG(ICGx8DC_ASAP7_75t_R)

`KIT_ICG(ICGx1_ASAP7_75t_L)
`KIT_ICG(ICGx2_ASAP7_75t_L)
`KIT_ICG(ICGx2p67DC_ASAP7_75t_L)
`KIT_ICG(ICGx3_ASAP7_75t_L)
`KIT_ICG(ICGx4DC_ASAP7_75t_L)
`KIT_ICG(ICGx4_ASAP7_75t_L)
`KIT_ICG(ICGx5_ASAP7_75t_L)
`KIT_ICG(ICGx5p33DC_ASAP7_75t_L)
`KIT_ICG(ICGx6p67DC_ASAP7_75t_L)
`KIT_ICG(ICGx8DC_ASAP7_75t_L)

`KIT_ICG(ICGx1_ASAP7_75t_SL)
`KIT_ICG(ICGx2_ASAP7_75t_SL)
`KIT_ICG(ICGx2p67DC_ASAP7_75t_SL)
`KIT_ICG(ICGx3_ASAP7_75t_SL)
`KIT_ICG(ICGx4DC_ASAP7_75t_SL)
`KIT_ICG(ICGx4_ASAP7_75t_SL)
`KIT_ICG(ICGx5_ASAP7_75t_SL)
`KIT_ICG(ICGx5p33DC_ASAP7_75t_SL)
`KIT_ICG(ICGx6p67DC_ASAP7_75t_SL)
`KIT_ICG(ICGx8DC_ASAP7_75t_SL)
