# Detailed routing
source flow/corners.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(SEG_BUILD)/reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.txt

write_db $::env(SEG_OUTPUT)
