# Bad fix for make fix-test: a spare buffer taken, then taken again
fix::insert_buffer spare_c130_bufx2_0 spare_c132_sdfhx1_0/QN {spare_c130_sdfhx1_1/SI} fix_test_hop
fix::take_spare spare_c130_bufx2_0
