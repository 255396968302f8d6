# Clock trees for clk and link_clk, then setup and hold repair at both corners
source flow/corners.tcl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins come off before the tree, so that the builder puts no macro tree of their own beside the registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $sram_clocks] SRAM clock pins taken off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
repair_clock_nets

# Each SRAM clock pin gets a leaf buffer of its own, beside the nearest leaf of its clock's register tree (below no
# clock gate) and on the same net. The pin then sees about the latency of the registers at that leaf.
proc leaf_buffers {root_name} {
  set leaves {}
  set queue [list [$::block findNet $root_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        continue
      }

      # Dummy loads of the builder have no output net.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend queue $output
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}
set sram_clock_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  foreach leaf [leaf_buffers $root_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {$nearest eq ""} {
    error "No leaf of $root_name for [[$iterm getInst] getName]"
  }
  set leaf [lindex $nearest 1]
  set feed [[$leaf findITerm A] getNet]
  set name "sram_clock_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $sram_clock_master $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s fed from %s beside %s, %.1f um from the pin" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$feed getName] [$leaf getName] [expr {[lindex $nearest 0] / double($dbu)}]]
}
detailed_placement

# Port budgets now follow the tree, so the constraints are read again with it.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set reports $::env(SEG_BUILD)/reports
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew_before_repair.txt

# Setup, then hold at the fast corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_connect

# Timing with the tree
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -setup -corner slow >> $reports/cts_skew.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
utl::redirectFileBegin $reports/cts_summary.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "instances [llength [$block getInsts]]"
utl::redirectFileEnd
puts [exec cat $reports/cts_summary.txt]

write_db $::env(SEG_OUTPUT)
