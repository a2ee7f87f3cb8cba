# ==============================================================================
# route_repair.tcl : repair on global-route parasitics, then its figures
# ==============================================================================

# This replaces the flow's own repair at this step, whose setup pass has no
# bound on its effort.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
source $::env(HOOLOCK_ROOT)/flow/scan_sizes.tcl

# Global-route parasitics read a long net's slew about a tenth low against
# extraction (one 50-load net in run route-2), hence the margin.
repair_design -slew_margin $::env(HOOLOCK_ROUTE_SLEW_MARGIN) -verbose
repair_timing_helper -setup -max_iterations $::env(HOOLOCK_SETUP_ITERATIONS)
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/5_1_grt_summary.rpt w]
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  puts $report "Corner $corner\n[sta::redirect_string_end]"
}
sta::redirect_string_begin
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
puts $report [sta::redirect_string_end]
close $report
puts [exec cat $::env(REPORTS_DIR)/5_1_grt_summary.rpt]
