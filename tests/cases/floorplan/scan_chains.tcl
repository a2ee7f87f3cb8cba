# ==============================================================================
# scan_chains.tcl : a core chain diverted through a ring flop
# ==============================================================================

# The scan input of the flop after scan_in[0] is moved to the output of a flop
# that ring_clk clocks, so chain 0 breaks and crosses clocks.
set block [ord::get_db_block]
set first ""
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set second ""
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set second [$iterm getInst]
  }
}
foreach iterm [[[$block findBTerm {scan_in[8]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set ring_flop [$iterm getInst]
  }
}
set scan_input [$second findITerm SI]
$scan_input disconnect
$scan_input connect [[$ring_flop findITerm QN] getNet]
