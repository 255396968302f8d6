# Timing of a planned fix before and after, setup at SS and hold at FF
source flow/corners.tcl
set ::clock_tree_built 1

# As sign-off reads it, with scan_en held low in the functional mode
read_sdc constraints/seg_$::env(PLAN_MODE).sdc
set block [ord::get_db_block]

read_spef -corner slow $::env(PLAN_SPEF_SLOW)
read_spef -corner fast $::env(PLAN_SPEF_FAST)

# Worst setup slack at SS and hold slack at FF of the paths through a net or to a pin, in ps
proc slacks {kind object} {
  set result {}
  foreach {delay corner} {max slow min fast} {
    if {$kind eq "net"} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $object]]
    } else {
      set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $object]]
    }
    if {[llength $paths]} {
      lappend result [format %.1f [get_property [lindex $paths 0] slack]]
    } else {
      lappend result -
    }
  }
  return $result
}

source flow/fix_plan/plan.tcl
set watched_nets [split $::env(PLAN_NETS)]
set watched_pins [split $::env(PLAN_PINS)]

proc measure {label} {
  foreach net $::watched_nets {
    if {[$::block findNet $net] ne "NULL"} {
      puts "$label net $net [slacks net $net]"
    }
  }
  foreach pin $::watched_pins {
    if {[$::block findITerm $pin] ne "NULL"} {
      puts "$label pin $pin [slacks pin $pin]"
    }
  }
}

puts "Mode $::env(PLAN_MODE)"
measure routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The plan's nets have no routed wires yet, so the change is taken between placement estimates before and after
# its connections.
estimate_parasitics -placement
measure estimated_before

source $::env(PLAN_FIX)
foreach net $plan::new_nets {
  lappend watched_nets $net
}
estimate_parasitics -placement
measure estimated_after

# New nets: driver, loads and the distance in x plus y from the driver to each load
proc place {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}
foreach name $plan::new_nets {
  set net [$block findNet $name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [list $label {*}[place $iterm]]
    } else {
      lappend loads [list $label {*}[place $iterm]]
    }
  }
  foreach load $loads {
    lassign $driver driver_pin x0 y0
    lassign $load load_pin x1 y1
    puts [format "wire %s %s (%.2f %.2f) to %s (%.2f %.2f) %.1f um" $name $driver_pin $x0 $y0 $load_pin $x1 $y1 \
      [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
}

# A tapped net of the base: the new load's distance to the nearest pin that the base has on the net
foreach spare $plan::used {
  set inst [$block findInst $spare]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [string match fix12_* [$net getName]] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential] && $pin ne "D"} {
      continue
    }
    lassign [place $iterm] x1 y1
    set best {}
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] in $plan::used} {
        continue
      }
      lassign [place $other] x0 y0
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
    puts [format "tap %s %s/%s nearest %s %.1f um" [$net getName] $spare $pin [lindex $best 1] [lindex $best 0]]
  }
}

# The worst path that the new logic joins, estimated
foreach name $plan::new_nets {
  report_checks -path_delay max -corner slow -through [get_nets $name] -format full -digits 1 -fields {cap slew}
}
