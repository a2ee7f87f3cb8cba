# ==============================================================================
# halo.tcl : one standard cell moved into the catalog halo
# ==============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set catalog [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$catalog xMin] - 1080}] [expr {[$catalog yMin] + 10800}]
    break
  }
}
