# Fill and the views for streaming and sign-off
source flow/corners.tcl

# Names
# A Verilog netlist cannot hold a net and an instance of one name, so such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from instances"

# Every free site gets a decap or filler cell of the LVT library.
filler_placement $fill_cells
global_connect
check_placement -verbose

set reports $::env(SEG_BUILD)/reports
report_design_area > $reports/final_area.txt

write_db $::env(SEG_OUTPUT)
write_def [file rootname $::env(SEG_OUTPUT)].def
write_verilog [file rootname $::env(SEG_OUTPUT)].v
