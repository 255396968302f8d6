# Layout pictures of one stage, for the reports
read_db $::env(SEG_INPUT)
set prefix $::env(SEG_IMAGE)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 1200.0}]

# The picture area is given, because an offscreen window has no view to fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Whole layout, power grid included
save_image -area $area -resolution $resolution ${prefix}_all.png

# Signal wires without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution $resolution ${prefix}_signals.png

# Cells and macros alone
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -resolution $resolution ${prefix}_cells.png

set pictures [list ${prefix}_all.png ${prefix}_signals.png ${prefix}_cells.png]

# Spare cells highlighted on the cells picture, where the layout has them
set spares [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_*]
if {[llength $spares]} {
  foreach name $spares {
    gui::highlight_inst $name 0
  }
  save_image -area $area -resolution $resolution ${prefix}_spares.png
  lappend pictures ${prefix}_spares.png
}

# A window of the layout (SEG_IMAGE_AREA, in um) with the nets of SEG_IMAGE_NETS highlighted, for a fix's wiring
if {[info exists ::env(SEG_IMAGE_AREA)] && $::env(SEG_IMAGE_AREA) ne ""} {
  gui::clear_highlights -1
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  set window $::env(SEG_IMAGE_AREA)
  foreach name [expr {[info exists ::env(SEG_IMAGE_NETS)] ? $::env(SEG_IMAGE_NETS) : ""}] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "No net $name to highlight"
    }
    gui::highlight_net $name 1
  }
  save_image -area $window -resolution [expr {([lindex $window 2] - [lindex $window 0]) / 1200.0}] ${prefix}_window.png
  lappend pictures ${prefix}_window.png
}

foreach picture $pictures {
  if {![file exists $picture]} {
    error "No picture in $picture"
  }
}
