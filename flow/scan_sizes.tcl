# ==============================================================================
# scan_sizes.tcl : scan flops free for sizing in repair
# ==============================================================================

# Synthesis must map plain flops for the scan swap, so every scan flop is on
# the flow's don't-use list, and that list also kept the repairs from sizing
# the swapped SDFHx1 flops (107 ps from clock to QN at 8 fF in stage P). The
# repairs may size them and change their threshold voltage. On the placement
# of run route-1 this took the worst slack after the tree from -229 to
# -204 ps.
unset_dont_use [get_lib_cells {*/SDFH*}]
