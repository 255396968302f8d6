# Macro placement by the plan
source flow/setup.tcl

# Instances of one macro, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

# Context store by bank: even wells in the south tier, odd wells in the north
set context {}
foreach inst [instances_of fakeram7_2048x39] {
  if {![regexp {bank[^0-9]*([01])} [$inst getName] -> bank]} {
    error "No bank in the name of [$inst getName]"
  }
  dict lappend context $bank $inst
}
foreach bank {0 1} {
  if {![dict exists $context $bank] || [llength [dict get $context $bank]] != 7} {
    error "Bank $bank needs seven context SRAMs"
  }
}
set ram [[lindex [dict get $context 0] 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram getWidth]]
set ram_height [ord::dbu_to_microns [$ram getHeight]]

set fifo [instances_of fakeram_256x128]
set buffer [instances_of fakeregfile_64x64]
if {[llength $fifo] != 1 || [llength $buffer] != 2} {
  error "Expected one event FIFO and two burst buffer register files"
}
set fifo_width [ord::dbu_to_microns [[[lindex $fifo 0] getMaster] getWidth]]
set fifo_height [ord::dbu_to_microns [[[lindex $fifo 0] getMaster] getHeight]]

# Tier columns, west to east. Pairs face each other across a pin channel (MY, channel, R0) and meet the next pair back to back, the seventh macro faces a channel of its own, and the event FIFO closes the north tier. The channels are equal and line up from south to north.
set channel [expr {($right - $left - 7 * $ram_width - 3 * $back_gap - $fifo_width) / 4}]
puts [format "Pin channels %.2f um wide" $channel]
set columns {}
set x $left
for {set column 0} {$column < 7} {incr column} {
  if {$column % 2 == 0} {
    lappend columns [list $x MY]
    set x [expr {$x + $ram_width}]
    set x [expr {$x + $channel}]
  } else {
    lappend columns [list $x R0]
    set x [expr {$x + $ram_width + $back_gap}]
  }
}
set fifo_x $x

set south_tier [expr {$bottom + $south_margin}]
set north_tier [expr {$top - $north_margin - $ram_height}]
foreach bank {0 1} tier [list $south_tier $north_tier] {
  foreach inst [dict get $context $bank] place $columns {
    lassign $place x orient
    place_macro -macro_name [$inst getName] -location [list $x $tier] -orientation $orient
  }
}

# Event FIFO at the east end of the north tier, its pins on the last channel
place_macro -macro_name [[lindex $fifo 0] getName] \
  -location [list $fifo_x [expr {$top - $north_margin - $fifo_height}]] -orientation R0

# Burst buffer in the south margin, both register files facing a short channel at the centre
set buffer_width [ord::dbu_to_microns [[[lindex $buffer 0] getMaster] getWidth]]
set centre [expr {($left + $right) / 2}]
place_macro -macro_name [[lindex $buffer 0] getName] \
  -location [list [expr {$centre - $channel / 2 - $buffer_width}] $bottom] -orientation MY
place_macro -macro_name [[lindex $buffer 1] getName] \
  -location [list [expr {$centre + $channel / 2}] $bottom] -orientation R0

# Keep-outs: a halo round every macro, and blockages in the gaps between backs, because rows under 14 um get no taps
set halo [expr {round($macro_halo * $dbu)}]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed [$inst getBBox]
  }
}
foreach box $placed {
  foreach other $placed {
    set gap [expr {[$other xMin] - [$box xMax]}]
    set low [expr {max([$box yMin], [$other yMin])}]
    set high [expr {min([$box yMax], [$other yMax])}]
    if {$gap > 0 && $gap < 14.0 * $dbu && $high > $low} {
      create_blockage -region [lmap value [list [$box xMax] $low [$other xMin] $high] {ord::dbu_to_microns $value}]
    }
  }
}

write_db $::env(SEG_OUTPUT)
