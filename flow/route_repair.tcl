# Repair on the routed database, timed on extracted parasitics
source flow/corners.tcl
set ::clock_tree_built 1
set ::sram_hold_margin 0
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set reports $::env(SEG_BUILD)/reports

# The resizer times only estimated wires, which miss the routed ones by tens of picoseconds at the SRAM pins.
# So this stage reads the extracted parasitics and makes its own few edits: a buffer ahead of each pin that
# misses hold at the fast corner, and a larger driver for each net whose slew is over its limit.
proc extract {} {
  set spef $::env(SEG_BUILD)/route_repair.spef
  extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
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

set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Hold: one buffer a round ahead of each failing pin, until none fails. Nets without parasitics count
# as having no wire, so a new buffer's delay is not overstated.
set hold_target 0.0
set hold_buffer BUFx2_ASAP7_75t_R
set added 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {![dict size $pins]} {
    break
  }
  foreach pin [dict values $pins] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name route_hold_$added -net_name route_hold_net_$added
    incr added
  }
  puts "hold round $round: [dict size $pins] pins buffered"
}

# Slew: the driver of each net over its limit takes the next larger drive of its own function and threshold voltage
utl::redirectStringBegin
report_check_types -max_slew -violators
set slew_report [utl::redirectStringEnd]
set upsized 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> function whole fraction fast vt]} {
      continue
    }
    set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set best {}
    foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
      set other [get_name $lib_cell]
      set usable 1
      foreach pattern $::env(SEG_DONT_USE) {
        if {[string match $pattern $other]} {
          set usable 0
        }
      }
      if {$usable && [regexp {^.+?x(\d+)(p\d+)?f?_ASAP7_75t_} $other -> other_whole other_fraction]} {
        set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0 : "0.[string range $other_fraction 1 end]")}]
        if {$other_drive > $drive && ($best eq "" || $other_drive < [lindex $best 0])} {
          set best [list $other_drive $other]
        }
      }
    }
    if {$best ne ""} {
      replace_cell [$driver getName] [lindex $best 1]
      incr upsized
    }
  }
}
puts "$added hold buffers, $upsized drivers upsized"

if {$added || $upsized} {
  # Only new and resized cells move in legalisation, so the rest keep their guides.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every signal net loses its wires and is routed again from the new guides. The detailed router routes
  # each net that has guides afresh over any old wires, so keeping the untouched nets' wires gave
  # hundreds of thousands of shorts.
  set nets 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  puts "$nets nets routed again"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/congestion_route_repair.rpt
  detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_repair_antennas.txt
  extract
} else {
  global_route -end_incremental
}

# Timing on the final wires
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/route_repair_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/route_repair_hold_$corner.txt
}
summary $reports/route_repair_summary.txt

write_db $::env(SEG_OUTPUT)
