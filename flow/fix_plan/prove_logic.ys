# Planned spare logic against the patched RTL's next states; the spare masters' Liberty is read first (make fix-plan-logic)
read_verilog -sv flow/fix_plan/status_logic.v
hierarchy -check
flatten
proc
opt_clean
miter -equiv -flatten -make_outputs status_reference status_planned miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-inputs -show-outputs miter
