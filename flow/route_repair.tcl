# Repair on the routed database, timed on extracted parasitics, by threshold-voltage swaps only
source flow/corners.tcl
set ::clock_tree_built 1
set ::sram_hold_margin 0
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(SEG_BUILD)/reports

# The resizer times only estimated wires, which miss the routed ones by tens of picoseconds. So this stage reads
# the extracted parasitics and makes its own edits. New or moved cells would need the whole design routed again,
# since the router reroutes every net that has guides, and in run 04 that cost 51 minutes and left new misses.
proc extract {} {
  set spef $::env(SEG_BUILD)/route_repair.spef
  extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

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

extract
summary $reports/route_repair_before.txt
set swaps {}

# Every threshold voltage of a cell has the same footprint and pins, so a swap needs no new routing. Hold misses
# get slower cells on their paths, and slew misses faster drivers, while the routed wires stay as they are.
proc vt_swap {inst direction} {
  # Spare cells keep the Vt of the specification's mix.
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return 0
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return 0
  }
  set other $stem[lindex $order $index]
  # Scan flops are barred from synthesis only, so a cell may take another flavour of its own kind.
  foreach pattern $::env(SEG_DONT_USE) {
    if {[string match $pattern $other] && ![string match $pattern $master]} {
      return 0
    }
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return 0
  }
  replace_cell [$inst getName] $other
  lappend ::swaps [list replace_cell [$inst getName] $other]
  return 1
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match {*ICG*} [[$inst getMaster] getName]]
}

# Rounds of swaps: in each round, one cell on each path below the target, the first of the path's candidates (in
# the order that the procedure named by CANDIDATES gives) that can still take the next threshold voltage.
proc swap_rounds {kind delay corner target path_count direction candidates} {
  set word [expr {$direction eq "faster" ? "quickened" : "slowed"}]
  set swapped 0
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -slack_max $target -group_path_count $path_count -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set changed 0
    foreach path $paths {
      foreach inst [$candidates $path] {
        if {[vt_swap $inst $direction]} {
          incr swapped
          incr changed
          break
        }
      }
    }
    puts "$kind round $round: [llength $paths] paths, $changed cells $word"
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# Setup: the data cells of a path, largest delay first. A metal-only fix needs room on the worst paths, and routing
# took about 9 ps from the global route's slack in run 09. Hold rounds below see every swap made here.
proc setup_candidates {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && $previous ne ""} {
      lappend cells [list [expr {$arrival - $previous}] [$iterm getInst]]
    }
    set previous $arrival
  }
  set result {}
  foreach entry [lsort -real -decreasing -index 0 $cells] {
    set inst [lindex $entry 1]
    if {![clock_cell $inst] && ![$inst isDoNotTouch]} {
      lappend result $inst
    }
  }
  return $result
}
set setup_target 12.0
set quickened_setup [swap_rounds setup max slow $setup_target 200 faster setup_candidates]

# Hold: the data cells of a failing path, nearest its end first. The stage's extraction and sign-off's agreed to
# 0.1 ps on run 03, so 2 ps of margin is enough.
proc hold_candidates {path} {
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  set result {}
  foreach inst [lreverse $cells] {
    if {![clock_cell $inst]} {
      lappend result $inst
    }
  }
  return $result
}
set hold_target 2.0
set slowed [swap_rounds hold min fast $hold_target 1000 slower hold_candidates]

# Slew: the driver of each net over its limit takes a faster threshold voltage
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set quickened 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach iterm [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [vt_swap [$iterm getInst] faster]} {
      incr quickened
    }
  }
}
puts "$quickened_setup cells quickened for setup, $slowed cells slowed for hold, $quickened drivers quickened for slew"

# Timing on the final wires
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/route_repair_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/route_repair_hold_$corner.txt
}
summary $reports/route_repair_summary.txt

# Extraction drops the router's patches from the database in memory, so the swaps are written out and
# applied to the routed database, read afresh, in a session of their own.
set handle [open $::env(SEG_SWAPS) w]
puts $handle [join $swaps "\n"]
close $handle
