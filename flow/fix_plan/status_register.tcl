# Release 1.2's STATUS register and ID 0x5E15 from the spares of clusters spare_c086 and spare_c097 of run 11's base
# (flow/fix_plan/plan.tcl; figures in the Release 1.2 metal fix plan)

# Nets of the base that the fix reads
set reset_n net5893
set reading net4542
set upper_zero _049960_
set address_2 _049958_
set address_1 _050000_
set address_0_n net6055
set valid _056193_
set write _052217_
set data_0_n _004721_
set reading_zero _052242_
set old_d84 _018144_
set old_d80 _018148_
set flag [plan::net_of spare_c097_sdfhx1_0/QN]

# Address decode and the two response bits, spare_c086
plan::gate spare_c086_nand2x1_0 [list A $address_2 B $address_1 Y fix12_high_pair_n]
plan::gate spare_c086_nand2x1_1 [list A $upper_zero B $address_0_n Y fix12_low_zero_n]
plan::gate spare_c086_nor2x1_0 [list A fix12_high_pair_n B fix12_low_zero_n Y fix12_equal_6]
plan::gate spare_c086_oai21x1_0 [list A1 fix12_high_pair_n A2 $address_0_n B $upper_zero Y fix12_above_6]

# ID bit 4: the old D or a read of 0x00, both under the reset
plan::gate spare_c086_ao22x1_0 [list A1 $reset_n A2 $reading_zero B1 $old_d84 B2 $reset_n Y fix12_response_84]
plan::move {u_config.response_data\[84\]$_SDFFE_PP0P_/D} fix12_response_84

# STATUS bit 0: the old D or a read of 0x06 with the flag set, under the reset
plan::gate spare_c086_and2x2_0 [list A $reading B $flag Y fix12_flag_read]
plan::gate spare_c086_invx2_0 [list A fix12_equal_6 Y fix12_equal_6_n]
plan::gate spare_c086_invx2_1 [list A fix12_flag_read Y fix12_flag_read_n]
plan::gate spare_c086_nor2x1_1 [list A fix12_equal_6_n B fix12_flag_read_n Y fix12_term_80]
plan::gate spare_c086_ao22x1_1 [list A1 fix12_term_80 A2 $reset_n B1 $old_d80 B2 $reset_n Y fix12_response_80]
plan::move {u_config.response_data\[80\]$_SDFFE_PP0P_/D} fix12_response_80

# bad_address on a spare flop, by the specification's recipe: D = NAND2(AO22(en, data, en_n, QN), reset_n), with
# operation_valid as en and data = above 0x06, or the flag unless a write of 0x06 with data bit 0 at 1
plan::gate spare_c097_nand2x1_0 [list A $write B fix12_equal_6 Y fix12_clear_n]
plan::gate spare_c097_ao22x1_0 [list A1 $flag A2 fix12_clear_n B1 $flag B2 $data_0_n Y fix12_flag_kept]
plan::gate spare_c097_nor2x1_0 [list A fix12_above_6 B fix12_flag_kept Y fix12_data_n]
plan::gate spare_c097_invx2_0 [list A fix12_data_n Y fix12_data]
plan::gate spare_c097_invx2_1 [list A $valid Y fix12_valid_n]
plan::gate spare_c097_ao22x1_1 [list A1 $valid A2 fix12_data B1 fix12_valid_n B2 $flag Y fix12_select]
plan::gate spare_c097_nand2x1_1 [list A fix12_select B $reset_n Y fix12_flag_d]
plan::gate spare_c097_sdfhx1_0 [list D fix12_flag_d]
