Run 15: release 1.1.1 signed off, both revisions
================================================

One clean build of the base revision from a fresh clone of commit e814c24
into an empty build folder, on the machine of run 14 (15 cores at 2.0 GHz,
48 GB), started at 01:16 UTC on 28 December 2026 with ``make final``. The
layout stages ran unattended to the GDS, which was written at 04:13. The
base's sign-off steps were then started by their own targets, in place of
``make signoff``, because on this machine the whole recipe (the ECO stage's
detailed route among its steps) would not have ended within the working
day; the base's sign-off was put first:

* from 04:14, ``make views-base`` and ``make own-checks`` side by side;
* at 04:32 the checkout moved to 00286d2, which adds the base views that
  this run had just built and this run's pictures, and changes no input of
  any stage or check; then ``signoff run signoff/seg.toml -j 10 --record``,
  beside the own checks, ended at 05:16 with ``SIGNOFF PASS seg``;
* at 05:16 ``make eco`` started the ECO revision's layout on eight threads,
  and at 05:18 it was started again at 541dc93, which gives the ECO stage
  eleven threads; the ECO stage then stopped at 05:20 on a crash of the
  resizer (below), and at 05:44 it was started again at 158591c. It was
  stopped in its incremental route at 06:37, when the machine's working
  session ended, and a stage keeps nothing of an unfinished run;
* at 07:18 a fresh clone of bf398bf on the same build folder took the run
  up. Every stage's content stamp matched, so ``make eco`` ran the ECO
  stage again from its start, and its finish and stream; the GDS of the
  ECO revision was written at 08:27;
* from 08:28, ``make eco-checks`` (the ECO's views and own checks) beside
  ``signoff run signoff/seg.toml --release -j 10`` with its own output
  folder, at bf398bf (the checkout moved to 63ffd53 during them, which adds
  only the ECO views and pictures, and the base's release bars read none of
  them); at 09:21, at 2f1d417, which adds the ECO views that this run had
  just built and takes the clock report's open row away,
  ``signoff run signoff/seg_eco.toml -j 14 --record`` alone, and after it
  ``signoff run signoff/seg_eco.toml --release -j 14`` with its own output
  folder.

Commit e814c24 is the design of 8ea4956 (each clock gate copy an ICGx5
that drives its tree without the builder's root buffer, judged at global
route in the Run 14 record) and of 92f0f21 (the ``[[retimed]]`` entry of
the ``rtl`` check), on the RTL of 24edcf5 (the link reset fix). It gives
the base's detailed route and routed buffering fourteen threads, since they
run alone; the other layout stages kept eight.

Other work shared the machine: the CI check of e814c24 (01:17 to 01:53,
beside synthesis and placement), this run's pictures, and one reading of
hold at FF on the ECO layout in ``sta`` beside its own checks (below).

.. image:: images/15-routed-signals.png
   :width: 240
   :alt: base revision, final layout of run 15, signal wires

The base's signal wiring, written by ``flow/images.tcl`` from this run's
``final.odb``; ``15-routed-spares.png`` shows the same layout with the SRAMs
and the 148 spare clusters highlighted, and ``15-eco-routed-signals.png``
the ECO revision's signal wiring, from ``eco_final.odb``.

How it ran
----------

Wall time and peak resident memory of each step's process tree, sampled once
a second (``build/seg/reports/memory.tsv``):

========================  ========  ========  ============================================
step                      wall      peak      note
========================  ========  ========  ============================================
synthesis                 330 s     0.8 GB    65,807 cells by sign-off's count, as in run 13
floorplan to power grid   395 s     2.8 GB    floorplan, macros, pins, scan, power grid
global placement          1,125 s   1.7 GB    beside the CI check
spare cells               70 s      0.8 GB    148 clusters
placement, stitch, tree   475 s     2.0 GB    63 of 63 tap buffers and 34 of 36 gate copies without the builder's root
global route              440 s     2.8 GB    0 overflow; setup +26.1 ps, hold +9.2 ps, 358 hold buffers
detailed route            6,846 s   27.1 GB   fourteen threads; 0 violations (18,865 after the first pass)
routed repair             150 s     2.1 GB    no swap; setup +56.9 ps, hold +0.2 ps
routed buffering          114 s     2.0 GB    no miss left, the database unchanged
final stage and stream    53 s      1.3 GB
base views                881 s     1.5 GB    beside the own checks
base own checks           1,835 s   5.7 GB    clock report 419 s, scan shift 614 s, rtl-hold-test 413 s
sign-off, base            2,494 s   28.0 GB   ten cores, beside the own checks from 04:32
ECO stage                 4,093 s   28.2 GB   eleven threads; its incremental route 3,957 s
ECO finish and stream     43 s      1.3 GB
ECO views                 1,025 s   1.5 GB    beside the base's release bars
ECO own checks            1,387 s   1.7 GB    clock report 511 s, scan shift 623 s
release bars, base        2,457 s   25.3 GB   ten cores, beside the ECO's views and checks
sign-off, ECO             2,229 s   27.4 GB   fourteen cores, alone
release bars, ECO         2,055 s   27.9 GB   fourteen cores, alone
========================  ========  ========  ============================================

The global route figures equal those of the trial of 8ea4956 in the Run 14
record, which started from run 14's ``stitch.odb``. Detailed routing took
1 h 54 min on fourteen threads, against 3 h 19 min on eight in run 14; its
first pass took 42 minutes against 67. The base's own checks are the sum of
the timed steps of ``make own-checks``. Sign-off's ``drc`` took 2,479 s of
its run and ``mutants`` 1,719 s.

Verdict
-------

Base revision, ``signoff run signoff/seg.toml -j 10 --record``::

    PASS  rtl          6 of 6 items passed, 1419 s
            note: compared only with scan_en = 0, SDFHx1_ASAP7_75t_L/SI = 0
    PASS  drc          3 of 3 items passed, 2479 s
    SIGNOFF PASS seg: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check ran and passed. The ``rtl`` check with the ``[[retimed]]``
entry passed on the final layout, and ``rtl-hold-test`` failed it as it
must on all three faulted copies of that layout::

    rtl-hold-test se_high: rtl fails as it must (fail registers: 515 of 16195 registers' next states differ from the RTL: u_config.burst_count[1])
    rtl-hold-test spare_qn: rtl fails as it must (fail registers: 515 of 16180 registers' next states differ from the RTL: u_config.burst_count[1])
    rtl-hold-test line_d: rtl fails as it must (fail registers: 516 of 16178 registers' next states differ from the RTL: u_context.bank_data[0][108])
    RTL HOLD TEST PASS

``mutants`` kept its three survivors of earlier runs, each written up in the
verification document (Budgerigar-SEG verification, Sign-off's checks of
the bench). Every own check of ``make own-checks`` passed: the clock report and its test, the
spare check with its two tests and its stage comparison, the flow's
registers and their test, scan shift through the final netlist (15,073
flops on eight chains), the four-state check, the floorplan and scan check
(16,082 checks), the scan enable and its test, the SLVT share (7.8%) and
``rtl-hold-test``. The hand-off views' models matched flat timing at both
corners to 0.1 ps.

ECO revision, ``signoff run signoff/seg_eco.toml -j 14 --record``::

    PASS  frozen       7 of 7 items passed, 426 s
            note: pins: frozen.except allows 130 changes
            note: pin_order: frozen.except allows 130 changes
    PASS  rtl          6 of 6 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 2213 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS seg_eco: 30 passed; not applicable: antenna, levels, faults, record

Every check ran and passed; ``frozen`` counted 0 cells added, 0 removed,
3 resized, 130 moved and 262 nets rerouted, and no change to the ports,
logic, clock tree or outline. ``mutants`` kept the same three survivors.

Release bars
------------

After the two sign-off runs, ``signoff run --release`` on each revision of
this run's build, with its own output folder so that the runs' reports
stayed as they were:

* ``signoff/seg.toml``, ten cores, 08:28 to 09:09 (2,457 s), beside the ECO
  revision's views and own checks::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS seg: 30 passed; not applicable: frozen, antenna, levels, faults

* ``signoff/seg_eco.toml``, fourteen cores, alone, 10:00 to 10:35 (2,055 s)::

      PASS  frozen       7 of 7 items passed, 428 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS seg_eco: 31 passed; not applicable: antenna, levels, faults

The ``record`` check compared each revision's figures with the rows of
``runs/signoff.csv`` that its sign-off run had written, and found each
within its band. With both revisions signed off and through the release
bars, this is release 1.1.1.

The clock report
----------------

``make clock-report`` on ``final.odb`` (ps)::

    Clocks at the slow corner in func mode (ps)
    15090 of 15090 register clock pins have a clock arrival
    clock         sinks      min     mean      max port regs port min port max
    clk           14832    210.9    303.6    341.1      132    290.9    307.7
      port register skew 16.7 ps, from -12.6 to +4.1 ps about the mean
    link_clk        258    162.0    172.4    184.4       67    169.2    177.6
      port register skew 8.4 ps, from -3.2 to +5.2 ps about the mean
    CLOCK REPORT PASS

    Clocks at the fast corner in func mode (ps)
    clk           14832    151.8    212.1    257.5      132    203.4    225.8
    link_clk        258     98.5    111.2    121.7       67    108.9    117.3
    CLOCK REPORT PASS

Shift mode gives the same insertion on both clocks. ``clk`` insertion at SS
is 341.1 ps: 8.9 ps inside the specification's 350 ps and 1.1 ps over the
aim of 340 ps, against 350.6 ps on run 13's base. The mean fell from
314.7 ps to 303.6 ps. The latest register was not traced in this run.

``make clock-report`` on ``eco_final.odb`` with the ECO's constraints, among
its own checks (ps)::

    Clocks at the slow corner in func mode (ps)
    15090 of 15090 register clock pins have a clock arrival
    clock         sinks      min     mean      max port regs port min port max
    clk           14832    210.9    303.6    341.4      132    290.9    307.5
      port register skew 16.5 ps, from -12.6 to +3.9 ps about the mean
    link_clk        258    162.0    172.4    184.4       67    169.2    177.6
      port register skew 8.4 ps, from -3.2 to +5.2 ps about the mean
    CLOCK REPORT PASS

    Clocks at the fast corner in func mode (ps)
    clk           14832    151.8    212.1    257.5      132    203.4    225.7
    link_clk        258     98.5    111.2    121.7       67    108.9    117.3
    CLOCK REPORT PASS

The ECO stage put back the saved wires of all 1,410 clock nets after its
route, so the tree is the base's; the latest ``clk`` sink reads 0.3 ps later
at SS, from the coupling of the rerouted nets. In shift mode the clocks'
sinks read the same, and the 139 port registers of that mode spread by
48.6 ps at SS. With both revisions under 350 ps, the open row that the
clock report had kept since run 13 was taken away (commit 2f1d417).

Figures
-------

Sign-off's figures at 5% OCV on extracted parasitics (run 13's base and
ECO revision in brackets):

===========================  =======================================  =======================================
figure                       base                                     ECO revision
===========================  =======================================  =======================================
setup at SS, func            +56.9 ps (+50.6); TT +336.3, FF +395.7   +56.9 ps (+50.6); TT +213.7, FF +271.2
hold at FF, func             +0.2 ps (+2.5); SS +21.4, TT +13.1       +0.2 ps (+2.5); SS +21.4, TT +13.1
hold in shift                +21.4 / +13.1 / +0.2 ps at SS / TT / FF  +21.4 / +13.1 / +0.2 ps
setup in shift               +548.5 / +678.4 / +747.1 ps              +548.5 / +676.7 / +747.7 ps
output setup, SS             +415.9 ps on ``ev_data`` (+408.2)        +228.4 ps on ``ev_data`` (+225.7)
output hold, FF              +69.0 ps on ``ev_data``                  +76.5 ps on ``in_ready``
IR drop VDD / VSS            1.77 / 1.11 % (1.67 / 1.04)              1.77 / 1.11 % (1.67 / 1.04)
power (TT, workload)         116.0 mW (116.5)                         116.0 mW (116.5)
cell area                    11,621.5 um2 (11,705.2)                  11,621.6 um2 (11,705.2)
wire length                  469,431 um (470,256)                     476,432 um (477,264)
timed endpoints              61,964 (61,964)                          61,964 (61,964)
SLVT share                   7.8% (LVT 28.5%, RVT 63.7%)              7.8% (LVT 28.5%, RVT 63.7%)
changed cells                --                                       133, 0.180% (131, 0.177%)
===========================  =======================================  =======================================

On the ECO revision the event link's paths (555 ps budgets) set setup at TT
and FF, from ``ev_ready`` to ``u_egress.ev_data[123]``; at SS the base's
path is still the worst. The ECO revision's SLVT share is its own check's
(5,886 of 75,682 cells); the base's reads 5,883.

Hold at FF is set, in both modes, by the scan hop from ``spare_c033_sdfhx1_1``
to ``spare_c034_sdfhx1_0/SI``, a hop between two spare flops that the
routed repair found at +0.2 ps and so left alone; it is the thinnest margin
of the layout. The worst setup path at SS runs from the context shadow
register to the window's corrected magnitude.

The spare check passed with the largest distance 27.0 um. As in run 13, 2
of the 148 clusters (``spare_c009``, ``spare_c019``) have no functional cell
within 30 um; the clusters by their nearest functional cell within 5, 10, 20
and 30 um are 105, 22, 16 and 3 (107, 20, 16 and 3 in run 13).

The ECO stage's crash
---------------------

On this base the ECO stage's timing of the event link paths, at placement
estimates, read setup at SS -114.9 ps with 104 failing endpoints before
repair (the event link's pins moved to the east edge). The resizer's
``repair_timing`` then died with signal 11 in its first move, a buffer
removal (``UnbufferMove``, in its slew estimate after removal), on
``u_egress.credit_return``. The stage stops on any removed cell anyway, so
commit 158591c gives ``repair_timing`` ``-skip_buffer_removal``. With it
the repair ended: 3 cells resized and 129 moved before legalisation, and
setup at SS -19.5 ps with one failing endpoint, still at placement
estimates, ahead of the incremental route: ``ev_ready`` to
``u_egress.credit_return``, through the input's hold buffer and four
buffers along the wire to a register that stayed where the base's north
pins had put it.

The ECO revision
----------------

The ECO stage's second run, from the start at 07:18, ended in 4,093 s. Its
repair was that of the first run (3 resized, 129 moved before
legalisation); after legalisation 133 cells had changed (0 added, 3
resized, 130 moved, 0 removed), 261 nets were routed again, the detailed
router's incremental pass ended with 0 violations (854, 10 and 4 after its
earlier rounds), and all 1,410 clock nets' wires were put
back as saved. The event link's 260 paths on the stage's extracted wires
(ps)::

    slow max: 260 paths, worst slack 75.577652 ps, 0 failing
    slow min: 260 paths, worst slack 131.643005 ps, 0 failing
    fast max: 260 paths, worst slack 246.874741 ps, 0 failing
    fast min: 260 paths, worst slack 63.417397 ps, 0 failing

So the -19.5 ps at placement estimates became +75.6 ps once routed and
extracted. The stage's summary of the whole design read hold at -2.2 ps,
with both corners loaded in one session. ``sta`` with the fast corner alone
on the ECO views' SPEF and the ECO's functional constraints, without
sign-off's derates, read the worst
hold at +0.19 ps, on the same spare scan hop as the base, and sign-off read
+0.2 ps. Sign-off times each corner in a session of its own; where the
stage's -2.2 ps lies was not traced.

The 2,664 spare cells have the same masters and locations in
``eco_final.odb`` as in ``final.odb`` (one reading in OpenROAD's Python,
not among the project's checks), and the spare check found none of them in
use.

Every own check of ``make eco-checks`` passed: the views, whose models
matched flat timing within 0.2 ps at both corners; the clock report above;
the spare check (largest distance 27.0 um; 2 clusters, ``spare_c009`` and
``spare_c019``, with no functional cell within 30 um; clusters by their
nearest functional cell within 5, 10, 20 and 30 um 107, 22, 14 and 3) and
its two tests; the flow's registers and their test; scan shift through the
ECO netlist (15,073 flops on eight chains); the floorplan and scan check against the ECO's pin sides
(16,082 checks, 0 failed) and its test (the ECO layout against the base's
pin sides failed 130 checks, all on event link ports); the SLVT share
(7.8%); and the scan enable.

Not done
--------

* ``make signoff`` itself: every step ran by its own target, in the order
  above, not in the recipe's three phases, and the ECO stage ran twice,
  since its first run was stopped with the machine's session.
* The latest ``clk`` register of either layout was not traced, and the aim
  of 340 ps is missed by 1.1 ps (base) and 1.4 ps (ECO).
* Where the ECO stage's design-wide hold reading of -2.2 ps lies was not
  traced.
* Hold at FF of +0.2 ps on a spare scan hop was not widened.
