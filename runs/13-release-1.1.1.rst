Run 13: the link reset fix laid out on both revisions, not signed off
======================================================================

One ``make signoff RECORD=--record`` from a fresh clone of commit 24edcf5
into an empty build folder on a newly installed machine (15 cores, 48 GB),
from 13:14 to 16:28 UTC on 27 December 2026 (3 h 14 min). Nothing paused,
resumed or restarted any of its steps, and ``make`` ended with status 2.
Every stage that builds a layout ran at 24edcf5. The committed hand-off views
were those of release 1.1, so while phase 1 ran the checkout moved to
459b760, which adds the base views that this run had just built, and in
phase 2 to 4aa229a, which adds the ECO revision's views. Both commits also
carry documents and pictures. Neither changes an input of any stage or
check, and ``rebuilt`` then compared each revision's committed views with
the ones built. Other work shared the machine, each process under 4 GB:
the bench with coverage and mutants (13:15 to 13:20), the tree trial below
(15:57 to 16:05), clock and hold reports of this run's layouts, and its
pictures.

Commit 24edcf5 changes the RTL for the first time since the RTL freeze.
parser_rst rises at the third ``link_clk`` edge after a reset pin falls,
and the ingress used to commit and publish packets whose last beat came at
the first two edges, so a sender that sent them again, as the interface
asks, had them carried out twice (a read answered twice, a burst moving its
well's state twice). The ingress now holds each commit two link cycles
before it counts it, and on a parser reset moves both pointers back to the
commit pointer of two edges earlier (Budgerigar-SEG specification, Clocks,
resets and modes). The ``reset_link`` case gained eight link resets that fall
while the sender streams. Both of its runs failed on the RTL of release 1.1
and pass on 24edcf5 (Budgerigar-SEG verification, Testbench runs).

Verdicts: ``SIGNOFF FAIL seg`` and ``SIGNOFF FAIL seg_eco``, each on ``rtl``
alone, and the own clock report failing on both revisions, on ``clk``
insertion 0.6 and 1.3 ps over the specification's 350 ps. Every other
check and own check passed. This run is not a release.

.. image:: images/13-routed-spares.png
   :width: 240
   :alt: base revision, routed layout of run 13, SRAMs and spare clusters highlighted

The routed base layout with the 17 SRAMs and the 148 spare clusters
highlighted, written by ``flow/images.tcl`` from this run's ``final.odb``.
The README shows both revisions' signal wiring (``13-readme.png``,
``13-eco-readme.png``).

How it ran
----------

Wall time and peak resident memory of each step's process tree, sampled once
a second (``build/seg/reports/memory.tsv``). Steps of one phase ran side by
side.

========================  ========  ========  ============================================
step                      wall      peak      note
========================  ========  ========  ============================================
synthesis                 213 s     0.8 GB    65,807 cells (66,019 in run 12)
floorplan to power grid   209 s     2.8 GB    floorplan, macros, pins, scan, power grid
global placement          564 s     1.7 GB
spare cells               29 s      0.8 GB    148 clusters
placement, stitch, tree   252 s     2.0 GB    63 tap buffers, 36 clock gates
global route              265 s     2.8 GB    0 overflow; setup +22.3 ps, hold +9.1 ps
detailed route            4,297 s   25.1 GB   0 violations
repair, buffering, fill   210 s     2.1 GB    no swap; route_buffer found no miss
stream                    14 s      0.8 GB
ECO stage                 2,370 s   27.7 GB   131 cells changed, every clock wire kept
ECO finish and stream     29 s      1.3 GB
base views                610 s     1.5 GB    beside the ECO stage
base own checks           1,277 s   3.8 GB    scan shift 593 s, clock report 269 s, rtl-hold-test 202 s
sign-off, base            1,946 s   21.7 GB   seven cores
ECO views                 589 s     1.5 GB    beside the base's sign-off
ECO own checks            1,027 s   1.7 GB    timed steps; scan enable and SLVT share not timed
sign-off, ECO             1,073 s   29.5 GB   fourteen cores, alone
**sign-off recipe**       5,426 s   31.1 GB   phases 1 to 3; 31.1 GB is the recipe's whole tree
========================  ========  ========  ============================================

Verdicts
--------

Base revision, ``signoff run signoff/seg.toml -j 7 --record``::

    FAIL  rtl          4 of 6 items passed, 767 s
            fail registers: 667 of 16075 registers' next states differ from the RTL: u_context.bank_data[0][108], ...
            fail macros: 48 of 1169 macro inputs differ from the RTL: u_context.u_bank1_word3.u_macro/wd_in[0], ...
            note: 107 registers of the RTL have no partner: u_pipeline.u_event.u_deviation_fields.line[9][21], ...
            note: 408 registers of the final netlist have no partner: u_pipeline.u_event.u_root_fields.line[0][102], ...
    SIGNOFF FAIL seg (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

ECO revision, ``signoff run signoff/seg_eco.toml -j 14 --record``: the same
``rtl`` lines, and ``SIGNOFF FAIL seg_eco (not signed off): 29 passed;
failed: rtl``. ``frozen`` passed all seven items against the base.

The registers without a partner are delay-line registers of the event
builder. Synthesis merged registers that hold equal values, and the names
that it kept (``u_root_fields.line[0]``) differ from those that the check's
own reading of the RTL keeps (``u_deviation_fields.line[9]``). The synthesis
netlist has no register named ``u_deviation_fields.line[9]``. The 667
registers read as differing and the 48 SRAM inputs lie behind them. The
netlist itself gives no sign of a fault: ``equiv`` proved all 14,777
registers, 130 outputs and 1,169 macro inputs of the final netlist equal to
the synthesis netlist, and ``gatesim`` passed the bench's 12 runs on both
netlists from four start states each. Run 12's netlist, of the release 1.1
RTL, passed ``rtl`` 6 of 6, so the names that synthesis keeps changed with
the ingress change. The items stand in ``signoff/pending`` as ``tool:``
rows. No check of the project's own stands in for them yet.

``rtl-hold-test`` passed, but with less behind it than in run 12: each
faulted copy failed on 668 registers, the faulted one first, against the 667
of the unfaulted layout.

The clock insertion miss
------------------------

The clock report on the base::

    clk           14832    272.1    314.7    350.6      132    290.9    320.0
      port register skew 29.0 ps, from -23.7 to +5.3 ps about the mean
    FAIL: clk insertion delay 350.6 ps is over 350 ps

The ECO revision reads 351.3 ps, with the same tree and the rerouted event
link nets beside it. The latest register, at the slow corner on this run's
extracted wires (ps, arrival at each clock cell's output)::

      35.8  clk_port_buffer7157   BUFx24   at   2.3 243.5
      91.5  clock_trunk           BUFx24   at 124.6 239.5
     139.2  clock_head3           BUFx24   at 217.4 239.2
     175.2  clock_spine3_north0   BUFx24   at 213.2 300.0
     226.3  clock_spine3_north3   BUFx24   at 213.2 419.9
     253.1  clock_span3_north3    BUFx24   at 213.2 420.1, fanout 8
     288.0  clock_tap2            BUFx16f  at 219.8 462.2, fanout 1
     314.3  clkbuf_0_clock_tap2   BUFx16f  at 219.8 462.5, fanout 16
     348.6  clkbuf_4_8_0_...      BUFx12f  at 213.1 457.6, fanout 13
     350.6  u_egress.prefetch[1][13]/CLK

The registers are the egress prefetch and FIFO read data in the north-east
corner. One tap there holds 421 free registers and is split into three tap
buffers of about 140 each. The tree builder puts its root buffer at the
driver of every net that it is given, so each tap buffer drives that root
buffer alone, and two BUFx16f stand in series below every tap (26 ps here).
In run 12 this corner came at about 333 ps and a clock gate's copy set the
latest register (340.9 ps), so the new placement moved the corner by some
17 ps.

A trial judged at global route (commit 4aa229a with ``flow/cts.tcl``
changed, in a build of its own from this run's ``stitch.odb``, not
committed) moved the root buffer's loads onto the tap net and removed the
root buffer below all 63 tap buffers. The clock gates keep theirs, since an
ICGx1 is too weak for 16 branch buffers. With placement parasitics and the
clock wires at M5, the latest ``clk`` arrival fell from 389.9 to 383.6 ps
(south bank read data, whose tap buffer stands 14 um from its tree's root)
and the egress corner's free registers from 388.3 to below 374.5 ps. Setup
at global route went from +22.3 to +24.7 ps and hold stayed +9.1 ps.

The trial was then routed in the same build (16:31 to 17:40, beside the CI
check of 96a338b): 0 violations, and after the routed repair setup at SS
+51.7 ps and hold at FF -0.9 ps on the repair stage's extraction, with two
hold misses left for ``route_buffer``. That step did not finish, because a
second make in the same folder started it again; the layout has no
``final.odb``. The clock report on its ``route_repair.odb``, whose clock
wiring ``route_buffer`` keeps, reads at SS and FF::

    clk           14832    211.5    312.2    347.2      132    292.4    309.1
    clk           14832    152.2    218.3    257.5      132    204.7    227.0

Against run 13's base the earliest register comes 60.6 ps sooner, the mean
2.5 ps, and the latest register is again a clock gate's group, the activity
gate's copy in the east channel of the north tier, which set release 1.1's
figure: its ICGx1 output (263.3 ps) feeds the builder's root buffer and two
more levels to 347.2 ps. That meets the limit by 2.8 ps, misses the aim of
340 ps, and widens the spread from 78.5 to 135.7 ps.

Figures
-------

Sign-off's figures at 5% OCV on extracted parasitics, insertion from the
project's clock report (run 12 / run 13):

===========================  ===========================  ===========================
figure                       base                         ECO revision
===========================  ===========================  ===========================
setup at SS, func            +22.7 / +50.6 ps             +22.7 / +50.6 ps
hold at FF, func             +0.7 / +2.5 ps               +0.7 / +2.5 ps
event link output setup, SS  +412.3 / +408.2 ps           +235.1 / +225.7 ps
clk insertion, SS (max)      340.9 / 350.6 ps             340.9 / 351.3 ps
clk insertion, FF (max)      244.9 / 260.2 ps             245.3 / 260.7 ps
link_clk insertion, SS       195.2 / 179.8 ps             195.2 / 179.8 ps
IR drop VDD / VSS            1.73, 0.95 / 1.67, 1.04 %    1.73, 0.95 / 1.67, 1.04 %
power (TT, workload)         116.2 / 116.5 mW             116.2 / 116.5 mW
cell area                    11,733 / 11,705 um2          11,734 / 11,705 um2
placed cells                 76,758 / 76,551              76,766 / 76,551
timed endpoints              61,890 / 61,964              61,890 / 61,964
ECO change                   --                           140 / 131 cells, 0.177%
===========================  ===========================  ===========================

The ECO stage changed 131 cells (1 resized, 130 moved) and rerouted 260
nets. Its own timing of the event link paths on extracted wires: setup
+74.5 / +265.3 ps and hold +132.5 / +50.2 ps at SS / FF (+117.7 and +57.8 ps
in run 12 for setup at SS and hold at FF). The stage places the event link
pins on the east edge by the layout, so 127 of the 130 pins stand elsewhere
along the edge than in release 1.1.

The spare check passed on both revisions with the largest distance 27.0 um.
Its reach figures changed with the placement: 2 of the 148 clusters
(``spare_c009`` and ``spare_c019``) now have no functional cell within
30 um, against none in run 12::

    Reach: 2 of 148 unused complete clusters have no functional cell within 30.0 um (spare_c009, spare_c019); 0 of 73685 functional cells have no unused complete cluster within it (figures, not judged)
    Reach: unused complete clusters by their nearest functional cell, within 5, 10, 20 and 30 um: 107, 20, 16, 3 (figures, not judged)

Not done
--------

* ``clk`` insertion is 0.6 ps (base) and 1.3 ps (ECO) over the limit. The
  trial above meets it by 2.8 ps on a routed layout that did not reach its
  final stage; it is not committed, and no fix of the tree was made for this
  run.
* ``rtl`` fails on both revisions on registers that synthesis merged; it
  stands as a ``tool:`` item with no own check in its place.
* The release bars were not run, since the run did not pass.
* The metal fix of release 1.2 and the rehearsed fix belong to release
  1.1's layout and were not made on this one.
