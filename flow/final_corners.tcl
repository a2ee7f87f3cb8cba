# ==============================================================================
# final_corners.tcl : extracted timing of the finished block by corner
# ==============================================================================

# The stock report reads the extraction once, which leaves the fast corner's
# hold a few ps off. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
  puts $report "Corner $corner\n[sta::redirect_string_end]"
}
sta::redirect_string_begin
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
puts $report [sta::redirect_string_end]

# Clock wires by layer
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
      lappend clock_nets [$net getName]
    }
  }
}
sta::redirect_string_begin
set failed [catch {report_wire_length -net $clock_nets -detailed_route -verbose} message]
set lengths [sta::redirect_string_end]
puts $report "Clock nets: [llength $clock_nets]\n[expr {$failed ? "report_wire_length failed: $message" : $lengths}]"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]
