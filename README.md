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

<img src="runs/images/15-readme.png" width="160" alt="base revision, routed layout of run 15, signal wires">
<img src="runs/images/15-eco-readme.png" width="160" alt="ECO revision, routed layout of run 15, signal wires">

Base revision (left) and ECO revision (right) of run 15: signal wiring of
the routed layouts; the ECO's event link pins stand at the top of
the east edge.

**Status: release 1.1.1 is signed off in both revisions and passes the
release bars (Run 15 record).** It is release 1.1 with the link reset fix of
commit 24edcf5, and it is commit 2f1d417. Its base revision was built at
commit e814c24 and its ECO revision at bf398bf. From those commits to 2f1d417
the RTL, constraints and flow scripts are the same, but for the ECO stage's
thread count and repair option (commits 541dc93 and 158591c), with which the
ECO revision was built. The earlier releases, 1.1 (commit f8a442f) and 1.0.1
(commit 10aec7a), have the link reset fault. Tags are local names for these
commits, and the records cite the commits.

Release 1.2's metal fix (a `STATUS` register at 0x06 and `ID` 0x5E15 from the
spare cells) was planned and reviewed for release 1.1's layout and is in no
release, because release 1.1.1 replaced that layout (Release 1.2 metal fix
plan). Its patch and scripts (`eco/status_register.patch`,
`flow/fix_source.py`, `flow/fix_plan/`, the `fix-*` targets) and the metal
fix rehearsed on run 11's base (`flow/fixes/scan_hop_hold.tcl`,
`make signoff-fix`, `signoff/seg_fix.toml`) stay in the tree, are part of
neither `make signoff` nor `make ci`, and run at commit a3a1ef1.

**RTL freeze.** The RTL was frozen at commit 2435806 and has changed once,
in `rtl/seg_ingress.sv` at commit 24edcf5, to mend the link reset fault that a
testbench case shows (Budgerigar-SEG verification, Testbench runs). An RTL
change needs a reason from a report, a review or a failing test, written in
its commit message, and CI runs coverage.

## Targets

Figures of both revisions are run 15's, of release 1.1.1. Run 12's, of
release 1.1, follow each in brackets where they differ. Sign-off's figures
are at 5% OCV on extracted parasitics, and insertion delays come from the
project's clock report.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |
| core clock, SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | +56.9 ps (+22.7); TT +336.3, FF +395.7 | +56.9 ps (+22.7); TT +213.7, FF +271.2 |
| hold at FF | >= 0 | +0.2 ps (+0.7); SS +21.4, TT +13.1 | +0.2 ps (+0.7); SS +21.4, TT +13.1 |
| scan shift at 100 MHz | setup and hold >= 0, every register | 15,090 of 15,090 register clock pins timed; setup +548.5 / +678.4 / +747.1 ps, hold +21.4 / +13.1 / +0.2 ps at SS / TT / FF | 15,090 of 15,090 timed; setup +548.5 / +676.7 / +747.7 ps, hold +21.4 / +13.1 / +0.2 ps |
| event link budgets | base 444 ps, ECO 555 ps | output setup +415.9 ps at SS (+412.3) | output setup +228.4 ps at SS (+235.1); the ECO stage's own: setup +75.6 / +246.9 ps, hold +131.6 / +63.4 ps at SS / FF |
| ECO change | at most 3% of the base's cells | -- | 133 cells (3 resized, 130 moved), 0.180% by sign-off (140, 0.189%); no spare cell among them; 261 nets routed again (262 by sign-off's count), every clock net's wiring as in the base |
| spare cells | clusters within 30 um of every row point (Spare cells) | 148 clusters, 2,664 cells; largest distance 27.0 um | the base's, unchanged and unused |
| throughput | <= 68 cycles a burst | 68 | 68 |
| cells | about 50,000, corrected to 66,000 (limit 100,000) | 65,807 synthesised (66,019), 75,682 standard cells without taps, fillers and decaps | 75,682 standard cells without taps, fillers and decaps, as the base |
| macros | 17 | 17 | 17 |
| starting utilisation | 52% | 52.0% | the base's placement, 130 cells moved and 3 resized |
| outline | about twice as tall as wide, die area <= 116,000 um2 | 237.2 x 474.7 um core, 115,668 um2 die | the base's |
| SLVT share | <= 35% of cells | 7.8% (LVT 28.5%, RVT 63.7%) | 7.8% (LVT 28.5%, RVT 63.7%) |
| clock insertion delay | <= 350 ps, both clocks, SS and FF (330 planned, 340 aimed) | clk 341.1 ps at SS (340.9; mean 303.6), 257.5 ps at FF; link_clk 184.4 / 121.7 ps | clk 341.4 ps at SS (340.9; mean 303.6), 257.5 ps at FF; link_clk 184.4 / 121.7 ps |
| static IR drop | <= 2% per rail | VDD 1.77%, VSS 1.11% (1.73%, 0.95%) | VDD 1.77%, VSS 1.11% (1.73%, 0.95%) |
| routing | clean | 0 router violations | 0 router violations |
| LVS (trace of the GDS) | clean | passed | passed |
| DRC (kit deck) | no class beyond a stock block's | none, on the windows that sign-off samples | none |

Each run's record in `runs/` names its commit.

## Known weaknesses

- Spare clusters stand by a grid over every row point, not by the logic, so
  the channels between the SRAM columns and the margins carry as many as the
  middle band. In run 15, 2 of the 148 clusters (`spare_c009`, `spare_c019`)
  have no functional cell within the specification's 30 um, and 19 more have
  their nearest one 10 to 30 um away (17 on the ECO revision). The next base
  should judge its clusters from every functional cell (Budgerigar-SEG
  specification, Spare cells).
- On run 11's base, 57 of the 148 clusters are each the only cluster
  within 30 um of some row points, so a fix that uses any cell of one of them
  fails the spare check on the distance, which counts only clusters with no
  cell in use; no rule yet says what a fixed layout may do there
  (Budgerigar-SEG verification, Known weaknesses).
- Sign-off's `rtl` check holds every scan master's SI at 0, so a fault that
  acts only through a scan input in functional mode is outside it; the scan
  shift simulation covers the chains (Budgerigar-SEG verification, RTL against
  the final netlist).
- `clk` insertion delay at SS is 341.1 ps on run 15's base and 341.4 ps on its
  ECO revision, inside the limit of 350 ps and up to 1.4 ps over the aim of
  340 ps; the latest register was not traced (Run 15 record).
- Sign-off's `rtl` check proves the registers of the event builder's deviation
  line, the rescale's level line and the two word-3 write data buses only
  through its random runs (`[[retimed]]`); a fault inverted into one of them
  is seen, but not named (Budgerigar-SEG verification, Known weaknesses).
- Hold at FF is +0.2 ps on both revisions of run 15, on a scan hop between two
  spare flops (`spare_c033` to `spare_c034`), which the routed repair leaves
  alone at that margin (Run 15 record).
- No simulation has a first synchroniser stage that resolves a reset's fall
  late; that case rests on reasoning (Budgerigar-SEG verification, Known
  weaknesses).
- One metal-only fix has been rehearsed, a spare buffer on a scan path of
  run 11's base, and neither of the specification's recipes for a spare gate or an
  enabled register has been built or simulated (Budgerigar-SEG verification,
  Known weaknesses).
- The Liberty views are given for an ideal transition at the input pins; flat
  timing with the parent's own driver is the reference where that matters
  (integration notes, Hand-off views).
- The bound on how soon `in_ready` rises is checked only in the backpressure
  run (Budgerigar-SEG verification, Known weaknesses).
- Three surviving mutants are argued to change nothing at the ports, by
  patched copies run outside the repository, not by proof (Budgerigar-SEG
  verification, Sign-off's checks of the bench).
- The ECO and fix stages' detailed router judges the kept wires of the clock
  nets by the LEF's spacing with their non-default rules set aside, and the
  saved clock wires are put back after it (ECO run 02 and Run 11 records).
- `route_buffer` has never ended with a change. It found no miss in runs 10 to
  13 and 15, and in run 14 its incremental route of two hold buffers was
  stopped after 56 minutes (Run 14 record). The same incremental route has
  ended only in the ECO stage and the fix rehearsal.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file, macros and special cells behind `seg_ram_*`, `seg_clock_gate`, `seg_sync` |
| `model/` | reference model, case generator and its unit tests |
| `tests/cases/` | the model's generated cases (do not edit; run `python3 model/gen_cases.py`) |
| `eco/` | release 1.2's function change (`STATUS`, `ID` 0x5E15) as a patch on release 1.1's RTL, model and bench; runs at commit a3a1ef1 |
| `tb/` | testbench, four-state check, scan shift simulation, own model of `fakeregfile_64x64` |
| `constraints/` | SDC for the `func` and `shift` modes, and the ECO's functional SDC |
| `flow/` | ORFS synthesis settings, the project's Tcl stages and its own checks of the layout |
| `signoff/` | sign-off configurations and the locked limits |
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
and scan check, and `signoff run --early` on the placed database. It took
32 minutes on a clean clone of commit 70d31c0 on a machine of 15 cores at
2.0 GHz, over the aim of 20 minutes.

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

The ECO stage's router (about 28 GB) thus never runs beside a sign-off run,
and the two sign-off runs never run side by side. Each revision's hand-off
views are written before its sign-off run, which compares them with the
committed ones. The project's own checks cover the targets that the command
does not measure: the clock report (insertion delay, port register skew and
clock-tree slew at each corner and mode; it fails on any register clock pin
without a clock arrival, and `clock-report-test` shows it failing on release
1.0's shift constraints), `flow-clocks` (every register is clocked under the
constraints as the flow's stages read them, and a held scan enable stops
them), the scan shift simulation through every chain of the final netlist,
the spare check (clusters, mix, ties, unused outputs, spare flop outputs on
scan inputs alone, keep flags, leaf clocks, chains and the largest distance to
a cluster with no cell in use, with `spares-test`, in which a removed cluster
fails, `spares-used-test`, in which two clusters taken into use fail on the
distance, and `spares-stages` on every saved stage on the base), the floorplan
and scan check against each revision's pin sides (with `floorplan-test`, in
which the ECO layout fails against the base's), the scan
enable's connections (with a test that breaks them, on the base) and the SLVT
share; on the base also the four-state check and `rtl-hold-test`, in which
sign-off's `rtl` check, with the scan inputs held and the delay lines
listed, must fail on three faulted copies of the final layout. `RECORD=--record` writes each
run's figures to `runs/signoff.csv`, and `RELEASE=--release` applies the
release bars. The ECO branches' output goes to
`build/seg/logs/signoff_eco_layout.log` and `signoff_eco_checks.log` and is
printed after each phase. Every step that runs appends its wall time and the
peak resident memory of its process tree to `build/seg/reports/memory.tsv`
(`flow/peak_memory.py`, sampled once a second), and `make signoff` prints the
table at the end.

A clean `make signoff` from a fresh clone took 3 h 14 min in run 13, on a
machine of 15 cores with 48 GB, and its sign-off phases held at most 31.1 GB.
Each run record lists the wall time and memory of its steps. The memory
figures are samples taken once a second of the resident sizes summed over a
step's processes: a peak shorter than a second can be missed, and pages that
processes share are counted once for each. Each stage runs in the background
of its recipe so that it can be watched; whether an interrupt of make stops a
running stage was not tried.

`make fix FIX=flow/fixes/NAME.tcl` makes a metal-only fix of the base's final
layout from its spare cells (`flow/metal_fix.tcl`: no cell added, removed,
resized or moved, only the changed nets routed, every clock wire held), and
`make fix-test` shows the stage stopping on five bad fixes (integration notes,
Spare cells and metal-only fixes). Neither is part of `make signoff`, and
neither has run on a layout of release 1.1.1. The one fix in `flow/fixes/`,
`make signoff-fix` and the `fix-*` targets of release 1.2 were made for
release 1.1's layout and run at commit a3a1ef1.

`make views` writes the hand-off views of each revision into
`build/seg/views/REVISION` (LEF, netlist, SPEF per corner, Liberty for max and
min analysis at SS and FF, SDC of both modes) and checks the Liberty models
against flat timing; the LEF and Liberty files are also committed in
`views/REVISION`, and sign-off compares them with the ones just built.
`make supply-model` writes sign-off's bump array (`signoff/seg_supply.toml`)
from the power grid, and CI fails when the committed file differs. Each stage saves
`build/seg/STAGE.odb` and reruns only when the content of its inputs changes.
