# Clock insertion delay, port register skew and clock slew on the final layout, one corner and mode a session
set corner $::env(SEG_CORNER)
set mode $::env(SEG_MODE)
source $::env(SEG_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(SEG_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(SEG_INPUT)
source $::env(SEG_PLATFORM)/setRC.tcl
set block [ord::get_db_block]

# The specification's insertion delay limit at the slow corner
set insertion_limit 350.0

# Extraction alone leaves the timer without parasitics, so they go through a SPEF file.
set spef [file rootname $::env(SEG_INPUT)]_clock_report_${corner}_[pid].spef
extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
set sdc_files [split $::env(SEG_SDC)]
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A clock-path slew limit, if the constraints set one
set slew_limit ""
foreach sdc $sdc_files {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s.*-clock_path} $line -> value]} {
      set slew_limit $value
    }
  }
  close $handle
}

# Register and macro clock pins by clock, with the late arrival of the rising edge. Every one must have a clock
# and an arrival in every mode: a pin without either is a register that the mode leaves untimed, and fails.
set latencies {}
set untimed {}
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || abs($arrival) > 1e9} {
    lappend untimed [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict set latencies [get_name $clock] [get_full_name $pin] $arrival
  }
}

# Registers that start or end a path at a port
proc port_registers {} {
  set found {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == input"] {get_name $port}] {^(clk|link_clk|scan_en)$}]
  foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -unique_paths_to_endpoint] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK]
    if {[llength $clock_pin]} {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -group_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_register_clock]} {
      dict set found [get_full_name $pin] 1
    }
  }
  return [dict keys $found]
}
set port_pins [port_registers]

set failures 0
puts "Clocks at the $corner corner in $mode mode (ps)"
puts [format "%d of %d register clock pins have a clock arrival" \
  [expr {[llength $register_pins] - [llength $untimed]}] [llength $register_pins]]
if {[llength $untimed]} {
  puts "FAIL: [llength $untimed] register clock pins have no clock arrival in $mode mode, such as [lrange [lsort $untimed] 0 4]"
  incr failures
}
puts [format "%-10s %8s %8s %8s %8s %8s %8s %8s" clock sinks min mean max "port regs" "port min" "port max"]
foreach clock {clk link_clk} {
  if {![dict exists $latencies $clock]} {
    puts "$clock reaches no register"
    incr failures
    continue
  }
  set times [dict values [dict get $latencies $clock]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ports {}
  foreach pin $port_pins {
    if {[dict exists $latencies $clock $pin]} {
      lappend ports [dict get $latencies $clock $pin]
    }
  }
  set port_min [expr {[llength $ports] ? [tcl::mathfunc::min {*}$ports] : "--"}]
  set port_max [expr {[llength $ports] ? [tcl::mathfunc::max {*}$ports] : "--"}]
  set insertion [tcl::mathfunc::max {*}$times]
  puts [format "%-10s %8d %8.1f %8.1f %8.1f %8d %8s %8s" $clock [llength $times] [tcl::mathfunc::min {*}$times] \
    $mean $insertion [llength $ports] [format %.1f $port_min] [format %.1f $port_max]]
  if {[llength $ports]} {
    puts [format "  port register skew %.1f ps, from %.1f to %+.1f ps about the mean" \
      [expr {$port_max - $port_min}] [expr {$port_min - $mean}] [expr {$port_max - $mean}]]
  }
  if {$corner eq "slow" && $insertion > $insertion_limit} {
    puts [format "FAIL: %s insertion delay %.1f ps is over %.0f ps" $clock $insertion $insertion_limit]
    incr failures
  }
}

# Slew at every pin of the clock trees: buffers, gates, muxes and clock pins
if {$slew_limit eq ""} {
  puts "The constraints set no clock-path slew limit."
} else {
  set nets [lmap port {clk link_clk} {[$block findBTerm $port] getNet}]
  set seen {}
  set worst 0.0
  set over 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $slew_limit} {
        puts [format "FAIL: clock slew %.1f ps at %s is over %s ps" $slew $name $slew_limit]
        incr over
      }
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [string match SDF* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts [format "Clock slew: worst %.1f ps against %s ps over %d nets, %d pins over" $worst $slew_limit [dict size $seen] $over]
  incr failures $over
}

if {$failures} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
