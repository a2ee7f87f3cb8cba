# ==============================================================================
# macros.tcl : one state bank pushed onto its neighbour
# ==============================================================================

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks $inst
  }
}
set target [[lindex $banks 1] getBBox]
[lindex $banks 0] setPlacementStatus PLACED
[lindex $banks 0] setLocation [expr {[$target xMin] + 2000}] [$target yMin]
