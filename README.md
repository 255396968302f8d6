# Budgerigar-SEG

Budgerigar-SEG is the adaptive event segmenter of a nanopore sequencing chip.
One copy serves one sensor die of 4,096 wells. It takes 64-sample bursts from
one well at a time over a 250 MHz link, keeps a context for every well in 14
SRAMs, runs drift correction, two t-test detectors with peak pickers, an event
builder and a rescale loop at one sample per 1.111 ns cycle, and sends one
128-bit record per event. It is one flat level, `seg` (top `seg_top`), on
ASAP7, with about 66,000 cells and 17 SRAM macros. There is no hierarchy, so
the sign-off's own timing is the flat timing.

<img src="runs/images/02-place-cells.png" width="160" alt="placed layout">

**Status: not signed off.** The design is placed, scan-stitched, clocked,
routed and streamed to GDS once (run 03), but the routing is not clean and
sign-off fails on hold, clock slew and insertion delay, IR drop, routing and
LVS. Every open item stands in `signoff/pending` with its figure. The ECO
revision has not been started.

## Targets

| target | specification | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.111 ns, setup slack >= 0 | +34.3 ps routed (+64.2 placed) | run 03 |
| hold at FF | >= 0 | -9.6 ps routed, 17 SRAM pins | run 03 |
| throughput | <= 68 cycles a burst | 68 | bench, commit 2d78ecd |
| cells | about 50,000, corrected to 66,000 (limit 100,000) | 66,036 | run 02 |
| macros | 17 | 17 | run 02 |
| starting utilisation | 52% | 52.0% (53.3% placed) | run 02 |
| outline | about twice as tall as wide | 237.2 x 474.7 um core | run 02 |
| SLVT share | <= 35% of cells | 5.8% routed | run 03 |
| clock insertion delay | <= 350 ps, both clocks | clk 363.6 ps, link_clk 85 ps at SS | run 03 |
| static IR drop | <= 2% per rail | VDD 5.09%, VSS 8.97% | run 03 |
| scan shift mode | all paths met | setup -3.58 ns on rst_n (SDC since fixed, not re-timed) | run 03 |
| routing and LVS | clean | 1,985 router violations, 69 shorts | run 03 |
| ECO event link budgets | 555 ps | not started | |

Figures of runs are recorded in `runs/`, each with the commit it ran on.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification, design review |
| `rtl/` | SystemVerilog, one module per file, macros and special cells behind `seg_ram_*`, `seg_clock_gate`, `seg_sync` |
| `model/` | reference model, case generator and its unit tests |
| `tests/cases/` | the model's generated cases (do not edit; run `python3 model/gen_cases.py`) |
| `tb/` | testbench, four-state check, own model of `fakeregfile_64x64` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Tools

Required: the machine's `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make. `pytest` comes from PyPI.
Only the ASAP7 kit is used.

## Test command

    make ci

This is what `.ci/run` calls after installing its packages. It runs the model's
unit tests, `signoff run signoff/seg.toml --only lock,design,bench,mutants`,
the four-state check, the flow through global placement with the floorplan
and scan check, and `signoff run --early` on the placed database. It takes
about 20 minutes. `make place` runs the flow to detailed placement, `make final` on to the
GDS, and `make signoff` through every check and the project's own scripts
(scan shift simulation, clock report, four-state check). Each stage
saves `build/seg/STAGE.odb` and reruns only when the content of its inputs
changes.
