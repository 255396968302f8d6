# Metal-only fix of the base revision's final layout, from its spare cells (specification, section Spare cells)
#
# The fix (SEG_FIX, a Tcl file) takes spare cells into use and rewires them through the procedures below. No cell
# is added, removed, resized or moved, so the base layers stay as the base left them; only the nets whose pins
# change are routed again, with every clock net's wire held as it was (flow/incremental_route.tcl). After routing,
# the fix's endpoints and the worst paths are timed on extracted wires at both corners.
source flow/corners.tcl
source flow/incremental_route.tcl
set ::clock_tree_built 1
set reports $::env(SEG_BUILD)/reports

read_constraints

namespace eval fix {
  variable used {}
  variable endpoints {}
  variable held {}
}

proc fix::iterm {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "Fix: no pin $pin"
  }
  return $iterm
}

proc fix::signal_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend result $iterm
    }
  }
  return $result
}

# A spare cell taken into use. It must be unused: a gate with every input on its cluster's tie net and no output
# connected, or a flop with D on the tie net (its clock, scan enable and chain stay as they are). Its tied inputs
# leave the tie net. The cell's dont_touch is set aside until the edits end, since the database refuses any change
# of connection on a dont_touch cell or net.
proc fix::take_spare {name} {
  variable used
  variable held
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(spare_c[0-9]+)_} $name -> prefix] || [string match *_tie $name]} {
    error "Fix: $name is not a spare gate or flop"
  }
  if {[lsearch -exact $used $name] >= 0} {
    error "Fix: spare $name is taken twice"
  }
  set tie [$block findNet ${prefix}_tie_lo]
  set flop [[$inst getMaster] isSequential]
  set tied {}
  foreach iterm [fix::signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {!$flop && $net ne "NULL"} {
        error "Fix: spare $name is in use, its output $pin drives [$net getName]"
      }
    } elseif {!$flop || $pin eq "D"} {
      if {$net eq "NULL" || $net ne $tie} {
        error "Fix: spare $name is in use, its input $pin is not on [$tie getName]"
      }
      lappend tied $iterm
    }
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  $tie setDoNotTouch 0
  foreach iterm $tied {
    $iterm disconnect
  }
  $tie setDoNotTouch 1
  lappend used $name
  puts "Fix: spare $name ([[$inst getMaster] getName]) taken, [llength $tied] inputs off [$tie getName]"
  return $inst
}

# A spare buffer or inverter pair's first cell between a driver and some of its loads, on a new net
proc fix::insert_buffer {spare driver_pin load_pins net_name} {
  variable endpoints
  set block [ord::get_db_block]
  set net [[fix::iterm $driver_pin] getNet]
  if {$net eq "NULL"} {
    error "Fix: $driver_pin drives no net"
  }
  set loads {}
  foreach pin $load_pins {
    set iterm [fix::iterm $pin]
    if {[$iterm getNet] ne $net} {
      error "Fix: $pin is not a load of [$net getName]"
    }
    if {[[$iterm getInst] isDoNotTouch]} {
      error "Fix: load $pin is on a dont_touch cell"
    }
    lappend loads $iterm
  }
  if {[$block findNet $net_name] ne "NULL"} {
    error "Fix: a net $net_name exists already"
  }
  set inst [fix::take_spare $spare]
  set inputs {}
  set outputs {}
  foreach iterm [fix::signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "Fix: $spare is not a buffer or an inverter"
  }
  set new [odb::dbNet_create $block $net_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new
  }
  [lindex $inputs 0] connect $net
  [lindex $outputs 0] connect $new
  lappend endpoints {*}$load_pins
  puts "Fix: $spare between $driver_pin and [llength $loads] loads on $net_name"
}

# The layout as routed is recorded first, so that every edit of the fix counts as a change.
incremental_route_begin
source $::env(SEG_FIX)
if {![llength $fix::used]} {
  error "Fix: $::env(SEG_FIX) takes no spare cell"
}
foreach inst $fix::held {
  $inst setDoNotTouch 1
}
# The spare cells in use, for the spare check of the fixed layout
set handle [open $reports/fix_spares_used.txt w]
puts $handle [join $fix::used "\n"]
close $handle

set routed [incremental_route_end $reports]
foreach key {added resized moved removed} {
  if {[dict get $routed $key] > 0} {
    error "Fix: [dict get $routed $key] cells $key; a metal-only fix changes no cell"
  }
}
if {[dict get $routed violations] > 0} {
  error "Fix: incremental routing left [dict get $routed violations] violations"
}

write_db $::env(SEG_OUTPUT)

# Timing on the extracted wires. Extraction drops the router's patches from the database in memory, so it comes
# after the write.
set spef $::env(SEG_BUILD)/fix.spef
extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
utl::redirectFileBegin $reports/fix_summary.txt
puts "spare cells used: $fix::used"
puts "routing: $routed"
foreach corner {slow fast} {
  foreach delay {max min} {
    foreach pin $fix::endpoints {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin]] 0]
      if {$path eq ""} {
        error "Fix: no timed path to $pin"
      }
      puts [format "%s %s to %s: slack %.1f ps" $corner $delay $pin [get_property $path slack]]
    }
  }
}
foreach pin $fix::endpoints {
  report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [exec cat $reports/fix_summary.txt]
