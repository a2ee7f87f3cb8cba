# ==============================================================================
# handoff_sdc.tcl : constraints of one mode, written out plain
# ==============================================================================

# The mode's constraints measure the mean clock arrival on the layout, so they
# are read on the finished block at every corner and written back with the
# reference registers and the object lists resolved.
set mode  $::env(HOOLOCK_VIEW_MODE)
set views $::env(HOOLOCK_VIEWS)

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/hoolock_pse.spef
}
set ::clock_tree_built 1
read_sdc $::env(HOOLOCK_VIEW_SDC_DIR)/hoolock_pse_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/hoolock_pse_$mode.sdc
