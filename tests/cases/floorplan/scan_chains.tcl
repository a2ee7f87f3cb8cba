# ==============================================================================
# scan_chains.tcl : a core chain diverted through a ring flop
# ==============================================================================

# The scan input of the flop after scan_in[0] is moved to the output of a flop
# that ring_clk clocks, so chain 0 breaks and crosses clocks. The walk steps
# over the port buffer and any other buffer between two elements.
proc next_element {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [next_element [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan input on [$net getName]"
}

set block     [ord::get_db_block]
set first     [next_element [[$block findBTerm {scan_in[0]}] getNet]]
set second    [next_element [[$first findITerm QN] getNet]]
set ring_flop [next_element [[$block findBTerm {scan_in[8]}] getNet]]
set scan_input [$second findITerm SI]
$scan_input disconnect
$scan_input connect [[$ring_flop findITerm QN] getNet]
