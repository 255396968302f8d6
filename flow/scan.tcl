# Scan flops: every DFFHQN or DFFLQN becomes the scan flop of the same drive and Vt, with its enable on scan_en
source flow/setup.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "No scan flop for [$master getName]"
  }

  # Both flops store the inverse of D on QN, so the swap keeps the function. The scan input stays open until the chains are stitched.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "Flops without a scan twin: [lrange $left 0 9]"
}

write_db $::env(SEG_OUTPUT)
