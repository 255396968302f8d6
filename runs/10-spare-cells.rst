Run 10: spare cells in the base, both revisions re-closed (release 1.1 candidate)
==================================================================================

One ``make signoff RECORD=--record`` from a fresh clone of commit 55e514e into
an empty build folder, on this machine (15 cores, 48 GB), from 14:06:17 to
17:01:07 UTC on 26 December 2026 (2 h 55 min of wall time). Nothing paused, resumed
or restarted any of its steps. Other work shared the machine: an experiment
on a copy of run 09's ECO stage (four cores, up to 24 GB) ran until 14:27,
when it was stopped so that this run's detailed route (25.7 GB) would not meet
it; two router DRC queries on run 09's layout (14.5 GB each) ran from 14:34 to
14:38, beside the detailed route; and light sessions (under 4 GB each: the
clock report and images read from this run's databases, a rehearsal of the
route repair stage on run 09's routed database, and a sign-off run of the
``rtl`` check alone, below) ran beside it later. That changes when a step ends
and nothing that it computes.

The run did not end clean: ``make signoff`` ended with status 1. Sign-off's
``rtl`` check failed on both revisions (Verdicts), and the base's own checks
stopped in the scan enable check's failing test (Own checks). So this run is
not a release, and release 1.0.1 remains the signed-off release.

.. image:: images/10-placed-spares.png
   :width: 200
   :alt: base revision, placed layout of run 10, spare cells highlighted

.. image:: images/10-routed-all.png
   :width: 200
   :alt: base revision, routed layout of run 10

The placed layout of run 10 with the 148 spare clusters highlighted in green
(first), and the routed base layout with its power grid (second), written by
``flow/images.tcl`` from this run's ``place.odb`` and ``final.odb``.

What changed from release 1.0.1
-------------------------------

* Spare cells (Budgerigar-SEG specification, Spare cells). A stage after
  global placement (``flow/spares.tcl``) puts one cluster of 18 LVT cells in
  each 25 um square with a free place: two SDFHx1, one TIELOx1, two INVx2, two
  BUFx2, two NAND2x1, two NOR2x1, one AND2x2, one AOI21x1, one OAI21x1, one
  XOR2x1, one XNOR2x1 and two AO22x1, inputs tied low, outputs open, placed
  FIRM, clear of macro halos, fixed cells, the clock lines and the cells of
  the worst placed paths. Gates, tie cells and tie nets are dont_touch; the
  flops take the clock of the nearest register and join that domain's chain.
* The spare check (``make spares``, ``spares-test``, ``spares-stages``) on
  each final layout and on every saved stage (Budgerigar-SEG verification,
  Spare cells).
* Clock tree: a tap with more than 150 free registers gets one tap buffer for
  each group of about 150, and each spine buffer drives the next one and a span
  buffer, which drives the taps of its 120 um, so that the long spine wire
  carries one load at its far end (Clock tree below).
* Repair: setup margin 20 ps (was 5) in the tree and global route stages, and
  threshold-voltage swaps for setup below 12 ps in the routed repair stage,
  which leaves spare cells out.
* Views: the committed views and their ``[[rebuilt]]`` entries were taken out
  of this commit, since the layout changed; this run's views are committed
  after it.

How it ran
----------

Wall time and peak resident memory of each step's process tree, sampled once
a second (``build/seg/reports/memory.tsv``). Steps of one phase ran side by
side.

========================  ========  ========  ============================================
step                      wall      peak      note
========================  ========  ========  ============================================
synthesis                 152 s     0.8 GB    netlist equal to run 09's byte for byte
floorplan to power grid   177 s     2.8 GB
global placement          401 s     1.7 GB
spare cells               30 s      0.9 GB    148 clusters
placement, stitch, tree   207 s     1.9 GB    65 tap buffers, 112 balance buffers
global route              276 s     2.7 GB    0 overflow
detailed route            4,028 s   25.7 GB   0 violations
repair, buffering, fill   166 s     2.1 GB    no swap needed; route_buffer found no miss
stream                    12 s      0.8 GB
**phase 1**               2,140 s             about; the ECO stage's branch decided it
ECO stage                 2,109 s   27.9 GB   140 cells changed, 268 nets rerouted
ECO finish and stream     28 s      1.3 GB
base views                530 s     1.5 GB    beside the ECO stage
base own checks           880 s     1.7 GB    scan shift 483 s, clock report 237 s
**phase 2**               1,818 s             the base's sign-off decided its length
sign-off, base            1,818 s   25.2 GB   seven cores
ECO views                 572 s     1.5 GB    beside the base's sign-off
ECO own checks            850 s     1.7 GB    about; scan shift 466 s, clock report 258 s
**phase 3**               1,066 s
sign-off, ECO             1,066 s   30.2 GB   fourteen cores, alone
**whole run**             10,490 s  30.2 GB   14:06:17 to 17:01:07
========================  ========  ========  ============================================

The detailed route took 25.7 GB (22.9 GB in run 09) and the ECO stage 27.9 GB
(25.1 GB): the spare cells add 2,664 cells and the tree 23 more tap buffers.
The ECO sign-off on fourteen cores read 30.2 GB at its peak (28.6 GB in run
09), and the watcher of the whole sign-off recipe (5,029 s) read the same.
Other work beside the run, listed above, is not in these figures.

Verdicts
--------

Base revision, ``signoff run signoff/seg.toml -j 7 --record`` (phase 2)::

    SIGNOFF FAIL seg (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO revision, ``signoff run signoff/seg_eco.toml -j 14 --record`` (phase 3)::

    SIGNOFF FAIL seg_eco (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

``rtl`` compares the final netlist with the RTL register by register. On the
base it read 4 of 6 items: 705 of 16,150 registers' next states and 48 of
1,169 macro inputs (write data of the context SRAMs) differ from the RTL, 107
registers of the RTL and 294 of the netlist have no partner (none of them a
spare), and 9 are undecided. Release 1.0.1's layout passed it with 15,517 of
15,517 registers. Two readings show that the spare registers, not the logic,
make it fail:

* ``equiv``, which compares the final netlist with the synthesis netlist in
  the same way, passed 6 of 6 on both revisions; the synthesis netlist equals
  run 09's byte for byte, and every register of the final netlist but the 296
  spares has the name and the function it had in run 09.
* ``signoff run --only rtl`` on a copy of this run's final layout with the
  2,664 spare cells removed (each spare flop's scan input joined to the next
  flop's, so the chains stay whole) passed 6 of 6 in 200 s.
* The same on a copy that keeps every spare cell but takes the 296 spare flops
  off the chains (the next flop's scan input joined past each of them, the
  spare's own scan input tied low and its QN left open) passed 6 of 6 in
  208 s. So it is the spare flops' place on the chains, their QN driving a
  functional register's scan input, that the check does not serve, although
  it compares with ``scan_en = 0``.

Sign-off's closing notes say that spare cells need no entry, and its ``rtl``
check has no setting for registers that the RTL lacks and that feed only scan
inputs. Spare flops left off the chains would pass it, but a metal-only fix
would then have to stitch every spare flop that it uses into a chain, which
the specification's plan avoids; that choice is left to the specification's
next review. The item is listed in ``signoff/pending`` with a reason that starts
with ``tool:``. What stands in is the project's spare check, which shows that
the spare cells cannot reach the function: every input tied low, every gate
output open, and every spare flop's QN driving only scan inputs, which
``scan_en = 0`` deselects in functional mode; with ``equiv`` passing on the
rest.

Every other item passed on both revisions, ``equiv``, ``lvs``, ``drc``,
``routing``, ``crossings``, ``gatesim`` and ``slack`` among them. On the ECO
revision ``frozen`` passed against this run's base (ports, logic, clock
tree, outline, pins and pin order; 0 changes beyond the 130 listed pins),
and the goal ``eco_cells_pct`` read 0.189% (limit 3%), with 8 cells added, 2
resized and 130 moved (sign-off counts 625 nets rerouted; the ECO stage
routed 268, and sign-off also counts nets whose wiring the router touched).
No spare cell is among the changed cells: the ECO stage repairs only the
event link's paths, and the spares stay where the base put them (the spare
check on the ECO layout). ``rebuilt`` was not applicable, since the commit
held no views; this run's views are committed after it, and
``signoff run --only rebuilt`` on this run's build passed 5 of 5 items on each
revision against them. ``record`` wrote this run's figures to
``runs/signoff.csv``; the release bars were not run, since neither revision
passed.

Own checks
----------

On the base, every own check passed but the scan enable check, which did not
run: its failing test (``tests/scan_enable_bad.py``) stopped with ODB-0373
before it, because the first scan flop that it picked was a spare whose D is
on the cluster's dont_touch tie net, and the database refuses to connect
another pin to such a net. The test now picks functional flops (commit
e43a0d3); run by hand on this run's final layout it passed its eight cases,
and the check passed (15,056 scan flops and 34 clock gates on ``scan_en``
alone, ``scan_out[7]`` from a spare flop). That is a rerun outside
``make signoff``, not part of this run.

The other own checks passed on the base: the clock report at SS and FF in
both modes (15,073 of 15,073 register clock pins with an arrival) and its
failing run on release 1.0's shift constraints, the spare check and its
failing run (cluster ``spare_c010`` removed) and the stage trace,
``flow-clocks`` and its failing run, the scan shift simulation through every
chain (15,056 scan flops, all on the chains), the four-state check, the
floorplan and scan check (16,065 checks, 0 failed) and the SLVT share (7.8%).
On the ECO revision every own check passed: its views, clock report, spare
check and failing run, ``flow-clocks``, scan shift, floorplan check against
its own pin sides and ``floorplan-test`` (130 failures, all on ``ev_``
ports), SLVT share (7.8%) and scan enable.

Spare cells
-----------

148 clusters, 2,664 cells: 296 SDFHx1, 148 TIELOx1, 296 each of INVx2, BUFx2,
NAND2x1, NOR2x1 and AO22x1, and 148 each of AND2x2, AOI21x1, OAI21x1, XOR2x1
and XNOR2x1, all LVT. Their area is 343.1 um2, 2.92% of the final layout's
11,733 um2 of standard cells (3.22% at insertion). The largest distance from a
row point to the middle of a complete cluster is 27.0 um, at (23.49, 77.08) um
to ``spare_c026``, against 30 um. 133 clusters have ``clk`` flops and 15, in
the link domain, ``link_clk`` flops (266 and 30 flops). The chains grew from
207 and 7 x 2,079 flops to 237 and 7 x 2,117. ``spares-stages`` found the same
2,664 cells, masters, keep flags, FIRM status and places (checksum 54790d9c)
in every saved database from the spares stage to the final layout, and on the
ECO revision's final layout ``make spares`` passed as well.

The worst hold path at FF in both modes now runs between two spare flops of
neighbouring clusters on one chain (``spare_c132_sdfhx1_0`` to
``spare_c130_sdfhx1_1``, +0.7 ps in functional mode), and the routed repair
stage, which leaves spare cells out of its swaps, had nothing else on that path
to slow.

Clock tree
----------

In run 09 the two taps of the egress corner held 741 registers under three
levels of the builder's buffers, at the end of the east channel's north
spine, where the 120 um from the first to the second spine buffer took 76 ps
with the taps hung on it; the latest register there set the insertion delay
(349.6 ps). This run's tree splits every tap of more than 150 free registers
(65 tap buffers, 42 in run 09) and feeds the taps of each spine span from a
span buffer, so that the spine wire carries one load; the latest tap then
needed 112 balance buffers to bring the others within 40 ps (152 in run 09).
Estimated at the tree stage, the latest register arrival fell from 392.8 to
382.8 ps. A trial of the tree stage that also split clock-gate copies over 150
registers (96 copies) read 389.5 ps, since the copies load the span nets, and
was not kept.

The project's clock report, SS and FF, functional mode (min / mean / max over
register and SRAM clock pins; port register skew is the spread over the
registers that meet a port):

===========================  ===========================  ===========================
figure                       base                         ECO
===========================  ===========================  ===========================
clk at SS, run 09            266.0 / 309.4 / 349.6 ps     266.1 / 309.6 / 349.8 ps
clk at SS, run 10            266.6 / 307.6 / 340.9 ps     266.8 / 307.8 / 341.1 ps
clk at FF, run 09            187.7 / 215.7 / 260.7 ps     187.8 / 215.9 / 261.2 ps
clk at FF, run 10            187.2 / 213.9 / 244.9 ps     187.4 / 214.1 / 245.6 ps
clk port register skew, SS   27.4 ps (run 09), 32.3 ps    29.8 ps (run 09), 33.1 ps
link_clk max, SS / FF        191.4 / 129.6 ps (run 09),   191.4 / 129.6 ps (run 09),
                             195.2 / 129.6 ps             195.3 / 129.6 ps
sign-off clock skew, SS      54.5 ps                      54.6 ps
===========================  ===========================  ===========================

The aim of at most 340 ps at SS is missed by 0.9 ps on the base and 1.1 ps
on the ECO revision. What limits it now is the activity gate's copy in the
east channel of the north tier: it gates 412 registers, and its ICGx1 output
(255.4 ps) feeds three levels of the builder's buffers to 340.9 ps. The
egress taps, which set run 09's figure, now come at 333.5 ps, and the next
groups lie between 328 and 333 ps, so no single branch holds much more. The
sign-off limit of 350 ps holds on both revisions at SS and FF.

Margins, before and after
-------------------------

Run 09 (release 1.0.1) against run 10, sign-off's figures at 5% OCV on
extracted parasitics, insertion from the project's clock report:

===========================  ===========================  ===========================
figure                       base, run 09 / run 10        ECO, run 09 / run 10
===========================  ===========================  ===========================
setup, func SS               +1.5 / +22.7 ps              +1.5 / +22.7 ps
setup, func TT / FF          +275.2 / +422.0,             +242.1 / +297.2,
                             +288.8 / +427.7 ps           +222.1 / +282.4 ps
hold, func FF                +4.0 / +0.7 ps               +4.0 / +0.7 ps
hold, func SS / TT           +20.5 / +13.4,               +20.5 / +13.4,
                             +18.5 / +12.1 ps             +18.5 / +12.1 ps
setup, shift SS / TT / FF    +480.6 / +622.9 / +699.7,    +480.4 / +622.9 / +701.6,
                             +487.7 / +628.2 / +706.9 ps  +486.4 / +628.7 / +706.8 ps
hold, shift FF               +4.0 / +1.0 ps               +4.0 / +1.1 ps
event link output setup, SS  +416.1 / +412.3 ps           +236.1 / +235.5 ps
clk insertion, SS (max)      349.6 / 340.9 ps             349.8 / 341.1 ps
IR drop VDD                  1.85 / 1.73 %                1.85 / 1.73 %
power (TT, workload)         114.0 / 116.2 mW             114.0 / 116.2 mW
cell area                    11,327 / 11,733 um2          11,328 / 11,734 um2
placed cells                 73,918 / 76,758              73,926 / 76,766
timed endpoints              61,298 / 61,890              61,298 / 61,890
router violations, DRC       0, 0 / 0, 0                  0, 0 / 0, 0
===========================  ===========================  ===========================

Setup at SS met the aim of +10 ps with +22.7 ps on both revisions: the tree
and global route stages now repair setup with a 20 ps margin, and the global
route read +24.6 ps (+10.7 ps in run 09), so that the routed layout kept
+22.7 ps and the routed repair stage had no path under its 12 ps target. The
worst setup path is the same as in run 09 (``u_peak.boundary_dist[1]`` through
its fan-out tree to ``u_event.record_total[20]``). Hold at FF fell from +4.0 to
+0.7 ps, on the spare-to-spare scan hop named above, which holds the limit but
leaves no margin there; the worst functional hold between block registers at
FF was not read separately in this run.

The clock wiring in the ECO stage
---------------------------------

Run 09's ECO revision moved the ``clk`` insertion delay at SS from 349.6 to
349.8 ps with a frozen tree, and run 10's from 340.9 to 341.1 ps. Traced on
run 09's pair (DEF of every clock net, sign-off's SPEF of both revisions, and
each sink's arrival at SS):

* No clock wire moved and no clock load changed. Of 1,320 clock nets, 994
  were byte-identical; the other 326, every one with a non-default rule (the
  port buffer's net, trunk, heads, band, spines, taps, balance buffers and the
  clock gates' outputs), had the same segments, vias and lengths on every
  layer and differed only in the TAPER flag of their segments. The ECO's
  incremental route takes those rules off while the router runs, and the
  router writes the wires back without them. The extractor reads such
  segments apart: every ``clk`` sink moved by +0.01 to +0.15 ps, the latest by
  +0.11 ps.
* The rerouted event link nets run east across the north-east spine and its
  taps and couple to them: ``clock_spine2_north3_net`` went from 8.39 to
  10.79 fF, mostly from two of the event link's port buffer nets, and 673
  sinks, mostly the egress registers, moved by +0.7 to +4.5 ps. The latest
  sink moved by +0.03 ps from this.

Since commit 1d30d76 the incremental route copies every clock net's
wire before the router runs and, after it, compares each clock net's DEF
text with the TAPER flags left out: where the geometry is the same it puts
the saved wire back, and a clock net whose wire the router moved stops the
stage (seen to stop on a clock wire changed on purpose in a test session).
This is not in run 10's sign-off. The ECO stage was run again with it on a
copy of run 10's build (2,335 s, 28.0 GB, 0 router violations, the same 140
changed cells and event link slacks within 0.02 ps): all 1,453 clock nets of
its ``eco_final.def`` are byte-identical to the base's, against 1,099 in run
10's ECO revision, and the clock report reads ``clk`` 266.6 / 307.7 /
340.9 ps at SS and 187.2 / 214.0 / 245.3 ps at FF, with a port register skew
of 33.1 ps at SS; the base reads 266.6 / 307.6 / 340.9 and 187.2 / 213.9 /
244.9 ps. What remains is the coupling to the rerouted nets (+0.1 ps on the
mean at SS, +0.4 ps on the latest at FF), which holding the wires cannot
remove. Sign-off was not run on this ECO layout, and its spare check passed.

Insertion and skew of both revisions side by side, SS, functional mode
(min / mean / max, port register skew):

=====================================  ==============================  ========
layout                                 clk insertion                   skew
=====================================  ==============================  ========
base, run 09                           266.0 / 309.4 / 349.6 ps        27.4 ps
ECO, run 09                            266.1 / 309.6 / 349.8 ps        29.8 ps
base, run 10                           266.6 / 307.6 / 340.9 ps        32.3 ps
ECO, run 10                            266.8 / 307.8 / 341.1 ps        33.1 ps
ECO on run 10's base, wires put back   266.6 / 307.7 / 340.9 ps        33.1 ps
=====================================  ==============================  ========

