# ==============================================================================
# kit_route.tcl : detailed routing of the kit-ECO block from its guides
# ==============================================================================

# The block is routed again from the global route's guides, as the flow's
# ECO stage does (flow/eco_route.tcl). Routing only the changed nets inside
# the routed block stopped on pins without access points (DRT-1231) on
# untouched flops, in the flow's ECO and, in run route-10, here. Every
# signal and clock net loses its wires; supply nets keep theirs.
read_db $::env(RESULTS_DIR)/6_kit_repair.odb
set block [ord::get_db_block]

set cleared_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared_nets
  }
}
puts "Kit ECO: wires of $cleared_nets nets removed; detailed routing starts from the guides"

source $::env(HOOLOCK_ROOT)/flow/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_route.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

proc route_detailed {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
}

# A pin without access points (DRT-1231) clears its net's wires, and the
# routing runs again, at most HOOLOCK_ECO_ROUTE_RETRIES more times. The log
# says when this guard is taken.
set cleared {}
for {set attempt 0} {[catch route_detailed message]} {incr attempt} {
  if {![string match *DRT-1231* $message] || $attempt >= $::env(HOOLOCK_ECO_ROUTE_RETRIES)} {
    error $message
  }
  after 2000
  set log [open $::env(LOG_DIR)/6_kit_route.log]
  set text [read $log]
  close $log
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[lsearch -exact $cleared $pin] < 0} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "Kit ECO: $message without a new pin in the log"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "Kit ECO: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend cleared $pin
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Kit ECO: retry: wires of [$net getName] removed for pin $pin"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_kit_route.odb
