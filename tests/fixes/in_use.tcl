# Bad fix for make fix-test: a spare buffer whose input is off its tie net already is in use. The fix's own list
# of taken cells is emptied, so that the layout alone must show it.
fix::insert_buffer spare_c130_bufx2_0 spare_c132_sdfhx1_0/QN {spare_c130_sdfhx1_1/SI} fix_test_hop
set fix::used {}
fix::take_spare spare_c130_bufx2_0
