# Rehearsal of a metal-only fix on the base revision (flow/metal_fix.tcl): a spare buffer in the base's thinnest
# hold path at FF
#
# That path is a scan hop between the spare flops of two clusters on one chain, clocked from taps of neighbouring
# channels: spare_c132_sdfhx1_0 QN to spare_c130_sdfhx1_1 SI, +0.7 ps at FF in both modes (Run 10 record). The fix
# puts the first spare buffer of the load's cluster between them. It changes no function: the path is taken only in
# scan shift.
fix::insert_buffer spare_c130_bufx2_0 spare_c132_sdfhx1_0/QN {spare_c130_sdfhx1_1/SI} fix_c130_scan_hop
