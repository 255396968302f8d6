# Pins by interface
source flow/setup.tcl

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^($pattern)(\\\[|$)" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "No port matches $pattern"
  }
  return $names
}

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre [expr {$width / 2}]

# Middle band between the tiers, from the placed macros
set band_bottom 0
set band_top $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < [$die yCenter]} {
      set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
      set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]])}]
    }
  }
}
set band_centre [expr {($band_bottom + $band_top) / 2}]

# Ingress and link clock, south centre
set_io_pin_constraint -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}] \
  -pin_names [ports {in_valid|in_ready|in_data|link_clk|link_rst_n}]

# Event link, north edge, east half
set_io_pin_constraint -region top:$centre-[expr {$width - 10}] -pin_names [ports {ev_valid|ev_ready|ev_data}]

# Core clock and reset, west at the middle of the band, and the scan port south of them
set_io_pin_constraint -region left:[expr {$band_centre - 4}]-[expr {$band_centre + 4}] -pin_names [ports {clk|rst_n}]
set_io_pin_constraint -region left:[expr {$band_bottom + 4}]-[expr {$band_centre - 8}] -pin_names [ports {scan_en|scan_in|scan_out}]

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

write_db $::env(SEG_OUTPUT)
