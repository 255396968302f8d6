# Budgerigar-SEG

Budgerigar-SEG is the adaptive event segmenter of a nanopore sequencing chip.
One copy serves one sensor die of 4,096 wells. It takes 64-sample bursts from
one well at a time over a 250 MHz link, keeps a context for every well in 14
SRAMs, runs drift correction, two t-test detectors with peak pickers, an event
builder and a rescale loop at one sample per 1.111 ns cycle, and sends one
128-bit record per event. It is one flat level, `seg` (top `seg_top`), on
ASAP7, with about 66,000 cells and 17 SRAM macros. There is no hierarchy, so
the sign-off's own timing is the flat timing.

<img src="runs/images/07-readme.png" width="160" alt="routed layout of run 07, signal wires">

**Status: base revision signed off, not yet released.** Run 07 gave
SIGNOFF PASS (28 checks passed, the rest not applicable) and every own check
passed: the clock report, the scan shift simulation, the four-state check, the
floorplan and scan check, the scan enable's connections and the SLVT share.
Run 07 was not one clean `make signoff` at one commit: it continued from the
clock-tree stage of a clean checkout, and its fill, streaming and sign-off ran
at later commits whose changes were names and the shift constraints (Run 07
record). The margins are thin: setup has 1.5 ps at SS and `clk` insertion
delay is 349.6 ps against 350 ps. `signoff/pending` is empty.

**ECO revision.** The scripts, constraints and sign-off configuration of the
ECO revision (event link on the north half of the east edge at 555 ps) are in
(`make eco`, `make signoff-eco`), but the ECO has not yet been run to a routed
layout, so it is neither signed off nor released. First timing on run 05's
layout with the pins moved showed no miss at global route, so the base
floorplan needs no change for it. `make views` has not been run on run 07's
layout.

**RTL freeze.** The RTL is frozen at commit 2435806: `rtl/` and `design.json`
have not changed since, and runs 04 to 07 use it. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +1.5 ps (TT +275.2, FF +422.0) | run 07 |
| hold at FF | >= 0 | +4.0 ps (SS +20.5, TT +13.4) | run 07 |
| scan shift at 100 MHz | setup and hold >= 0 | setup +480.6 ps, hold +4.0 ps at FF | run 07 |
| throughput | <= 68 cycles a burst | 68 | bench, run 07 |
| cells | about 50,000, corrected to 66,000 (limit 100,000) | 66,019 synthesised, 73,918 placed (sign-off's count, with the tree, repair and scan) | run 07 |
| macros | 17 | 17 | run 07 |
| starting utilisation | 52% | 52.0% (54.2% with the tree and repair) | run 07 |
| outline | about twice as tall as wide, die area <= 116,000 um2 | 237.2 x 474.7 um core, 115,668 um2 die | run 07 |
| SLVT share | <= 35% of cells | 7.8% (LVT 25.7%, RVT 66.5%) | run 07 |
| clock insertion delay | <= 350 ps, both clocks, SS and FF (330 planned) | clk 349.6 ps at SS (mean 309.4), 260.7 ps at FF; link_clk 191.4 ps at SS, 129.6 ps at FF | run 07 |
| static IR drop | <= 2% per rail | VDD 1.85%, VSS 1.07% | run 07 |
| routing | clean | 0 router violations | run 07 |
| LVS (trace of the GDS) | clean | passed | run 07 |
| DRC (kit deck) | no class beyond a stock block's | none, on the 240 of 1,200 windows that sign-off samples | run 07 |
| ECO event link budgets | 555 ps | no miss at global route on run 05's layout with the pins moved, before repair (out +281.4 ps, in +148.4 ps at SS); not yet routed | ECO run 01 |

Figures of runs are recorded in `runs/`, each with the commit it ran on.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file, macros and special cells behind `seg_ram_*`, `seg_clock_gate`, `seg_sync` |
| `model/` | reference model, case generator and its unit tests |
| `tests/cases/` | the model's generated cases (do not edit; run `python3 model/gen_cases.py`) |
| `tb/` | testbench, four-state check, scan shift simulation, own model of `fakeregfile_64x64` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings, the project's Tcl stages and its own checks of the layout |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table, records and `signoff.csv` |

## Tools

Required: the machine's `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make. `pytest` comes from PyPI.
Only the ASAP7 kit is used.

## Test command

    make ci

This is what `.ci/run` calls after installing its packages. It runs the model's
unit tests, `signoff run signoff/seg.toml --only lock,design,bench,coverage,mutants`,
the four-state check, the flow through global placement with the floorplan
and scan check, and `signoff run --early` on the placed database. It takes
about 20 minutes.

`make place` runs the flow to detailed placement and `make final` on to the
GDS. `make signoff` rebuilds everything that changed, runs every check of
`signoff run`, then the project's own checks of the targets that the command
does not measure (`make own-checks`): the clock report (insertion delay, port
register skew and clock-tree slew at each corner and mode), the scan shift
simulation through every chain of the final netlist, the four-state check, the
floorplan and scan check on the final database, the scan enable's connections
(with a test that breaks them), and the SLVT share. It then builds the ECO
revision on the base's final layout and runs its own sign-off configuration
(`make signoff-eco`). From a
clean checkout it took about 76 minutes to the GDS on this machine (run 05),
sign-off about 20 more on twelve cores, and the project's own checks about 10.
`make views` writes the hand-off views of each revision into
`build/seg/views/REVISION` (LEF, netlist, SPEF per corner, Liberty for max and
min analysis at SS and FF, SDC of both modes) and checks the Liberty models
against flat timing. `make supply-model` writes sign-off's bump array
(`signoff/seg_supply.toml`) from the power grid, and CI fails when the
committed file differs. Each stage saves
`build/seg/STAGE.odb` and reruns only when the content of its inputs changes.
