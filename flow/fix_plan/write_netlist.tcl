# Verilog netlist of a layout, for comparing a planned fix's logic
read_db $::env(PLAN_INPUT)
write_verilog $::env(PLAN_VERILOG)
