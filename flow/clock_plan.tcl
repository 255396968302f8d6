# Channels and middle band of the clock plan, from the macros' places. Sourced by the clock tree and spare cell
# stages at the top level, with block, dbu, core and back_gap set.
# The context SRAMs stand in two tiers. A gap wider than the back gaps between the blocks of a tier, or between the last
# block and the core edge, is a pin channel, and the channels of both tiers line up into south-north corridors.
set tiers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getHeight] > [[$block getDieArea] dy] / 4} {
    dict lappend tiers [[$inst getBBox] yMin] $inst
  }
}
set tier_rows {}
foreach bottom [lsort -integer [dict keys $tiers]] {
  set top [[[lindex [dict get $tiers $bottom] 0] getBBox] yMax]
  set edges {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  lappend edges [list [$core xMax] [$core xMax]]
  set channels {}
  set east [$core xMin]
  foreach edge [lsort -integer -index 0 $edges] {
    if {[lindex $edge 0] - $east > 4 * $back_gap * $dbu} {
      lappend channels [expr {($east + [lindex $edge 0]) / 2.0 / $dbu}]
    }
    set east [expr {max($east, [lindex $edge 1])}]
  }
  lappend tier_rows [list [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $channels]
}
lassign $tier_rows south north
if {[llength $tier_rows] != 2 || [llength [lindex $south 2]] != [llength [lindex $north 2]]} {
  error "Expected two SRAM tiers with matching channels, found $tier_rows"
}
set band_low [lindex $south 1]
set band_high [lindex $north 0]
set band_y [expr {($band_low + $band_high) / 2}]
set columns [lmap south_x [lindex $south 2] north_x [lindex $north 2] {expr {($south_x + $north_x) / 2}}]
puts [format "Middle band %.1f to %.1f um, channels at %s um" $band_low $band_high [lmap x $columns {format %.1f $x}]]
