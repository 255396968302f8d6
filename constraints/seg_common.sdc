# Budgerigar-SEG constraints shared by both modes (ps, fF)

# Drivers and loads
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Crossings and reset inputs
set gray_stages [get_pins {u_ingress.u_free_sync.first_stage*/D u_burst_reader.u_commit_sync.first_stage*/D}]
set reset_stages [get_pins {u_core_reset_sync.first_stage*/D u_link_reset_sync.first_stage*/D u_core_reset_link_sync.first_stage*/D}]
set first_stages [concat $gray_stages $reset_stages]
# Each synchroniser's first stage samples the other clock's Gray counts or a reset pin, neither of which has a phase relation to its clock. The wire is bounded to one core period and has no hold check.
# The reset pins are asynchronous in shift mode too: the tester pulses them only in a pattern's set-up, with both clocks running and no shift under way, and holds them high through shift and capture. In shift mode every first stage also takes its scan input, so its D pin carries nothing then.
set_max_delay 1111 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
