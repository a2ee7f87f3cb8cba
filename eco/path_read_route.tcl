# ==============================================================================
# path_read_route.tcl : changed nets routed around held wires
# ==============================================================================

# The scratch block is read from a DEF: routing in a session that read the
# .odb crashed. The first attempt starts from the DEF that
# path_read_clear.tcl writes, a later one from the DEF that the attempt
# before it wrote. Every net that the attempt does not route is held: its
# wires are made FIXED in a copy of that DEF (path_read_hold.py). The router
# does not take up a FIXED wire and checks every rule against it. A special
# net's wires, which an earlier version of this stage used, are not checked
# for LEF58 corner spacing.
set work    $::env(HOOLOCK_PATH_READ_WORK)
set attempt $::env(HOOLOCK_PATH_READ_ATTEMPT)
if {$attempt == 1} {
  set source   $work/path_read_placed.def
  set to_route $work/path_read_nets.txt
} else {
  set source   $work/path_read_attempt_[expr {$attempt - 1}].def
  set to_route $work/path_read_retry.txt
}
puts [exec python3 $::env(HOOLOCK_ROOT)/eco/path_read_hold.py $source $to_route $work/path_read_scratch.def]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $work/path_read_scratch.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# The first attempt routes the changed nets and the held nets that
# path_read_clear.tcl released (path_read_nets.txt). A later one routes
# only the nets that the attempt before it named in or near its violations
# (path_read_retry.txt).
set all_changed [dict create]
set list [open $work/path_read_nets.txt]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name ne "" && [string index $name 0] ne "#"} {
    dict set all_changed $name 1
  }
}
close $list

set changed [dict create]
set list [open $to_route]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Path read: net $name is not in the scratch block of attempt $attempt"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    puts "Path read: supply or special net $name keeps its wires"
    continue
  }
  dict set changed $name $net
}
close $list
if {[dict size $changed] == 0} {
  error "Path read: no net to route in [file tail $to_route]"
}

dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Each held wire's encoding is kept, so that a wire that the router changed
# all the same is found after the route. A held net without wires would be
# routed as new, so there must be none.
proc wire_code {wire} {
  set code {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}
set held [dict create]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  dict set held [$net getName] [wire_code $wire]
}
puts "Path read: attempt $attempt routes [dict size $changed] nets, [dict size $held] nets held"
if {[llength $unrouted]} {
  error "Path read: [llength $unrouted] held nets have no wires, first [lindex $unrouted 0]"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The global router tells leaf clock nets, which take the signal layers,
# from the tree's upper nets by their sinks' Liberty.
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(FASTROUTE_TCL)
source $::env(HOOLOCK_ROOT)/flow/route_layers.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_path_read.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

detailed_route -output_drc $::env(REPORTS_DIR)/path_read_route_drc_$attempt.rpt \
  -output_maze $::env(RESULTS_DIR)/path_read_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Path read: attempt $attempt routed [dict size $changed] nets, $violations router violations"

# A held wire that the router changed all the same is taken as released:
# the splice takes its new wires.
set moved {}
dict for {name code} $held {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_code $wire] ne $code} {
    lappend moved $name
    dict set changed $name [$block findNet $name]
  }
}
if {[llength $moved]} {
  set list   [open $work/path_read_nets.txt a]
  set record [open $work/path_read_released.txt a]
  foreach name $moved {
    if {![dict exists $all_changed $name]} {
      puts $list $name
      puts $record [format "%-40s %s" $name "moved by the router, attempt $attempt"]
      dict set all_changed $name 1
    }
  }
  close $list
  close $record
}
puts "Path read: [llength $moved] held wires changed by the router"

# Every attempt keeps its routed nets for the splice, which takes each net
# from the last attempt that routed it.
write_def $work/path_read_attempt_$attempt.def
write_db  $work/path_read_attempt_$attempt.odb
set routed [open $work/path_read_routed_$attempt.txt w]
foreach name [dict keys $changed] {
  puts $routed $name
}
close $routed

# The router counts no violation between two fixed objects, such as a held
# wire and a cell that the ECO placed, so a clean route is checked again
# over the whole block. A violation that the start block has too, the same
# rule, layer, box and nets, is not the ECO's and is left out.
proc violations_of {path} {
  set found [dict create]
  set report [open $path]
  set entry {}
  foreach line [split [read $report] \n] {
    if {[string match "*violation type:*" $line]} {
      set entry [list [string trim $line]]
    } elseif {[string match "*srcs:*" $line]} {
      lappend entry [lsort [lrange [regexp -all -inline {\S+} $line] 1 end]]
    } elseif {[string match "*bbox = *" $line]} {
      lappend entry [string trim $line]
      dict incr found $entry
      set entry {}
    }
  }
  close $report
  return $found
}
set report_name path_read_route_drc_$attempt.rpt
if {$violations == 0} {
  drt::check_drc -output_file $::env(REPORTS_DIR)/path_read_check_$attempt.rpt
  set start [violations_of $work/path_read_start_drc.rpt]
  set found [violations_of $::env(REPORTS_DIR)/path_read_check_$attempt.rpt]
  set text {}
  set old 0
  dict for {entry count} $found {
    if {[dict exists $start $entry]} {
      incr old $count
      continue
    }
    lassign $entry type sources box
    for {set i 0} {$i < $count} {incr i} {
      append text "$type\n\tsrcs: [join $sources { }]\n\t$box\n"
      incr violations
    }
  }
  puts "Path read: the check of the whole block finds $violations violations, and $old that the start block has"
  set report_name path_read_check_new_$attempt.rpt
  set report [open $::env(REPORTS_DIR)/$report_name w]
  puts -nonewline $report $text
  close $report
}
if {$violations == 0} {
  set done [open $work/path_read_route_done.txt w]
  puts $done $attempt
  close $done
  puts "Path read: attempt $attempt routed clean"
} else {

# ------------------------------------------------------------------------------
# Nets for the next attempt
# ------------------------------------------------------------------------------

# The next attempt routes again every net that a violation names and every
# routed net with a wire within half a micron of a violation's box. A held
# net that a violation names, such as a neighbour that covers every access
# of a released net's pin, is released: it joins the list of nets to route.
# A net that an earlier attempt routed is named again, not released.
set report [open $::env(REPORTS_DIR)/$report_name]
set text [read $report]
close $report
set retry    [dict create]
set blocking [dict create]
set boxes    {}
set counted  0
set read     0
set units    [$block getDbUnitsPerMicron]
set margin   [expr {$units / 2}]
foreach line [split $text \n] {
  if {[string match "*violation type:*" $line]} {
    incr counted
  } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line all x1 y1 x2 y2]} {
    incr read
    lappend boxes [list [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
                        [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]]
  }
}
if {$counted == 0 || $read != $counted} {
  error "Path read: read $read violation boxes of $counted in $report_name"
}
# The report escapes brackets in names, as the database may not.
foreach name [regexp -all -inline {net:(\S+)} $text] {
  if {[string match net:* $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set name [string map {\\ ""} $name]
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "Path read: net $name of $report_name is not in the block"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $changed $name] || [dict exists $all_changed $name]} {
    dict set retry $name 1
  } elseif {![$net isSpecial]} {
    dict set blocking $name 1
    dict set retry $name 1
  }
}
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
dict for {name net} $changed {
  if {[dict exists $retry $name] || [$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  set near 0
  while {!$near && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {[$shape xMin] < $bx2 && [$shape xMax] > $bx1 && [$shape yMin] < $by2 && [$shape yMax] > $by1} {
          set near 1
          break
        }
      }
      if {$near} break
    }
  }
  if {$near} {
    dict set retry $name 1
  }
}

if {[dict size $blocking]} {
  set list   [open $work/path_read_nets.txt a]
  set record [open $work/path_read_released.txt a]
  foreach name [dict keys $blocking] {
    puts $list $name
    puts $record [format "%-40s %s" $name "router, attempt $attempt"]
  }
  close $list
  close $record
  puts "Path read: [dict size $blocking] held nets released: [dict keys $blocking]"
}
set list [open $work/path_read_retry.txt w]
foreach name [dict keys $retry] {
  puts $list $name
}
close $list
puts "Path read: [dict size $retry] nets to route again"
error "Path read: attempt $attempt ends with $violations violations\
       ($::env(REPORTS_DIR)/$report_name)"
}
