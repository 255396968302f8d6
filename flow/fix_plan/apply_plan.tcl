# A copy of a layout with a planned fix's connections made (flow/fix_plan/plan.tcl), for the spare check
read_db $::env(PLAN_INPUT)
source flow/fix_plan/plan.tcl
source $::env(PLAN_FIX)
puts "Plan: [llength $plan::used] spares taken, [llength $plan::new_nets] new nets, [llength $plan::moved] loads moved"
foreach item $plan::moved {
  puts "Plan: moved [lindex $item 0] from [lindex $item 1] to [lindex $item 2]"
}
write_db $::env(PLAN_OUTPUT)
set handle [open $::env(PLAN_USED) w]
puts $handle [join $plan::used "\n"]
close $handle
