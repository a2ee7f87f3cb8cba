# ==============================================================================
# handoff_views.tcl : timing view and abstract of one corner
# ==============================================================================

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top level.
set corner $::env(HOOLOCK_VIEW_CORNER)
set views  $::env(HOOLOCK_VIEWS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The views' constraints have no port driving cell, because the timing model
# would count it into every arc.
set ::clock_tree_built 1
read_sdc $views/hoolock_pse_views.sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model includes the source latency, and the block has none of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hoolock_pse_$corner $views/hoolock_pse_$corner.lib

if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/hoolock_pse.lef
}
