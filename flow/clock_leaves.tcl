# ==============================================================================
# clock_leaves.tcl : leaf buffers of the clock tree moved to their registers
# ==============================================================================

# The tree builder sets a leaf buffer where its branch of the tree ends, which
# can lie far from the cluster of registers that it drives: one gated leaf in
# run route-1 drove 13 registers 40 um away and reached them at 132 ps of
# slew. A leaf buffer that stands farther than the reach from the box around
# its registers is moved to the middle of them, together with the tree builder's dummy
# loads on its net, so that the long wire moves to the net above, which
# drives one buffer input. Detailed placement legalises them afterwards.

set leaf_block  [ord::get_db_block]
set leaf_dbu    [$leaf_block getDbUnitsPerMicron]
set leaf_reach  [expr {$::env(HOOLOCK_CLOCK_LEAF_REACH) * $leaf_dbu}]
set leaf_moved  0
set leaf_worst  0

proc leaf_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

foreach net [$leaf_block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver ""
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[string match clkbuf_* [$inst getName]]} {
      set leaf 0
    } else {
      lappend sinks $iterm
    }
  }
  if {!$leaf || $driver eq "" || [llength $sinks] == 0} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  lassign [leaf_center $driver] dx dy
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [leaf_center $sink] sx sy
    lappend xs $sx
    lappend ys $sy
  }
  set gap_x [expr {max(0, [tcl::mathfunc::min {*}$xs] - $dx, $dx - [tcl::mathfunc::max {*}$xs])}]
  set gap_y [expr {max(0, [tcl::mathfunc::min {*}$ys] - $dy, $dy - [tcl::mathfunc::max {*}$ys])}]
  set far [expr {$gap_x + $gap_y}]
  set leaf_worst [expr {max($leaf_worst, $far)}]
  if {$far <= $leaf_reach} continue
  set master [$buffer getMaster]
  set x [expr {[leaf_median $xs] - [$master getWidth] / 2}]
  set y [expr {[leaf_median $ys] - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  foreach dummy $dummies {
    $dummy setLocation $x $y
  }
  puts [format "Clock leaf %s: %.1f um from its registers, moved to (%.1f, %.1f) with %d dummy loads" \
    [$buffer getName] [expr {double($far) / $leaf_dbu}] [expr {double($x) / $leaf_dbu}] \
    [expr {double($y) / $leaf_dbu}] [llength $dummies]]
  incr leaf_moved
}
puts [format "Clock leaves moved: %d (largest distance before the moves: %.1f um)" \
  $leaf_moved [expr {double($leaf_worst) / $leaf_dbu}]]
