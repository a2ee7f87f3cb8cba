# ==============================================================================
# slvt_swap.tcl : 10,000 RVT cells swapped to their SLVT twins
# ==============================================================================

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$swapped == 10000} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
if {$swapped < 10000} {
  error "only $swapped cells have an SLVT twin"
}
