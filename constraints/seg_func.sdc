# Budgerigar-SEG functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Link clock
create_clock -name link_clk -period 4000 [get_ports link_clk]
set_clock_uncertainty -setup 120 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Scan enable
if {![info exists ::seg_scan_free]} {
  # Sign-off holds scan_en low here, so that every flop takes its functional input. The flow sets seg_scan_free instead and leaves the enable switching, so that placement buffers its wires and hold repair sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/seg_common.sdc
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set link [at_mean_arrival link_clk]

# Ingress
set_input_delay {*}$link -max 1800 [get_ports {in_valid in_data*}]
set_input_delay {*}$link -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$link -max 1800 [get_ports in_ready]
set_output_delay {*}$link -min 0 [get_ports in_ready]

# Event link
set_input_delay {*}$core -max 444 [get_ports ev_ready]
set_input_delay {*}$core -min 0 [get_ports ev_ready]
set_output_delay {*}$core -max 444 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$core -min 0 [get_ports {ev_valid ev_data*}]

# Reset pins
# Both are asynchronous at the pin. The delay names each pin's own clock, and the synchroniser bound replaces the cycle.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$link 0 [get_ports link_rst_n]

# Scan ports
set_input_delay {*}$link 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$link 0 [get_ports {scan_out[0]}]
set_output_delay {*}$core 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {[info exists ::seg_scan_free]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
  # The enable changes only between shift and capture, so its wires get the shift mode's budget (10 ns less the 4 ns input delay) in place of a cycle of either clock.
  set_max_delay 6000 -from [get_ports scan_en]
} else {
  # The scan enable is held low here, so no path from a scan input reaches a register's data, and the parent samples the scan outputs only in test. Their paths are cut, and shift mode times them. The flow keeps them, so that hold repair sees the chains' ends.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
