# ==============================================================================
# kit_route.tcl : routing of the nets that the kit ECO changed
# ==============================================================================

# The repaired database keeps the wires of every net whose pins stayed as
# they were, so only the changed nets are routed. The router still reads the
# whole block, which takes as much memory as a full detailed route.
read_db $::env(RESULTS_DIR)/6_kit_repair.odb
set block [ord::get_db_block]

source $::env(HOOLOCK_ROOT)/flow/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_route.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

proc route_detailed {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
}

# The router can stop on a pin of an untouched net that lost its access
# points beside the new cells (DRT-1231). As in the flow's ECO, those pins'
# nets lose their wires and the routing runs again.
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
    puts "Kit ECO: wires of [$net getName] removed for pin $pin"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_kit_route.odb
