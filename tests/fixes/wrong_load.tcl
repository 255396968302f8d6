# Bad fix for make fix-test: the load named is not on the driver's net
fix::insert_buffer spare_c130_bufx2_0 spare_c132_sdfhx1_0/QN {spare_c130_sdfhx1_0/SI} fix_test_hop
