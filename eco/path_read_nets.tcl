# ==============================================================================
# path_read_nets.tcl : net names of the kit-update block
# ==============================================================================

read_db $::env(HOOLOCK_PATH_READ_FROM)/6_final.odb

set list [open $::env(HOOLOCK_DATABASE_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  puts $list [$net getName]
}
close $list
