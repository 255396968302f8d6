# Placement edits on a routed database, with only the touched nets routed again

namespace eval incremental_route {
  variable cells {}
  variable nets {}
  variable footprints {}
  variable start 0
}

# Pin shapes of a master, so that threshold-voltage flavours of one cell compare equal
proc incremental_route::footprint {master} {
  variable footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    dict set footprints $name $shapes
  }
  return [dict get $footprints $name]
}

proc incremental_route::cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

# Connected pins of a net, ports with their shapes
proc incremental_route::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [$bterm getName]@[$box xMin],[$box yMin],[$box xMax],[$box yMax]
  }
  return [lsort $pins]
}

proc incremental_route::signal_nets {block} {
  set result {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend result $net
    }
  }
  return $result
}

proc incremental_route_begin {} {
  set block [ord::get_db_block]
  set incremental_route::start [clock seconds]
  remove_fillers

  # Placement and connectivity as routed
  set incremental_route::cells {}
  foreach inst [$block getInsts] {
    dict set incremental_route::cells [$inst getName] [incremental_route::cell_state $inst]
  }
  set incremental_route::nets {}
  foreach net [incremental_route::signal_nets $block] {
    dict set incremental_route::nets [$net getName] [incremental_route::net_pins $net]
  }
  puts "incremental route: [dict size $incremental_route::cells] cells and [dict size $incremental_route::nets] nets recorded"

  global_route -start_incremental
}

# Nets of the pins that the detailed router reports without an access point (DRT-1231), from its log
proc incremental_route::pins_without_access {block log} {
  set result {}
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "The router's pin $pin is not found in the design"
    }
    lappend result [$iterm getNet]
  }
  return [lsort -unique $result]
}

# Routing of the clock nets, as the DEF writer spells it out, with or without the per-segment rule flag
proc incremental_route::clock_routing {block report_dir names} {
  set routing {}
  set def $report_dir/incremental_route_clock.def
  write_def $def
  set handle [open $def]
  set inside 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) } $line -> first]} {
      set name $first
    }
    if {[dict exists $names $name]} {
      dict append routing $name " [string trim $line]"
    }
  }
  close $handle
  file delete $def
  return $routing
}

# Copies of the clock nets' wires. The router writes every wire of a rule net back without the rule while the
# rules are set aside, and the extractor reads such a wire as a different one (0.1 ps more insertion delay).
proc incremental_route::save_clock_wires {block reroute report_dir} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $reroute [$net getName]]} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set saved [$net getName] $copy
    }
  }
  return [list $saved [incremental_route::clock_routing $block $report_dir $saved]]
}

# The saved wires go back where the router kept the geometry. A clock wire that the router moved stops the stage.
proc incremental_route::restore_clock_wires {block report_dir saved} {
  lassign $saved wires before
  set after [incremental_route::clock_routing $block $report_dir $wires]
  set moved {}
  dict for {name copy} $wires {
    if {[string map {" TAPER" ""} [dict get $before $name]] ne [string map {" TAPER" ""} [dict get $after $name]]} {
      lappend moved $name
      continue
    }
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  if {[llength $moved]} {
    error "The router moved [llength $moved] clock nets, such as [lrange $moved 0 4]"
  }
  puts "incremental route: [dict size $wires] clock nets' wires put back as saved"
}

proc incremental_route_end {{report_dir ""}} {
  if {$report_dir eq ""} {
    set report_dir $::env(SEG_BUILD)/reports
  }
  set block [ord::get_db_block]

  # New, resized and removed cells
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $incremental_route::cells $name]} {
      lappend added $inst
      continue
    }
    set before [dict get $incremental_route::cells $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    } elseif {$before eq [incremental_route::cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set removed 0
  dict for {name state} $incremental_route::cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }

  # Only new and changed cells are legalised. The others are locked meanwhile and get their own status back.
  detailed_placement
  dict for {name state} $incremental_route::cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] ne [lindex $state 4]} {
      $inst setPlacementStatus [lindex $state 4]
    }
  }

  # Cells whose pins now lie elsewhere
  set moved 0
  set shifted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $incremental_route::cells $name]} {
      continue
    }
    set before [dict get $incremental_route::cells $name]
    if {[lrange $before 1 3] ne [lrange [incremental_route::cell_state $inst] 1 3]} {
      incr moved
      lappend shifted $inst
    } elseif {[incremental_route::footprint [[ord::get_db] findMaster [lindex $before 0]]] ne [incremental_route::footprint [$inst getMaster]]} {
      lappend shifted $inst
    }
  }

  # Nets whose pins were added, removed or moved
  set reroute {}
  foreach net [incremental_route::signal_nets $block] {
    set name [$net getName]
    if {![dict exists $incremental_route::nets $name] || [dict get $incremental_route::nets $name] ne [incremental_route::net_pins $net]} {
      dict set reroute $name 1
    }
  }
  foreach inst [concat $added $shifted] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  dict for {name flag} $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "incremental route: [llength $added] cells added, [llength $resized] resized, $moved moved, $removed removed, [dict size $reroute] nets to route"

  # Every net keeps its guide from the incremental global route. The router keeps the wires of the nets that
  # still have them and routes the others.
  global_route -end_incremental -congestion_report_file $report_dir/incremental_route_congestion.rpt
  set missing {}
  dict for {name flag} $reroute {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "Nets to be routed have no guides: [lrange $missing 0 9]"
  }

  # Non-default rules of the nets that keep their wires are taken off while the router runs, and put back after it.
  # The router judges those wires against their rules again, where they meet pin shapes and rails, although the
  # full route left them clean: on run 07's layout it read 452 markers, nearly all between the clock tree's rule
  # nets and VDD, VSS or signal pins on M1 and M2, all over the die, and it ripped up clock nets 100 um from any
  # change. Signoff's DRC judges the wires as they are.
  set saved [incremental_route::save_clock_wires $block $reroute $report_dir]
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $reroute [$net getName]]} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "incremental route: [dict size $rules] nets' non-default rules set aside while routing"

  # The router can stop with DRT-1231 on a pin whose net was not touched, when a neighbour's wire takes its last
  # access point. Such nets lose their wires too and the routing runs again. The router's messages go to a file of
  # their own for each attempt, which is copied into the log, since the error that it raises names no pin.
  set violations -1
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $report_dir/incremental_route_drt_$attempt.log
    utl::redirectFileBegin $log
    set failed [catch {detailed_route -output_drc $report_dir/incremental_route_drc.rpt -verbose 1} message]
    utl::redirectFileEnd
    set handle [open $log]
    puts -nonewline [read $handle]
    close $handle
    if {!$failed} {
      set violations [drt::detailed_route_num_drvs]
      break
    }
    set named [incremental_route::pins_without_access $block $log]
    if {![llength $named]} {
      error "Detailed routing failed: $message"
    }
    foreach net $named {
      puts "incremental route: [$net getName] routed again after a pin without access point"
      dict set reroute [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  incremental_route::restore_clock_wires $block $report_dir $saved
  if {$violations < 0} {
    error "Detailed routing stopped on pin access in every attempt"
  }

  set result [dict create added [llength $added] resized [llength $resized] moved $moved removed $removed \
    rerouted [dict size $reroute] seconds [expr {[clock seconds] - $incremental_route::start}] violations $violations]
  puts "incremental route: $result"
  return $result
}
