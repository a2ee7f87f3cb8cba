# ==============================================================================
# config.mk : ORFS settings of hoolock_pse
# ==============================================================================

export HOOLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HOOLOCK_FLOW := $(HOOLOCK_ROOT)/flow

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME            = hoolock_pse
export PLATFORM               = asap7

HOOLOCK_RTL                   = $(HOOLOCK_ROOT)/rtl/hoolock_pkg.sv \
                                $(filter-out %/hoolock_pkg.sv,$(sort $(wildcard $(HOOLOCK_ROOT)/rtl/*.sv)))
export VERILOG_FILES         ?= $(HOOLOCK_RTL)
export SDC_FILE               = $(HOOLOCK_ROOT)/constraints/hoolock_pse_func.sdc

export HOOLOCK_MACROS         = fakeram_32x46 fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS        = $(foreach macro,$(HOOLOCK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(HOOLOCK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY        = fake.*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE  = $(HOOLOCK_FLOW)/set_rc.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The flow's area script maps for delay; the default mapping left stage P at
# twice the period (run place-2).
export ABC_AREA               = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline fixed at the RTL freeze, 54.10% starting utilization then (um)
export HOOLOCK_DIE_SIZE       = 182.736 114.210
export HOOLOCK_CORE_SIZE      = 178.416 109.890
export HOOLOCK_CORE_MARGIN    = 2.16
export HOOLOCK_PIN_ORDER      = $(HOOLOCK_ROOT)/constraints/pin_order.csv

export PRE_FLOORPLAN_TCL      = $(HOOLOCK_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL     = $(HOOLOCK_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(HOOLOCK_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL   = $(HOOLOCK_FLOW)/pin_place.tcl
export PDN_TCL                = $(HOOLOCK_FLOW)/pdn.tcl

export MACRO_PLACE_HALO       = 2.16 2.16
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 2.16
export HOOLOCK_BANK_CHANNEL   = 18

export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export HOOLOCK_PIN_LAYER_H    = $(IO_PLACER_H)
export HOOLOCK_PIN_LAYER_V    = $(IO_PLACER_V)
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HOOLOCK_FLOW)/place_hook.tcl
# First stages of the reset synchronisers, whose raw resets come from the
# edge, moved beside their second stages
export HOOLOCK_SYNC_STAGES    = u_core_reset.meta u_ring_reset.meta
export HOOLOCK_SCAN_CHAINS    = core_clk 8 ring_clk 1
export HOOLOCK_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Flops behind a clock gate whose branch is delayed, or with delay buffers on
# their own clock pins, would form runs of their own in each chain, with a
# buffer on each link into a later clock. The tree carries no such delay.
export HOOLOCK_SCAN_BRANCH_GATES =
export HOOLOCK_CLOCK_SINK_DELAYS =
export HOOLOCK_SCAN_LINK_CELL    = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL  = $(HOOLOCK_FLOW)/global_connect.tcl

export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export HOOLOCK_SDC                 = $(SDC_FILE)
export HOOLOCK_CLOCK_LAYER         = M5
export CTS_BUF_LIST                = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Gated branches under 200 registers get no sink clustering in the tree
# builder, and its default split of each branch's registers between the two
# halves of the next level, at most 60% to one half, sent groups of stage-R and
# ring registers to leaves 80 to 110 um away (run route-8). At 90% each group
# follows the nearer half, and no register lies more than 40 um from its leaf
# after the leaf moves.
export CTS_ARGS                    = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                                     -clustering_unbalance_ratio 0.9
export PRE_CTS_TCL                 = $(HOOLOCK_FLOW)/clock_detach.tcl
export POST_CTS_TCL                = $(HOOLOCK_FLOW)/cts_repair.tcl
# A leaf buffer farther than this (um) from its registers is moved to them.
export HOOLOCK_CLOCK_LEAF_REACH    = 15
export SKIP_CTS_REPAIR_TIMING      = 1

# The SRAM clock pins lead the registers by this much at the slow corner,
# which leaves about half of it at the fast corner for the SRAMs' 50 ps hold.
export HOOLOCK_MACRO_CLOCK_ADVANCE = 55
export HOOLOCK_MACRO_CLOCK_CORNER  = slow
export HOOLOCK_MACRO_CLOCK_BUFFER  = BUFx4_ASAP7_75t_L
export HOOLOCK_MACRO_CLOCK_DELAY   = 20
export HOOLOCK_MACRO_CLOCK_REACH   = 60

export HOLD_SLACK_MARGIN           = 15
export TNS_END_PERCENT             = 100
export HOOLOCK_SETUP_ITERATIONS    = 300

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export HOOLOCK_ROUTE_ADJUSTMENT    = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export PRE_GLOBAL_ROUTE_TCL        = $(HOOLOCK_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL       = $(HOOLOCK_FLOW)/route_repair.tcl
export HOOLOCK_ROUTE_SLEW_MARGIN   = 20
export SKIP_INCREMENTAL_REPAIR     = 1

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL       = $(HOOLOCK_FLOW)/final_corners.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# A register whose clock pin sees more than HOOLOCK_ECO_CLOCK_SLEW ps at TT on
# the extraction gets a clock buffer beside it (the limit is 60 ps), shared
# with such registers within half of HOOLOCK_ECO_CLOCK_SINK_REACH um. The
# ECO times the typical corner for this, besides the flow's two.
export HOOLOCK_ECO_CLOCK_SLEW       = 57
export HOOLOCK_ECO_CLOCK_SINK_REACH = 55
export HOOLOCK_ECO_CLOCK_BUFFER     = BUFx4_ASAP7_75t_L
export HOOLOCK_ECO_SLEW_MARGIN      = 20
# The repair works on extracted parasitics with placement estimates for the
# nets that it changes, which read optimistic: in the kit-update ECO trial on
# run route-6's block, one pass read +11.9 ps and the routed result -7.3 ps.
export HOOLOCK_ECO_SETUP_MARGIN     = 12
export HOOLOCK_ECO_TNS_PERCENT      = 0
export HOOLOCK_ECO_SETUP_ITERATIONS = 100
export HOOLOCK_ECO_ROUTE_RETRIES    = 3
