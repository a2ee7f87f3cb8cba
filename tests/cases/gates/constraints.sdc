# ==============================================================================
# constraints.sdc : functional constraints with a misspelt port
# ==============================================================================

source constraints/hoolock_pse_func.sdc

# desc_valid is misspelt, so the query matches nothing.
set_input_delay -clock core_clk -max 500 [get_ports desc_vaild]
