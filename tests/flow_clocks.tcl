# Registers as the flow's stages see them. The flow never reads the shift constraints: every stage reads a revision's
# functional constraints through read_constraints, with the scan enable free, so that hold repair sees the shift
# paths. This prints how many register clock pins have a clock arrival there, and passes only if all of them have.
# With SEG_EXPECT_STOP set, the constraints are a bad input, and read_constraints must stop at check_setup.
source flow/setup.tcl
set sdc $::env(SEG_FLOW_SDC)
if {[info exists ::env(SEG_EXPECT_STOP)]} {
  # The registers behind the held clock gates have no clock, so their data pins are unconstrained endpoints.
  if {[catch {read_constraints $sdc} message]} {
    puts "read_constraints stopped on $sdc: $message"
    if {[string match "check_setup is not clean*" $message]} {
      puts "FLOW CLOCKS TEST PASS"
      exit 0
    }
  } else {
    puts "read_constraints accepted $sdc"
  }
  puts "FLOW CLOCKS TEST FAIL"
  exit 1
}
read_constraints $sdc
set pins [all_registers -clock_pins]
set untimed [lmap pin $pins {
  expr {[llength [get_property $pin clocks]] && abs([get_property $pin arrival_max_rise]) < 1e9 ? [continue] : [get_full_name $pin]}
}]
puts "[expr {[llength $pins] - [llength $untimed]}] of [llength $pins] register clock pins have a clock arrival in $sdc as the flow reads it"
if {[llength $untimed] || ![llength $pins]} {
  puts "FLOW CLOCKS FAIL"
  exit 1
}
puts "FLOW CLOCKS PASS"
