# Budgerigar-SEG ECO revision, functional mode (ps, fF)
source constraints/seg_func.sdc

# Event link on the east edge
# Only the maximum delays change. The base file's minimum delays of 0 stay.
set_input_delay {*}$core -max 555 [get_ports ev_ready]
set_output_delay {*}$core -max 555 [get_ports {ev_valid ev_data*}]
