# ==============================================================================
# pin_place.tcl : block pins from the pin-order table
# ==============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set die     [$block getDieArea]
set halo_x  $::env(MACRO_ROWS_HALO_X)
set halo_y  $::env(MACRO_ROWS_HALO_Y)
set end_gap 1.08

# ------------------------------------------------------------------------------
# Free spans along each edge
# ------------------------------------------------------------------------------

# A macro that stands against a core edge, with its halo, closes that part of
# the edge to pins. The pins of an edge go into its widest open span, the one
# nearest the middle of the edge among equals.
proc edge_spans {edge halo_x halo_y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  if {$edge in {north south}} {
    set low  [um [$core xMin]]
    set high [um [$core xMax]]
    set reach $halo_y
  } else {
    set low  [um [$core yMin]]
    set high [um [$core yMax]]
    set reach $halo_x
  }

  set closed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      north { set distance [expr {[um [$core yMax]] - [um [$box yMax]]}] }
      south { set distance [expr {[um [$box yMin]] - [um [$core yMin]]}] }
      east  { set distance [expr {[um [$core xMax]] - [um [$box xMax]]}] }
      west  { set distance [expr {[um [$box xMin]] - [um [$core xMin]]}] }
    }
    if {$distance > $reach} continue
    if {$edge in {north south}} {
      lappend closed [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box xMax]] + $halo_x}]]
    } else {
      lappend closed [list [expr {[um [$box yMin]] - $halo_y}] [expr {[um [$box yMax]] + $halo_y}]]
    }
  }

  set spans {}
  set start $low
  foreach interval [lsort -real -index 0 $closed] {
    lassign $interval from to
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return [list $spans [expr {($low + $high) / 2}]]
}

proc widest_span {spans middle} {
  set best {}
  foreach span $spans {
    lassign $span from to
    set width  [expr {$to - $from}]
    set offset [expr {abs(($from + $to) / 2 - $middle)}]
    if {$best eq "" || $width > $best_width + 1e-6
        || (abs($width - $best_width) <= 1e-6 && $offset < $best_offset)} {
      set best $span
      set best_width $width
      set best_offset $offset
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set order [read_pin_order $::env(HOOLOCK_PIN_ORDER)]

# Every signal port must have its row in the table.
set listed [concat {*}[dict values $order]]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$port getName]] < 0} {
    utl::error FLW 923 "Port [$port getName] has no row in the pin-order table."
  }
}

foreach edge {north south west east} {
  if {![dict exists $order $edge]} continue
  set pins [dict get $order $edge]
  lassign [edge_spans $edge $halo_x $halo_y] spans middle
  lassign [widest_span $spans $middle] from to
  set from [expr {$from + $end_gap}]
  set to   [expr {$to - $end_gap}]

  if {$edge in {north south}} {
    set layer $::env(HOOLOCK_PIN_LAYER_V)
  } else {
    set layer $::env(HOOLOCK_PIN_LAYER_H)
  }
  set layer_pitch [um [[$tech findLayer $layer] getPitch]]
  set pitch [expr {($to - $from) / [llength $pins]}]
  if {$pitch < 2 * $layer_pitch} {
    utl::error FLW 921 [format "%d pins do not fit the %.2f um span of the %s edge." \
      [llength $pins] [expr {$to - $from}] $edge]
  }
  set width  [um [[$tech findLayer $layer] getWidth]]
  set length [expr {4 * $layer_pitch}]

  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 922 "Pin $pin of the pin-order table is not a port of the block."
    }
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      north { set location [list $along [um [$die yMax]]]; set size [list $width $length] }
      south { set location [list $along [um [$die yMin]]]; set size [list $width $length] }
      west  { set location [list [um [$die xMin]] $along]; set size [list $length $width] }
      east  { set location [list [um [$die xMax]] $along]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %3d on the %-5s edge from %8.3f to %8.3f um on %s" \
    [llength $pins] $edge $from $to $layer]
}
