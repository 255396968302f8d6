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
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  dict set tree_nets $port [[$buffer findITerm Y] getNet]
}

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

# Channels and middle band
source flow/clock_plan.tcl

# Clock sinks
# Every register and clock gate on clk, with each gate's registers listed under it
set port_net [dict get $tree_nets clk]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend sinks [list $load [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
      }
    }
  } else {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {}]
  }
}

# Trunk
# The port buffer drives the trunk root half-way between the outer channels, and the root drives one head buffer for each
# channel in the band. A head drives the two spines of its channel and a band buffer for the taps in the band, so that the
# spines see a light load and the band taps, one stage later, come out near the spine taps.
proc clock_buffer {name master x y feed} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}
set trunk_x [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2}]
set trunk_net [clock_buffer clock_trunk $clock_trunk_buffer $trunk_x $band_y $port_net]
set heads {}
set band_feeds {}
foreach column $columns {
  set head [clock_buffer clock_head[llength $heads] $clock_trunk_buffer $column $band_y $trunk_net]
  lappend band_feeds [clock_buffer clock_band[llength $heads] $clock_trunk_buffer $column $band_y $head]
  lappend heads $head
}

# Tap points
# The band gets two rows of taps, under each channel and half-way to the next, fed from the band buffer of the channel on
# their west. Each channel gets a tap every tap pitch along its spine, from the band to the core edge, on both tiers. Every
# register then lies within about one tap pitch of its tap, which bounds the wires that the builder draws below it.
set taps {}
set band_rows [list [expr {$band_low + ($band_high - $band_low) / 4}] [expr {$band_high - ($band_high - $band_low) / 4}]]
set band_columns {}
foreach column $columns next [lrange $columns 1 end] {
  lappend band_columns [list $column [lsearch $columns $column]]
  if {$next ne ""} {
    lappend band_columns [list [expr {($column + $next) / 2}] [lsearch $columns $column]]
  }
}
foreach row $band_rows {
  foreach entry $band_columns {
    lassign $entry x channel
    lappend taps [list $x $row $channel band 0]
  }
}
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set spine_taps {}
for {set channel 0} {$channel < [llength $columns]} {incr channel} {
  set step 0
  for {set y [expr {$band_high + $clock_tap_pitch / 2}]} {$y < $core_high} {set y [expr {$y + $clock_tap_pitch}]} {
    dict set spine_taps [list $channel north $step] [list [lindex $north 2 $channel] $y $channel north $step]
    incr step
  }
  set step 0
  for {set y [expr {$band_low - $clock_tap_pitch / 2}]} {$y > $core_low} {set y [expr {$y - $clock_tap_pitch}]} {
    dict set spine_taps [list $channel south $step] [list [lindex $south 2 $channel] $y $channel south $step]
    incr step
  }
}

# Beyond the tiers the registers spread across the margins (the egress fills the north-east corner), so a margin tap also
# stands half-way to the next channel, on the same spine.
set margin_taps {}
dict for {key tap} $spine_taps {
  lassign $tap x y channel side
  set tier [expr {$side eq "north" ? $north : $south}]
  if {$channel + 1 < [llength $columns] && ($y > [lindex $north 1] || $y < [lindex $south 0])} {
    lappend margin_taps [list [expr {($x + [lindex $tier 2 [expr {$channel + 1}]]) / 2}] $y {*}[lrange $tap 2 end]]
  }
}
lappend taps {*}[dict values $spine_taps] {*}$margin_taps

# Each sink joins the nearest tap.
set members {}
foreach sink $sinks {
  lassign $sink iterm x y
  set best {}
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap]
    }
  }
  dict lappend members [lindex $best 1] $sink
}

# Spines
# A spine buffer stands at the first tap of every spine pitch along a channel, out to the last tap that has sinks, and
# each one drives the next spine buffer and a span buffer beside it, which drives the taps of its span. The long spine
# wire then carries one load at its far end: in run 09, with the taps hung on it, the 120 um from the first to the
# second north spine buffer of the east channel took 76 ps, and the egress corner behind it set the insertion delay.
set spine_span [expr {max(1, int(round($clock_spine_pitch / $clock_tap_pitch)))}]
set feeds {}
set spine_nets {}
for {set channel 0} {$channel < [llength $columns]} {incr channel} {
  foreach side {north south} {
    set last -1
    foreach tap [dict keys $members] {
      lassign $tap x y tap_channel tap_side step
      if {$tap_channel == $channel && $tap_side eq $side} {
        set last [expr {max($last, $step)}]
      }
    }
    set feed [lindex $heads $channel]
    for {set step 0} {$step <= $last} {incr step} {
      set tap [dict get $spine_taps [list $channel $side $step]]
      if {$step % $spine_span == 0} {
        set feed [clock_buffer clock_spine${channel}_${side}$step $clock_spine_buffer [lindex $tap 0] [lindex $tap 1] $feed]
        set span [clock_buffer clock_span${channel}_${side}$step $clock_spine_buffer [lindex $tap 0] [lindex $tap 1] $feed]
        lappend spine_nets $feed $span
      }
      dict set feeds $tap $span
    }
  }
}
foreach tap $taps {
  if {[lindex $tap 3] eq "band"} {
    dict set feeds $tap [lindex $band_feeds [lindex $tap 2]]
  }
}
foreach tap $margin_taps {
  set spine_tap [dict get $spine_taps [lrange $tap 2 end]]
  if {[dict exists $feeds $spine_tap]} {
    dict set feeds $tap [dict get $feeds $spine_tap]
  }
}

# Trunk and spine wires
# These nets carry the long clock wires, so they get double spacing on the clock layers. Their width stays the
# layers' own: the kit allows only the widths of each layer's width table, and at double width the router left 39
# non-rectangular shapes on M4 and M5 that it could not remove.
set clock_rule_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -spacing "$clock_rule_layers *2"
foreach net [concat [list $port_net $trunk_net] $heads $band_feeds $spine_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Splits a list of {item x y ...} into count groups of about equal size by halving along the wider side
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

# Tap buffers and clock gate clones
# Free registers hang on a tap buffer. A clock gate is a tap of its own: it is fed straight from the spine, and a gate with
# registers at several taps gets a clone at each of them, with the same enable and test enable. The original keeps the
# registers of its largest group.
set tap_nets {}
set gated_nets {}
set gate_groups {}
set index 0
foreach tap [dict keys $members] {
  lassign $tap x y
  set feed [dict get $feeds $tap]
  set free {}
  set groups {}
  foreach sink [dict get $members $tap] {
    lassign $sink iterm x y gate
    if {$gate eq ""} {
      lappend free $iterm
    } else {
      dict lappend groups $gate $iterm
    }
  }
  # A tap with more free registers than the tap limit gets one tap buffer for each group of about that many, at the
  # group's middle, so that the builder needs one level less below it. In run 09 the two taps of the egress corner held
  # 741 registers under three levels of the builder's buffers and set the insertion delay.
  set count [expr {max(1, ([llength $free] + $clock_tap_sinks - 1) / $clock_tap_sinks)}]
  foreach group [location_groups [lmap iterm $free {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}] $count] {
    if {![llength $group]} {
      continue
    }
    set place [list [lindex $tap 0] [lindex $tap 1]]
    if {$count > 1} {
      set xs [lmap entry $group {lindex $entry 1}]
      set ys [lmap entry $group {lindex $entry 2}]
      set place [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
    }
    set tap_net [clock_buffer clock_tap$index $clock_tap_buffer {*}$place $feed]
    lappend tap_nets [$tap_net getName]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    incr index
  }
  dict for {gate iterms} $groups {
    dict lappend gate_groups $gate [list $feed $iterms]
  }
}
dict for {gate entries} $gate_groups {
  set gated [[$gate findITerm GCLK] getNet]
  set entries [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $entries]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $entries 0 0]
  lappend gated_nets [$gated getName]
  set index 0
  foreach entry [lrange $entries 1 end] {
    lassign $entry feed iterms
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $feed
    set net [odb::dbNet_create $block [$gated getName]_clone$index]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend gated_nets [$net getName]
  }
  puts "[$gate getName] at [llength $entries] taps"
}
puts "[llength $tap_nets] tap buffers and [llength $gated_nets] clock gates for [llength $sinks] sinks"

# Clock gates
# Each gate moves to the middle of the registers it gates, where the builder puts the root of its tree.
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
}
detailed_placement
estimate_parasitics -placement

# Leaves
# The builder works below the taps and gates only. Every gated net must be listed, or its registers get no tree. The names
# go as one plain string, because the builder splits it at spaces and would keep the braces of a Tcl list.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets [[dict get $tree_nets link_clk] getName]]] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Crowded branches
# Where registers crowd, the builder can hang many leaf buffers on one branch buffer far away (21 at 100 um in the egress,
# with 390 ps of slew at the slow corner). Such a branch gets a buffer at the middle of each group of about eight loads.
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

# Tap and gate roots
# The builder puts its root buffer at the driver of each net that it is given, so every tap buffer drove one load, the
# builder's root buffer beside it: two BUFx16f in series below each tap, about 26 ps at the slow corner. The root's loads
# move onto the tap net and the root goes. Each clock gate copy whose gated net feeds only such a root becomes an ICGx5
# of its Vt and drives the root's loads itself too, one level less below the gate: an ICGx1 is too weak for them, and
# the activity gate's copies, each under an ICGx1 and the root, were the latest registers of a routed trial with the
# tap roots alone.
proc builder_root {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}
proc drop_root {net root} {
  set root_net [[$root findITerm Y] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}
set merged 0
foreach name $tap_nets {
  set tap_net [$block findNet $name]
  set root [builder_root $tap_net]
  if {$root ne ""} {
    drop_root $tap_net $root
    incr merged
  }
}
puts "$merged of [llength $tap_nets] tap buffers now drive their trees without the builder's root buffer"
set merged 0
foreach name $gated_nets {
  set gated_net [$block findNet $name]
  set root [builder_root $gated_net]
  if {$root eq ""} {
    continue
  }
  set gate [[$gated_net getFirstOutput] getInst]
  set strong [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] ICGx5]]
  if {$strong eq "NULL"} {
    error "No ICGx5 for [$gate getName]"
  }
  $gate swapMaster $strong
  drop_root $gated_net $root
  incr merged
}
puts "$merged of [llength $gated_nets] clock gates now ICGx5 driving their trees without the builder's root buffer"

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

# Tap balance
# A tap or gate whose registers see the clock well ahead of the latest tap gets buffers in front of it, one for each balance
# step that it is early, until it comes within the balance window. Without them the band ran 70 ps ahead of the north-east
# corner, where the event link registers stand, and those take their port budgets from the mean of all registers.
proc tree_sinks {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}
set groups {}
foreach inst [$block getInsts] {
  if {[string match clock_tap* [$inst getName]]} {
    lassign {A Y} input output
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lassign {CLK GCLK} input output
  } else {
    continue
  }
  set arrivals [lmap pin [tree_sinks [[$inst findITerm $output] getNet]] {get_property [get_pins $pin] arrival_max_rise}]
  dict set groups $inst [list $input [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set target [expr {[tcl::mathfunc::max {*}[lmap {inst entry} $groups {lindex $entry 1}]] - $clock_balance_window}]
set padded 0
dict for {inst entry} $groups {
  lassign $entry input mean
  lassign [$inst getLocation] x y
  for {set step 0} {$step < round(($target - $mean) / $clock_balance_step)} {incr step} {
    set net [[$inst findITerm $input] getNet]
    insert_buffer -buffer_cell $clock_tap_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/$input] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_balance_buffer -net_name clock_balance_net
    incr padded
  }
}
puts [format "%d balance buffers towards a mean clock arrival of %.1f ps at every tap" $padded $target]
detailed_placement
estimate_parasitics -placement

set reports $::env(SEG_BUILD)/reports
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew_before_repair.txt

# Setup, then hold at the fast corner
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -verbose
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
