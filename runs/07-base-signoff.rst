Run 07: the base revision signed off
====================================

Sign-off's verdict on this layout was ``SIGNOFF PASS seg: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and every own
check passed. The run is not one clean ``make signoff`` at one commit. It
continued run 06's checkout: synthesis to the scan stitch at 3bf51af, the
clock tree to the repair stages at 118bd6c (detailed route 57 minutes at
eight threads, to 0 violations), and fill and streaming again at b35b789, whose
changes touch only names and the shift constraints. Sign-off ran at df8b71d
with ``--record`` (``signoff.csv``), on twelve cores in 17 minutes, and the own
checks ran as their Makefile recipes by a script on the same database, because
``make`` would have rebuilt every stage after the constraint change.

What changed since run 05
-------------------------

Clock insertion delay. The tree is the plan's own (specification, section
Clock tree), with a trunk along the middle band, a spine up each channel, taps
every 40 um, a clone of each clock gate at every tap that has its registers,
double-spaced trunk and spine wires and the builder only below the taps. Six
versions of it were judged on run 05's placement first (placement estimate,
clock wires on M5, SS, ps):

===============================================  =====  =====  =====
tree                                             min    mean   max
===============================================  =====  =====  =====
run 05's, stock builder under a port buffer      310.0  372.5  471.8
trunk in halves, spines at 80 um, wire repair    297.7  416.6  498.9
gates fed from the spine, no wire repair         227.4  306.7  394.7
a band buffer under each head                    251.0  321.6  397.3
taps in the margins, balanced to the mean        279.9  327.0  391.9
balanced to within 40 ps of the latest tap       297.0  343.2  392.8
===============================================  =====  =====  =====

The last was then built with a double-width rule on its trunk, which read
355.7 ps at global route and failed to route (Run 06 record), and here with
double spacing alone.

Hold and the scan ports. Shift mode bounds the reset pins as asynchronous,
with a zero input delay and no hold check at the first stages, since the tester
holds them high through shift and capture. At first the shift mode kept the
4.0 ns input budget on them as well, and with the 1,111 ps bound on top the
first sign-off of this layout read -3.5 ns at SS from ``rst_n``. The
functional constraints cut ``scan_in`` and ``scan_out``, backed by the scan
enable check.

Slew. Repeaters on every wire over 100 um at placement and global route, and
each reset pin's own synchroniser at the pin.

DRC. Four-cut via stacks at the register files.

Names. The balance step gave its buffers and their nets the same base name,
and OpenROAD numbered both alike. The first sign-off of this layout stopped in
every Yosys read of the netlist::

    ERROR: Cannot add cell `\clock_balance7271' because a signal with the same
    name was already created

The tree stage now names them apart, and the fill stage renames any net named
like an instance (150 here).

Results
-------

===========================  ===========================  ===============================
figure                       run 07                       run 05
===========================  ===========================  ===============================
setup, func SS / TT / FF     +1.5 / +275.2 / +422.0 ps    +29.2 / +300.3 / +444.0 ps
hold, func SS / TT / FF      +20.5 / +13.4 / +4.0 ps      +7.3 / +5.9 / -0.8 ps
setup, shift SS / TT / FF    +480.6 / +622.9 / +699.7 ps  +978.9 / +1,021.0 / +1,045.0 ps
hold, shift SS / TT / FF     +20.5 / +13.4 / +4.0 ps      -4.0 / -6.6 / -16.6 ps
clk insertion, SS            266.0 / 309.4 / 349.6 ps     284.4 / 332.1 / 399.6 ps
clk insertion, FF            187.7 / 215.7 / 260.7 ps     max 301.0 ps
link_clk insertion, SS / FF  max 191.4 / 129.6 ps         max 148.7 / 110.8 ps
clock-pin slew, worst        31.9 ps                      65 ps at TT
slew misses                  0                            7 pins
IR drop VDD / VSS            1.85 / 1.07 %                1.58 / 0.86 %
power                        114.0 mW                     110.9 mW
DRC (240 of 1,200 windows)   0 judged markers             48 (M6.W.2)
router violations            0                            0
placed cells                 73,918                       74,781
utilisation                  54.2 %                       54.1 %
Vt mix LVT / RVT / SLVT      25.7 / 66.5 / 7.8 %          24.6 / 68.2 / 7.1 %
===========================  ===========================  ===============================

Insertion delays are the project's clock report (min / mean / max over
register and SRAM clock pins), and the rest sign-off's. The worst setup path, from
``u_pipeline.u_peak.boundary_dist[1]``, has 1.5 ps left, so the layout has
almost no margin at SS. The DRC deck ran on the 240 windows that sign-off
samples, and 88,489 markers in the 17 rules that stock blocks also break were
not judged.

The levels of ``clk`` at SS (``make clock-levels``, on the same database):

================================  =====================  =========
level                             min / mean / max (ps)  plan (ps)
================================  =====================  =========
port to the trunk heads' outputs  128.0 / 132.5 / 136.7  90
to the taps' and gates' inputs    189.3 / 224.9 / 271.2  230
tap to register                   20.4 / 102.6 / 125.6   100
registers and SRAM clock pins     266.0 / 309.4 / 349.6  330
================================  =====================  =========

The trunk takes 40 to 45 ps more than planned, mostly the 124 um wire from
the port to the root and the 93 um to the outer heads, and the spines make
part of it up. The leaves from the latest taps take up to 126 ps. Insertion
meets the 350 ps limit by 0.4 ps and misses the 330 ps goal. The shorter
north-east spine span (the egress registers are the latest), the trunk on the
upper layers and a balance on global-route parasitics are untried.

Not run
-------

``make views`` and the ECO revision were not run on this layout. The
post-route buffering stage found no misses after the swaps and wrote the
database unchanged, so its incremental route has not yet run in the flow.
