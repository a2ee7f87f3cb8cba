# ==============================================================================
# path_read_route.tcl : changed nets routed around held wires
# ==============================================================================

# The scratch block is read from the DEF that path_read_clear.tcl writes:
# routing in a session that read the .odb crashed.
set work $::env(HOOLOCK_PATH_READ_WORK)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $work/path_read_placed.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# path_read_clear.tcl lists the changed nets and the held nets that it
# released.
set changed [dict create]
set list [open $work/path_read_nets.txt]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Path read: net $name is not in path_read_placed.def"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    puts "Path read: supply net $name keeps its wires"
    continue
  }
  dict set changed $name $net
}
close $list
if {[dict size $changed] == 0} {
  error "Path read: no net to route in path_read_nets.txt"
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

# Every other signal and clock net becomes a special net and its wire the
# same shapes as special wires. The router never takes up a special net, so
# neither neighbours nor clock trunks move. Rectangle patches are left out
# of the path iterator: their offsets are read from the wire's own data,
# the four operands after the patch's opcode.
set held 0
set held_shapes 0
set unrouted {}
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set decoder       [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set special [odb::dbSWire_create $net FIXED]

  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }

  $decoder begin $wire
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                         $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      odb::dbSBox_create $special [$decoder getLayer] \
        [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr held_shapes
    }
  }

  odb::dbWire_destroy $wire
  $net clearGuides
}
puts "Path read: [dict size $changed] nets to route, $held nets held with $held_shapes shapes"
if {[llength $unrouted]} {
  puts "Path read: [llength $unrouted] held nets had no wires: [lrange $unrouted 0 9]"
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

detailed_route -output_drc $::env(REPORTS_DIR)/path_read_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/path_read_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Path read: $violations router violations"

# A violation against a held wire that the router cannot mend, such as a
# released net's pin whose every access a held neighbour covers, releases
# that neighbour too: it joins the list of nets to route, and the route
# must run again.
if {$violations > 0} {
  set report [open $::env(REPORTS_DIR)/path_read_route_drc.rpt]
  set blocking [dict create]
  foreach {line name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set blocking $name 1
    }
  }
  close $report
  if {[dict size $blocking]} {
    set list   [open $work/path_read_nets.txt a]
    set record [open $work/path_read_released.txt a]
    foreach name [dict keys $blocking] {
      puts $list $name
      puts $record [format "%-40s %s" $name "router"]
    }
    close $list
    close $record
    puts "Path read: [dict size $blocking] held nets released: [dict keys $blocking]"
  }
  error "Path read: the changed nets end with $violations violations\
         ($::env(REPORTS_DIR)/path_read_route_drc.rpt)"
}

write_db $work/path_read_routed.odb
