include = ["signoff/seg.limits.toml", "signoff/seg_supply.toml"]
design = "$design_json"

# At about 90,000 instances after the tree and repair, the tools take longer than their stock time-outs allow.
patience = 3

# design_json: release 1.2's function, the patched copy that make fix-source writes (eco/status_register.patch);
# make fix-case-frozen-rtl names another with -D design_json=...
[vars]
design_json = "build/seg/fix_source/design.json"

# A metal-only fix of the base revision (make fix, flow/metal_fix.tcl): the frozen synthesis netlist of the base,
# and the fixed layout. Not part of make signoff.
[files]
synth = "build/seg/synth.v"
odb = "build/seg/fix_final.odb"
gds = "build/seg/fix_final.gds"

# A metal-only fix keeps the base layers: the same cells in the same places, fill too. Its logic may differ from
# the base's only by buffers, sizes, inverter pairs and swaps of like pins (a timing fix); a functional fix comes
# with the new RTL and its synthesis netlist and lists its changed logic here.
[frozen]
start = "build/seg/final.odb"
keep = ["ports", "logic", "clock_tree", "base_layers", "outline", "pins", "pin_order"]
reason = "a fix made in metal once the base layers are ordered"


# Modes
[[mode]]
name = "func"
sdc = ["constraints/seg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_shift.sdc"]

# Kit macros; the register file's shipped model has the wrong ports
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, "SDFHx1_ASAP7_75t_L/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after placement; in functional mode (scan_en = 0) no scan input reaches a register's next state, so every scan master's SI (SDFHx1, the only scan master of the final netlists) is held at 0 too, which takes the spare flops on the chains out of the functional registers' fan-in; make rtl-hold-test shows the check failing with the holds in on two faulted copies"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
reason = "reset pins, asynchronous at the pin in both modes, each through a two-register synchroniser of the clock it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.commit_gray", "u_burst_reader.free_gray"]
reason = "Gray counts of committed packets and of read beats, each stepping by one, into a two-register synchroniser of the other clock"

# Supply, fed from the parent's bump array, whose source points make supply-model writes into the included file
[power]
# Activity from the workload case, which sends a 64-sample burst every 68 core cycles
workload = "+case=workload"
