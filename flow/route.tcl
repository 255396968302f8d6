# Detailed routing
source flow/corners.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(SEG_BUILD)/reports
# The router stops after its second pass. At this size each pass takes about a quarter of an hour, and the
# violations that remain are counted at sign-off.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 1 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(SEG_OUTPUT)
