# ==============================================================================
# report_clocks.tcl : clock tree, SRAM clock offset and SRAM input hold
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOOLOCK_REPORT_ODB)

set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)

# The constraints name the register nearest each clock's mean arrival as the
# reference of the port budgets, so on a routed layout they are read after
# its extraction: read before it, they took another register, and this report
# read -10.4 ps at SS from sel_ready to a clock gate's enable where the
# sign-off command reads +21.4 ps (run route-8). Routed layouts are read from
# their extraction at each corner, because one read of the SPEF leaves the
# fast corner's hold a few ps off. Placed layouts are estimated with the
# clocks known, so the constraints come first there.
if {[info exists ::env(HOOLOCK_REPORT_SPEF)] && $::env(HOOLOCK_REPORT_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOOLOCK_REPORT_SPEF)
  }
  read_sdc $::env(HOOLOCK_SDC)
  set_propagated_clock [all_clocks]
  set parasitics "extracted"
} else {
  read_sdc $::env(HOOLOCK_SDC)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::env(HOOLOCK_CLOCK_LAYER)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set fast   [lindex $::env(CORNERS) end]
set report [open $::env(HOOLOCK_REPORT) w]
puts $report "Layout $::env(HOOLOCK_REPORT_ODB), mode func, $parasitics parasitics"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
  puts $report "\nCorner $corner\n[sta::redirect_string_end]"
}
sta::redirect_string_begin
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts $report [sta::redirect_string_end]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# Latency at the register clock pins, SRAMs left out, by clock and corner
set sinks [::clock_arrival::latencies [::clock_arrival::macros]]
set slew_error ""
puts $report ""
puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s %10s" \
  "Clock" "Corner" "Sinks" "Min ps" "Mean ps" "Max ps" "Spread ps" "Slew ps"]
dict for {clock pins} $sinks {
  foreach corner $::env(CORNERS) {
    set times {}
    set worst_slew 0.0
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        if {[catch {sta::time_sta_ui [$vertex slew $edge max]} slew]} {
          set worst_slew "n/a"
          set slew_error $slew
          break
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
      }
      if {$worst_slew eq "n/a"} break
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f %10s" \
      $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] \
      [expr {$worst_slew eq "n/a" ? "n/a" : [format %.1f $worst_slew]}]]
  }
}

if {$slew_error ne ""} {
  puts $report "Clock pin slew was not read: $slew_error"
}

foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  puts $report "\nCorner $corner\n[sta::redirect_string_end]"
}

# ------------------------------------------------------------------------------
# SRAM clock offset
# ------------------------------------------------------------------------------

# Inputs held by a tie cell have no timing to check.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set macro_clocks {}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clocks [$iterm getName]
    } elseif {[$iterm isInputSignal] && ![tied [$iterm getNet]]} {
      lappend macro_inputs [$iterm getName]
    }
  }
}

puts $report [format "\n%-52s %s" "SRAM clock pin" \
  [join [lmap corner $::env(CORNERS) {format "%9s %9s" "$corner ps" "offset"}] " "]]
set offsets {}
set means {}
foreach name $macro_clocks {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  set line [format "%-52s" $name]
  dict for {clock corners} $found {
    foreach corner $::env(CORNERS) {
      if {![dict exists $means $clock $corner]} {
        dict set means $clock $corner [mean_clock_arrival $clock $corner]
      }
      set mean [dict get $means $clock $corner]
      set time [sta::time_sta_ui [dict get $corners $corner]]
      append line [format " %9.1f %9.1f" $time [expr {$time - $mean}]]
      dict lappend offsets $corner [expr {$time - $mean}]
    }
  }
  puts $report $line
}
dict for {corner values} $offsets {
  puts $report [format "Offset at %s: %.1f to %.1f ps, mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# ------------------------------------------------------------------------------
# Hold at every SRAM input
# ------------------------------------------------------------------------------

sta::redirect_string_begin
report_checks -path_delay min -scenes $fast -to [lmap name $macro_inputs {sta::find_pin $name}] \
  -group_path_count [expr {2 * [llength $macro_inputs]}] -endpoint_path_count 1 -format end -digits 1 \
  -no_line_splits
set lines [split [sta::redirect_string_end] "\n"]

# The report names pins without the escapes of the database's names.
set plain_inputs [lmap name $macro_inputs {string map {\\ ""} $name}]
set checked 0
set failing 0
set worst ""
set timed [dict create]
foreach line $lines {
  if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} continue
  if {[lsearch -exact $plain_inputs $pin] < 0} continue
  incr checked
  dict set timed $pin 1
  if {$slack < 0} {
    incr failing
  }
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $pin $slack]
  }
}
# An input without a hold check must end a crossing: its setup path starts in
# the other clock, and the constraints bound it by a maximum delay alone.
set crossing_ends 0
set untimed {}
foreach name $macro_inputs plain $plain_inputs {
  if {[dict exists $timed $plain]} continue
  set sink  [sta::find_pin $name]
  set paths [find_timing_paths -path_delay max -to $sink -group_path_count 1]
  set launch ""
  set capture ""
  if {[llength $paths] > 0} {
    set launch [get_property [get_property [lindex $paths 0] startpoint_clock] full_name]
    set capture [get_property [get_property [lindex $paths 0] endpoint_clock] full_name]
  }
  if {$launch ne "" && $launch ne $capture} {
    incr crossing_ends
  } else {
    lappend untimed $plain
  }
}

puts $report "\nHold at $fast on SRAM inputs: $checked of [llength $macro_inputs] pins timed, $failing failing, worst [lindex $worst 1] ps at [lindex $worst 0]"
puts $report "SRAM inputs that end a crossing, without a hold check: $crossing_ends"
puts $report "SRAM inputs with no hold check and no crossing: [llength $untimed] [lrange $untimed 0 9]"
puts $report [join $lines "\n"]
close $report

if {[llength $untimed] > 0} {
  puts "report_clocks: [llength $untimed] SRAM inputs have no hold check and end no crossing, e.g. [lindex $untimed 0]"
  exit 1
}
if {$failing > 0} {
  puts "report_clocks: $failing SRAM inputs miss hold at $fast"
  exit 1
}
