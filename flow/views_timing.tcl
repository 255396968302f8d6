# Timing models of the final layout at one corner, which must be the only one loaded
set corner $::env(SEG_CORNER)
source $::env(SEG_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(SEG_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(SEG_INPUT)
set top [[ord::get_db_block] getName]
set views $::env(SEG_VIEWS)
set spef $views/${top}_$corner.spef
read_spef $spef

# The revision's functional constraints (SEG_FUNC_SDC) without port drivers and loads
# write_timing_model counts an input's driving cell into every arc from that input (the clock port's into every
# arc), and an output's load on top of every load in its tables. The parent applies its own drivers and loads,
# so both commands are ignored while the constraints are read.
set port_commands {set_driving_cell set_load}
foreach command $port_commands {
  rename $command seg_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(SEG_FUNC_SDC)
foreach command $port_commands {
  rename $command {}
  rename seg_$command $command
}
set_propagated_clock [all_clocks]

# Nominal model
set reports $::env(SEG_REPORTS)
set nominal $reports/views_nominal_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $nominal

# Arcs of the clocked ports
# write_timing_model leaves out the set_timing_derate factors, and gives each clock-to-output arc its late delay,
# which the parent would take for hold too. These arcs are therefore timed again flat with the derates in, and
# written into two libraries, one for max and one for min analysis. The reset and scan arcs keep their nominal
# values: both resets are asynchronous at the pins, and the scan ports are timed in shift mode, which the models
# leave out.
set port_names {in_valid in_data* in_ready ev_valid ev_ready ev_data*}
set measured [get_ports $port_names]
set handle [open $nominal]
set lines [split [read $handle] "\n"]
close $handle

set arcs {}
set output_capacitances {}
set number 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  }
  if {[regexp {^\s*direction\s*:\s*output} $line]} {
    lappend output_capacitances [expr {$number + 1}]
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
    set loads {}
  }
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> index]} {
    set loads [split [string map {" " ""} $index] ,]
  }
  if {[regexp {^\s*values\(} $line] && $table in {cell_rise cell_fall rise_constraint fall_constraint}
      && $related ne "" && [get_ports -quiet $pin] in $measured} {
    lappend arcs [list $number $pin $related $type $table $loads]
  }
  incr number
}

# A virtual copy of each clock launches and captures at the ports with no delay and no uncertainty, which is
# how the model's arcs are defined.
unset_clock_uncertainty -setup -hold [all_clocks]
set period_of {}
foreach arc $arcs {
  lassign $arc number pin related type
  if {![dict exists $period_of $related]} {
    set period [get_property [get_clocks $related] period]
    dict set period_of $related $period
    create_clock -name port_$related -period $period
  }
  if {$type eq "rising_edge"} {
    set_output_delay 0 -clock port_$related -add_delay [get_ports $pin]
  } else {
    set_input_delay 0 -clock port_$related -add_delay [get_ports $pin]
  }
}
group_path -name from_ports -from [get_clocks port_*]
group_path -name to_ports -to [get_clocks port_*]

# Worst slack in ps of a port path, or an error where there is none
proc port_slack {group delay edge direction pin} {
  set path [lindex [find_timing_paths -path_group $group -path_delay $delay -${edge}_$direction [get_ports $pin]] 0]
  if {$path eq ""} {
    error "no $delay path $direction $pin ($edge)"
  }
  return [expr {[$path slack] * 1e12}]
}

# Setup and hold of the inputs, from the port's own edge
set late {}
set early {}
foreach arc $arcs {
  lassign $arc number pin related type table
  set edge [string map {_constraint ""} $table]
  set period [dict get $period_of $related]
  switch $type {
    setup_rising { set value [expr {$period - [port_slack from_ports max $edge from $pin]}] }
    hold_rising { set value [expr {-[port_slack from_ports min $edge from $pin]}] }
    default { continue }
  }
  dict set late $number [format %.5f $value]
  dict set early $number [format %.5f $value]
}

# Clock to output at each load of the tables
# OpenSTA times a load that is set after the parasitics wrongly until they are read again.
set outputs [get_ports -filter "direction == output" $port_names]
set first [lsearch -index 3 -inline $arcs rising_edge]
foreach load [lindex $first 5] {
  set_load $load $outputs
  read_spef $spef
  foreach arc $arcs {
    lassign $arc number pin related type table loads
    if {$type ne "rising_edge"} {
      continue
    }
    if {$loads ne [lindex $first 5]} {
      error "$pin: load points $loads differ from [lindex $first 5]"
    }
    set edge [string map {cell_ ""} $table]
    set period [dict get $period_of $related]
    dict lappend late $number [format %.5f [expr {$period - [port_slack to_ports max $edge to $pin]}]]
    dict lappend early $number [format %.5f [port_slack to_ports min $edge to $pin]]
  }
}

# Both libraries
# An output pin's capacitance is its wire in the block, which the tables already contain, so it is written as
# zero to keep the parent from adding it again.
set revision $::env(SEG_REVISION)
foreach {analysis values} [list max $late min $early] {
  set name ${top}_${corner}_$analysis
  set handle [open $views/$name.lib w]
  puts $handle "/* $top, $revision revision, $corner corner, $analysis analysis: written by make views (flow/views_timing.tcl) */"
  set number 0
  foreach line $lines {
    if {[dict exists $values $number]} {
      regsub {values\("[^"]*"\)} $line "values(\"[join [dict get $values $number] ,]\")" line
    }
    if {$number in $output_capacitances} {
      regsub {capacitance : [0-9.]+} $line {capacitance : 0.0000} line
    }
    regsub {^library \(\S+\)} $line "library ($name)" line
    puts $handle $line
    incr number
  }
  close $handle
}

# Flat figures for the model check, at the budget load
set load 5.0
set_load $load $outputs
read_spef $spef
set figures [dict create load $load periods $period_of]
foreach arc $arcs {
  lassign $arc number pin related type table
  dict set figures clocks $pin $related
  dict set figures directions $pin [expr {$type eq "rising_edge" ? "output" : "input"}]
  if {$type eq "rising_edge"} {
    set edge [string map {cell_ ""} $table]
    dict set figures slacks $pin setup $edge [format %.2f [port_slack to_ports max $edge to $pin]]
    dict set figures slacks $pin hold $edge [format %.2f [port_slack to_ports min $edge to $pin]]
  } else {
    set edge [string map {_constraint ""} $table]
    set check [dict get {setup_rising setup hold_rising hold} $type]
    dict set figures slacks $pin $check $edge [format %.2f [port_slack from_ports [dict get {setup max hold min} $check] $edge from $pin]]
  }
}
set handle [open $reports/views_flat_$corner.txt w]
puts $handle $figures
close $handle
