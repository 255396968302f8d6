Run 12: release 1.1 signed off, with the scan inputs held in the RTL check
==========================================================================

One ``make signoff RECORD=--record`` from a fresh clone of commit f8a442f into
an empty build folder, on this machine (15 cores, 48 GB), from 00:08:22 to
03:26:01 UTC on 27 December 2026 (3 h 18 min of wall time). Nothing paused,
resumed or restarted any of its steps, and ``make`` ended with status 0.
Other work shared the machine, each process under 4 GB and at most three
cores: a failing run of ``rtl-hold-test`` with no fault on run 11's layout
(00:07 to 00:12), the bench and model runs of release 1.2's patched copy, a
synthesis of that copy (00:40 to 00:44), the spare check on run 11's layouts
(about 150 runs of 15 s, 00:15 to 01:30), netlist comparisons and timing of
the release 1.2 fix plan on run 11's layouts (00:45 to 02:30), and the layout
pictures of this run (03:08). That changes when a step ends (detailed route
took 4,694 s against 3,895 s in run 11) and nothing that it computes.

Commit f8a442f holds run 11's design with three changes: the sign-off
configurations hold every scan master's SI at 0 in the ``rtl`` check and the
pending list is gone, ``make rtl-hold-test`` runs among the own checks, and
the spare check is the stricter one of commit 6004078 with reach figures
added. None of them touches a stage that builds a layout. Both layouts came
out byte for byte as run 11's (``final.odb``, ``final.def``, ``final.v``,
``eco_final.odb``, ``eco_final.def`` and ``eco_final.v``; every stage
database from synthesis to routing compared equal too), so the layout figures
are run 11's, and sign-off wrote the same figures to ``runs/signoff.csv``.

Verdicts: ``SIGNOFF PASS seg`` and ``SIGNOFF PASS seg_eco``, every own check
passing on both revisions, and the release bars passing on both. This run is
release 1.1.

.. image:: images/12-routed-spares.png
   :width: 240
   :alt: base revision, routed layout of run 12, SRAMs and spare clusters highlighted

The routed base layout with the 17 SRAMs and the 148 spare clusters (small
green marks) highlighted, written by ``flow/images.tcl`` from this run's
``final.odb``. The clusters follow the 25 um grid over every row, in the
channels between the SRAM columns and in the margins as in the middle band.
Run 11's pictures show the same layouts.

How it ran
----------

Wall time and peak resident memory of each step's process tree, sampled once
a second (``build/seg/reports/memory.tsv``). Steps of one phase ran side by
side.

========================  ========  ========  ============================================
step                      wall      peak      note
========================  ========  ========  ============================================
synthesis                 170 s     0.8 GB    netlist equal to run 11's
floorplan to power grid   215 s     2.8 GB    floorplan, macros, pins, scan, power grid
global placement          444 s     1.7 GB
spare cells               32 s      0.9 GB    148 clusters
placement, stitch, tree   217 s     1.9 GB
global route              263 s     2.7 GB    0 overflow
detailed route            4,693 s   25.2 GB   0 violations
repair, buffering, fill   191 s     2.1 GB    no swap; route_buffer found no miss
stream                    11 s      0.8 GB
**phase 1**               2,428 s             ECO branch; base branch 1,786 s
ECO stage                 2,365 s   28.1 GB   140 cells changed, every clock wire kept
ECO finish and stream     38 s      1.3 GB
base views                586 s     1.5 GB    beside the ECO stage
base own checks           1,200 s   3.6 GB    scan shift 511 s, clock report 271 s, rtl-hold-test 225 s
**phase 2**               1,988 s             the base's sign-off decided its length
sign-off, base            1,988 s   22.1 GB   seven cores
ECO views                 639 s     1.5 GB    beside the base's sign-off
ECO own checks            915 s     1.7 GB    timed steps; scan enable and SLVT share not timed
**phase 3**               1,207 s
sign-off, ECO             1,207 s   28.3 GB   fourteen cores, alone
**whole run**             11,859 s  31.1 GB   00:08:22 to 03:26:01; 31.1 GB is the sign-off recipe's whole tree
========================  ========  ========  ============================================

Verdicts
--------

Base revision, ``signoff run signoff/seg.toml -j 7 --record`` (phase 2)::

    SIGNOFF PASS seg: 29 passed; not applicable: frozen, antenna, levels, faults, record

ECO revision, ``signoff run signoff/seg_eco.toml -j 14 --record`` (phase 3)::

    SIGNOFF PASS seg_eco: 30 passed; not applicable: antenna, levels, faults, record

``rtl`` passed 6 of 6 on both revisions (1,109 s on the base, 659 s on the
ECO revision), with the note ``compared only with scan_en = 0,
SDFHx1_ASAP7_75t_L/SI = 0``: 130 outputs, 15,517 registers' next states,
15,408 registers' clocks and resets and 1,169 macro inputs proved equal to
the RTL. Without the SI hold the same layouts failed it in run 11 (705 of
16,150 registers and 48 of 1,169 SRAM inputs). ``equiv``, ``lvs``, ``drc``,
``routing``, ``gatesim``, ``crossings``, ``slack``, ``mutants`` and
``rebuilt`` passed on both; on the ECO revision ``frozen`` passed all seven
items against the base.

Before the run, ``signoff run --only rtl`` with the holds ran on run 11's
final layouts of both revisions and on the rehearsed fix revision (23:56 to
00:00 on 26 December, about 260 s each): 6 of 6 on each.

The hold hides no functional fault
----------------------------------

``make rtl-hold-test`` ran among the base's own checks (225 s, two sign-off
runs of ``rtl`` side by side). Each faulted copy of this run's
``final.odb`` failed the check with the holds in, on the faulted register::

    rtl-hold-test se_high: rtl fails as it must (fail registers: 706 of 16075 registers' next states differ from the RTL: u_config.burst_count[1])
    rtl-hold-test spare_qn: rtl fails as it must (fail registers: 706 of 16060 registers' next states differ from the RTL: u_config.burst_count[1])
    RTL HOLD TEST PASS

In ``se_high`` the scan enable of ``u_config.burst_count[1]`` is tied high by
a new TIEHIx1, so the register loads its scan input; in ``spare_qn`` the QN of
``spare_c132_sdfhx1_0`` drives that register's D. Either fault also spoils the
check's partnering of the 705 registers of run 11's reading, so the item
counts 706, with the faulted register first. With no fault the check passed
and the test failed (``RTL_FAULTS=none``, on run 11's layout before this run).

Release bars
------------

After the run, ``signoff run --release`` on each revision of this run's
build, on fourteen cores, one after the other, with its own output folder so
that the run's reports stayed as they were:

* ``signoff/seg.toml``, 03:26:21 to 03:45:50 (1,169 s, largest process
  14.8 GB)::

      SIGNOFF PASS seg: 30 passed; not applicable: frozen, antenna, levels, faults

* ``signoff/seg_eco.toml``, 03:45:50 to 04:06:49 (1,259 s, largest process
  15.9 GB)::

      SIGNOFF PASS seg_eco: 31 passed; not applicable: antenna, levels, faults

Every check passed the bars, ``rtl``, ``mutants``, ``coverage`` and
``record`` among them (``record`` compared 16 figures on the base and 17 on
the ECO revision with ``runs/signoff.csv`` and found each within its band).
A clone of a later commit ran the project's CI beside the bars (03:27 to
03:47).

Own checks
----------

Every own check passed on both revisions, as in run 11, and two are new to
``make signoff``: the spare check of commit 6004078 (no spare flop output on
any pin but a scan input) and ``rtl-hold-test``. The spare check read on the
base::

    Used: 0 of 2516 unlisted spare gates and flops drive a load besides a chain; 0 of 0 cells listed as used by a fix are in use
    Distance: largest 27.0 um, at 23.49 77.08 to spare_c026, over 226137 row points; limit 30.0 um
    Reach: 0 of 148 complete clusters have no functional cell within 30.0 um; 0 of 73892 functional cells have no complete cluster within it (figures, not judged)
    Reach: complete clusters by their nearest functional cell, within 5, 10, 20 and 30 um: 106, 21, 15, 6 (figures, not judged)

On the ECO revision the first three lines read the same, and the reach
figures count 73,900 functional cells (the ECO's port buffers among them),
with clusters by their nearest functional cell 109, 20, 13 and 6. So at the
specification's 30 um every cluster has logic in reach on both revisions; on
the base 21 clusters have their nearest functional cell 10 to 30 um away,
most of them in the column along the east edge and in the south and north
margins (Budgerigar-SEG specification, Spare cells, Reach of the logic).

Figures
-------

The layouts equal run 11's, and so do their figures (Run 11 record, Margins,
before and after): setup at SS +22.7 ps and hold at FF +0.7 ps on both
revisions, ``clk`` insertion at SS 340.9 ps on both (aim 340 ps, missed by
0.9 ps; limit 350 ps), spare clusters 148 with the largest distance 27.0 um.

Not done
--------

* The ``clk`` insertion aim of 340 ps is missed by 0.9 ps, and hold at FF is
  +0.7 ps on a scan hop between two spare flops, as in run 11; no base
  change was made for them.
* Clusters stand by rows, not by logic; the measure from functional cells is
  given for the next base and not applied to this one.
* No new pictures of the ECO revision were written; its layout is run 11's.
