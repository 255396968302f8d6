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

<img src="runs/images/07-readme.png" width="160" alt="base revision, routed layout of runs 07 to 09, signal wires">
<img src="runs/images/eco-02-readme.png" width="160" alt="ECO revision, routed layout of ECO run 02 and runs 08 and 09, signal wires">

Base revision (left) and ECO revision (right): signal wiring of the routed
layouts; the ECO's event link pins stand at the top of the east edge.

**Status: release 1.0.1.** Both revisions are signed off, with every register
clocked and timed in scan shift mode at SS, TT and FF. Run 09 was one clean,
unattended `make signoff RECORD=--record` of commit 10aec7a from an empty
build folder, in 2 h 50 min with at most 28.6 GB in use: `SIGNOFF PASS seg`
(29 passed) and `SIGNOFF PASS seg_eco` (30 passed), every own check passed on
both, and `make signoff` ended with status 0 (Run 09 record). The release-bar
runs (`signoff run --release`) of both configurations passed on run 09's
build at commit 4d0e511, which adds run 09's `runs/signoff.csv` to 10aec7a.
Release 1.0.1 is the design of commit 10aec7a with run 09's records; the
layouts, views and every sign-off figure but the count of timed endpoints
equal release 1.0's. `signoff/pending` is empty.

What changed from release 1.0, and why (Run 09 record):

- The `shift` constraints held `scan_en` at 1 on the port. That also held the
  test enable of all 34 clock gates, and OpenSTA passes no clock edge through
  such a gate, so an OpenSTA session on those constraints left 11,361 of the
  14,777 register clock pins without a clock. The case value now sits on the
  scan flops' own SE pins, and `scan_en` is timed into the gates' test
  enables as a core input. Sign-off's own timing had already timed every SI
  pin in release 1.0; the 34 test-enable pins are newly timed.
- The clock report counted such pins apart and passed. It now fails on any
  register clock pin without an arrival, and a test shows it failing on
  release 1.0's constraints.
- The floorplan and scan check runs on both final layouts, each against its
  own pin sides, with a failing run of the ECO layout against the base's.
- `make signoff` needed pauses from outside to fit in 48 GB. It now runs in
  three phases ordered by memory and records each step's wall time and peak
  memory.

The margins are thin: setup has 1.5 ps at SS on both revisions, and `clk`
insertion delay is 349.6 ps (base) and 349.8 ps (ECO) against 350 ps, with the
planned 330 ps missed. The ECO revision changes 139 cells (0.19%) and meets the
555 ps event link budgets: its worst event link path has +137.2 ps of setup
slack at SS and +46.7 ps of hold slack at FF in the ECO stage's own timing on
extracted wires, and sign-off's output setup item reads +236.1 ps at SS.

**RTL freeze.** The RTL is frozen at commit 2435806: `rtl/` and `design.json`
have not changed since, and runs 04 to 09 use it. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage.

## Targets

Figures of both revisions are run 09's (commit 10aec7a); runs 07 and 08 gave
the same for the base, and ECO run 02 and run 08 for the ECO. Sign-off's
figures are at 5% OCV on extracted parasitics; insertion delays come from the
project's clock report.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | +1.5 ps (TT +275.2, FF +422.0) | +1.5 ps (TT +242.1, FF +297.2) |
| hold at FF | >= 0 | +4.0 ps (SS +20.5, TT +13.4) | +4.0 ps (SS +20.5, TT +13.4) |
| scan shift at 100 MHz | setup and hold >= 0, every register | 14,777 of 14,777 register clock pins timed; setup +480.6 / +622.9 / +699.7 ps, hold +20.5 / +13.4 / +4.0 ps at SS / TT / FF | 14,777 of 14,777 timed; setup +480.4 / +622.9 / +701.6 ps, hold +20.5 / +13.4 / +4.0 ps |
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
everything that changed and then signs off both revisions in three phases,
ordered so that a clean run fits in this machine's 48 GB without outside help:

1. the ECO revision's layout (ECO stage, finish, GDS), beside the base's
   views and own checks;
2. the base's sign-off run (`signoff/seg.toml`, seven cores), beside the ECO
   revision's views and own checks;
3. the ECO revision's sign-off run (`signoff/seg_eco.toml`, fourteen cores).

The ECO stage's router (about 25 GB) thus never runs beside a sign-off run,
and the two sign-off runs never run side by side. Each revision's hand-off
views are written before its sign-off run, which compares them with the
committed ones. The project's own checks cover the targets that the command
does not measure: the clock report (insertion delay, port register skew and
clock-tree slew at each corner and mode; it fails on any register clock pin
without a clock arrival, and `clock-report-test` shows it failing on release
1.0's shift constraints), `flow-clocks` (every register is clocked under the
constraints as the flow's stages read them, and a held scan enable stops
them), the scan shift simulation through every chain of the final netlist,
the floorplan and scan check against each revision's pin sides (with
`floorplan-test`, in which the ECO layout fails against the base's), the scan
enable's connections (with a test that breaks them, on the base) and the SLVT
share; on the base also the four-state check. `RECORD=--record` writes each
run's figures to `runs/signoff.csv`, and `RELEASE=--release` applies the
release bars. The ECO branches' output goes to
`build/seg/logs/signoff_eco_layout.log` and `signoff_eco_checks.log` and is
printed after each phase. Every step that runs appends its wall time and the
peak resident memory of its process tree to `build/seg/reports/memory.tsv`
(`flow/peak_memory.py`, sampled once a second), and `make signoff` prints the
table at the end.

In run 09, from a clean checkout on this machine, the base took 85 minutes to
its GDS (detailed route 64 minutes, 22.9 GB), and the three sign-off phases
84 minutes: the ECO stage 35 minutes (25.1 GB) beside the base's views and own
checks (26 minutes, 1.6 GB at most), the base's sign-off 31 minutes (25.5 GB)
beside the ECO's views and own checks (23 minutes), and the ECO's sign-off 18
minutes on fourteen cores (28.6 GB). The whole run took 2 h 50 min, and no
step or phase held more than 28.6 GB (Run 09 record, which lists every step).
The memory figures are samples taken once a second of the resident sizes
summed over a step's processes: a peak shorter than a second can be missed,
and pages that processes share are counted once for each. Each stage runs in
the background of its recipe so that it can be watched; whether an interrupt
of make stops a running stage was not tried.
`make views` writes the hand-off views of each
revision into `build/seg/views/REVISION` (LEF, netlist, SPEF per corner,
Liberty for max and min analysis at SS and FF, SDC of both modes) and checks
the Liberty models against flat timing; the LEF and Liberty files are also
committed in `views/REVISION`, and sign-off compares them with the ones just
built. `make supply-model` writes sign-off's bump array
(`signoff/seg_supply.toml`) from the power grid, and CI fails when the
committed file differs. Each stage saves `build/seg/STAGE.odb` and reruns only
when the content of its inputs changes.
