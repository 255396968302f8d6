# Buffering and resizing on the routed database, where threshold-voltage swaps left misses
source flow/corners.tcl
source flow/incremental_route.tcl
set ::clock_tree_built 1
set ::sram_hold_margin 0
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set reports $::env(SEG_BUILD)/reports

proc summary {file} {
  utl::redirectFileBegin $file
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "instances [llength [$::block getInsts]]"
  utl::redirectFileEnd
  puts [exec cat $file]
}

# The swaps keep every wire, so the repair stage's extraction still holds.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SEG_SPEF)
}
summary $reports/route_buffer_before.txt

# Misses left after the swaps
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [string trim [utl::redirectStringEnd]]
if {$setup >= 0 && $hold >= 0 && $electrical eq ""} {
  puts "route_buffer: no misses left, the database is written unchanged"
  write_db $::env(SEG_OUTPUT)
  exit
}

# New and changed nets lose their parasitics, and the resizer falls back to estimates for them (EST-0027), so the
# result is judged only after extraction below. The repair stage's extraction and sign-off's agreed within 1 ps on
# hold, so 3 ps of hold margin is enough.
incremental_route_begin
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3 -max_buffer_percent 1
set result [incremental_route_end $reports]
check_placement -verbose
if {[dict get $result violations] > 0} {
  error "Incremental routing left [dict get $result violations] violations"
}
write_db $::env(SEG_OUTPUT)

# Timing on the final wires. The database is written first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/route_buffer_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/route_buffer_hold_$corner.txt
}
summary $reports/route_buffer_summary.txt
set handle [open $reports/route_buffer_changes.txt w]
dict for {key value} $result {
  puts $handle "$key $value"
}
close $handle
