# Event link pins on the north half of the east edge, in the order of their registers

set die [$block getDieArea]
set core [$block getCoreArea]
set east [ord::dbu_to_microns [$die xMax]]
set pin_layer [lindex $pin_layers 0]
set tracks_y [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
set track_offset [ord::dbu_to_microns [lindex $tracks_y 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks_y 1] - [lindex $tracks_y 0]}]]
set pin_pitch [expr {2 * $track_pitch}]
set pin_length 0.084
set pin_width 0.024

set event_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^ev_(valid|ready|data)(\[|$)} [$bterm getName]]} {
    lappend event_ports [$bterm getName]
  }
}
if {[llength $event_ports] != 130} {
  error "Expected 130 event link ports, found [llength $event_ports]"
}

# Free span of the edge: the north half, less the macros that stand against it
set free [list [list [ord::dbu_to_microns [$die yCenter]] [ord::dbu_to_microns [$core yMax]]]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box xMax] < [$core xMax] - round(10 * $dbu)} {
    continue
  }
  set low [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
  set high [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
  set remaining {}
  foreach span $free {
    lassign $span bottom top
    if {$low > $bottom} {
      lappend remaining [list $bottom [expr {min($top, $low)}]]
    }
    if {$high < $top} {
      lappend remaining [list [expr {max($bottom, $high)}] $top]
    }
  }
  set free [lsearch -all -inline -not -exact $remaining {}]
}

# Each port sits at the mean height of the registers behind it. An output is driven by one register
# through buffers, and ev_ready selects the load of every port register.
set anchors {}
foreach name $event_ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  set sum 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  if {![llength $cells]} {
    error "No register behind $name"
  }
  lappend anchors [list $name [expr {$sum / [llength $cells]}]]
}
set anchors [lsort -real -decreasing -index 1 $anchors]

# The span that holds the registers' mean height, or else the nearest one
set mean 0.0
foreach anchor $anchors {
  set mean [expr {$mean + [lindex $anchor 1] / [llength $anchors]}]
}
set best {}
foreach span $free {
  lassign $span bottom top
  set distance [expr {$mean < $bottom ? $bottom - $mean : ($mean > $top ? $mean - $top : 0.0)}]
  if {$top - $bottom >= [llength $anchors] * $pin_pitch && ($best eq {} || $distance < [lindex $best 2])} {
    set best [list $bottom $top $distance]
  }
}
if {$best eq {}} {
  error "No free span of the east edge's north half holds [llength $anchors] pins: $free"
}
lassign $best bottom top

# Pins spread over the span on whole multiples of the minimum pitch, top down in register order
set spread [expr {max(1, int(($top - $bottom - 2.0) / ([llength $anchors] * $pin_pitch)))}]
set step [expr {$spread * $pin_pitch}]
set length [expr {([llength $anchors] - 1) * $step}]
set first [expr {min($top - 1.0, max($bottom + 1.0 + $length, $mean + $length / 2))}]
set first [expr {$track_offset + $track_pitch * floor(($first - $track_offset) / $track_pitch)}]

set index 0
foreach anchor $anchors {
  set y [expr {$first - $index * $step}]
  place_pin -pin_name [lindex $anchor 0] -layer $pin_layer -location [list [expr {$east - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary -placed_status
  incr index
}
puts [format "Event link: %d pins on %s at x %.3f, y %.3f to %.3f, every %.3f um" \
  [llength $anchors] $pin_layer $east [expr {$first - $length}] $first $step]
