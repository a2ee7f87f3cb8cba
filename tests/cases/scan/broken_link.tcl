# ==============================================================================
# broken_link.tcl : chain 5 left open at its 300th element
# ==============================================================================

# The walk follows scan inputs from the port and steps over any buffer that
# the flow placed between two elements.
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

set net [[[ord::get_db_block] findBTerm {scan_in[5]}] getNet]
for {set position 0} {$position < 300} {incr position} {
  set element [next_element $net]
  set net [[$element findITerm QN] getNet]
}
[[next_element $net] findITerm SI] disconnect
