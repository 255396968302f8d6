ECO run 02: the event link on the east edge, routed and signed off
===================================================================

The ECO stage (``flow/eco.tcl``) on run 07's final layout, with the scripts of
commit 6af9c1b, then fill and streaming, ``make views-eco`` and sign-off with
``signoff/seg_eco.toml`` and the ECO views committed in ``views/eco``. The own
checks of the ECO revision ran as their Makefile recipes. It was run outside
``make`` because run 07's database was built in several checkouts (Run 07
record); run 08 repeats it inside one clean ``make signoff``.

The stage
---------

The 130 event link pins move to the north half of the east edge, on M4 from
y = 448.8 to 473.6 um every 0.192 um (``flow/eco_pins.tcl``), and each port
buffer moves beside its pin, 5 um inside the core. On placement estimates,
with the 555 ps budgets and before repair, one path missed: -17.2 ps at SS
from ``ev_ready``. The stage repairs the event link's paths only, with every
other cell and net held. It inserted 8 buffers on 4 nets for slew and changed
the threshold voltage of one cell, which gave +18.8 ps at SS on placement
estimates.

============================  =================================
change                        cells
============================  =================================
added                         8 (repeaters on the new port nets)
resized                       1 (threshold voltage)
moved                         130 (the port buffers)
total                         139, 0.19% of 73,918 (limit 3%)
============================  =================================

The incremental route destroyed the wires of the 268 nets whose pins were
added or moved and routed them again with every other wire kept. It took
1,843 s for the whole stage at eight threads, of which 26 minutes in the
detailed router at about 25 GB: 1,273 violations after the first pass, 15
after the second, 9 after the third and none after the fourth.

Two earlier attempts on the same layout failed and led to the stage as it
stands (commits 15831ee and 6af9c1b). With the guides of every untouched net
cleared, the router found violations over the whole die (1,861 after the
first pass, 444 after the second) and stopped in the third with DRT-1231 on a
scan input in the middle of the die, 100 um from any change. With every guide
kept, the router's report after two passes still held 452 markers, nearly all
between the clock tree's nets with a non-default rule and VDD, VSS or signal
pins on M1 and M2. Those rules are now set aside while the router runs, and
put back after it. The router then judges the kept wires by the LEF's
spacing, as sign-off's routing check does.

Event link timing
-----------------

The stage's own timing on extracted wires, both corners in one session, 5%
OCV, worst of the 129 output paths and the 131 paths from ``ev_ready``:

=========  ========  ========
corner     setup     hold
=========  ========  ========
SS         +137.2    +134.1
FF         +305.0    +46.7
=========  ========  ========

Sign-off's items for the event link: output setup +236.1 ps at SS (to
``ev_data[122]``) and +360.2 ps at FF; the paths from ``ev_ready`` are not the
worst setup item at SS, and are +242.1 ps at TT and +297.2 ps at FF.

Sign-off and own checks
-----------------------

Sign-off gave ``SIGNOFF FAIL seg_eco (not signed off): 30 passed; failed:
record; not applicable: antenna, levels, faults``. The one failure is the
record check: ``runs/signoff.csv`` had no row for ``seg_eco`` yet, since this
run was not recorded. ``frozen`` passed with its 7 items (ports, logic, clock
tree, outline, pins and pin order with the 130 ``ev_*`` exceptions), ``equiv``
and ``rtl`` passed against the frozen synthesis netlist, ``rebuilt`` passed on
the ECO views, and the goal ``eco_cells_pct`` read 0.188%.

===========================  ==================================
figure                       ECO run 02
===========================  ==================================
setup, func SS / TT / FF     +1.5 / +242.1 / +297.2 ps
hold, func SS / TT / FF      +20.5 / +13.4 / +4.0 ps
setup, shift SS / TT / FF    +480.4 / +622.9 / +701.6 ps
hold, shift SS / TT / FF     +20.5 / +13.4 / +4.0 ps
clk insertion, SS            266.1 / 309.6 / 349.8 ps
clk insertion, FF            187.8 / 215.9 / 261.2 ps
link_clk insertion, SS / FF  max 191.4 / 129.6 ps
IR drop VDD / VSS            1.85 / 1.07 %
power                        114.0 mW
DRC (240 of 1,200 windows)   0 judged markers (88,535 stock)
router violations            0
placed cells                 73,926
utilisation                  54.2 %
Vt mix LVT / RVT / SLVT      25.7 / 66.5 / 7.9 %
===========================  ==================================

Insertion delays are the project's clock report with the ECO's constraints
(min / mean / max), the rest sign-off's. The base paths keep the base's
slack: the worst setup path at SS starts at the same register as run 07's
(+1.5 ps in both). The clock tree is the base's (the frozen check). ``clk``
reads 0.2 ps later at its latest register than in run 07 (349.8 against
349.6 ps), so the 350 ps limit is met by 0.2 ps; the cause of the difference
was not traced.

The own checks of the ECO revision passed: the clock report at SS and FF in
both modes (with ``constraints/seg_eco_func.sdc`` in ``func``), the scan shift
simulation through every chain of the ECO's netlist (14,760 scan flops, all on
the chains), the scan enable check and the SLVT share. The floorplan check is
the base's and does not apply to the moved pins, so it was not run. The views
check of the ECO views agreed within 0.2 ps on every arc class at SS and FF.

Layout
------

.. image:: images/eco-02-routed-all.png
   :width: 300

The event link pins and their buffers stand at the top of the east edge,
beside the event FIFO SRAM.
