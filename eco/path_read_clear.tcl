# ==============================================================================
# path_read_clear.tcl : ECO cells placed clear of held wires
# ==============================================================================

# The legaliser does not see wires. A cell placed where a held net's M1 or
# M2 wire passes shorts against its M2 pins and obstructions (SDFHx1 has
# both), or leaves an M1 pin with no way up, and only the held net could
# move to mend it. Every cell that the ECO added, moved or resized is
# therefore checked against the held wires of other nets before the route.
read_db $::env(HOOLOCK_PATH_READ_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set work  $::env(HOOLOCK_PATH_READ_WORK)

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(HOOLOCK_PATH_READ_START)
set start_block [[$start_db getChip] getBlock]

remove_fillers

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set changed [dict create]
set list [open $::env(HOOLOCK_PATH_READ_NETS)]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  if {[$block findNet $name] eq "NULL"} {
    error "Path read: changed net $name is not in [file tail $::env(HOOLOCK_PATH_READ_ODB)]"
  }
  dict set changed $name 1
}
close $list

# ------------------------------------------------------------------------------
# Held wires on M1 and M2
# ------------------------------------------------------------------------------

# Shapes are binned by layer and 1 um square. A via counts on both of its
# metal layers.
set bin      1000
set checked  {M1 M2}
set held     [dict create]
proc add_held {layer x1 y1 x2 y2 net} {
  global held bin checked
  if {$layer ni $checked} return
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend held $layer,$bx,$by [list $x1 $y1 $x2 $y2 $net]
    }
  }
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set decoder       [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set name [$net getName]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        add_held [[$via getBottomLayer] getName] {*}$box $name
        add_held [[$via getTopLayer] getName] {*}$box $name
      } else {
        add_held [[$shape getTechLayer] getName] {*}$box $name
      }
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
      add_held [[$decoder getLayer] getName] \
        [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] $name
    }
  }
}

# ------------------------------------------------------------------------------
# Cell outlines against held wires
# ------------------------------------------------------------------------------

# Margins in x and y (nm) around each pin and obstruction: the minimum
# spacing across the layer's direction, the end-of-line keep-out (31 nm)
# along it.
set margins {M1 {17 36} M2 {36 17}}

# Shapes of a master in one orientation, relative to the cell's lower left
# corner, each with the pin's name ("" for an obstruction).
set outlines [dict create]
proc outline {master orient} {
  global outlines checked
  set key "[$master getName] $orient"
  if {[dict exists $outlines $key]} {
    return [dict get $outlines $key]
  }
  set height [$master getHeight]
  set width  [$master getWidth]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list "" $box]
  }
  set shapes {}
  foreach item $boxes {
    lassign $item pin box
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $checked} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch $orient {
      R0   {}
      MX   {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
      MY   {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
      R180 {lassign [list [expr {$width - $x2}] [expr {$width - $x1}] \
                          [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2}
      default {error "Path read: orientation $orient of [$master getName]"}
    }
    lappend shapes [list [$layer getName] $pin $x1 $y1 $x2 $y2]
  }
  dict set outlines $key $shapes
  return $shapes
}

# Held nets with a wire inside a box, other than the named net and the
# released ones.
proc held_in {layer x1 y1 x2 y2 own} {
  global held bin released
  set found {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $held $layer,$bx,$by]} continue
      foreach wire [dict get $held $layer,$bx,$by] {
        lassign $wire hx1 hy1 hx2 hy2 net
        if {$net ne $own && ![dict exists $released $net] && $hx1 < $x2 && $hx2 > $x1 && $hy1 < $y2 && $hy2 > $y1} {
          lappend found $net
        }
      }
    }
  }
  return $found
}

# A pin drawn on M1 alone is reached through a via onto one of the M2
# tracks that cross it at least half a wire width (9 nm) inside it, and the
# router needs one such landing clear of held wires (a 50 nm segment with
# the end-of-line keep-out).
set m2_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M2]] getGridY]]
set landing   {56 26}

# Held nets that a cell at a location meets: wires too near its pins or
# obstructions, and for an M1 pin with no clear landing, the wires over its
# least crowded one.
proc conflicts {inst x y orient} {
  global margins m2_tracks landing
  set shapes [outline [$inst getMaster] $orient]
  set m2_pins {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "M2"} {
      lappend m2_pins [lindex $shape 1]
    }
  }
  set found {}
  set landings [dict create]
  foreach shape $shapes {
    lassign $shape layer pin x1 y1 x2 y2
    set own ""
    if {$pin ne ""} {
      set own_net [[$inst findITerm $pin] getNet]
      if {$own_net ne "NULL"} {
        set own [$own_net getName]
      }
    }
    lassign [dict get $margins $layer] mx my
    lappend found {*}[held_in $layer [expr {$x + $x1 - $mx}] [expr {$y + $y1 - $my}] \
                                     [expr {$x + $x2 + $mx}] [expr {$y + $y2 + $my}] $own]
    if {$layer ne "M1" || $pin eq "" || $pin in $m2_pins} continue
    lassign $landing lx ly
    set center [expr {$x + ($x1 + $x2) / 2}]
    set first  [lsearch -sorted -integer -bisect $m2_tracks [expr {$y + $y1 + 9 - 1}]]
    foreach track [lrange $m2_tracks [expr {$first + 1}] end] {
      if {$track > $y + $y2 - 9} break
      dict lappend landings $pin [lsort -unique [held_in M2 [expr {$center - $lx}] [expr {$track - $ly}] \
                                                         [expr {$center + $lx}] [expr {$track + $ly}] $own]]
    }
  }
  dict for {pin options} $landings {
    set fewest [lindex [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $options] 0]
    lappend found {*}$fewest
  }
  return [lsort -unique $found]
}

# ------------------------------------------------------------------------------
# Cells to check
# ------------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  set before [$start_block findInst [$inst getName]]
  if {$before ne "NULL" && [[$before getMaster] getName] eq [[$inst getMaster] getName]
      && [$before getLocation] eq [$inst getLocation] && [$before getOrient] eq [$inst getOrient]} continue
  lappend cells $inst
}

set released [dict create]
set blocked {}
foreach inst $cells {
  set nets [conflicts $inst {*}[$inst getLocation] [$inst getOrient]]
  if {[llength $nets]} {
    lappend blocked $inst
    puts "Path read: [$inst getName] ([[$inst getMaster] getName]) meets held wires of [join $nets {, }]"
  }
}
puts "Path read: [llength $cells] added, moved or resized cells, [llength $blocked] under held wires"

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Rows by their y, each a list of segments, and occupied sites by row and
# 1 um bin.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [[$row getSite] getWidth]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] [$row getOrient] $site]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set occupied [dict create]
proc cell_bins {x1 x2} {
  global bin
  set bins {}
  for {set bx [expr {$x1 / $bin}]} {$bx <= ($x2 - 1) / $bin} {incr bx} {
    lappend bins $bx
  }
  return $bins
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    foreach bx [cell_bins [$box xMin] [$box xMax]] {
      dict lappend occupied $y,$bx [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}

proc free {x1 x2 y height} {
  global occupied row_height
  for {set row $y} {$row < $y + $height} {incr row $row_height} {
    foreach bx [cell_bins $x1 $x2] {
      if {![dict exists $occupied $row,$bx]} continue
      foreach span [dict get $occupied $row,$bx] {
        if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
          return 0
        }
      }
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Moves and released nets
# ------------------------------------------------------------------------------

# Candidates are tried in order of distance, up to HOOLOCK_PATH_READ_REACH
# um away, on rows whose orientation the cell takes. The nearest place clear
# of held wires wins. Where there is none, the cell takes the place that
# meets the fewest held nets, the nearest among equals, and those nets are
# released: they are routed again with the changed nets. SDFHx1 draws on
# five of the seven M2 tracks of its row, so in the routed block few places
# are clear.
set reach [expr {int($::env(HOOLOCK_PATH_READ_REACH) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst $blocked {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set candidates [list [list 0 $x0 $y0 [$inst getOrient]]]
  dict for {y segments} $rows {
    if {abs($y - $y0) > $reach} continue
    foreach segment $segments {
      lassign $segment left right orient site
      set low  [expr {max($left, $x0 - $reach)}]
      set high [expr {min($right - $width, $x0 + $reach)}]
      set low  [expr {$left + (($low - $left + $site - 1) / $site) * $site}]
      for {set x $low} {$x <= $high} {incr x $site} {
        if {$x == $x0 && $y == $y0} continue
        lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y [expr {$orient eq "R0" ? "R0" : "MX"}]]
      }
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    if {$distance > 0 && ![free $x [expr {$x + $width}] $y $height]} continue
    set nets [conflicts $inst $x $y $orient]
    if {$best eq {} || [llength $nets] < [llength [lindex $best 3]]} {
      set best [list $x $y $orient $nets]
    }
    if {[llength $nets] == 0} break
  }
  lassign $best x y orient nets
  foreach net $nets {
    dict set released $net [$inst getName]
  }
  if {$x != $x0 || $y != $y0} {
    set box [$inst getBBox]
    for {set row [$box yMin]} {$row < [$box yMax]} {incr row $row_height} {
      foreach bx [cell_bins [$box xMin] [$box xMax]] {
        set kept {}
        foreach span [dict get $occupied $row,$bx] {
          if {[lindex $span 2] ne [$inst getName]} {
            lappend kept $span
          }
        }
        dict set occupied $row,$bx $kept
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    for {set row $y} {$row < $y + $height} {incr row $row_height} {
      foreach bx [cell_bins $x [expr {$x + $width}]] {
        dict lappend occupied $row,$bx [list $x [expr {$x + $width}] [$inst getName]]
      }
    }
    incr moved
  }
  puts [format "Path read: %s at (%.3f, %.3f), %.3f um from its place, releases %d nets" [$inst getName] \
          [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
          [expr {double(abs($x - $x0) + abs($y - $y0)) / [$block getDbUnitsPerMicron]}] [llength $nets]]
}
puts "Path read: $moved cells moved, [dict size $released] held nets released"

check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

set routed [open $work/path_read_nets.txt w]
foreach name [dict keys $changed] {
  puts $routed $name
}
dict for {name cell} $released {
  puts $routed $name
}
close $routed
set report [open $work/path_read_released.txt w]
dict for {name cell} $released {
  puts $report [format "%-40s %s" $name $cell]
}
close $report

write_db $work/path_read_placed.odb
write_def $work/path_read_placed.def
