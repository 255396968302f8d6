# Scan chains stitched by location on the placed design
source flow/setup.tcl
read_constraints

# Flops by clock domain
set domains [dict create clk {} link_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    error "Scan flop [$inst getName] is clocked by '$clocks'"
  }
  dict lappend domains $clocks $inst
}

# Each synchroniser's second stage follows its first stage in the chain, so that no chain ends on a first stage
# and the first stage drives only its own second stage.
proc second_stage {inst} {
  set name [$inst getName]
  if {![string match *first_stage* $name]} {
    return NULL
  }
  set second [$::block findInst [string map {first_stage q} $name]]
  if {$second eq "NULL"} {
    error "No second stage for $name"
  }
  return $second
}

# Order along rows of the given height, west to east and back
proc snake {insts row_height} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {int($y / $row_height)}] [list $x $inst]
  }
  set order {}
  set east 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$east} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# Put each second stage right after its first stage
proc pair_synchronisers {insts} {
  set seconds {}
  foreach inst $insts {
    set second [second_stage $inst]
    if {$second ne "NULL"} {
      dict set seconds [$second getName] $second
    }
  }
  set order {}
  foreach inst $insts {
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    lappend order $inst
    set second [second_stage $inst]
    if {$second ne "NULL"} {
      lappend order $second
    }
  }
  return $order
}

# Chains: the link domain on its own, the core split into bands of equal count from south to north
set row_height [expr {10.8 * $dbu}]
set chains [dict create $link_chain [pair_synchronisers [snake [dict get $domains link_clk] $row_height]]]
set core [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains clk] {
  list [lindex [$inst getLocation] 1] $inst
}]] {lindex $entry 1}]
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $link_chain} {
    lappend core_chains $chain
  }
}
set count [llength $core]
set band 0
foreach chain $core_chains {
  set first [expr {$band * $count / [llength $core_chains]}]
  set last [expr {($band + 1) * $count / [llength $core_chains] - 1}]
  dict set chains $chain [pair_synchronisers [snake [lrange $core $first $last] $row_height]]
  incr band
}

# A port buffer drives each scan output; its tie cell gives way to the last flop of the chain.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain insts} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer beside the port
  set input_net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  foreach inst $insts {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      error "Scan input of [$inst getName] is already connected"
    }
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  set port_buffer [[lindex [[$scan_out getNet] getITerms] 0] getInst]
  set tie_net [[$port_buffer findITerm A] getNet]
  foreach iterm [$tie_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  puts [format "chain %d: %d flops, from %s to %s" $chain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# Every scan flop on exactly one chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "Scan flop [$inst getName] is on no chain"
  }
}

detailed_placement
check_placement -verbose

write_db $::env(SEG_OUTPUT)
