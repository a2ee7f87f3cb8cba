# ==============================================================================
# clock_skew.tcl : delay buffers behind chosen clock gates
# ==============================================================================

# The tree builder balances a gated branch only coarsely against the rest of
# the tree. Behind each listed gate a chain of buffers delays the whole
# branch, so that registers which capture long paths and launch short ones
# get the time (useful skew). Hold repair follows.

set skew_block [ord::get_db_block]
set skew_dbu   [$skew_block getDbUnitsPerMicron]
set skew_count 0

# ------------------------------------------------------------------------------
# Delays behind gates
# ------------------------------------------------------------------------------
foreach {gate_name buffers} $::env(HOOLOCK_CLOCK_DELAYS) {
  set gate [$skew_block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 943 "No clock gate $gate_name."
  }
  lassign [$gate getLocation] gate_x gate_y
  set location [list [expr {double($gate_x) / $skew_dbu}] [expr {double($gate_y) / $skew_dbu}]]

  for {set index 0} {$index < $buffers} {incr index} {
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    insert_buffer -buffer_cell $::env(HOOLOCK_CLOCK_DELAY_CELL) -net [get_nets [$net getName]] \
      -load_pins $loads -location $location -buffer_name clock_delay_$skew_count \
      -net_name clock_delay_net_$skew_count
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    incr skew_count
  }
  puts "Clock gate $gate_name: $buffers delay buffers"
}

# ------------------------------------------------------------------------------
# Delays at chosen registers
# ------------------------------------------------------------------------------

# Registers that capture the longest paths of a delayed branch and launch
# short ones get further buffers on their own clock pins, one chain for each
# leaf net that they hang on.
foreach {pattern buffers} $::env(HOOLOCK_CLOCK_SINK_DELAYS) {
  set pins_by_net [dict create]
  foreach inst [$skew_block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend pins_by_net [[$clock_pin getNet] getName] $clock_pin
  }
  if {[dict size $pins_by_net] == 0} {
    utl::error FLW 945 "No registers match $pattern."
  }
  set sinks 0
  dict for {net_name iterms} $pins_by_net {
    set x 0.0
    set y 0.0
    set loads {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + double($inst_x) / $skew_dbu / [llength $iterms]}]
      set y [expr {$y + double($inst_y) / $skew_dbu / [llength $iterms]}]
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set net [get_nets $net_name]
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $::env(HOOLOCK_CLOCK_DELAY_CELL) -net $net \
        -load_pins $loads -location [list $x $y] -buffer_name clock_delay_$skew_count \
        -net_name clock_delay_net_$skew_count
      set net  [get_nets -of_objects [get_pins [lindex $loads 0]]]
      [[ord::get_db_block] findNet [get_full_name $net]] setSigType CLOCK
      incr skew_count
    }
    incr sinks [llength $iterms]
  }
  puts "Registers $pattern: $sinks clock pins behind $buffers delay buffers"
}

# ------------------------------------------------------------------------------
# Gates moved to an earlier tap
# ------------------------------------------------------------------------------

# A gate whose registers launch the long paths and capture short ones is
# taken off its own tap and put on the tap of a reference gate, which the
# tree reaches earlier. A buffer left without loads goes, and so does the
# chain above it.
# These edits come last, because insert_buffer stops on the parasitics
# estimator once a net is gone (EST-0104) until the next estimate.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set name  [$driver getName]
    set input [[$driver findITerm A] getNet]
    delete_instance [get_cells $name]
    delete_net [get_nets [$net getName]]
    puts "Clock buffer $name removed, no loads left"
    set net $input
  }
}

foreach {gate_name reference_name} $::env(HOOLOCK_CLOCK_MOVES) {
  set gate      [$skew_block findInst $gate_name]
  set reference [$skew_block findInst $reference_name]
  if {$gate eq "NULL" || $reference eq "NULL"} {
    utl::error FLW 944 "No clock gate $gate_name or $reference_name."
  }
  set old_net [[$gate findITerm CLK] getNet]
  set new_net [[$reference findITerm CLK] getNet]
  disconnect_pin [get_nets [$old_net getName]] [get_pins $gate_name/CLK]
  connect_pin [get_nets [$new_net getName]] [get_pins $gate_name/CLK]
  remove_unloaded_buffers $old_net
  puts "Clock gate $gate_name: moved to the tap of $reference_name"
}
