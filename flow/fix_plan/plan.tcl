# Connections of a planned metal-only fix, made in a session without routing
namespace eval plan {
  variable used {}
  variable new_nets {}
  variable moved {}
}

proc plan::net {name} {
  variable new_nets
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match fix12_* $name]} {
    error "Plan: no net $name in the layout"
  }
  lappend new_nets $name
  return [odb::dbNet_create $block $name]
}

# An unused spare gate or flop, its tied inputs cut as the fix stage cuts them, each named pin on a net
proc plan::gate {spare connections} {
  variable used
  set block [ord::get_db_block]
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![regexp {^(spare_c[0-9]+)_} $spare -> prefix] || [string match *_tie $spare]} {
    error "Plan: $spare is not a spare gate or flop"
  }
  if {[lsearch -exact $used $spare] >= 0} {
    error "Plan: $spare is taken twice"
  }
  set tie [$block findNet ${prefix}_tie_lo]
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {!$flop && [$iterm getNet] ne "NULL"} {
        error "Plan: $spare is in use, $pin drives [[$iterm getNet] getName]"
      }
    } elseif {!$flop || $pin eq "D"} {
      if {[$iterm getNet] ne $tie} {
        error "Plan: $spare is in use, $pin is not on [$tie getName]"
      }
    }
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  dict for {pin name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Plan: $spare has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [plan::net $name]
  }
  $tie setDoNotTouch 1
  $inst setDoNotTouch $kept
  lappend used $spare
}

proc plan::move {pin name} {
  variable moved
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Plan: no connected pin $pin"
  }
  lappend moved [list $pin [[$iterm getNet] getName] $name]
  $iterm disconnect
  $iterm connect [plan::net $name]
}

proc plan::net_of {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "Plan: no connected pin $pin"
  }
  return [[$iterm getNet] getName]
}
