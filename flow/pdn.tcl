# ==============================================================================
# pdn.tcl : power grid of hoolock_pse
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are its M9 straps, where the chip grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
# The upper straps come in VDD and VSS pairs every 10.8 um, with VDD first,
# so that both supplies have a stack from M7 to M9 over the tag macros on
# the west edge. Pairs every 21.6 um left those macros 18 um from the nearest
# VDD strap on M9, and the drop there at 3.45% (run route-1).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8  -offset 5.40 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.8  -offset 2.70 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.8  -offset 5.40 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the via spacing of the deck
# (V6.S.1-2-3 and the GDS wire check), so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# Each SRAM has its supply on M4 straps. The core M5 straps cross them and
# take the power down through V4.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
