Run 11: release 1.1's design, one clean run, the ECO's clock wiring kept
=========================================================================

One ``make signoff RECORD=--record`` from a fresh clone of commit c9dbd02 into
an empty build folder, on this machine (15 cores, 48 GB), from 18:28:41 to
21:12:33 UTC on 26 December 2026 (2 h 44 min of wall time). Nothing paused,
resumed or restarted any of its steps, and ``make`` ended with status 0.
Other work shared the machine, each process under 4 GB: two sign-off runs
of the ``rtl`` check alone on run 10's layout (18:29 to 18:32), the ECO views
rebuilt on a copy of run 10's build (18:32 to 18:39), the metal-only fix
stage's edits and failing tests on run 10's final layout (18:45 to 18:51),
the old and new routed repair scripts on run 09's and run 10's routed
databases (two sessions of four threads, 19:15 to 19:25), the spare check on
copies of run 10's final layout (19:55 to 20:01), three stages of the base
and the fix stage's failing tests in another build folder (20:02 to 20:08),
and the spare check of commit 6004078 on this run's final layouts (21:03 to
21:05). That changes when a step ends and nothing that
it computes.

Commit c9dbd02 holds run 10's design with two changes (Run 10 record): the
scan enable check's failing test picks functional flops, and the ECO stage
puts every clock net's saved wire back after its route. The base layout came
out byte for byte as run 10's (``final.odb``, ``final.def`` and ``final.v``;
only the GDS's time stamp differs), so its figures are run 10's.

Verdicts: ``SIGNOFF OPEN seg`` (28 passed) and ``SIGNOFF OPEN seg_eco`` (29
passed), each open on ``rtl`` alone, which is listed in ``signoff/pending``
with reasons that start with ``tool:``. Neither is ``SIGNOFF PASS``, so this
run is not a release: release 1.0.1 remains the signed-off release.

.. image:: images/11-placed-spares.png
   :width: 200
   :alt: base revision, placed layout of run 11, spare cells highlighted

.. image:: images/11-routed-all.png
   :width: 200
   :alt: base revision, routed layout of run 11

.. image:: images/11-eco-routed-all.png
   :width: 200
   :alt: ECO revision, routed layout of run 11

The placed base layout with the 148 spare clusters highlighted in green
(first), and the routed layouts of the base (second) and the ECO revision
(third) with the power grid, written by ``flow/images.tcl`` from this run's
``place.odb``, ``final.odb`` and ``eco_final.odb``.

How it ran
----------

Wall time and peak resident memory of each step's process tree, sampled once
a second (``build/seg/reports/memory.tsv``). Steps of one phase ran side by
side.

========================  ========  ========  ============================================
step                      wall      peak      note
========================  ========  ========  ============================================
synthesis                 153 s     0.8 GB    netlist equal to run 10's byte for byte
floorplan to power grid   182 s     2.8 GB    floorplan, macros, pins, scan, power grid
global placement          325 s     1.7 GB
spare cells               25 s      0.9 GB    148 clusters
placement, stitch, tree   175 s     1.9 GB
global route              189 s     2.7 GB    0 overflow
detailed route            3,895 s   25.3 GB   0 violations
repair, buffering, fill   171 s     2.1 GB    no swap; route_buffer found no miss
stream                    10 s      0.8 GB
**phase 1**               2,128 s             ECO branch; base branch 1,342 s
ECO stage                 2,101 s   28.0 GB   140 cells changed, 268 nets rerouted
ECO finish and stream     27 s      1.3 GB
base views                557 s     1.5 GB    beside the ECO stage
base own checks           785 s     1.7 GB    scan shift 397 s, clock report 233 s
**phase 2**               1,625 s             the base's sign-off decided its length
sign-off, base            1,625 s   23.7 GB   seven cores
ECO views                 499 s     1.5 GB    beside the base's sign-off
ECO own checks            709 s     1.7 GB    timed steps; scan enable and SLVT share not timed
**phase 3**               931 s
sign-off, ECO             931 s     29.0 GB   fourteen cores, alone
**whole run**             9,832 s   29.0 GB   18:28:41 to 21:12:33
========================  ========  ========  ============================================

Run 10, with other work beside it, took 10,490 s; its global route, detailed
route and sign-off steps took longer in that run (Run 10 record), while this
run's steps computed the same base layout.

Verdicts
--------

Base revision, ``signoff run signoff/seg.toml -j 7 --record`` (phase 2)::

    SIGNOFF OPEN seg (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

ECO revision, ``signoff run signoff/seg_eco.toml -j 14 --record`` (phase 3)::

    SIGNOFF OPEN seg_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record

``rtl`` read the same as in run 10 on both revisions: 705 of 16,150
registers' next states and 48 of 1,169 SRAM write-data inputs differ, 107
registers of the RTL and 294 of the netlist have no partner, none of them a
spare, and 9 points are undecided. Before this run, ``signoff run --only
rtl`` was tried again on run 10's layouts of both revisions with the
installed sign-off (1.6d, the version of run 10, 18:29 to 18:32): the same
items failed with the same counts. The rows in ``signoff/pending`` stand, and
the reasons are in the Run 10 record. Every other item passed, ``equiv``,
``lvs``, ``drc``, ``routing``, ``gatesim``, ``crossings``, ``slack`` and
``rebuilt`` among them. On the ECO revision ``frozen`` passed all seven items
against this run's base (ports, logic, clock tree, outline, pins, pin order,
and no unused exception), and the goal ``eco_cells_pct`` read 0.189% (limit
3%): 8 cells added, 2 resized and 130 moved, none of them a spare. Sign-off
counts 271 nets rerouted, against 625 in run 10: the clock nets are no longer
among them. ``rebuilt`` passed on both revisions against run 10's committed
views; the ECO revision's Liberty views of this run differ from run 10's
within sign-off's tolerance and are committed with this record. ``record``
wrote the figures to ``runs/signoff.csv``: the base's are run 10's, the ECO
revision's setup and hold slacks moved by under 0.1 ps.

Release bars
------------

After the run, ``signoff run --release`` on each revision of this run's
build, on fourteen cores, one after the other, with its own output folder so
that the run's reports stayed as they were:

* ``signoff/seg.toml``, 21:12:52 to 21:28:13 (921 s, largest process
  15.8 GB)::

      SIGNOFF FAIL seg (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

* ``signoff/seg_eco.toml``, 21:28:13 to 21:44:09 (956 s, largest process
  17.0 GB)::

      SIGNOFF FAIL seg_eco (not signed off): 30 passed; failed: rtl; not applicable: antenna, levels, faults

The release bars take no pending item, so ``rtl`` fails them with the counts
above. Every other check passed the bars, ``mutants``, ``coverage`` and
``record`` among them (``record`` compared 16 figures on the base and 17 on
the ECO revision with ``runs/signoff.csv`` and found each within its band).

Own checks
----------

Every own check passed on both revisions. On the base: the clock report at
SS and FF in both modes (15,073 of 15,073 register clock pins with an
arrival) and its failing run on release 1.0's shift constraints, the spare
check and its failing run (cluster ``spare_c010`` removed), the spare trace
through all nine saved stages (checksum 54790d9c at each), ``flow-clocks``
and its failing run, the scan shift simulation through every chain, the
four-state check, the floorplan and scan check (16,065 checks, 0 failed), the
scan enable check with its failing test (eight cases; 15,056 scan flops and
34 clock gates on ``scan_en`` alone) and the SLVT share. On the ECO revision:
its views and their model check, the clock report, the spare check and its
failing run, ``flow-clocks``, the scan shift simulation, the floorplan check
against its own pin sides and ``floorplan-test`` (130 failures, all on
``ev_`` ports), the SLVT share and the scan enable check.

The spare check of commit c9dbd02 read a spare flop's QN only for reaching a
chain. The check of commit 6004078 also fails a spare flop whose QN reaches
any pin besides a scan input or a scan output port. Run by hand after this
run on both final layouts, it passed (0 of 2,516 spare gates and flops drive a
load besides a chain); that is outside ``make signoff``.

The clock wiring in the ECO stage
---------------------------------

The ECO stage of this run saved the wires of the 1,453 clock nets before its
incremental route and put all 1,453 back after it, with the router's geometry
unchanged on each (``incremental route: 1453 clock nets' wires put back as
saved``). Every clock net of ``eco_final.def`` is byte-identical to the
base's ``final.def`` (1,099 of 1,453 in run 10). What still moves the ECO
revision's clock arrivals is the coupling of the rerouted event link nets to
the north-east spine (Run 10 record): +0.1 ps on the mean at SS and +0.4 ps
on the latest at FF.

Insertion and skew from the project's clock report, functional mode (min /
mean / max over register and SRAM clock pins; the skew is the spread over the
registers that meet a port):

=====================================  ==============================  ==============================  =========
layout                                 clk at SS                       clk at FF                       skew, SS
=====================================  ==============================  ==============================  =========
base, run 09                           266.0 / 309.4 / 349.6 ps        187.7 / 215.7 / 260.7 ps        27.4 ps
ECO, run 09                            266.1 / 309.6 / 349.8 ps        187.8 / 215.9 / 261.2 ps        29.8 ps
base, run 10 and run 11                266.6 / 307.6 / 340.9 ps        187.2 / 213.9 / 244.9 ps        32.3 ps
ECO, run 10                            266.8 / 307.8 / 341.1 ps        187.4 / 214.1 / 245.6 ps        33.1 ps
ECO, run 11                            266.6 / 307.7 / 340.9 ps        187.2 / 214.0 / 245.3 ps        33.1 ps
=====================================  ==============================  ==============================  =========

``link_clk`` reads 177.2 / 188.7 / 195.2 ps at SS and 109.6 / 122.7 /
129.6 ps at FF on both revisions of this run. Sign-off's clock skew is
54.5 ps on both.

The aim of at most 340 ps of ``clk`` insertion at SS is missed by 0.9 ps on
both revisions of this run. What limits it is unchanged from run 10: the
activity gate's copy in the east channel of the north tier gates 412
registers, and its ICGx1 output (255.4 ps) feeds three levels of the tree
builder's buffers to 340.9 ps; the next groups of the tree lie between 328
and 333 ps. No further change of the tree was made for this run.

Margins, before and after
-------------------------

Run 09 (release 1.0.1) against run 11, sign-off's figures at 5% OCV on
extracted parasitics, insertion from the project's clock report:

===========================  ===========================  ===========================
figure                       base, run 09 / run 11        ECO, run 09 / run 11
===========================  ===========================  ===========================
setup, func SS               +1.5 / +22.7 ps              +1.5 / +22.7 ps
setup, func TT / FF          +275.2 / +422.0,             +242.1 / +297.2,
                             +288.8 / +427.7 ps           +222.1 / +280.6 ps
hold, func FF                +4.0 / +0.7 ps               +4.0 / +0.7 ps
hold, func SS / TT           +20.5 / +13.4,               +20.5 / +13.4,
                             +18.5 / +12.1 ps             +18.5 / +12.1 ps
setup, shift SS / TT / FF    +480.6 / +622.9 / +699.7,    +480.4 / +622.9 / +701.6,
                             +487.7 / +628.2 / +706.9 ps  +486.9 / +628.8 / +705.1 ps
hold, shift FF               +4.0 / +1.0 ps               +4.0 / +1.0 ps
event link output setup, SS  +416.1 / +412.3 ps           +236.1 / +235.1 ps
clk insertion, SS (max)      349.6 / 340.9 ps             349.8 / 340.9 ps
clk insertion, FF (max)      260.7 / 244.9 ps             261.2 / 245.3 ps
IR drop VDD                  1.85 / 1.73 %                1.85 / 1.73 %
power (TT, workload)         114.0 / 116.2 mW             114.0 / 116.2 mW
cell area                    11,327 / 11,733 um2          11,328 / 11,734 um2
placed cells                 73,918 / 76,758              73,926 / 76,766
router violations, DRC       0, 0 / 0, 0                  0, 0 / 0, 0
===========================  ===========================  ===========================

Against this job's aims: setup at SS +22.7 ps on both revisions (aim +10 ps,
met); ``clk`` insertion at SS 340.9 ps on both (aim 340 ps, missed by 0.9 ps;
limit 350 ps held at SS and FF). Hold at FF is +0.7 ps on both, on the scan
hop from ``spare_c132_sdfhx1_0`` to ``spare_c130_sdfhx1_1``, which the
routed repair leaves alone since both ends are spares; the metal-only fix
below was rehearsed on that path.

A metal-only fix, rehearsed
---------------------------

After the release bars, the fix stage of commit 6004078 (``make fix`` and
``make signoff-fix``, integration notes, Spare cells and metal-only fixes)
made one fix on this run's base, in a build folder of its own that holds a
copy of the base (its ``final.odb`` is this run's byte for byte). The fix
(``flow/fixes/scan_hop_hold.tcl``) takes the spare buffer
``spare_c130_bufx2_0`` and puts it between ``spare_c132_sdfhx1_0/QN`` and
``spare_c130_sdfhx1_1/SI``, the base's thinnest hold path at FF: a scan hop of
50 um between clusters whose flops hang on taps of neighbouring channels.

.. image:: images/11-fix-window.png
   :width: 600
   :alt: fix revision of run 11, window over clusters c130 and c132 with the fix's two nets highlighted

The window from (55, 441) to (125, 456) um of the fixed layout, written by
``flow/images.tcl`` with ``SEG_IMAGE_AREA`` and ``SEG_IMAGE_NETS``: the two
nets of the fix highlighted in yellow from cluster ``spare_c130`` (left) to
``spare_c132`` (right), the clock wires shown, other signal wiring hidden.

* The stage changed no cell (0 added, resized, moved or removed), routed 3
  nets again (the QN net, the new net ``fix_c130_scan_hop`` and the cluster's
  tie net, which lost a pin) with 0 violations, and put all 1,453 clock nets'
  wires back unchanged. Fix stage 2,017 s at 26.7 GB, of which 1,935 s in
  the incremental route; fill 18 s, stream 10 s.
* Its own timing on extracted wires: the fixed endpoint's hold slack at FF
  went from +0.7 ps (sign-off of the base) to +23.8 ps, with 73.6 ps at SS;
  its setup slack is 896.3 ps at SS.
* ``make signoff-fix``: the spare check with ``spare_c130_bufx2_0`` listed
  passed (1 of 1 listed cells in use, 0 of 2,515 others driving a load
  besides a chain, largest distance still 27.0 um, since completeness counts
  a cluster's cells and not their use), and the scan shift simulation through
  the fixed netlist passed (15,056 scan flops, all on the chains; 467 s).
* ``signoff run signoff/seg_fix.toml`` (fourteen cores), which holds the
  base's ports, logic, clock tree, base layers, outline, pins and pin order
  frozen:

  first run (``make signoff-fix``, 22:27 to 22:42)::

      SIGNOFF FAIL seg_fix (not signed off): 28 passed; failed: rtl, record; not applicable: antenna, rebuilt, levels, faults

  ``frozen`` passed all seven items with 0 changes, ``base_layers`` among
  them: the same cells in the same places, fill too. Sign-off counts 0 cells
  added, removed, resized or moved and 3 nets rerouted. ``equiv``, ``lvs``,
  ``drc``, ``routing``, ``slack`` and ``gatesim`` passed. Hold at FF reads
  +4.5 ps in both modes, on the base's second path in its report
  (``u_pipeline.u_window.carried[8].u_square.low_square[0]`` to
  ``square[0]``); the base reads +0.7 ps. ``rtl``
  failed with the base's counts (705 registers, 48 SRAM inputs), the same
  ``tool:`` item, which had no row for this configuration; ``record`` failed
  because ``runs/signoff.csv`` had no row for it. The ``rtl`` rows of this
  configuration were then listed in ``signoff/pending`` and ``signoff-fix``
  given ``RECORD`` (commit 8dc627d), and the sign-off was run again with
  ``--record``
  (fourteen cores, 22:45 to 23:03, 1,059 s, largest process 17.8 GB)::

      SIGNOFF OPEN seg_fix (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

  The same items passed, ``rtl`` stands open on the listed ``tool:`` item,
  and ``record`` wrote the fix revision's figures to ``runs/signoff.csv``.

This is a rehearsal of how a fix is wired, routed and signed off, on a timing
fix that changes no function; the fix revision is no deliverable, and its
views were not built.

Not done
--------

* Release 1.1 is not signed off: ``rtl`` stays open as a ``tool:`` item on
  both revisions, so neither sign-off is ``SIGNOFF PASS`` and the release bars
  cannot pass.
* The ``clk`` insertion aim of 340 ps is missed by 0.9 ps; the tree was not
  changed again for this run.
* Hold at FF keeps +0.7 ps on the base and the ECO revision; only the fix
  revision of the rehearsal widens it.
