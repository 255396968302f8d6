# Bad copies of a final layout for make rtl-hold-test: each puts one functional fault into the netlist that the
# sign-off configuration's scan input hold (every SDFHx1 SI held at 0 with scan_en) or its [[retimed]] delay lines
# could hide if they were unsound. The sign-off rtl check run on each copy, with the holds in, must fail.
#   se_high   a functional register's scan enable tied high by a new tie cell, so that it loads its scan input
#   spare_qn  a spare flop's QN moved onto a functional register's D pin (the register's own D left open)
#   line_d    an inverter put before the D pin of a register of the event builder's deviation delay line, one of
#             the lines whose registers the configuration lists under [[retimed]], so that only the check's random
#             runs can find it
#   none      no fault: an unchanged copy, on which the check passes, so that make rtl-hold-test RTL_FAULTS=none
#             shows the test failing
# Reads SEG_INPUT, writes SEG_OUTPUT; SEG_FAULT names the fault. The copy is for the netlist only: the new tie cell
# is not placed and no wire is routed.
set fault $::env(SEG_FAULT)
set victim {u_config.burst_count\[1\]$_SDFF_PP0_}
set spare spare_c132_sdfhx1_0

read_db $::env(SEG_INPUT)
set block [ord::get_db_block]

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "rtl-hold fault: no instance $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc free_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "rtl-hold fault: no pin $pin on [$inst getName]"
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm disconnect
  }
  return $iterm
}

set reg [find_inst $block $victim]
switch -- $fault {
  se_high {
    set se [free_pin $reg SE]
    set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
    set tie [odb::dbInst_create $block $master rtl_fault_tiehi]
    set net [odb::dbNet_create $block rtl_fault_se_high]
    [$tie findITerm H] connect $net
    $se connect $net
    puts "rtl-hold fault se_high: $victim/SE tied high by rtl_fault_tiehi"
  }
  spare_qn {
    set qn [[find_inst $block $spare] findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      error "rtl-hold fault: $spare/QN drives no net"
    }
    $net setDoNotTouch 0
    set d [free_pin $reg D]
    $d connect $net
    puts "rtl-hold fault spare_qn: $victim/D now on $spare/QN (net [$net getName])"
  }
  line_d {
    set names [lsort [lmap inst [$block getInsts] {
      set name [$inst getName]
      expr {[string match {u_pipeline.u_event.u_deviation_fields.line*} $name] ? $name : [continue]}
    }]]
    if {[llength $names] == 0} {
      error "rtl-hold fault: no register of u_pipeline.u_event.u_deviation_fields.line"
    }
    set line_reg [find_inst $block [lindex $names 0]]
    set d [$line_reg findITerm D]
    set net [$d getNet]
    if {$net eq "NULL"} {
      error "rtl-hold fault: [$line_reg getName]/D is on no net"
    }
    $net setDoNotTouch 0
    $d disconnect
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] rtl_fault_inverter]
    set inverted [odb::dbNet_create $block rtl_fault_inverted]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    $d connect $inverted
    puts "rtl-hold fault line_d: [$line_reg getName]/D now through rtl_fault_inverter"
  }
  none {
    puts "rtl-hold fault none: $victim left as it is"
  }
  default {
    error "rtl-hold fault: unknown fault $fault"
  }
}
write_db $::env(SEG_OUTPUT)
