# ==============================================================================
# path_read_splice.tcl : routed changed nets copied into the patched block
# ==============================================================================

set work $::env(HOOLOCK_PATH_READ_WORK)
read_db $work/path_read_placed.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Each net's wires come from the last route attempt that routed it
# (path_read_routed_N.txt, path_read_attempt_N.odb).
set last [dict create]
for {set attempt 1} {[file exists $work/path_read_routed_$attempt.txt]} {incr attempt} {
  set list [open $work/path_read_routed_$attempt.txt]
  foreach line [split [read $list] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set last $name $attempt
    }
  }
  close $list
}
set attempts [expr {$attempt - 1}]
if {$attempts == 0 || ![file exists $work/path_read_route_done.txt]} {
  error "Path read: no finished route in $work"
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set by_attempt [dict create]
set count 0
set list [open $work/path_read_nets.txt]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Path read: changed net $name is not in path_read_placed.odb"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $last $name]} {
    error "Path read: $name was not routed in any of $attempts attempts"
  }
  dict lappend by_attempt [dict get $last $name] $net
  incr count
}
close $list
puts "Path read: $count changed nets from $attempts route attempts"

# ------------------------------------------------------------------------------
# Vias and rules by name
# ------------------------------------------------------------------------------

# The router's own vias live in the scratch block; each one used is made
# again here from its parameters or its boxes.
proc block_via {via} {
  global block tech
  set copy [$block findVia [$via getName]]
  if {$copy ne "NULL"} {
    return $copy
  }
  set copy [odb::dbVia_create $block [$via getName]]
  if {[$via hasParams]} {
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer [[$params getBottomLayer] getName]]
    $params setCutLayer    [$tech findLayer [[$params getCutLayer] getName]]
    $params setTopLayer    [$tech findLayer [[$params getTopLayer] getName]]
    $copy setViaParams $params
  } else {
    foreach box [$via getBoxes] {
      odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  puts "Path read: via [$via getName] added to the block"
  return $copy
}

proc layer_rule {rule} {
  global block
  if {$rule eq "NULL"} {
    return NULL
  }
  set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
  if {$ndr eq "NULL"} {
    error "Path read: no rule [[$rule getNonDefaultRule] getName] in the patched block"
  }
  return [$ndr getLayerRule [[[ord::get_db] getTech] findLayer [[$rule getLayer] getName]]]
}

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

# Each wire is decoded and written again opcode by opcode, so that layers,
# vias, rules and pins refer to this database's objects. A junction refers
# to an earlier point by its position in the wire, which differs between the
# two encodings.
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set spliced_shapes 0
dict for {attempt nets} $by_attempt {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $work/path_read_attempt_$attempt.odb
  set routed_block [[$routed_db getChip] getBlock]
  foreach net $nets {
    set source [$routed_block findNet [$net getName]]
    if {$source eq "NULL" || [$source isSpecial]} {
      error "Path read: [$net getName] was not routed in path_read_attempt_$attempt.odb"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set source_wire [$source getWire]
    if {$source_wire eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        error "Path read: [$net getName] has no wires in the routed block"
      }
      continue
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set junctions [dict create]
    $decoder begin $source_wire
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION {
          set type [$decoder getWireType]
          set rule NULL
          if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
            $decoder next
            set rule [layer_rule [$decoder getRule]]
          }
          if {$opcode == $odb::dbWireDecoder_PATH} {
            set start [$tech findLayer [[$decoder getLayer] getName]]
          } else {
            set start [dict get $junctions [$decoder getJunctionValue]]
          }
          if {$rule eq "NULL"} {
            $encoder newPath $start $type
          } else {
            $encoder newPath $start $type $rule
          }
        } \
        $odb::dbWireDecoder_POINT {
          lassign [$decoder getPoint] x y
          dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint_ext] x y extension
          dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          set via [$tech findVia [[$decoder getTechVia] getName]]
          dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
          incr spliced_shapes
        } \
        $odb::dbWireDecoder_VIA {
          set via [block_via [$decoder getVia]]
          dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
          incr spliced_shapes
        } \
        $odb::dbWireDecoder_RECT {
          set index [$decoder getJunctionId]
          lassign [lmap offset {0 1 2 3} {$source_wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
          $encoder addRect $dx1 $dy1 $dx2 $dy2
          incr spliced_shapes
        } \
        $odb::dbWireDecoder_ITERM {
          set pin  [$decoder getITerm]
          set inst [$block findInst [[$pin getInst] getName]]
          $encoder addITerm [$inst findITerm [[$pin getMTerm] getName]]
        } \
        $odb::dbWireDecoder_BTERM {
          $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
        } \
        default {
          error "Path read: opcode $opcode of [$net getName] is not copied"
        }
    }
    $encoder end
  }
  odb::dbDatabase_destroy $routed_db
}
puts "Path read: wires of $count changed nets spliced"

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(HOOLOCK_PATH_READ_OUT)
