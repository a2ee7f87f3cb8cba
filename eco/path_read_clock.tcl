# ==============================================================================
# path_read_clock.tcl : clock pins of the new registers and clock gates
# ==============================================================================

set clock_block [ord::get_db_block]
set clock_dbu   [$clock_block getDbUnitsPerMicron]
set clock_reach [expr {$::env(HOOLOCK_PATH_READ_LEAF_REACH) * $clock_dbu}]
set leaf_sinks  $::env(HOOLOCK_PATH_READ_LEAF_SINKS)
set ::clock_cells {}

# Port and gates behind a clock net, traced through buffers and inverters
proc clock_trace {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $gates]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gates]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list "" $gates]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gates]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  return {0 0}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Tree as built
# ------------------------------------------------------------------------------

# Leaf nets drive register clock pins; gate nets drive clock gates. Each is
# filed under its port and the innermost clock gate above it, empty for an
# ungated branch.
set leaves [dict create]
set gate_nets [dict create]
set leaf_parent [dict create]
foreach net [$clock_block getNets] {
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr gates
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
  }
  if {$registers + $gates == 0} continue
  lassign [clock_trace $net] port gates_above
  if {$port eq ""} continue
  set branch [list $port [lindex $gates_above 0]]
  if {$registers} {
    dict lappend leaves $branch [list $net $registers]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaf_parent $net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  if {$gates && [lindex $gates_above 0] eq ""} {
    dict lappend gate_nets $port $net
  }
}

# ------------------------------------------------------------------------------
# New clock gates
# ------------------------------------------------------------------------------

# A new gate hangs on the nearest ungated net of its domain that already
# feeds clock gates, so it sits at the depth of the existing gates.
foreach gate $::new_gates {
  lassign $gate inst clock
  set port [lindex [split $clock /] 0]
  set best ""
  foreach net [dict get $gate_nets $port] {
    set span [distance [center $inst] [driver_point $net]]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $net $span]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  puts [format "Clock gate %s: on %s, %.1f um from its driver" [$inst getName] [[lindex $best 0] getName] \
    [expr {[lindex $best 1] / $clock_dbu}]]
}

# ------------------------------------------------------------------------------
# New register clocks
# ------------------------------------------------------------------------------

set sinks [dict create]
foreach register $::new_registers {
  lassign $register inst clock
  dict lappend sinks $clock $inst
}
foreach item $reclocked {
  lassign $item name clock
  set inst [$clock_block findInst $name]
  [$inst findITerm CLK] disconnect
  dict lappend sinks $clock $inst
}

# Splits registers into groups of at most leaf_sinks by location (k-means).
proc clusters {insts size} {
  set count [expr {max(1, int(ceil(double([llength $insts]) / $size)))}]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}}}} $insts]
  set means {}
  for {set index 0} {$index < $count} {incr index} {
    lappend means [center [lindex $sorted [expr {$index * [llength $sorted] / $count}]]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    set loads [lrepeat $count 0]
    foreach inst $sorted {
      set best -1
      for {set index 0} {$index < $count} {incr index} {
        if {[lindex $loads $index] >= $size} continue
        set span [distance [center $inst] [lindex $means $index]]
        if {$best < 0 || $span < $best_span} {
          set best $index
          set best_span $span
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $inst]]
      lset loads $best [expr {[lindex $loads $best] + 1}]
    }
    set means {}
    foreach group $groups {
      set xs {}
      set ys {}
      foreach inst $group {
        lappend xs [lindex [center $inst] 0]
        lappend ys [lindex [center $inst] 1]
      }
      lappend means [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $groups
}

proc new_leaf {source group} {
  set block  [ord::get_db_block]
  set index  [llength $::clock_cells]
  set buffer [odb::dbInst_create $block [legal_master $::env(HOOLOCK_PATH_READ_CLOCK_BUFFER)] "path_read_clkbuf_$index"]
  set net    [odb::dbNet_create $block "path_read_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach inst $group {
    [$inst findITerm CLK] connect $net
    lappend xs [lindex [center $inst] 0]
    lappend ys [lindex [center $inst] 1]
  }
  put_cell $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend ::clock_cells $buffer
  lappend ::new_cells $buffer
  puts "Clock leaf [$buffer getName]: [llength $group] registers, fed from [$source getName]"
}

set on_leaves 0
dict for {clock insts} $sinks {
  set parts [split $clock /]
  set port  [lindex $parts 0]
  set gate  [lindex $parts end]
  if {[llength $parts] == 1} {
    set gate ""
  }
  set new_gate [$clock_block findInst $gate]
  set is_new_gate [expr {$gate ne "" && [lsearch -exact $::new_cells $new_gate] >= 0}]

  # Behind a new gate, the registers get leaf buffers of their own on its
  # output. Otherwise each register takes the nearest leaf of its own branch
  # that has room, and the rest get new leaf buffers beside the nearest
  # leaf's driver, fed from the net above it, so that they see the depth of
  # the existing leaves. A register never takes a leaf of another gate.
  set rest {}
  if {$is_new_gate} {
    set rest $insts
  } else {
    set branch [list $port $gate]
    if {![dict exists $leaves $branch]} {
      utl::error FLW 961 "No clock leaf under $clock for [llength $insts] new registers."
    }
    set room [dict create]
    foreach leaf [dict get $leaves $branch] {
      dict set room [lindex $leaf 0] [expr {$leaf_sinks - [lindex $leaf 1]}]
    }
    foreach inst $insts {
      set best ""
      dict for {net free} $room {
        if {$free <= 0} continue
        set span [distance [center $inst] [driver_point $net]]
        if {$span <= $clock_reach && ($best eq "" || $span < [lindex $best 1])} {
          set best [list $net $span]
        }
      }
      if {$best eq ""} {
        lappend rest $inst
        continue
      }
      [$inst findITerm CLK] connect [lindex $best 0]
      dict incr room [lindex $best 0] -1
      incr on_leaves
    }
  }
  if {[llength $rest] == 0} continue
  foreach group [clusters $rest $leaf_sinks] {
    if {$is_new_gate} {
      set source [[$new_gate findITerm GCLK] getNet]
    } else {
      set middle [center [lindex $group 0]]
      set best ""
      foreach leaf [dict get $leaves [list $port $gate]] {
        set net [lindex $leaf 0]
        if {![dict exists $leaf_parent $net]} continue
        set span [distance $middle [driver_point $net]]
        if {$best eq "" || $span < [lindex $best 1]} {
          set best [list $net $span]
        }
      }
      set source [dict get $leaf_parent [lindex $best 0]]
    }
    new_leaf $source $group
  }
}
puts "Clock: $on_leaves new registers on existing leaves, [llength $::clock_cells] new leaf buffers"
