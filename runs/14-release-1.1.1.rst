Run 14: the tree without tap roots and the rtl check's delay-line entry, not finished
=====================================================================================

One ``make signoff RECORD=--record`` from a fresh clone of commit 4a9af4a
into an empty build folder, on a newly installed machine of 15 cores at
2.0 GHz with 48 GB, started at 18:56 UTC on 27 December 2026. While the
flow ran, the checkout moved to 92f0f21, which changes only the sign-off
configurations, ``rtl-hold-test`` and ``signoff/pending``; no input of a
layout stage changed. The detailed route took 3 h 19 min, and at 00:02 on
28 December the recipe was stopped after 56 minutes of ``route_buffer``,
whose incremental route of two hold buffers had not ended, so that the
records could be written: the final stage, the GDS and the three sign-off
phases did not run, and no verdict was made.

Commit 4a9af4a removes the tree builder's root buffer below each tap
buffer, so that the tap buffer drives the builder's first level itself
(Run 13 record, The clock insertion miss). Commit 92f0f21 lists the event
builder's deviation line, the rescale's level line and the two word-3 write
data buses under ``[[retimed]]`` in both sign-off configurations, and adds a
faulted copy with one delay-line register inverted to ``rtl-hold-test``
(Budgerigar-SEG verification, RTL against the final netlist).

Other work shared the machine: sign-off's ``rtl`` check on a synthesis
netlist of the same RTL, three times (18:56 to 19:34, eight threads), the CI
check of 92f0f21 (19:35 to 20:16), the clock gate trial below (22:26 to
22:50, four threads, with two clock estimates of two threads), the CI check
of 8ea4956 (22:51 to 23:27), and beside ``route_buffer`` the clock report,
the pictures and the ``rtl`` check on ``route_repair.odb`` (23:44 to
00:01).

.. image:: images/14-routed-signals.png
   :width: 240
   :alt: base revision, routed layout of run 14 before its final stage, signal wires

The base's signal wiring after the routed repair stage, written by
``flow/images.tcl`` from this run's ``route_repair.odb``;
``14-routed-spares.png`` shows the same layout with the SRAMs and the 148
spare clusters highlighted.

How far it ran
--------------

Wall time and peak resident memory of each step's process tree, sampled once
a second (``build/seg/reports/memory.tsv``); the stopped step wrote no line,
so its row has the time to the stop and one reading of its size:

========================  ========  ========  ============================================
step                      wall      peak      note
========================  ========  ========  ============================================
synthesis                 360 s     0.8 GB    65,824 cells (65,807 in run 13)
floorplan to power grid   374 s     2.8 GB    floorplan, macros, pins, scan, power grid
global placement          1,071 s   1.7 GB    beside the ``rtl`` checks
spare cells               66 s      0.8 GB    148 clusters
placement, stitch, tree   489 s     2.0 GB    63 of 63 tap buffers without the builder's root
global route              490 s     2.8 GB    0 overflow; setup +24.7 ps, hold +9.1 ps
detailed route            11,953 s  25.3 GB   0 violations (19,370 after the first pass)
routed repair             177 s     2.1 GB    1 swap; setup +51.7 ps, hold -0.9 ps
routed buffering          3,350 s   --        stopped; 2 hold buffers, 4 nets; 17.2 GB at 23:21
========================  ========  ========  ============================================

This machine is slower than run 13's: synthesis took 360 s against 213 s,
global placement 1,071 s against 564 s (with other work beside it), and
detailed routing's first pass alone 67 minutes, against 72 minutes for the
whole of run 13's detailed route.

At the tree stage, with placement parasitics and clock wires on M5, the
latest ``clk`` register is a tap of the south bank's read data at 383.5 ps
(``cts_latency.txt``). The routed repair stage's own timing on its
extraction, setup at SS +51.7 ps and hold at FF -0.9 ps with two misses
left for ``route_buffer``, equals that of the routed trial in run 13's
record, which started from run 13's ``stitch.odb``.

The clock report
----------------

``flow/clock_report.tcl`` on ``route_repair.odb``, whose clock wiring
``route_buffer`` keeps, in ``func`` mode, run by hand beside the buffering
step (ps)::

    Clocks at the slow corner in func mode (ps)
    15090 of 15090 register clock pins have a clock arrival
    clock         sinks      min     mean      max port regs port min port max
    clk           14832    211.5    312.2    347.2      132    292.4    309.1
      port register skew 16.7 ps, from -19.9 to -3.2 ps about the mean
    link_clk        258    163.6    174.1    186.4       67    170.8    179.0
    CLOCK REPORT PASS

    Clocks at the fast corner in func mode (ps)
    clk           14832    152.2    218.3    257.5      132    204.7    227.0
    link_clk        258     99.3    112.0    122.8       67    109.7    118.0

The figures equal the routed trial's: ``clk`` insertion meets the
specification's 350 ps by 2.8 ps and misses the aim of 340 ps. Shift mode
and the final layout were not reported.

The rtl check
-------------

Sign-off's ``rtl`` check was tried again on a synthesis netlist of the same
RTL, built in another folder and byte-identical to this run's, with a
configuration that points ``files.odb`` at ``synth.odb`` and holds
``scan_en`` alone (the synthesis netlist has no scan flop):

* as committed at 4a9af4a: ``FAIL rtl 4 of 6 items passed, 364 s``, with
  the 667 registers, 48 SRAM inputs and 107 / 408 registers without a
  partner of run 13;
* with the ``[[retimed]]`` entry of 92f0f21: ``PASS rtl 6 of 6 items
  passed, 397 s``;
* with that entry, on a copy with an inverter before the D pin of
  ``u_pipeline.u_event.u_deviation_fields.line[0][101]``: ``FAIL rtl 4 of
  6 items passed, 470 s``, with 516 of 16,178 registers and 96 of 1,169
  SRAM inputs differing.

On this run's ``route_repair.odb``, the routed layout before its two hold
buffers and fill, the committed configuration (``signoff run
signoff/seg.toml --only rtl -D layout=route_repair``, at 92f0f21) gave
``PASS rtl 6 of 6 items passed, 378 s``, with ``scan_en`` and every
``SDFHx1_ASAP7_75t_L/SI`` held at 0. No final layout has been checked with
the entry, and ``rtl-hold-test`` has not run on a layout of this RTL with
its third faulted copy.

Clock gate trial
----------------

From this run's ``stitch.odb``, in a build of its own with four threads,
each clock gate copy whose gated net fed only the builder's root buffer
became an ICGx5 of its Vt and took the root's loads (34 of the 36 copies).
At the tree stage's placement estimate, clock wires on M5, latest arrival
by the tap or gate above each register (ps)::

    group                                   4a9af4a   trial
    clock_tap57 (south bank read data)      383.6     383.6
    u_activity gate, copy 10                380.2     369.6
    u_egress.staging_entry[0] gate, copy 1  374.5     362.9
    u_egress.staging_entry[1] gate          373.6     363.3
    clock_tap1                              372.8     372.7
    mean over 14,832 clk registers          341.4     334.9

At global route: no overflow, setup +26.1 ps (+24.7), hold +9.2 ps (+9.1),
358 hold buffers (395). The change is committed as 8ea4956 for the next
run; it has not been routed.

Not done
--------

* The base's final stage and GDS, the ECO revision, the hand-off views, the
  own checks and both sign-off runs; so no verdict, and release 1.1.1 is not
  signed off.
* The ``rtl`` check with the ``[[retimed]]`` entry on a final layout (it
  passed on ``route_repair.odb``), and ``rtl-hold-test``'s three faulted
  copies on a layout of this RTL.
* The clock gate change of 8ea4956 beyond global route.
* Pictures of the final layout and of the ECO revision; those committed
  are of ``route_repair.odb``.
