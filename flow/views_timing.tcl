# Timing model of the final layout at one corner, which must be the only one loaded
set corner $::env(SEG_CORNER)
source $::env(SEG_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(SEG_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(SEG_INPUT)
set top [[ord::get_db_block] getName]
set views $::env(SEG_VIEWS)
read_spef $views/$top.spef

# Functional constraints without input drivers
# write_timing_model adds an input's driving cell into every arc from that input, and the clock port's into
# every arc of the block. The parent applies its own drivers, so set_driving_cell is ignored while the
# constraints are read.
rename set_driving_cell seg_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/seg_func.sdc
rename set_driving_cell {}
rename seg_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Flat paths for the model check
# The model times its ports against the clock at the clk pin and carries no clock uncertainty, which the
# parent applies. A virtual clock on the same edges launches ev_ready and captures ev_valid at zero delay,
# and the model check repeats that on the model.
set period [format %.3f [get_property [get_clocks clk] period]]
set load 5.0
unset_clock_uncertainty -setup -hold [all_clocks]
create_clock -name port_clk -period $period
set_input_delay 0 -clock port_clk -add_delay [get_ports ev_ready]
set_output_delay 0 -clock port_clk -add_delay [get_ports ev_valid]
group_path -name ev_ready -from [get_clocks port_clk]
group_path -name ev_valid -to [get_clocks port_clk]

# OpenSTA times a load that is set after the parasitics wrongly until they are read again.
set_load $load [get_ports ev_valid]
read_spef $views/$top.spef

set figures [dict create period $period load $load]
foreach group {ev_ready ev_valid} {
  foreach delay {max min} {
    report_checks -path_group $group -path_delay $delay -format full_clock_expanded -digits 1
    set path [lindex [find_timing_paths -path_group $group -path_delay $delay] 0]
    dict set figures $group $delay [format %.1f [expr {[$path slack] * 1e12}]]
  }
}
set handle [open $::env(SEG_REPORTS)/views_flat_$corner.txt w]
puts $handle $figures
close $handle
