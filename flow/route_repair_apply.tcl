# The repair stage's threshold-voltage swaps, on the routed database as the router wrote it
source flow/setup.tcl

set handle [open $::env(SEG_SWAPS)]
set swaps [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
foreach swap $swaps {
  eval $swap
}
puts "[llength $swaps] cells swapped"

write_db $::env(SEG_OUTPUT)
