# ==============================================================================
# pin_order.tcl : two descriptor bits exchanged on the north edge
# ==============================================================================

set block [ord::get_db_block]
set first  [lindex [[$block findBTerm {desc_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {desc_data[1]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape  [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]

odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first  {*}$second_shape
odb::dbBox_create $second {*}$first_shape
