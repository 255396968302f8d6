# Core outline from the synthesised area
source flow/setup.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The width is kept on a multiple of both the site and the M5 pitch, the height on two rows.
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set width [expr {0.432 * round(sqrt($core_area / $aspect) / 0.432)}]
set height [expr {0.54 * round($core_area / $width / 0.54)}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $width $height]

set right [expr {$core_margin + $width}]
set top [expr {$core_margin + $height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $right $top]
source $::env(SEG_PLATFORM)/openRoad/make_tracks.tcl

# Starting figures, kept in the database for the floorplan check
odb::dbDoubleProperty_create $block seg_start_cell_area $cell_area
odb::dbDoubleProperty_create $block seg_start_macro_area $macro_area
odb::dbDoubleProperty_create $block seg_start_utilisation [expr {($cell_area + $macro_area) / ($width * $height)}]

write_db $::env(SEG_OUTPUT)
