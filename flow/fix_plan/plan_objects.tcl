# Every net, pin and spare that a plan names, with its driver, loads and places, for comparing two layouts
read_db $::env(PLAN_INPUT)
set block [ord::get_db_block]
proc place {inst} {
  set box [$inst getBBox]
  format "%.3f %.3f %s %s" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient] [[$inst getMaster] getName]
}
proc pins {net} {
  set result {}
  foreach iterm [$net getITerms] {
    lappend result "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([place [$iterm getInst]])"
  }
  lsort $result
}
source flow/fix_plan/plan.tcl
# The plan is read for its names only: every spare and net it joins is listed before any change
rename plan::gate plan::gate_made
rename plan::move plan::move_made
set spares {}
set loads {}
proc plan::gate {spare connections} {
  lappend ::spares $spare
  dict for {pin name} $connections {
    if {![string match fix12_* $name]} {
      lappend ::watched $name
    }
  }
}
proc plan::move {pin name} {
  lappend ::loads $pin
}
set watched {}
source $::env(PLAN_FIX)
foreach name [lsort -unique $watched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "net $name: missing"
    continue
  }
  set wire [$net getWire]
  set routed [expr {$wire eq "NULL" ? "no wire" : "wire [$wire length] dbu, [$wire count] vias"}]
  puts "net $name: $routed; [join [pins $net] {; }]"
}
foreach spare [concat $spares [list spare_c097_sdfhx1_1]] {
  set inst [$block findInst $spare]
  set line "spare $spare: [place $inst]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    append line " [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $line
}
foreach pin $loads {
  set iterm [$block findITerm $pin]
  puts "load $pin: [[$iterm getNet] getName] ([place [$iterm getInst]])"
}
