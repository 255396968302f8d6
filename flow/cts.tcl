# Clock trees for clk and link_clk, then setup and hold repair at both corners
source flow/corners.tcl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Clock port buffers
# The constraints drive each clock port with a BUFx2, so a strong buffer goes right at the port and drives the wire to the root.
set core [$block getCoreArea]
foreach port {clk link_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $port] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_tree
}

# Clock gate clones
# A gate with many registers is cloned, one clone for each group of its registers by location, with the same enable, test
# enable and clock. The pipeline gate's 10,850 registers otherwise hang on a single tree of seven levels below the gate.
proc location_groups {sinks count} {
  if {$count == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set low [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $low / $count}]
  return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [location_groups [lrange $sorted $cut end] [expr {$count - $low}]]]
}
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {list [[$inst getMaster] getName] $inst}] ICG*]
foreach entry $gates {
  set gate [lindex $entry 1]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [expr {int(round([llength $sinks] / double($clock_gate_group_size)))}]
  if {$count < 2} {
    continue
  }
  set groups [location_groups $sinks $count]
  for {set index 1} {$index < $count} {incr index} {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
    foreach pin {ENA SE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink [lindex $groups $index] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "[$gate getName] split into $count groups of about [llength [lindex $groups 0]] registers"
}

# Clock gates
# Each gate moves to the middle of the registers it gates, where the builder puts the root of its tree. The builder leaves a gate
# where placement put it once the port has a buffer, and the pipeline gate then drove 73 um of wire to its root.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "%s placed at %.1f %.1f, the middle of its %d registers" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
}
detailed_placement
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

# Crowded branches
# Where registers crowd a corner (the egress), the builder hangs 21 leaf buffers on one branch buffer 100 um away, and their
# input slew reached 390 ps at the slow corner. Such a branch gets a buffer at the middle of each group of about eight loads.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $clock_branch_fanout} {
    continue
  }
  set name [$net getName]
  set index 0
  foreach group [location_groups $loads [expr {([llength $loads] + 7) / 8}]] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    set pins [lmap load $group {get_pins [[[lindex $load 0] getInst] getName]/A}]
    insert_buffer -buffer_cell $clock_root_buffer -net [get_nets $name] -load_pins $pins -location [list $x $y] \
      -buffer_name ${name}_split$index -net_name ${name}_split$index
    incr index
  }
  puts "$name split into $index branches of [llength $loads] buffers"
}

# Each SRAM clock pin gets a buffer of its own at the pin, fed from the net one level above the nearest leaf of its
# clock's register tree (below no clock gate). The pin is then clocked a little ahead of the registers around it, which
# eases the 50 ps hold at its inputs, and its 25 fF no longer sits at the end of a long wire.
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
set sram_clock_master [[ord::get_db] findMaster $clock_sram_buffer]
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
  foreach driver [$feed getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set name "sram_clock_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block $sram_clock_master $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s fed from %s, above %s at %.1f um from the pin" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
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
