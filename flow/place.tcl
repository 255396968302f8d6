# Repair, detailed placement and placed timing
source flow/setup.tcl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers, then slew, capacitance and fanout
buffer_ports -inputs -outputs
# Wires longer than 100 um get repeaters. In run 05 every slew miss after routing lay on a 120 to 150 um wire from a
# BUFx3 across an SRAM tier, which the estimates had passed.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(SEG_BUILD)/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set summary [open $reports/place_summary.txt w]
puts $summary "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $summary "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $summary "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $summary "worst path from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"

# Cells by threshold voltage; the specification allows SLVT in at most 35% of them
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || ![regexp {_(L|R|SL)$} $master -> vt]} {
    continue
  }
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts $summary [format "%sVT cells %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $reports/place_summary.txt]

write_db $::env(SEG_OUTPUT)
