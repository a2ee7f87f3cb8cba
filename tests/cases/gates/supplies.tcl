# ==============================================================================
# supplies.tcl : the catalog's VDD pin taken off its net
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm VDD] disconnect
  }
}
