# ==============================================================================
# apply_fault.tcl : damaged copy of the placed database
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(HOOLOCK_FAULT)
write_db $::env(HOOLOCK_FAULT_ODB)
