# Global routing, then repair on its parasitics
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_wire_rc -clock -layer M5

set reports $::env(SEG_BUILD)/reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes. New and resized cells are routed again by the incremental router.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect

# Timing on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/global_route_hold_$corner.txt
}
utl::redirectFileBegin $reports/global_route_summary.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [exec cat $reports/global_route_summary.txt]

write_db $::env(SEG_OUTPUT)
