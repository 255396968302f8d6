# Spare cells of one database against the figures of flow/settings.tcl (specification, section Spare cells)
source flow/settings.tcl
read_db $::env(SEG_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SEG_SPARE_SCOPE=keep checks only the clusters' contents and their keep flags, for stages before the chains and the
# tree. SEG_SPARE_DROP names a cluster that is removed before the check, and SEG_SPARE_TAKE clusters of which two
# cells are taken into use, so that the check can be seen to fail.
set scope [expr {[info exists ::env(SEG_SPARE_SCOPE)] ? $::env(SEG_SPARE_SCOPE) : "all"}]
if {$scope ni {all keep}} {
  error "SEG_SPARE_SCOPE is '$scope', not all or keep"
}
puts "Spare cells in $::env(SEG_INPUT)"

# Faults: the first few of each kind are printed, and any fault fails the check
set faults {}
proc fault {kind message} {
  dict incr ::faults $kind
  set count [dict get $::faults $kind]
  if {$count <= 5} {
    puts "FAIL: $message"
  } elseif {$count == 6} {
    puts "FAIL: more of the kind '$kind', counted below"
  }
}
proc faults_of {kind} {
  expr {[dict exists $::faults $kind] ? [dict get $::faults $kind] : 0}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend found $bterm
    }
  }
  return $found
}
# A spare flop by its name in the cluster, so that a resized one still counts as a flop
proc is_spare_flop {suffix inst} {
  if {[dict exists $::expected $suffix]} {
    return [expr {[dict get $::expected $suffix] in $::flop_masters}]
  }
  return [is_flop $inst]
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The driver behind a net through buffers: a port, the first other cell's output pin, or NULL where a net is open
# or has other than one driver
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
    set found [drivers $net]
    if {[llength $found] != 1} {
      return NULL
    }
    set driver [lindex $found 0]
    if {[string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[input_pin [$driver getInst]] getNet]
  }
  return NULL
}

# Pins that a net reaches through buffers, other than flops' scan inputs and scan output ports
proc functional_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {![string match scan_out* [$load getName]]} {
          lappend found [$load getName]
        }
      } elseif {[is_buffer [$load getInst]]} {
        lappend queue [[output_pin [$load getInst]] getNet]
      } elseif {!([[$load getMTerm] getName] eq "SI" && [is_flop [$load getInst]])} {
        lappend found [pin_name $load]
      }
    }
  }
  return $found
}

# A spare taken into use by a fix: a gate with an input off its tie net or an output with a load, a flop with D off
# its tie net
proc in_use {inst tie_output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {![is_flop $inst] && $net ne "NULL" && [llength [loads $net]]} {
        return 1
      }
    } elseif {![is_flop $inst] || $pin eq "D"} {
      if {$net eq "NULL" || [drivers $net] ne [list $tie_output]} {
        return 1
      }
    }
  }
  return 0
}

# Cells of one cluster as the flow inserts them, by the part of the name after the cluster prefix
set expected {}
set flop_masters {}
foreach {cell count} [concat $spare_flops $spare_gates] {
  for {set i 0} {$i < $count} {incr i} {
    dict set expected [string tolower $cell]_$i ${cell}_ASAP7_75t_$spare_vt
  }
}
foreach {cell count} $spare_flops {
  lappend flop_masters ${cell}_ASAP7_75t_$spare_vt
}
set tie_master ${spare_tie}_ASAP7_75t_$spare_vt
dict set expected tie $tie_master

# SEG_SPARE_USED names the spare cells that a metal-only fix has taken into use (flow/metal_fix.tcl). Each must be a
# spare gate or flop and in use; it is held to every rule of a spare but the tied inputs and the open output.
set used_by_fix {}
if {[info exists ::env(SEG_SPARE_USED)]} {
  foreach name $::env(SEG_SPARE_USED) {
    dict set used_by_fix $name 0
  }
}

if {[info exists ::env(SEG_SPARE_DROP)] && $::env(SEG_SPARE_DROP) ne ""} {
  set drop $::env(SEG_SPARE_DROP)
  set tie_net [$block findNet ${drop}_tie_lo]
  if {$tie_net eq "NULL"} {
    error "No cluster $drop to remove"
  }
  $tie_net setDoNotTouch 0
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match ${drop}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $tie_net
  puts "Removed cluster $drop: $removed cells and its tie net"
}

# Each cluster of SEG_SPARE_TAKE loses its first INVx2 and BUFx2 to a fix made in the session: the inverter's input
# leaves the tie net for the buffer's output, with dont_touch set aside as flow/metal_fix.tcl does. Both cells are
# listed as used, so the cluster drops out of the distance and nothing else changes.
if {[info exists ::env(SEG_SPARE_TAKE)]} {
  foreach prefix $::env(SEG_SPARE_TAKE) {
    set tie_net [$block findNet ${prefix}_tie_lo]
    set inverter [$block findInst ${prefix}_invx2_0]
    set buffer [$block findInst ${prefix}_bufx2_0]
    if {$tie_net eq "NULL" || $inverter eq "NULL" || $buffer eq "NULL"} {
      error "No cluster $prefix with a tie net, ${prefix}_invx2_0 and ${prefix}_bufx2_0 to take"
    }
    set input [input_pin $inverter]
    set output [output_pin $buffer]
    if {[$input getNet] ne $tie_net || [$output getNet] ne "NULL"} {
      error "${prefix}_invx2_0 or ${prefix}_bufx2_0 is in use already"
    }
    set held {}
    foreach inst [list $inverter $buffer] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    set tie_kept [$tie_net isDoNotTouch]
    $tie_net setDoNotTouch 0
    $input disconnect
    $tie_net setDoNotTouch $tie_kept
    set net [odb::dbNet_create $block ${prefix}_taken]
    $output connect $net
    $input connect $net
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    dict set used_by_fix [$inverter getName] 0
    dict set used_by_fix [$buffer getName] 0
    puts "Taken in cluster $prefix: [pin_name $output] drives [pin_name $input] on ${prefix}_taken, listed as used"
  }
}

# Clusters by name
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c([0-9]+))_(.+)$} [$inst getName] -> prefix digits suffix]} {
    dict set clusters $prefix cells $suffix $inst
    dict set clusters $prefix index [scan $digits %d]
  }
}
set clusters [lsort -stride 2 -index 0 $clusters]
foreach net [$block getNets] {
  if {[regexp {^(spare_c[0-9]+)_tie_lo$} [$net getName] -> prefix] && ![dict exists $clusters $prefix]} {
    fault stray "tie net [$net getName] belongs to no cluster"
  }
}

# Clusters and their contents
set complete {}
set mix {}
set spare_cells {}
set spare_area 0
set indices {}
dict for {prefix cluster} $clusters {
  lappend indices [dict get $cluster index]
  set whole 1
  dict for {suffix master} $expected {
    if {![dict exists $cluster cells $suffix]} {
      fault missing "$prefix has no ${prefix}_$suffix"
      set whole 0
    }
  }
  dict for {suffix inst} [dict get $cluster cells] {
    set master [[$inst getMaster] getName]
    dict incr mix $master
    lappend spare_cells $inst
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {![dict exists $expected $suffix]} {
      fault unexpected "[$inst getName] ($master) is not a cell of a cluster"
      set whole 0
    } elseif {$master ne [dict get $expected $suffix]} {
      fault resized "[$inst getName] is $master, not [dict get $expected $suffix]"
      set whole 0
    }
  }
  if {$whole} {
    lappend complete $prefix
  }
}

# Clusters are numbered from 0 in the order the flow placed them, so a gap is a lost cluster.
set found [dict size $clusters]
if {$found == 0} {
  fault missing "no spare cell found"
} else {
  for {set index 0} {$index <= [tcl::mathfunc::max {*}$indices]} {incr index} {
    if {$index ni $indices} {
      fault missing "cluster [format spare_c%03d $index] is missing, the clusters run to [format spare_c%03d [tcl::mathfunc::max {*}$indices]]"
    }
  }
}
if {[llength $complete] < $spare_min_clusters} {
  fault count "[llength $complete] complete clusters, fewer than $spare_min_clusters"
}
puts [format "Clusters: %d found, %d complete, at least %d required" $found [llength $complete] $spare_min_clusters]
puts [format "Cells: %d, expected %d (%d a cluster)" [llength $spare_cells] [expr {$found * [dict size $expected]}] [dict size $expected]]
puts "Mix: [join [lmap {master count} [lsort -stride 2 -index 0 $mix] {list $master $count}] {, }]"

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "Area: %.1f um2 of spares, %.2f%% of %.1f um2 of standard cells without taps, fillers and decaps" \
  [expr {$spare_area / double($dbu * $dbu)}] [expr {$cell_area ? 100.0 * $spare_area / $cell_area : 0}] \
  [expr {$cell_area / double($dbu * $dbu)}]]

# Inputs tied to the cluster's own tie cell, gate outputs open. A cell that is listed as used or found in use takes
# its cluster out of the distance below.
set taken {}
if {$scope eq "all"} {
  set tied 0
  set inputs 0
  set gates 0
  set used 0
  set fix_used 0
  dict for {prefix cluster} $clusters {
    set tie_output NULL
    if {[dict exists $cluster cells tie]} {
      set tie_output [output_pin [dict get $cluster cells tie]]
      set tie_net [$tie_output getNet]
      if {$tie_net eq "NULL" || [$tie_net getName] ne "${prefix}_tie_lo"} {
        fault tie "${prefix}_tie does not drive ${prefix}_tie_lo"
      }
      if {$tie_net ne "NULL"} {
        foreach load [loads $tie_net] {
          if {[string match *dbBTerm* $load] || ![string match ${prefix}_* [[$load getInst] getName]]} {
            fault tie "[$tie_net getName] reaches [expr {[string match *dbBTerm* $load] ? [$load getName] : [pin_name $load]}] outside its cluster"
          }
        }
      }
    }
    dict for {suffix inst} [dict get $cluster cells] {
      if {$suffix eq "tie"} {
        continue
      }
      set flop [is_spare_flop $suffix $inst]
      set reached {}
      if {$flop && [$inst findITerm QN] ne "NULL"} {
        set reached [functional_loads [[$inst findITerm QN] getNet]]
      }
      set active [in_use $inst $tie_output]
      if {$active || [llength $reached] || [dict exists $used_by_fix [$inst getName]]} {
        dict lappend taken $prefix [$inst getName]
      }
      if {[dict exists $used_by_fix [$inst getName]]} {
        dict set used_by_fix [$inst getName] 1
        if {$active} {
          incr fix_used
        } else {
          fault listed "[$inst getName] is listed as used by a fix, but is unused"
        }
        continue
      }
      incr gates
      if {$flop} {
        set pins [list [$inst findITerm D]]
        if {[llength $reached]} {
          incr used
          fault used "spare flop [$inst getName] QN reaches [llength $reached] pins besides scan inputs, such as [lindex $reached 0]"
        }
      } else {
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins $iterm
          }
        }
        set output [output_pin $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [loads [$output getNet]]]} {
          incr used
          fault used "spare gate output [pin_name $output] drives [llength [loads [$output getNet]]] pins"
        }
      }
      foreach iterm $pins {
        incr inputs
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net ne "NULL" && $tie_output ne "NULL" && [drivers $net] eq [list $tie_output]} {
          incr tied
        } else {
          fault untied "[$inst getName] input [expr {$iterm eq "NULL" ? "" : [[$iterm getMTerm] getName]}] is not on the net of ${prefix}_tie alone"
        }
      }
    }
  }
  dict for {name seen} $used_by_fix {
    if {!$seen} {
      fault listed "$name is listed as used by a fix, but is no spare gate or flop"
    }
  }
  puts "Ties: $tied of $inputs gate inputs and flop D pins on their cluster's tie net"
  puts "Used: $used of $gates unlisted spare gates and flops drive a load besides a chain;\
    $fix_used of [dict size $used_by_fix] cells listed as used by a fix are in use[expr {[dict size $used_by_fix] ? ": [dict keys $used_by_fix]" : ""}]"
}

# Keep flags, places and flop masters
set kept 0
set keepable 0
set firm 0
set flops 0
set flops_as_specified 0
set tie_nets_kept 0
set supplied 0
dict for {prefix cluster} $clusters {
  set tie_net [$block findNet ${prefix}_tie_lo]
  if {$tie_net eq "NULL"} {
    fault keep "$prefix has no tie net ${prefix}_tie_lo"
  } elseif {[$tie_net isDoNotTouch]} {
    incr tie_nets_kept
  } else {
    fault keep "tie net ${prefix}_tie_lo is not dont_touch"
  }
  dict for {suffix inst} [dict get $cluster cells] {
    # Global connection skips dont_touch cells, so their supply pins can be left open.
    set open {}
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        lappend open [[$iterm getMTerm] getName]
      }
    }
    if {[llength $open]} {
      fault supply "[$inst getName] has [join $open { and }] open"
    } else {
      incr supplied
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      incr firm
    } else {
      fault firm "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if {[is_spare_flop $suffix $inst]} {
      incr flops
      if {[[$inst getMaster] getName] eq [dict get $expected $suffix]} {
        incr flops_as_specified
      }
      continue
    }
    incr keepable
    if {[$inst isDoNotTouch]} {
      incr kept
    } else {
      fault keep "[$inst getName] is not dont_touch"
    }
  }
}
puts "Keep: $kept of $keepable gates and tie cells dont_touch, $tie_nets_kept of $found tie nets dont_touch,\
  $firm of [llength $spare_cells] cells FIRM, $supplied with supply pins connected, $flops_as_specified of $flops flops of [join $flop_masters {, }]"

# One line for the comparison of stages, with a checksum of every spare's name, master, place and orientation
set places [lsort [lmap inst $spare_cells {list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]}]]
puts [format "Kept: %d cells in %d clusters, %d missing, %d resized, %d unexpected, %d without dont_touch, %d not FIRM, %d without supply, places %08x" \
  [llength $spare_cells] $found [faults_of missing] [faults_of resized] [faults_of unexpected] [faults_of keep] [faults_of firm] \
  [faults_of supply] [zlib crc32 $places]]

# Spare flops on a clock tree and on a chain
if {$scope eq "all"} {
  set clocked 0
  set enabled 0
  set shifted_in 0
  set shifted_out 0
  set spare_flops_found {}
  set roots {}
  dict for {prefix cluster} $clusters {
    dict for {suffix inst} [dict get $cluster cells] {
      if {[is_spare_flop $suffix $inst]} {
        lappend spare_flops_found $inst
      }
    }
  }
  foreach inst $spare_flops_found {
    set name [$inst getName]

    # Clock: a buffer next, then buffers, inverters and clock gates up to a clock port. Clusters in the link domain
    # take link_clk.
    set net [[$inst findITerm CLK] getNet]
    set problem ""
    set leaf NULL
    for {set depth 0} {$problem eq "" && $depth < 1000} {incr depth} {
      if {$net eq "NULL"} {
        set problem "an open clock net"
        break
      }
      set net_drivers [drivers $net]
      if {[llength $net_drivers] != 1} {
        set problem "[llength $net_drivers] drivers on [$net getName]"
        break
      }
      set driver [lindex $net_drivers 0]
      if {[string match *dbBTerm* $driver]} {
        if {[$driver getName] ni {clk link_clk}} {
          set problem "port [$driver getName] at the root"
        } elseif {$leaf eq "NULL"} {
          set problem "the [$driver getName] port net itself, no leaf of the tree"
        } else {
          dict incr roots [$driver getName]
        }
        break
      }
      set cell [$driver getInst]
      if {$leaf eq "NULL"} {
        if {![is_buffer $cell]} {
          set problem "[pin_name $driver] ([[$cell getMaster] getName]) next, not a leaf buffer"
          break
        }
        set leaf $cell
      }
      if {[is_buffer $cell] || [is_inverter $cell]} {
        set net [[input_pin $cell] getNet]
      } elseif {[string match ICG* [[$cell getMaster] getName]]} {
        set net [[$cell findITerm CLK] getNet]
      } else {
        set problem "[pin_name $driver] ([[$cell getMaster] getName]) in the tree"
      }
    }
    if {$problem eq ""} {
      set registers 0
      foreach load [loads [[output_pin $leaf] getNet]] {
        if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "CLK" && [is_flop [$load getInst]]} {
          incr registers
        }
      }
      if {$registers == 0} {
        set problem "leaf [$leaf getName] that drives no register clock pin"
      }
    }
    if {$problem eq ""} {
      incr clocked
    } else {
      fault clock "$name/CLK is clocked through $problem"
    }

    # Scan enable through buffers from the port
    set driver [source_of [[$inst findITerm SE] getNet]]
    if {$driver ne "NULL" && [string match *dbBTerm* $driver] && [$driver getName] eq "scan_en"} {
      incr enabled
    } else {
      fault enable "$name/SE is not driven from the scan_en port through buffers"
    }

    # Scan in from a previous flop's QN or a scan input port
    set driver [source_of [[$inst findITerm SI] getNet]]
    if {$driver ne "NULL" && [string match *dbBTerm* $driver] && [string match scan_in* [$driver getName]]} {
      incr shifted_in
    } elseif {$driver ne "NULL" && ![string match *dbBTerm* $driver] && [is_flop [$driver getInst]]
              && [[$driver getMTerm] getName] eq "QN" && [$driver getInst] ne $inst} {
      incr shifted_in
    } else {
      fault scan_in "$name/SI is not driven by another scan flop's QN or a scan input"
    }

    # Scan out to another flop's SI or a scan output port, through buffers
    set continued 0
    set queue [list [[$inst findITerm QN] getNet]]
    set seen {}
    while {[llength $queue] && !$continued} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [loads $net] {
        if {[string match *dbBTerm* $load]} {
          if {[string match scan_out* [$load getName]]} {
            set continued 1
          }
        } elseif {[is_buffer [$load getInst]]} {
          lappend queue [[output_pin [$load getInst]] getNet]
        } elseif {[[$load getMTerm] getName] eq "SI" && [is_flop [$load getInst]] && [$load getInst] ne $inst} {
          set continued 1
        }
      }
    }
    if {$continued} {
      incr shifted_out
    } else {
      fault scan_out "$name/QN reaches no other flop's SI and no scan output"
    }
  }
  set count [llength $spare_flops_found]
  set by_clock [join [lmap {port number} $roots {list $port $number}] {, }]
  puts "Spare flops: $count, $clocked clocked from a leaf of a clock tree[expr {$by_clock eq "" ? "" : " ($by_clock)"}],\
    $enabled enabled from scan_en, $shifted_in shifted in and $shifted_out shifted out on a chain"
}

# Largest distance from a row point to the middle of the nearest complete cluster with no cell in use. The count
# above stays one of complete clusters by their cells.
if {$scope eq "all"} {
  set unused [lmap prefix $complete {expr {[dict exists $taken $prefix] ? [continue] : $prefix}}]
  set left_out [lmap prefix $complete {
    expr {[dict exists $taken $prefix] ? "$prefix ([join [lsort [dict get $taken $prefix]] {, }])" : [continue]}
  }]
  puts "Unused: [llength $unused] of [llength $complete] complete clusters have no cell in use;\
    left out of the distance: [expr {[llength $left_out] ? [join $left_out {; }] : "none"}]"
  set middles {}
  foreach prefix $unused {
    set x0 {}
    foreach inst [dict values [dict get $clusters $prefix cells]] {
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    lappend middles [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $prefix]
  }
  set middles [lsort -real -index 0 $middles]
  set worst {-1 0 0 ""}
  set step $dbu
  set samples 0
  set envelopes {}
  if {[llength $middles] == 0} {
    fault distance "no unused complete cluster to measure from"
  } else {
    foreach row [$block getRows] {
      set box [$row getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

      # Nearest middle at x is the lower of (dy - cx) + x over middles west of x and (dy + cx) - x over those east
      if {![dict exists $envelopes $y]} {
        set west {}
        set best {}
        foreach middle $middles {
          lassign $middle cx cy prefix
          set value [expr {abs($y - $cy) - $cx}]
          if {$best eq "" || $value < [lindex $best 0]} {
            set best [list $value $prefix]
          }
          lappend west $best
        }
        set east {}
        set best {}
        foreach middle [lreverse $middles] {
          lassign $middle cx cy prefix
          set value [expr {abs($y - $cy) + $cx}]
          if {$best eq "" || $value < [lindex $best 0]} {
            set best [list $value $prefix]
          }
          lappend east $best
        }
        dict set envelopes $y [list $west [lreverse $east]]
      }
      lassign [dict get $envelopes $y] west east
      set xs {}
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        lappend xs $x
      }
      lappend xs [$box xMax]
      set next 0
      foreach x $xs {
        while {$next < [llength $middles] && [lindex $middles $next 0] <= $x} {
          incr next
        }
        set distance Inf
        if {$next > 0} {
          lassign [lindex $west [expr {$next - 1}]] value prefix
          set distance [expr {$value + $x}]
          set nearest $prefix
        }
        if {$next < [llength $middles]} {
          lassign [lindex $east $next] value prefix
          if {$value - $x < $distance} {
            set distance [expr {$value - $x}]
            set nearest $prefix
          }
        }
        if {$distance > [lindex $worst 0]} {
          set worst [list $distance $x $y $nearest]
        }
        incr samples
      }
    }
    lassign $worst distance x y nearest
    set distance [expr {$distance / $dbu}]
    puts [format "Distance: largest %.1f um, at %.2f %.2f to %s, over %d row points; limit %.1f um" \
      $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $nearest $samples $spare_max_distance]
    if {$samples == 0} {
      fault distance "no standard-cell row"
    } elseif {$distance > $spare_max_distance} {
      fault distance [format "row point at %.2f %.2f is %.1f um from the nearest unused complete cluster %s" \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance $nearest]
    }
  }

  # Reach, a figure that judges nothing: a spare serves a fix only near logic that the fix could join, and the
  # distance above is measured from row points, logic or not. Functional cells are the standard cells that are
  # neither spares nor tap, fill, decap or tie cells; distances are Manhattan, between the cells' and the clusters'
  # middles, as above. Counted over the unused complete clusters: those with no functional cell within the distance
  # limit, and functional cells with no such cluster within it (the measure from logic, not from rows).
  set limit [expr {$spare_max_distance * $dbu}]
  set bin [expr {int($limit)}]
  set cluster_bins {}
  foreach middle $middles {
    lassign $middle cx cy prefix
    dict lappend cluster_bins [expr {int($cx) / $bin}],[expr {int($cy) / $bin}] $middle
  }
  set reached {}
  set functional 0
  set unserved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_c* [$inst getName]] \
        || [regexp {^(TAPCELL|FILLER|FILL|DECAP|TIEHI|TIELO)} [$master getName]]} {
      continue
    }
    incr functional
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set bx [expr {int($x) / $bin}]
    set by [expr {int($y) / $bin}]
    set served 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $cluster_bins [expr {$bx + $dx}],[expr {$by + $dy}]]} {
          continue
        }
        foreach middle [dict get $cluster_bins [expr {$bx + $dx}],[expr {$by + $dy}]] {
          lassign $middle cx cy prefix
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$d <= $limit} {
            if {![dict exists $reached $prefix] || $d < [dict get $reached $prefix]} {
              dict set reached $prefix $d
            }
            set served 1
          }
        }
      }
    }
    if {!$served} {
      incr unserved
    }
  }
  set lonely [lmap middle $middles {
    expr {[dict exists $reached [lindex $middle 2]] ? [continue] : [lindex $middle 2]}
  }]
  puts [format "Reach: %d of %d unused complete clusters have no functional cell within %.1f um%s;\
    %d of %d functional cells have no unused complete cluster within it (figures, not judged)" \
    [llength $lonely] [llength $middles] $spare_max_distance \
    [expr {[llength $lonely] ? " ([join [lrange $lonely 0 9] {, }][expr {[llength $lonely] > 10 ? " and more" : ""}])" : ""}] \
    $unserved $functional]
  set bands {5 0 10 0 20 0 30 0}
  foreach d [dict values $reached] {
    foreach band [dict keys $bands] {
      if {$d <= $band * $dbu} {
        dict incr bands $band
        break
      }
    }
  }
  puts "Reach: unused complete clusters by their nearest functional cell, within 5, 10, 20 and 30 um:\
    [join [dict values $bands] {, }] (figures, not judged)"
}

if {[dict size $faults]} {
  puts "Faults: [join [lmap {kind count} $faults {list $kind $count}] {, }]"
  puts "SPARE CHECK FAIL"
  exit 1
}
puts "SPARE CHECK PASS"
