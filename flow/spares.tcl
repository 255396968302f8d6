# Spare cells for metal-only fixes, after global placement (specification, section Spare cells)
#
# One cluster stands in every square of the spare grid that holds standard-cell rows, at the free place nearest the
# square's middle. A place is free where both rows of the cluster exist, outside every macro halo, placement blockage
# and fixed cell, clear of the clock plan's trunk and spine lines, and clear of the cells on the worst placed paths.
# Every input is tied low by the cluster's own tie cell, outputs stay open, and gates, tie cells and tie nets are
# dont_touch. The flops take the clock of the nearest register and scan_en like every scan flop, so the tree builder
# gives them a leaf and the stitcher puts them on their domain's chain. They are kept from resizing by the flow's
# dont-use list, which bars every scan flop, and no repair removes a flop.
source flow/setup.tcl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set core [$block getCoreArea]
source flow/clock_plan.tcl
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

# Masters of one cluster, largest first, dealt to its two rows so that both come out about equally wide
set kinds {}
foreach {cell count} [concat $spare_flops [list $spare_tie 1] $spare_gates] {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "No master ${cell}_ASAP7_75t_$spare_vt for the spare cells"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend kinds [list $master [string tolower $cell]_$i]
  }
}
set strips {{} {}}
set widths {0 0}
foreach kind [lsort -decreasing -command {apply {{a b} {expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $kinds] {
  set strip [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset strips $strip [concat [lindex $strips $strip] [list $kind]]
  lset widths $strip [expr {[lindex $widths $strip] + [[lindex $kind 0] getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]

# Row segments by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Places a cluster must keep clear of, as boxes in database units
set keepouts {}
proc keepout {x0 y0 x1 y1} {
  lappend ::keepouts [list [expr {round($x0)}] [expr {round($y0)}] [expr {round($x1)}] [expr {round($y1)}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {$macro_halo * $dbu}]
    keepout [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
# Tap and row-end cells, which stand fixed before placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} {
    set box [$inst getBBox]
    keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# Clock lines: the trunk along the middle band from the west edge to the last channel, and a spine up each channel
set clear [expr {$spare_clearance * $dbu}]
keepout [$core xMin] [expr {$band_y * $dbu - $clear}] [expr {[tcl::mathfunc::max {*}$columns] * $dbu + $clear}] [expr {$band_y * $dbu + $clear}]
foreach column $columns {
  keepout [expr {$column * $dbu - $clear}] [$core yMin] [expr {$column * $dbu + $clear}] [$core yMax]
}
# Cells of the worst placed paths
set path_cells {}
foreach path [find_timing_paths -path_delay max -slack_max $spare_path_slack -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL"} {
      dict set path_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
dict for {name inst} $path_cells {
  set box [$inst getBBox]
  keepout [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]
}
puts "[dict size $path_cells] cells on placed paths with less than $spare_path_slack ps of setup slack are kept clear"

# Whether a row segment at y covers x0 to x1
proc row_covers {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment low high orient
    if {$low <= $x0 && $x1 <= $high} {
      return $orient
    }
  }
  return ""
}
proc clear_of {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The grid: squares of the spare pitch from the core's south-west corner
set pitch [expr {round($spare_pitch * $dbu)}]
set columns_count [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows_count [expr {int(ceil(double([$core dy]) / $pitch))}]
set step [expr {4 * $site_width}]
set placed {}
for {set j 0} {$j < $rows_count} {incr j} {
  for {set i 0} {$i < $columns_count} {incr i} {
    set x0 [expr {[$core xMin] + $i * $pitch}]
    set y0 [expr {[$core yMin] + $j * $pitch}]
    set x1 [expr {min($x0 + $pitch, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch, [$core yMax])}]
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set boxes [lmap box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
      set box
    }]
    # Candidate places in the square, nearest the middle first
    set candidates {}
    foreach y [dict keys $rows] {
      if {$y < $y0 || $y + 2 * $row_height > $y1} {
        continue
      }
      for {set x [expr {$x0 + ($site_width - ($x0 % $site_width)) % $site_width}]} {$x + $cluster_width <= $x1} {incr x $step} {
        lappend candidates [list [expr {abs($x + $cluster_width / 2 - $cx) + abs($y + $row_height - $cy)}] $x $y]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y
      set orients [list [row_covers $y $x [expr {$x + $cluster_width}]] [row_covers [expr {$y + $row_height}] $x [expr {$x + $cluster_width}]]]
      if {"" in $orients || ![clear_of $boxes $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]} {
        continue
      }
      lappend placed [list $x $y $orients]
      break
    }
  }
}

# Registers by place, with their clock. A cluster's flops take the clock of the register nearest to it, so that the
# link domain's clusters in the south margin get link_clk flops, which the stitcher puts on the link chain.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] == 1} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y [lindex $clocks 0]]
    }
  }
}
proc nearest_clock {x y} {
  set best {}
  foreach register $::registers {
    lassign $register rx ry clock
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $clock]
    }
  }
  return [lindex $best 1]
}

# Clusters
set scan_enable [[$block findBTerm scan_en] getNet]
set flop_clocks {}
set tie_master [[ord::get_db] findMaster ${spare_tie}_ASAP7_75t_$spare_vt]
set report [open $::env(SEG_BUILD)/reports/spares.txt w]
set index 0
set area 0
set kept {}
set kept_nets {}
foreach place $placed {
  lassign $place x y orients
  set prefix [format spare_c%03d $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set clock [nearest_clock [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]]
  set clock_net [[$block findBTerm $clock] getNet]
  dict incr flop_clocks $clock
  set insts {}
  foreach strip $strips row_y [list $y [expr {$y + $row_height}]] orient $orients {
    set at $x
    foreach kind $strip {
      lassign $kind master suffix
      if {$master eq $tie_master} {
        set name ${prefix}_tie
      } else {
        set name ${prefix}_$suffix
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $at $row_y
      $inst setPlacementStatus FIRM
      incr at [$master getWidth]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$master eq $tie_master} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        } elseif {[$master isSequential]} {
          switch -- $pin {
            CLK {$iterm connect $clock_net}
            SE {$iterm connect $scan_enable}
            D {$iterm connect $tie_net}
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend insts $inst
    }
  }
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} {
      lappend kept [$inst getName]
    }
  }
  lappend kept_nets [$tie_net getName]
  puts $report [format "%s at %.3f %.3f, %d cells, flops on %s" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $insts] $clock]
  incr index
}
# Supply pins first: the database refuses any change of connection on a dont_touch cell.
global_connect
foreach name $kept {
  set_dont_touch [get_cells $name]
}
foreach name $kept_nets {
  set_dont_touch [get_nets $name]
}

set std_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight]}]
  }
}
set summary [format "%d clusters of %d cells, %.1f um2, %.2f%% of the standard-cell area after insertion; grid of %d by %d squares of %.1f um" \
  $index [llength $kinds] [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $std_area}] $columns_count $rows_count $spare_pitch]
append summary "; clusters by their flops' clock: $flop_clocks"
puts $report $summary
close $report
puts $summary
if {$index == 0} {
  error "No spare cluster found a place"
}

write_db $::env(SEG_OUTPUT)
