# Budgerigar-SEG

Budgerigar-SEG is the adaptive event segmenter of a nanopore sequencing chip.
One copy serves one sensor die of 4,096 wells. It takes 64-sample bursts from
one well at a time over a 250 MHz link, keeps a context for every well in 14
SRAMs, runs drift correction, two t-test detectors with peak pickers, an event
builder and a rescale loop at one sample per 1.111 ns cycle, and sends one
128-bit record per event. It is one flat level, `seg` (top `seg_top`), on
ASAP7, with about 66,000 cells and 17 SRAM macros. There is no hierarchy, so
the sign-off's own timing is the flat timing.

The design comes in two revisions of one RTL. The **base revision** has the
event link on the north edge with 444 ps port budgets. The **ECO revision** is
a scripted change of the base's routed layout: the 130 event link pins move to
the north half of the east edge, their budgets tighten to 555 ps, and only
buffers, sizes and placement change on the event link's paths, with the clock
trees, macros and every other pin as they were.

<img src="runs/images/07-readme.png" width="160" alt="base revision, routed layout of runs 07 and 08, signal wires">
<img src="runs/images/eco-02-readme.png" width="160" alt="ECO revision, routed layout of ECO run 02 and run 08, signal wires">

Base revision (left) and ECO revision (right): signal wiring of the routed
layouts; the ECO's event link pins stand at the top of the east edge.

**Status: release 1.0.** Both revisions are signed off. Run 08 was one clean
`make signoff RECORD=--record` of commit 6af9c1b from an empty build folder:
`SIGNOFF PASS seg` (29 passed) and `SIGNOFF PASS seg_eco` (29 passed), every
own check passed on both, and `make signoff` ended with status 0 (Run 08
record). Release 1.0 is the design of commit 6af9c1b (`rtl/`, `constraints/`,
`flow/`, `Makefile`, `signoff/seg.toml`) with the ECO revision's committed
views, their `[[rebuilt]]` entries and the run records added after it; the
release-bar runs (`signoff run --release`) of both configurations ran on run
08's build at that later commit (Run 08 record). `signoff/pending` is empty.
The margins are thin: setup has 1.5 ps at SS on both revisions, and `clk`
insertion delay is 349.6 ps (base) and 349.8 ps (ECO) against 350 ps, with the
planned 330 ps missed. The ECO revision changes 139 cells (0.19%) and meets the
555 ps event link budgets: its worst event link path has +137.2 ps of setup
slack at SS and +46.7 ps of hold slack at FF in the ECO stage's own timing on
extracted wires, and sign-off's output setup item reads +236.1 ps at SS.

**RTL freeze.** The RTL is frozen at commit 2435806: `rtl/` and `design.json`
have not changed since, and runs 04 to 08 use it. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage.

## Targets

Figures of both revisions are run 08's (commit 6af9c1b); run 07 gave the same
for the base and ECO run 02 for the ECO. Sign-off's figures are at 5% OCV on
extracted parasitics; insertion delays come from the project's clock report.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | +1.5 ps (TT +275.2, FF +422.0) | +1.5 ps (TT +242.1, FF +297.2) |
| hold at FF | >= 0 | +4.0 ps (SS +20.5, TT +13.4) | +4.0 ps (SS +20.5, TT +13.4) |
| scan shift at 100 MHz | setup and hold >= 0 | setup +480.6 ps at SS, hold +4.0 ps at FF | setup +480.4 ps at SS, hold +4.0 ps at FF |
| event link budgets | base 444 ps, ECO 555 ps | output setup +416.1 ps at SS, +510.5 at FF | output setup +236.1 ps at SS, +360.2 at FF; the ECO stage's own: setup +137.2 / +305.0 ps, hold +134.1 / +46.7 ps at SS / FF |
| ECO change | at most 3% of the base's 73,918 cells | -- | 139 cells (8 added, 1 resized, 130 moved), 0.19%; 268 nets rerouted |
| throughput | <= 68 cycles a burst | 68 | 68 |
| cells | about 50,000, corrected to 66,000 (limit 100,000) | 66,019 synthesised, 73,918 placed | 73,926 placed |
| macros | 17 | 17 | 17 |
| starting utilisation | 52% | 52.0% (54.2% with the tree and repair) | 54.2% |
| outline | about twice as tall as wide, die area <= 116,000 um2 | 237.2 x 474.7 um core, 115,668 um2 die | the base's |
| SLVT share | <= 35% of cells | 7.8% (LVT 25.7%, RVT 66.5%) | 7.9% (LVT 25.7%, RVT 66.5%) |
| clock insertion delay | <= 350 ps, both clocks, SS and FF (330 planned) | clk 349.6 ps at SS (mean 309.4), 260.7 ps at FF; link_clk 191.4 / 129.6 ps | clk 349.8 ps at SS (mean 309.6), 261.2 ps at FF; link_clk 191.4 / 129.6 ps |
| static IR drop | <= 2% per rail | VDD 1.85%, VSS 1.07% | VDD 1.85%, VSS 1.07% |
| routing | clean | 0 router violations | 0 router violations |
| LVS (trace of the GDS) | clean | passed | passed |
| DRC (kit deck) | no class beyond a stock block's | none, on the 240 of 1,200 windows that sign-off samples | none, on the same 240 windows |

Each run's record in `runs/` names its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file, macros and special cells behind `seg_ram_*`, `seg_clock_gate`, `seg_sync` |
| `model/` | reference model, case generator and its unit tests |
| `tests/cases/` | the model's generated cases (do not edit; run `python3 model/gen_cases.py`) |
| `tb/` | testbench, four-state check, scan shift simulation, own model of `fakeregfile_64x64` |
| `constraints/` | SDC for the `func` and `shift` modes, and the ECO's functional SDC |
| `flow/` | ORFS synthesis settings, the project's Tcl stages and its own checks of the layout |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | run table, records and `signoff.csv` |
| `views/` | committed LEF and Liberty views of each revision, written by `make views` |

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
base revision's GDS; `make eco` builds the ECO revision on it
(`flow/eco.tcl`: pins, port buffers, repair of the event link's paths only,
and an incremental route of the touched nets). `make signoff` rebuilds
everything that changed and then signs off both revisions side by side. For
each revision it writes the hand-off views, runs every check of `signoff run`
with that revision's configuration (`signoff/seg.toml`, `signoff/seg_eco.toml`),
and then the project's own checks of the targets that the command does not
measure: the clock report (insertion delay, port register skew and clock-tree
slew at each corner and mode), the scan shift simulation through every chain
of the final netlist, the scan enable's connections (with a test that breaks
them, on the base) and the SLVT share; on the base also the four-state check
and the floorplan and scan check of the final database. The floorplan check
is the base's and is not run on the ECO, whose event link pins it would
reject. `RECORD=--record` writes each run's figures to `runs/signoff.csv`, and
`RELEASE=--release` applies the release bars. The ECO branch's output goes to
`build/seg/logs/signoff_eco.log` and is printed at the end. The ECO's router
takes about 25 GB and each sign-off run about 20 GB, so on a 48 GB machine the
two must not run at once (Run 08 record).

From a clean checkout the base took about 76 minutes to the GDS on this
machine (run 05), the ECO stage 31 minutes at eight threads (ECO run 02), each
sign-off run about 20 minutes, the views 8 minutes a revision and the
project's own checks about 10. `make views` writes the hand-off views of each
revision into `build/seg/views/REVISION` (LEF, netlist, SPEF per corner,
Liberty for max and min analysis at SS and FF, SDC of both modes) and checks
the Liberty models against flat timing; the LEF and Liberty files are also
committed in `views/REVISION`, and sign-off compares them with the ones just
built. `make supply-model` writes sign-off's bump array
(`signoff/seg_supply.toml`) from the power grid, and CI fails when the
committed file differs. Each stage saves `build/seg/STAGE.odb` and reruns only
when the content of its inputs changes.
