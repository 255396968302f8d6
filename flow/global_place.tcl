# Timing-driven global placement
source flow/setup.tcl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# One tie cell for each constant pin, in place of the one that synthesis leaves for the whole block
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

global_placement -timing_driven -routability_driven -density $place_density

# Timing-driven placement adds buffers of its own
global_connect

write_db $::env(SEG_OUTPUT)
