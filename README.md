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

<img src="runs/images/11-readme.png" width="160" alt="base revision, routed layout of run 11, signal wires">
<img src="runs/images/11-eco-readme.png" width="160" alt="ECO revision, routed layout of run 11, signal wires">

Base revision (left) and ECO revision (right) of run 11: signal wiring of the
routed layouts; the ECO's event link pins stand at the top of the east edge.

**Status: release 1.1 is the signed-off release.** Release 1.1 is the design
of commit f8a442f with run 12's records (tag `release-1.1`): one clean,
unattended `make signoff RECORD=--record` of that commit from an empty build
folder gave `SIGNOFF PASS seg` and `SIGNOFF PASS seg_eco`, every own check of
both revisions passed, and `signoff run --release` passed on both (Run 12
record). Its layouts are byte-identical to run 11's, which were built from
commit c9dbd02; f8a442f adds only the sign-off settings, checks and tests
named below. Release 1.0.1 (design of commit 10aec7a, tag `release-1.0.1`,
run 09) was the signed-off release before it and still builds from that
commit. Tags are local names for these commits; the commits are what the
records cite. Commits after f8a442f add records, documents and the work on
release 1.2 below; of what `make signoff` runs they change only the spare
check, which now measures the distance over clusters with no cell in use (the
same figures on both unused layouts) and gains `spares-used-test`.

**Release 1.2 is in progress and not signed off.** It adds a `STATUS`
register at 0x06 (a sticky `BAD_ADDRESS` flag, write one to clear) and
changes `ID` to 0x5E15, to be made in metal from the spare cells on both
revisions (interface, Release 1.2: STATUS and ID). The function change is a
patch in `eco/` that `make fix-source` applies to a copy of the frozen RTL,
model and bench; its bench and model tests pass, and its new case fails on
release 1.1's RTL as it must (`make fix-bench`, `make fix-case-frozen-rtl`).
The fix plan (Release 1.2 metal fix plan) takes 17 spare gates and one spare
flop from clusters `spare_c086` and `spare_c097`, and its design review
(design review, Release 1.2 metal fix) left nine rows open. No fixed layout
has been made yet.

What release 1.1 changes from 1.0.1, and why (Run 10, 11 and 12 records):

- Once the base layers are ordered, every fix is made in metal, and a base
  without spare cells can take none. 148 clusters of 18 LVT cells (two scan
  flops, a tie cell and 15 gates) stand on a 25 um grid, so that every
  standard-cell row point lies within 27.0 um of a cluster (limit 30 um). The
  spare flops are clocked from a leaf and on a chain from the start, so a fix
  rewires only D and QN (Budgerigar-SEG specification, Spare cells;
  integration notes, Spare cells and metal-only fixes). `make spares` checks
  them on each final layout and `spares-stages` on every saved stage.
- Sign-off's RTL-to-netlist check holds every scan master's SI at 0 with
  `scan_en`. In functional mode no scan input reaches a register's next
  state, so this changes no functional comparison, and it takes the spare
  flops on the chains out of the functional registers' fan-in, which the
  check could not partner before (705 of 16,150 registers read as differing
  in runs 10 and 11). `make rtl-hold-test` shows the check still failing
  with the holds in on a faulted copy: a functional register's scan enable
  tied high, and a spare flop's QN on a functional register's D
  (Budgerigar-SEG verification, RTL against the final netlist).
- The margins were too thin for a metal fix. Setup at SS went from +1.5 to
  +22.7 ps on both revisions (aim +10 ps): the tree and global route stages
  repair setup with a 20 ps margin. `clk` insertion delay at SS went from
  349.6 to 340.9 ps on both revisions, against an aim of 340 ps and the limit
  of 350 ps: large taps are split and each spine span feeds its taps through
  a span buffer. The aim is missed by 0.9 ps, and what limits it now is one
  clock-gate copy of 412 registers under three levels of buffers.
- Hold at FF fell from +4.0 to +0.7 ps, on a scan hop between two spare flops.
  A metal-only fix of that path was rehearsed with the fix stage (below).
- The ECO stage puts the saved clock wires back after its route and stops if
  the router moved one, so every one of the 1,453 clock nets' wiring in the
  ECO revision equals the base's, and the ECO's insertion is the base's
  340.9 ps at SS; the coupling of the rerouted nets remains (+0.4 ps on the
  latest sink at FF).

**RTL freeze.** The RTL is frozen at commit 2435806: `rtl/` and `design.json`
have not changed since, and runs 04 to 12 use it. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage.

## Targets

Figures of both revisions are run 12's, of the signed-off release 1.1
(commit f8a442f; its layouts and sign-off figures equal run 11's and, on the
base, run 10's); run 09's, of release 1.0.1, follow each in brackets where
they differ. Sign-off's figures are at 5% OCV on extracted
parasitics; insertion delays come from the project's clock report.

| target | specification | base revision | ECO revision |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, release bars passed | PASS, release bars passed |
| core clock, SS 0.63 V 100 C | 1.111 ns, setup slack >= 0 | +22.7 ps (+1.5); TT +288.8, FF +427.7 | +22.7 ps (+1.5); TT +222.1, FF +280.6 |
| hold at FF | >= 0 | +0.7 ps (+4.0); SS +18.5, TT +12.1 | +0.7 ps (+4.0); SS +18.5, TT +12.1 |
| scan shift at 100 MHz | setup and hold >= 0, every register | 15,073 of 15,073 register clock pins timed; setup +487.7 / +628.2 / +706.9 ps, hold +18.5 / +12.1 / +1.0 ps at SS / TT / FF | 15,073 of 15,073 timed; setup +486.9 / +628.8 / +705.1 ps, hold +18.5 / +12.1 / +1.0 ps |
| event link budgets | base 444 ps, ECO 555 ps | output setup +412.3 ps at SS (+416.1) | output setup +235.1 ps at SS (+236.1); the ECO stage's own: setup +117.7 / +294.3 ps, hold +147.9 / +57.8 ps at SS / FF |
| ECO change | at most 3% of the base's cells | -- | 140 cells (8 added, 2 resized, 130 moved), 0.189% by sign-off; no spare cell among them; 268 nets rerouted by the ECO stage (sign-off counts 271), every clock net's wiring as in the base |
| spare cells | clusters within 30 um of every row point (Spare cells) | 148 clusters, 2,664 cells, 343.1 um2 (2.92% of cell area); largest distance 27.0 um | the base's, unchanged and unused |
| throughput | <= 68 cycles a burst | 68 | 68 |
| cells | about 50,000, corrected to 66,000 (limit 100,000) | 66,019 synthesised, 76,758 placed (73,918) | 76,766 placed (73,926) |
| macros | 17 | 17 | 17 |
| starting utilisation | 52% | 52.0% (54.6% with the tree, repair and spares) | 54.6% |
| outline | about twice as tall as wide, die area <= 116,000 um2 | 237.2 x 474.7 um core, 115,668 um2 die | the base's |
| SLVT share | <= 35% of cells | 7.8% (LVT 28.2%, RVT 64.0%) | 7.8% (LVT 28.2%, RVT 63.9%) |
| clock insertion delay | <= 350 ps, both clocks, SS and FF (330 planned, 340 aimed) | clk 340.9 ps at SS (349.6; mean 307.6), 244.9 ps at FF; link_clk 195.2 / 129.6 ps | clk 340.9 ps at SS (349.8; mean 307.7), 245.3 ps at FF; link_clk 195.2 / 129.6 ps |
| static IR drop | <= 2% per rail | VDD 1.73%, VSS 0.95% (1.85%, 1.07%) | VDD 1.73%, VSS 0.95% |
| routing | clean | 0 router violations | 0 router violations |
| LVS (trace of the GDS) | clean | passed | passed |
| DRC (kit deck) | no class beyond a stock block's | none, on the windows that sign-off samples | none |

Each run's record in `runs/` names its commit.

## Known weaknesses

- Spare clusters stand by a grid over every row point, not by the logic, so
  the channels between the SRAM columns and the margins carry as many as the
  middle band. At the specification's 30 um every cluster has logic in reach
  (0 of 148 without a functional cell within 30 um in run 12), but 21 have
  their nearest functional cell 10 to 30 um away, mostly along the east edge
  and in the south and north margins. The next base should judge its
  clusters from every functional cell (Budgerigar-SEG specification, Spare
  cells).
- 57 of the 148 clusters are each the only cluster within 30 um of some row
  points, so a fix that uses any cell of one of them fails the spare check on
  the distance, which counts only clusters with no cell in use; no rule yet
  says what a fixed layout may do there (Budgerigar-SEG verification, Known
  weaknesses).
- Sign-off's `rtl` check holds every scan master's SI at 0, so a fault that
  acts only through a scan input in functional mode is outside it; the scan
  shift simulation covers the chains (Budgerigar-SEG verification, RTL against
  the final netlist).
- `clk` insertion delay at SS is 340.9 ps against the aim of 340 ps (limit
  350 ps), set by one clock-gate copy of 412 registers (Run 11 and Run 12
  records).
- Hold at FF is +0.7 ps on both revisions, on a scan hop between two spare
  flops, which the routed repair leaves alone; the rehearsed fix widens it on
  its own revision only (Run 11 and Run 12 records).
- One metal-only fix has been rehearsed, a spare buffer on a scan path; the
  functional fix of release 1.2 is planned and reviewed but not made, and
  neither of the specification's recipes for a spare gate or an enabled
  register has been built or simulated (Budgerigar-SEG verification, Known
  weaknesses). `signoff/seg_fix.toml` now judges release 1.2's patched
  function, so the rehearsed fix no longer matches it.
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
- The incremental route that `route_buffer` would use has run only in the
  ECO stage and the fix rehearsal; `route_buffer` itself found no miss in
  runs 10 to 12.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file, macros and special cells behind `seg_ram_*`, `seg_clock_gate`, `seg_sync` |
| `model/` | reference model, case generator and its unit tests |
| `tests/cases/` | the model's generated cases (do not edit; run `python3 model/gen_cases.py`) |
| `eco/` | release 1.2's function change (`STATUS`, `ID` 0x5E15) as a patch on the frozen RTL, model and bench, applied to a copy by `make fix-source` |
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
the four-state check, release 1.2's patched model tests and bench and its new
case on release 1.1's RTL (`fix-test-model`, `fix-bench`,
`fix-case-frozen-rtl`, 38 s together from an empty copy), the flow through
global placement with the floorplan and scan check, and `signoff run --early`
on the placed database. It takes about 20 minutes.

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
the spare check (clusters, mix, ties, unused outputs, spare flop outputs on
scan inputs alone, keep flags, leaf clocks, chains and the largest distance to
a cluster with no cell in use, with `spares-test`, in which a removed cluster
fails, `spares-used-test`, in which two clusters taken into use fail on the
distance, and `spares-stages` on every saved stage on the base), the floorplan
and scan check against each revision's pin sides (with `floorplan-test`, in
which the ECO layout fails against the base's), the scan
enable's connections (with a test that breaks them, on the base) and the SLVT
share; on the base also the four-state check and `rtl-hold-test`, in which
sign-off's `rtl` check, with the scan inputs held, must fail on two faulted
copies of the final layout. `RECORD=--record` writes each
run's figures to `runs/signoff.csv`, and `RELEASE=--release` applies the
release bars. The ECO branches' output goes to
`build/seg/logs/signoff_eco_layout.log` and `signoff_eco_checks.log` and is
printed after each phase. Every step that runs appends its wall time and the
peak resident memory of its process tree to `build/seg/reports/memory.tsv`
(`flow/peak_memory.py`, sampled once a second), and `make signoff` prints the
table at the end.

In run 12, from a clean checkout on this machine with other work beside it,
the base took 104 minutes to its GDS (detailed route 78 minutes, 25.2 GB),
and the three sign-off phases 94 minutes: the ECO stage 39 minutes (28.1 GB)
beside the base's views and own checks (30 minutes, 3.6 GB at most), the
base's sign-off 33 minutes (22.1 GB) beside the ECO's views and own checks
(26 minutes), and the ECO's sign-off 20 minutes on fourteen cores (28.3 GB).
The whole run took 3 h 18 min, and the sign-off recipe's whole process tree
held at most 31.1 GB (Run 12 record, which lists every step). Run 11 took
2 h 44 min with less beside it.
The memory figures are samples taken once a second of the resident sizes
summed over a step's processes: a peak shorter than a second can be missed,
and pages that processes share are counted once for each. Each stage runs in
the background of its recipe so that it can be watched; whether an interrupt
of make stops a running stage was not tried.
`make fix FIX=flow/fixes/NAME.tcl` makes a metal-only fix of the base's
final layout from its spare cells (`flow/metal_fix.tcl`: no cell added,
removed, resized or moved, only the changed nets routed, every clock wire
held), and `make signoff-fix` checks it: the spare check with the used cells
listed, the scan shift simulation and `signoff/seg_fix.toml`, which holds the
base layers frozen. `make fix-test` shows the stage stopping on five bad
fixes. Neither is part of `make signoff` (integration notes, Spare cells and
metal-only fixes). Since release 1.2's patch, `signoff/seg_fix.toml` judges
the patched copy's function (`make fix-source`), so it serves the metal fix of
that change. The rehearsed scan-path fix, which changes no function, no longer
matches it. `make fix-bench` and `make fix-case-frozen-rtl` run the patched
bench and the new case on release 1.1's RTL (Budgerigar-SEG verification,
Release 1.2's function change).
`make views` writes the hand-off views of each
revision into `build/seg/views/REVISION` (LEF, netlist, SPEF per corner,
Liberty for max and min analysis at SS and FF, SDC of both modes) and checks
the Liberty models against flat timing; the LEF and Liberty files are also
committed in `views/REVISION`, and sign-off compares them with the ones just
built. `make supply-model` writes sign-off's bump array
(`signoff/seg_supply.toml`) from the power grid, and CI fails when the
committed file differs. Each stage saves `build/seg/STAGE.odb` and reruns only
when the content of its inputs changes.
