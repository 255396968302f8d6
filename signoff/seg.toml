include = ["signoff/seg.limits.toml", "signoff/seg_supply.toml"]
design = "design.json"

# At about 90,000 instances after the tree and repair, the tools take longer than their stock time-outs allow.
patience = 3

# layout: the final layout; make rtl-hold-test names its faulted copies with -D layout=...
[vars]
layout = "final"

[files]
synth = "build/seg/synth.v"
odb = "build/seg/$layout.odb"
gds = "build/seg/$layout.gds"

# Hand-off views: the committed abstract and timing models equal what make views builds from this layout
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/seg/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/seg/views/base/*.lib"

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

# Registers that synthesis renames and merges beyond the rtl check's partnering
[[retimed]]
registers = ["u_pipeline.u_event.u_deviation_fields.line", "u_pipeline.u_rescale.u_level_fields.line", "u_context.u_bank0_word3.write_data_q", "u_context.u_bank1_word3.write_data_q"]
reason = "synthesis maps each delay line (an unpacked array) as a memory and then as registers named by their place in the flattened memory, and keeps one register of each set of equal ones: the event builder's deviation line and the rescale's level line share their registers with the lines ahead of them, and bits 14:0 of each bank's word-3 write data, which the RTL loads with 0, become a tie cell; the check's own reading of the RTL names and keeps these registers otherwise and finds no partner for 107 of them (98 of the deviation line, 7 of the level line, bit 4 of each write data bus), so what they feed rests on the check's random runs; make rtl-hold-test shows the check failing with an inverter before a register of the deviation line"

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
