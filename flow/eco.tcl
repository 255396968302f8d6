# ECO revision on the base's final layout: the event link on the east edge, at 555 ps
source flow/corners.tcl
source flow/incremental_route.tcl
set ::clock_tree_built 1
set reports $::env(SEG_BUILD)/reports

read_constraints constraints/seg_eco_func.sdc

# Event link paths: every cell and net from the output registers to the ports, and from ev_ready to its registers
proc event_paths {} {
  set cells {}
  set traced {}
  set nets {}
  set front {}
  foreach name $::event_ports {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    lappend front [list $net [expr {$name ne "ev_ready"}]]
  }
  while {[llength $front]} {
    lassign [lindex $front 0] net backward
    set front [lrange $front 1 end]
    if {[dict exists $nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] != $backward} {
        # Side loads stay free too, so that a buffer can be put in front of them.
        dict set cells [$inst getName] 1
        continue
      }
      if {[dict exists $traced [$inst getName]]} {
        continue
      }
      dict set traced [$inst getName] 1
      dict set cells [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$other isOutputSignal] != $backward} {
          lappend front [list [$other getNet] $backward]
        }
      }
    }
  }
  return [list $cells $nets]
}

proc event_slack {tag} {
  set worst {}
  utl::redirectFileBegin $::reports/eco_${tag}.txt
  foreach corner {slow fast} {
    foreach delay {max min} {
      set count 0
      set least {}
      set failing 0
      # Each search frees the paths of the one before, so they are read at once.
      foreach direction [list [list -to [get_ports {ev_valid ev_data*}]] [list -from [get_ports ev_ready]]] {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1 {*}$direction] {
          set slack [get_property $path slack]
          if {$least eq {} || $slack < $least} {
            set least $slack
          }
          if {$slack < 0} {
            incr failing
          }
          incr count
        }
      }
      puts [format "%s %s: %d paths, worst slack %s ps, %d failing" $corner $delay $count $least $failing]
      lappend worst $least
    }
    foreach direction [list [list -to [get_ports {ev_valid ev_data*}]] [list -from [get_ports ev_ready]]] {
      report_checks -path_delay max -corner $corner {*}$direction -format full_clock_expanded -fields {cap slew fanout} -digits 1
      report_checks -path_delay min -corner $corner {*}$direction -format full_clock_expanded -digits 1
    }
  }
  utl::redirectFileEnd
  puts [exec grep -E {paths, worst} $::reports/eco_${tag}.txt]
  lassign $worst slow_setup slow_hold fast_setup fast_hold
  return [list [expr {min($slow_setup, $fast_setup)}] [expr {min($slow_hold, $fast_hold)}]]
}

# Placement as routed, for the count of changed cells. Taps, fill and macros are not counted.
proc standard_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

set base_cells {}
foreach inst [$block getInsts] {
  if {[standard_cell $inst]} {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set change_limit [expr {int(0.03 * [dict size $base_cells])}]
puts "Base: [dict size $base_cells] standard cells, at most $change_limit may change"

incremental_route_begin

# Pins
source flow/eco_pins.tcl

# Port buffers beside their new pins, legalised when the routing ends
set core [$block getCoreArea]
foreach name $event_ports {
  set bterm [$block findBTerm $name]
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    # A few microns inside the edge, so that the legaliser keeps them clear of the row-end cells
    set x [expr {[$core xMax] - [[$inst getMaster] getWidth] - round(5 * $dbu)}]
    set y [expr {[$pin_box yCenter] - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Repair of the event link's paths only. Every other cell and net is held as routed.
lassign [event_paths] event_cells event_nets
puts "Event link paths: [dict size $event_cells] cells, [dict size $event_nets] nets"
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  if {![dict exists $event_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $event_nets [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}

# The setup margin is the global routing stage's. The resizer's hold repair takes every failing endpoint of the
# design, and placement parasitics fail thousands that pass when extracted, so a hold miss here stops the stage.
estimate_parasitics -placement
lassign [event_slack before_repair] setup hold
if {$hold < 0} {
  error "Event link hold slack is $hold ps before repair"
}
if {$setup < 5} {
  repair_design -slew_margin 20 -cap_margin 10
  # No buffer is removed: the stage stops on a removed cell, and the resizer's buffer removal crashed (signal 11
  # in its slew estimate) on the event link paths of the run 15 base.
  repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  estimate_parasitics -placement
  event_slack after_repair
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Changed cells, against the limit
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
}
puts "Before routing: $added cells added, $resized resized, $moved moved"
if {$added + $resized + $moved > $change_limit} {
  error "The ECO changes [expr {$added + $resized + $moved}] cells, more than $change_limit"
}

set routed [incremental_route_end $reports]
set changed [expr {[dict get $routed added] + [dict get $routed resized] + [dict get $routed moved]}]
if {$changed > $change_limit} {
  error "The ECO changes $changed cells after legalisation, more than $change_limit"
}
if {[dict get $routed removed] > 0} {
  error "The ECO removed [dict get $routed removed] cells"
}
if {[dict get $routed violations] > 0} {
  error "Incremental routing left [dict get $routed violations] violations"
}

write_db $::env(SEG_OUTPUT)

# Timing on the extracted wires. Extraction drops the router's patches from the database in memory, so it comes after the write.
set spef $::env(SEG_BUILD)/eco.spef
extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
lassign [event_slack extracted] setup hold
if {$setup < 0 || $hold < 0} {
  error "Event link slack on extracted wires: setup $setup ps, hold $hold ps"
}
utl::redirectFileBegin $reports/eco_summary.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "changed cells: $changed of at most $change_limit ($routed)"
utl::redirectFileEnd
puts [exec cat $reports/eco_summary.txt]
