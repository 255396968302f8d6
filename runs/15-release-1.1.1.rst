Run 15: release 1.1.1's base revision signed off; the ECO revision not laid out
================================================================================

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
  routing when these records were written, and nothing of the ECO revision
  is reported here.

Commit e814c24 is the design of 8ea4956 (each clock gate copy an ICGx5
that drives its tree without the builder's root buffer, judged at global
route in the Run 14 record) and of 92f0f21 (the ``[[retimed]]`` entry of
the ``rtl`` check), on the RTL of 24edcf5 (the link reset fix). It gives
the base's detailed route and routed buffering fourteen threads, since they
run alone; the other layout stages kept eight.

Other work shared the machine: the CI check of e814c24 (01:17 to 01:53,
beside synthesis and placement), and this run's pictures.

.. image:: images/15-routed-signals.png
   :width: 240
   :alt: base revision, final layout of run 15, signal wires

The base's signal wiring, written by ``flow/images.tcl`` from this run's
``final.odb``; ``15-routed-spares.png`` shows the same layout with the SRAMs
and the 148 spare clusters highlighted.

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
the bench). Every own
check of ``make own-checks`` passed: the clock report and its test, the
spare check with its two tests and its stage comparison, the flow's
registers and their test, scan shift through the final netlist (15,073
flops on eight chains), the four-state check, the floorplan and scan check
(16,082 checks), the scan enable and its test, the SLVT share (7.8%) and
``rtl-hold-test``. The hand-off views' models matched flat timing at both
corners to 0.1 ps.

This is the base revision of release 1.1.1. The release is not signed off:
the ECO revision of this RTL and tree has not been laid out, and the release
bars (``--release``) have not run.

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

Figures
-------

Sign-off's figures at 5% OCV on extracted parasitics (run 13's base in
brackets):

===========================  ======================================
figure                       base
===========================  ======================================
setup at SS, func            +56.9 ps (+50.6); TT +336.3, FF +395.7
hold at FF, func             +0.2 ps (+2.5); SS +21.4, TT +13.1
hold in shift                +21.4 / +13.1 / +0.2 ps at SS / TT / FF
setup in shift               +548.5 / +678.4 / +747.1 ps at SS / TT / FF
event link output setup, SS  +415.9 ps (+408.2)
event link output hold, FF   +69.0 ps
IR drop VDD / VSS            1.77 / 1.11 % (1.67 / 1.04)
power (TT, workload)         116.0 mW (116.5)
cell area                    11,621.5 um2 (11,705.2)
wire length                  469,431 um (470,256)
timed endpoints              61,964 (61,964)
SLVT share                   7.8% (LVT 28.5%, RVT 63.7%)
===========================  ======================================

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
estimates, ahead of the incremental route. Whether the routed ECO revision
meets its budgets is not known yet.

Not done
--------

* The ECO revision: its layout, views, own checks and sign-off. Its ECO
  stage was routing when these records were written, with one event link
  endpoint at -19.5 ps at placement estimates after repair.
* The release bars, and so the release of 1.1.1.
* ``make signoff`` itself: the base's steps ran by their own targets, in the
  order above, not in the recipe's three phases.
* The latest ``clk`` register of this layout was not traced, and the aim of
  340 ps is missed by 1.1 ps.
* Hold at FF of +0.2 ps on a spare scan hop was not widened.
