# ==============================================================================
# global_connect.tcl : supply pins of cells added by the flow
# ==============================================================================

# Port and repair buffers come without supply connections, so the rules that
# the power grid stored are applied again.
global_connect
