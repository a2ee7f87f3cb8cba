# ==============================================================================
# path_read_scan.tcl : new scan flops linked into the chains
# ==============================================================================

set scan_block [ord::get_db_block]
set chain_plan $::env(HOOLOCK_SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# Scan inputs that a net reaches, through the buffers on the links
proc link_loads {net} {
  set found {}
  set pending [list $net]
  set ports {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  list $found $ports
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {$net ne "NULL"} {
    lassign [link_loads $net] flops ports
    if {[lsearch -exact $ports "scan_out\[$index\]"] >= 0} {
      return $members
    }
    if {[llength $flops] != 1} {
      utl::error FLW 971 "Chain $index breaks after [llength $members] flops."
    }
    lappend members [lindex $flops 0]
    set net [[[lindex $flops 0] findITerm QN] getNet]
  }
  utl::error FLW 972 "Chain $index does not reach scan_out\[$index\]."
}

set chains {}
set chain_clock {}
set index 0
foreach {clock count} $chain_plan {
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [trace_chain $index]
    lappend chain_clock $clock
    incr index
  }
}
puts "Scan chains before: [lmap members $chains {llength $members}]"

# ------------------------------------------------------------------------------
# Chain of each new flop
# ------------------------------------------------------------------------------

# Synchroniser first stages stay out of the chains. Each clock's new flops
# go to its chains so that the chains end within one flop of each other:
# the longer chains take the odd flops, and each flop goes to the nearest
# chain that still has room.
set scan_flops [dict create]
foreach register $::new_registers {
  lassign $register inst clock first
  if {$first} continue
  dict lappend scan_flops [lindex [split $clock /] 0] $inst
}

set assigned [dict create]
dict for {clock flops} $scan_flops {
  set indexes {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $chain_clock $index] eq $clock} {
      lappend indexes $index
    }
  }
  if {[llength $indexes] == 0} {
    utl::error FLW 973 "No scan chain on $clock."
  }
  set total [llength $flops]
  foreach index $indexes {
    incr total [llength [lindex $chains $index]]
  }
  set base  [expr {$total / [llength $indexes]}]
  set extra [expr {$total % [llength $indexes]}]
  set room [dict create]
  foreach index [lsort -command {apply {{a b} {
      expr {[llength [lindex $::chains $b]] - [llength [lindex $::chains $a]]}}}} $indexes] {
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
      incr extra -1
    }
    dict set room $index [expr {$target - [llength [lindex $chains $index]]}]
  }

  set pairs {}
  foreach inst $flops {
    foreach index $indexes {
      set nearest ""
      foreach member [lindex $chains $index] {
        set span [distance [center $inst] [center $member]]
        if {$nearest eq "" || $span < [lindex $nearest 1]} {
          set nearest [list $member $span]
        }
      }
      lappend pairs [list $inst $index {*}$nearest]
    }
  }
  foreach pair [lsort -real -index 3 $pairs] {
    lassign $pair inst index member span
    if {[dict exists $assigned $inst] || [dict get $room $index] <= 0} continue
    dict set assigned $inst [list $index $member]
    dict incr room $index -1
  }
}

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------

# A new flop goes in just ahead of its nearest chain flop: it takes that
# flop's scan input net, with any hold buffers on it, and the chain flop
# takes the new flop's QN. One link is broken for each new flop.
set links 0
dict for {inst target} $assigned {
  lassign $target index member
  set scan_input [$member findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $scan_block "path_read_scan_[incr links]"]
    [$inst findITerm QN] connect $output
  }
  $scan_input connect $output
  set members [lindex $chains $index]
  set position [lsearch -exact $members $member]
  lset chains $index [linsert $members $position $inst]
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Every new scan flop and clock gate takes scan_en from the nearest branch
# of its buffer tree that drives SE pins, with no branch taking more SE pins
# than the most loaded branch already has.
set branches {}
set most 0
foreach net [$scan_block getNets] {
  set enables 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enables
      lappend xs [lindex [center [$iterm getInst]] 0]
      lappend ys [lindex [center [$iterm getInst]] 1]
    }
  }
  if {$enables == 0} continue
  set most [expr {max($most, $enables)}]
  lappend branches [list $net $enables [list [expr {[tcl::mathop::+ {*}$xs] / $enables}] [expr {[tcl::mathop::+ {*}$ys] / $enables}]]]
}
set enable_pins {}
foreach register $::new_registers {
  lassign $register inst clock first
  if {!$first} {
    lappend enable_pins [$inst findITerm SE]
  }
}
foreach gate $::new_gates {
  lappend enable_pins [[lindex $gate 0] findITerm SE]
}
set branch_load [dict create]
foreach branch $branches {
  dict set branch_load [lindex $branch 0] [lindex $branch 1]
}
foreach pin $enable_pins {
  set best ""
  foreach branch $branches {
    lassign $branch net enables middle
    if {[dict get $branch_load $net] >= $most} continue
    set span [distance [center [$pin getInst]] $middle]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $net $span]
    }
  }
  $pin connect [lindex $best 0]
  dict incr branch_load [lindex $best 0]
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set record [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $record "chain,position,instance,clock"
for {set index 0} {$index < [llength $chains]} {incr index} {
  set traced [trace_chain $index]
  if {$traced ne [lindex $chains $index]} {
    utl::error FLW 974 "Chain $index does not trace as linked."
  }
  set position 0
  foreach inst $traced {
    puts $record "$index,$position,[$inst getName],[lindex $chain_clock $index]"
    incr position
  }
}
close $record
puts "Scan chains after: [lmap members $chains {llength $members}], [dict size $assigned] flops linked in"
