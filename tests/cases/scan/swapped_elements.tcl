# ==============================================================================
# swapped_elements.tcl : two neighbours exchanged in chain 2
# ==============================================================================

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

set net [[[ord::get_db_block] findBTerm {scan_in[2]}] getNet]
for {set position 0} {$position < 100} {incr position} {
  set element [next_element $net]
  set net [[$element findITerm QN] getNet]
}
set first  [next_element $net]
set second [next_element [[$first findITerm QN] getNet]]
set third  [next_element [[$second findITerm QN] getNet]]

# The chain keeps its length and polarity, so only the order shows it.
set into_first  [[$first findITerm SI] getNet]
set into_second [[$second findITerm SI] getNet]
set into_third  [[$third findITerm SI] getNet]
foreach {element net} [list $second $into_first $first $into_third $third $into_second] {
  set scan_input [$element findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}
