# ==============================================================================
# path_read_repair.tcl : timing repair on revision B's new cells
# ==============================================================================

# The routed patch is timed on its own extraction (kit_extract.tcl, in a
# session before this one). Only the cells that the patch added may be
# sized or buffered, and only on the nets that it changed, so every other
# cell and net keeps its place, size and wires. The nets that the repair
# changes get placement estimates, as in the kit update's repair.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_path_read_route.odb

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set list [open $::env(HOOLOCK_KIT)/banned_cells.txt]
foreach line [split [read $list] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set_dont_use [lindex $line 0]
}
close $list
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_path_read_route.spef
}
est::set_parasitics_src placement

# Constraints after the extraction, for the port budgets' reference register
set ::clock_tree_built 1
read_sdc $::env(HOOLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(HOOLOCK_ROOT)/flow/scan_enable.tcl

puts "Routed patch, on its extraction"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]

proc read_names {file} {
  set names [dict create]
  set list [open $file]
  foreach line [split [read $list] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    dict set names [lindex $line 0] 1
  }
  close $list
  return $names
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

# ------------------------------------------------------------------------------
# What the repair may change
# ------------------------------------------------------------------------------

set added   [read_names $::env(RESULTS_DIR)/6_path_read_added.txt]
set changed [read_names $::env(RESULTS_DIR)/6_path_read_nets.txt]

set before_cells [dict create]
set held_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $added $name]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set before_nets [dict create]
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  dict set before_nets $name [net_pins $net]
  if {![dict exists $changed $name] || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "Path read repair: $held_cells cells and $held_nets nets held"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
repair_design -slew_margin $::env(HOOLOCK_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(HOOLOCK_ECO_SETUP_MARGIN) -repair_tns $::env(HOOLOCK_ECO_TNS_PERCENT) \
  -max_iterations $::env(HOOLOCK_ECO_SETUP_ITERATIONS) -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

puts "After the repair, extracted with estimates for the changed nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set moved 0
set new_cells 0
set resized 0
set list [open $::env(RESULTS_DIR)/6_path_read_added.txt a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    puts $list "$name [[$inst getMaster] getName]"
    incr new_cells
    continue
  }
  lassign [dict get $before_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    if {![dict exists $added $name]} {
      utl::error FLW 961 "The repair resized $name, which the patch did not add."
    }
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
    if {![dict exists $added $name]} {
      utl::error FLW 962 "The repair moved $name, which the patch did not add."
    }
  }
}
close $list

# A net is routed again when its pins changed, or when a cell on it moved or
# took another size.
set shifted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] eq \
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set shifted [$net getName] 1
    }
  }
}
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]
      && ![dict exists $shifted $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $name
}
set list [open $::env(RESULTS_DIR)/6_path_read_repair_nets.txt w]
puts $list [join [lsort $nets] \n]
close $list
puts "Path read repair: $new_cells cells added, $resized resized, $moved moved, [llength $nets] nets to route again"

# With nothing to route again the block is finished here, so the fill goes
# back now; otherwise the route's splice places it.
global_connect
if {[llength $nets] == 0} {
  filler_placement $::env(FILL_CELLS)
}
write_db $::env(RESULTS_DIR)/6_path_read_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_path_read_repair.sdc
