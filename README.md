# Budgerigar-SEG

Budgerigar-SEG is the adaptive event segmenter of a nanopore sequencing chip.
One copy serves one sensor die of 4,096 wells. It takes 64-sample bursts from
one well at a time over a 250 MHz link, keeps a context for every well in 14
SRAMs, runs drift correction, two t-test detectors with peak pickers, an event
builder and a rescale loop at one sample per 1.111 ns cycle, and sends one
128-bit record per event. It is one flat level, `seg` (top `seg_top`), on
ASAP7, with about 66,000 cells and 17 SRAM macros. There is no hierarchy, so
the sign-off's own timing is the flat timing.

<img src="runs/images/05-readme.png" width="160" alt="routed layout, signal wires">

**Status: not signed off.** The last run to reach sign-off is run 05, whose
verdict was SIGNOFF OPEN: 23 checks passed and every failing item was on the
open list. Every open item of run 05 now has a fix at its cause (a clock tree
of the plan's own design, reset and scan-port constraints for each mode,
repeaters on long wires, reset synchronisers at their pins, four-cut via
stacks at the register files), but no routed run has measured them yet. Run 06
stopped in detailed routing on off-table clock wire widths, and run 07, from
commit 118bd6c with that corrected, had not finished when this was committed.
Until then `signoff/pending` keeps run 05's figures with the commit of each
fix.

**ECO revision.** The scripts, constraints and sign-off configuration of the
ECO revision (event link on the north half of the east edge at 555 ps) are in
(`make eco`, `make signoff-eco`), but the ECO has not yet been run to a routed
layout. First timing on run 05's layout with the pins moved showed no miss at
global route, so the base floorplan needs no change for it.

**RTL freeze.** The RTL is frozen at commit 2435806: `rtl/` and `design.json`
have not changed since, and runs 04 to 06 use it. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +29.2 ps (TT +300.3, FF +444.0) | run 05 |
| hold at FF | >= 0 | -0.8 ps on one scan input path (SS +7.3, TT +5.9) | run 05 |
| scan shift at 100 MHz | setup and hold >= 0 | setup +978.9 ps, hold -16.6 ps at FF on the reset pins | run 05 |
| throughput | <= 68 cycles a burst | 68 | bench, run 05 |
| cells | about 50,000, corrected to 66,000 (limit 100,000) | 66,019 synthesised, 74,781 placed (sign-off's count, with the tree, repair and scan) | run 05 |
| macros | 17 | 17 | run 05 |
| starting utilisation | 52% | 52.0% (54.1% with the tree and repair) | run 05 |
| outline | about twice as tall as wide | 237.2 x 474.7 um core | run 05 |
| SLVT share | <= 35% of cells | 7.1% (LVT 24.6%, RVT 68.2%) | run 05 |
| clock insertion delay | <= 350 ps, both clocks | clk 399.6 ps (mean 332.1), link_clk 148.7 ps at SS | run 05 |
| static IR drop | <= 2% per rail | VDD 1.58%, VSS 0.86% | run 05 |
| routing | clean | 0 router violations | run 05 |
| LVS (trace of the GDS) | clean | passed | run 05 |
| DRC (kit deck) | no class beyond a stock block's | one rule broken: M6 maximum width, 48 markers on 240 of 1,200 windows | run 05 |
| outline (die area) | <= 116,000 um2 | 115,668 um2 | run 05 |
| ECO event link budgets | 555 ps | no miss at global route on run 05's layout with the pins moved, before repair (out +281.4 ps, in +148.4 ps at SS); not yet routed | ECO run 01 |

Every figure above is run 05's (commit c827095) unless marked. Figures of runs
are recorded in `runs/`, each with the commit it ran on.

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
