# Budgerigar-SEG scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 120 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Shift
# Every scan flop takes its scan input in this mode, so the select is held at 1 on the scan flops' own SE pins.
# The port itself stays free: it also drives the test enable of every clock gate, and a gate whose test enable is
# held at 1 passes no clock edge in the timer, which would leave the registers behind it without a clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]

source constraints/seg_common.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set link [at_mean_arrival link_clk]

# Ports by clock, 4.0 ns each side
set link_inputs [get_ports {in_valid in_data* scan_in[0]}]
set core_inputs [get_ports {ev_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set link_outputs [get_ports {in_ready scan_out[0]}]
set core_outputs [get_ports {ev_valid ev_data* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$link -max 4000 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$link -max 4000 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan enable
# The clock gates' test enables are data: the tester raises scan_en for shift and drops it for capture with the
# core clock running, and each gate's latch samples it. It has the core inputs' budget.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Reset pins
# Both are asynchronous here too. The delay names each pin's own clock, and the synchroniser bound replaces the cycle.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$link 0 [get_ports link_rst_n]
