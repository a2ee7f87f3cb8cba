# ==============================================================================
# constrained.tcl : one register with its clock pin left open
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
