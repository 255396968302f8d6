# The timing model of one corner in a parent of its own, against the flat paths of the same ports
set corner $::env(SEG_CORNER)
set views $::env(SEG_VIEWS)
set top seg_top
read_liberty $views/${top}_$corner.lib

# Parent
set reports $::env(SEG_REPORTS)
set parent $reports/views_parent.v
set handle [open $parent w]
puts $handle "module parent (clk, ev_ready, ev_valid);
  input clk;
  input ev_ready;
  output ev_valid;
  $top block (.clk(clk), .ev_ready(ev_ready), .ev_valid(ev_valid));
endmodule"
close $handle
read_verilog $parent
link_design parent

# Constraints of the flat paths
set handle [open $reports/views_flat_$corner.txt]
set flat [read $handle]
close $handle
create_clock -name clk -period [dict get $flat period] [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports ev_ready]
set_output_delay 0 -clock clk [get_ports ev_valid]
set_load [dict get $flat load] [get_ports ev_valid]

set rows {}
foreach port {ev_ready ev_valid} {
  foreach delay {max min} {
    report_checks -through [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 1
    set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $delay] 0]
    set model [expr {[$path slack] * 1e12}]
    set reference [dict get $flat $port $delay]
    lappend rows [format "%-9s %-6s %8.1f %8.1f %+10.1f" $port [dict get {max setup min hold} $delay] $reference $model [expr {$model - $reference}]]
  }
}

puts "Model against flat timing at the $corner corner (ps)"
puts [format "%-9s %-6s %8s %8s %10s" port check flat model difference]
puts [join $rows "\n"]
