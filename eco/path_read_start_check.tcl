# ==============================================================================
# path_read_start_check.tcl : the router's rule check on the start block
# ==============================================================================

# path_read_route.tcl leaves out of its own check each violation that the
# start block already has, so the start block is checked with the same
# command.
read_db $::env(HOOLOCK_PATH_READ_START)
drt::check_drc -output_file $::env(HOOLOCK_PATH_READ_WORK)/path_read_start_drc.rpt
set report [open $::env(HOOLOCK_PATH_READ_WORK)/path_read_start_drc.rpt]
set count [regexp -all {violation type:} [read $report]]
close $report
puts "Path read: the start block has $count violations in the router's check"
