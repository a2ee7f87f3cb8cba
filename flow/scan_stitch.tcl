# ==============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------

# The clock pin is traced back through clock gates, buffers and inverters to
# the port that drives it. Only ICG cells and single-input cells are crossed.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

set chain_plan $::env(HOOLOCK_SCAN_CHAINS)
set flops {}
foreach clock [dict keys $chain_plan] {
  dict set flops $clock {}
}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked by '$clock', which has no chains."
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Splits a list into count runs whose lengths differ by one at most.
proc split_even {items count} {
  set runs {}
  set total [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

# A chain covers one vertical stripe in an even number of columns of about
# 3 um, up one column and down the next, so that it starts and ends at the
# south edge where the scan pins are.
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set columns [expr {max(2, 2 * int(round($width / 6.0)))}]
  set columns [expr {min($columns, 2 * max(1, [llength $flops] / 2))}]
  set order {}
  set upward 1
  foreach column [split_even $by_x $columns] {
    if {$upward} {
      lappend order {*}[lsort -real -increasing -index 2 $column]
    } else {
      lappend order {*}[lsort -real -decreasing -index 2 $column]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Flops behind a gate whose branch the clock tree delays form one run in
# the middle of each chain, and the flops that get further delay on their
# own clock pins a run after it. The chain so enters each later clock once.
proc delay_class {inst} {
  foreach {pattern buffers} $::env(HOOLOCK_CLOCK_SINK_DELAYS) {
    if {[string match $pattern [$inst getName]]} {
      return 2
    }
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $::env(HOOLOCK_SCAN_BRANCH_GATES) [[$iterm getInst] getName]] >= 0} {
      return 1
    }
  }
  return 0
}

set chains {}
dict for {clock count} $chain_plan {
  set stripes [split_even [lsort -real -index 1 [dict get $flops $clock]] $count]
  foreach stripe $stripes {
    if {[llength $stripe] == 0} {
      utl::error FLW 932 "Too few $clock flops for $count chains."
    }
    set classes [dict create 0 {} 1 {} 2 {}]
    foreach flop $stripe {
      dict lappend classes [delay_class [lindex $flop 0]] $flop
    }
    if {[llength [dict get $classes 1]] + [llength [dict get $classes 2]] == 0} {
      lappend chains [list $clock [serpentine $stripe]]
      continue
    }

    # The chain starts and ends outside the delayed branch, which the port
    # registers' clock skew requires of its head and tail.
    set outside [lsort -real -index 1 [dict get $classes 0]]
    set half    [expr {[llength $outside] / 2}]
    set order   {}
    foreach part [list [lrange $outside 0 [expr {$half - 1}]] [dict get $classes 1] \
                       [dict get $classes 2] [lrange $outside $half end]] {
      if {[llength $part]} {
        lappend order {*}[serpentine $part]
      }
    }
    lappend chains [list $clock $order]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Returns the net that a scan input port drives, past its port buffer. The
# RTL reads no scan input, so the flow's port buffering leaves them bare: a
# port without a buffer gets a new one beside it here, so that no port meets
# the chain's first flop directly.
proc scan_in_net {name index} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_port_$index"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach term [$buffer getITerms] {
      if {[$term isOutputSignal]} {
        return [$term getNet]
      }
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 935 "Scan input $name already has loads other than a port buffer."
  }
  set chain_net [odb::dbNet_create $block "scan_in_net_$index"]
  add_port_buffer $port "scan_in_buffer_$index" $net $chain_net
  return $chain_net
}

# The RTL ties scan_out low. The tie, or the port buffer that it feeds, gives
# way to the last flop of the chain: a port buffer is rewired to it, and a tie
# is replaced by a new output buffer beside the port, so that no port meets
# the chain's functional loads directly. A tie left without loads goes.
proc drive_scan_out {name net index} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set old   [$port getNet]
  if {$old eq "NULL"} {
    set old [odb::dbNet_create $block "scan_out_net_$index"]
    $port connect $old
  }
  set driver ""
  foreach term [$old getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]] && ![connected_outputs $tie]} {
        odb::dbInst_destroy $tie
      }
    }
    add_port_buffer $port "scan_out_buffer_$index" $net $old
    return
  }
  if {$tied eq "NULL"} {
    return
  }
  set loads 0
  foreach term [$tied getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
    foreach term [$tied getITerms] {
      if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$term getInst]
      }
    }
    odb::dbNet_destroy $tied
  }
}

proc connected_outputs {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Places a new port buffer inside the core next to the port, from
# input_net to output_net. Detailed placement legalises it.
proc add_port_buffer {port name input_net output_net} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(HOOLOCK_SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 933 "No scan port buffer $::env(HOOLOCK_SCAN_PORT_BUFFER)."
  }
  set buffer [odb::dbInst_create $block $master $name]
  set pin  [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $input_net
    } elseif {[$term isOutputSignal]} {
      $term connect $output_net
    }
  }
}

set record [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $record "chain,position,instance,clock"

# Where the chain enters a later clock, the scan input gets a buffer of its
# own. Hold repair then pads that link alone, and not the functional loads
# of the flop before it (a shared pad cost one path 170 ps of setup).
proc entry_buffer {net inst name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(HOOLOCK_SCAN_LINK_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 934 "No scan link buffer $::env(HOOLOCK_SCAN_LINK_CELL)."
  }
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link
  return $link
}

set index   0
set entries 0
foreach chain $chains {
  lassign $chain clock members
  set previous [scan_in_net "scan_in\[$index\]" $index]
  set position 0
  set class    0
  foreach member $members {
    set inst [lindex $member 0]
    set member_class [delay_class $inst]
    if {$position > 0 && $member_class > $class} {
      set previous [entry_buffer $previous $inst "scan_entry_${index}_$position"]
      incr entries
    }
    set class $member_class
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_${index}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $record "$index,$position,[$inst getName],$clock"
    incr position
  }
  drive_scan_out "scan_out\[$index\]" $previous $index
  puts [format "Scan chain %d: %4d flops on %s" $index [llength $members] $clock]
  incr index
}
close $record
puts "Scan links into a later clock with a buffer of their own: $entries"
