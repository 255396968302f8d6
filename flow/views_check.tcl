# The timing models of one corner in a parent of their own, against the flat paths of the same ports
set corner $::env(SEG_CORNER)
set views $::env(SEG_VIEWS)
set reports $::env(SEG_REPORTS)
set top seg_top
read_liberty -max $views/${top}_${corner}_max.lib
read_liberty -min $views/${top}_${corner}_min.lib

set handle [open $reports/views_flat_$corner.txt]
set flat [read $handle]
close $handle

# Parent
# Each clocked port and each clock reaches a parent port of the same name.
set clocks [lsort -unique [dict values [dict get $flat clocks]]]
set buses {}
set bits_of {}
dict for {pin direction} [dict get $flat directions] {
  if {![regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
    set name $pin
    set bit ""
  }
  dict set buses $name $direction
  dict lappend bits_of $name $bit
}
set declarations [lmap clock $clocks {format "  input %s;" $clock}]
set connections [lmap clock $clocks {format ".%s(%s)" $clock $clock}]
dict for {name direction} $buses {
  set range ""
  if {[dict get $bits_of $name] ne "{}"} {
    set bits [lsort -integer [dict get $bits_of $name]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set parent $reports/views_parent_$corner.v
set handle [open $parent w]
puts $handle "module parent ([join [concat $clocks [dict keys $buses]] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $parent
link_design parent

# Constraints of the flat paths
foreach clock $clocks {
  create_clock -name $clock -period [dict get $flat periods $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
dict for {pin clock} [dict get $flat clocks] {
  if {[dict get $flat directions $pin] eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $pin]
  } else {
    set_input_delay 0 -clock $clock [get_ports $pin]
  }
}
set_load [dict get $flat load] [all_outputs]

# Each arc class, with the difference in slack that is largest in either direction (positive where the
# model is optimistic). Table interpolation between the models' load points is the only expected source of
# difference, and it stays well under the tolerance.
set tolerance 1.0
set classes {
  "ev_ready"             {ev_ready}
  "ev_valid, ev_data"    {ev_valid ev_data*}
  "in_valid, in_data"    {in_valid in_data*}
  "in_ready"             {in_ready}
}
set rows {}
set failed 0
foreach {class patterns} $classes {
  foreach check {setup hold} {
    set worst_flat ""
    set worst_model ""
    set largest 0.0
    set count 0
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[lsearch -all -inline -glob [dict keys [dict get $flat slacks]] $pattern]
    }
    foreach pin $pins {
      set checks [dict get $flat slacks $pin]
      set direction [expr {[dict get $flat directions $pin] eq "output" ? "to" : "from"}]
      incr count
      dict for {edge reference} [dict get $checks $check] {
        set path [lindex [find_timing_paths -path_delay [dict get {setup max hold min} $check] -${edge}_$direction [get_ports $pin]] 0]
        if {$path eq ""} {
          puts "$pin: the model has no $check path ($edge)"
          set failed 1
          continue
        }
        set model [expr {[$path slack] * 1e12}]
        set difference [expr {$model - $reference}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
        }
        if {$worst_flat eq "" || $reference < $worst_flat} {
          set worst_flat $reference
        }
        if {$worst_model eq "" || $model < $worst_model} {
          set worst_model $model
        }
      }
    }
    if {!$count} {
      puts "$class: no $check arc"
      set failed 1
      continue
    }
    if {abs($largest) > $tolerance} {
      set failed 1
    }
    lappend rows [format "%-18s %-6s %5d %9.1f %9.1f %+11.1f" $class $check $count $worst_flat $worst_model $largest]
  }
}

puts "Model against flat timing at the $corner corner (ps)"
puts [format "%-18s %-6s %5s %9s %9s %11s" ports check count flat model difference]
puts [join $rows "\n"]
if {$failed} {
  puts "VIEWS CHECK FAIL: a model arc differs from flat timing by more than $tolerance ps, or is missing"
  exit 1
}
puts "VIEWS CHECK PASS"
