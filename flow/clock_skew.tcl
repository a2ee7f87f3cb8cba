# ==============================================================================
# clock_skew.tcl : delay buffers behind chosen clock gates
# ==============================================================================

# The tree builder balances a gated branch only coarsely against the rest of
# the tree. Behind each listed gate a chain of buffers delays the whole
# branch, so that registers which capture long paths and launch short ones
# get the time (useful skew). Hold repair follows.

set skew_block [ord::get_db_block]
set skew_count 0
foreach {gate_name buffers} $::env(HOOLOCK_CLOCK_DELAYS) {
  set gate [$skew_block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 943 "No clock gate $gate_name."
  }
  lassign [$gate getLocation] gate_x gate_y
  set location [list [expr {double($gate_x) / [$skew_block getDbUnitsPerMicron]}] \
                     [expr {double($gate_y) / [$skew_block getDbUnitsPerMicron]}]]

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
