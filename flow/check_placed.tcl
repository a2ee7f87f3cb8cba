# ==============================================================================
# check_placed.tcl : constraint, macro and supply gates of the placed block
# ==============================================================================

set mode      $::env(HOOLOCK_MODE)
set odb       [expr {[info exists ::env(HOOLOCK_CHECK_ODB)] && $::env(HOOLOCK_CHECK_ODB) ne "" ? $::env(HOOLOCK_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc       [expr {[info exists ::env(HOOLOCK_CHECK_SDC)] && $::env(HOOLOCK_CHECK_SDC) ne "" ? $::env(HOOLOCK_CHECK_SDC) : "$::env(HOOLOCK_ROOT)/constraints/hoolock_pse_$mode.sdc"}]
set failures  0

proc report {rule ok message} {
  if {$ok} {
    puts "PASS $rule: $message"
  } else {
    puts "FAIL $rule: $message"
    incr ::failures
  }
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
source $::env(LAYER_PARASITICS_FILE)

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# Every object query of the SDC is recorded, so that one which matches nothing
# fails here even where the command that uses it accepts an empty list.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::sdc_QUERY {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} message]
set sdc_output [sta::redirect_string_end]
set sdc_warnings [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_output]
report constraints [expr {!$sdc_error && [llength $sdc_warnings] == 0}] \
  "[file tail $sdc] reads cleanly[expr {$sdc_error ? ": $message" : ""}][expr {[llength $sdc_warnings] ? ": [lrange $sdc_warnings 0 4]" : ""}]"
report constraints [expr {[llength $::empty_queries] == 0}] \
  "every query of [file tail $sdc] matches an object[expr {[llength $::empty_queries] ? ": [lrange $::empty_queries 0 4]" : ""}]"

estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose
set setup_output [sta::redirect_string_end]
set setup_lines [regexp -all -line -inline {^\S.*$} $setup_output]
report constrained [expr {[llength $setup_lines] == 0}] \
  "check_setup in $mode finds no unconstrained endpoint, unclocked register or loop[expr {[llength $setup_lines] ? ": [lrange $setup_lines 0 4]" : ""}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  report macros [expr {[llength $problems] == 0}] "[$inst getName] legal[expr {[llength $problems] ? ": $problems" : ""}]"
}

set violations [check_placement -verbose]
report macros [expr {$violations eq "" || $violations == 0}] "check_placement finds [expr {$violations eq "" ? 0 : $violations}] violations"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report supplies [expr {[llength $open_pins] == 0}] \
  "every supply pin on a supply net of its kind[expr {[llength $open_pins] ? ": [llength $open_pins] open, [lrange $open_pins 0 4]" : ""}]"

foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} message]
  report supplies [expr {!$grid_error && $message == 1}] "check_power_grid $net[expr {$grid_error ? ": $message" : ""}]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_placed: $failures failed in mode $mode"
  exit 1
}
puts "check_placed: all passed in mode $mode"
