Budgerigar-SEG integration notes
================================

The block is one flat hard macro, ``seg_top``, placed four times on the
acquisition chip, once per sensor die. Each copy needs its own ``clk`` at
900 MHz and the ``link_clk`` of its sensor die at 250 MHz, which may be
asynchronous to everything else. The ports and formats are in the interface
document (Budgerigar-SEG interface). This note gives what the parent must
provide and what it can expect at the boundary.

Outline and pins
----------------

The core is 237.2 by 474.7 um and the die 241.5 by 479.0 um (run 02). The
pins stand on the edges by interface:

=========================================  ==============================
ports                                      edge
=========================================  ==============================
``in_valid``, ``in_ready``, ``in_data``    south, centre
``link_clk``, ``link_rst_n``               south, beside the ingress
``ev_valid``, ``ev_ready``, ``ev_data``    north, east half (base revision)
``clk``, ``rst_n``                         west, at the middle band
``scan_en``, ``scan_in``, ``scan_out``     west
=========================================  ==============================

The ECO revision moves the event link to the north half of the east edge.
Until the basecaller's event network has its new floorplan approved, the
parent must plan for the base revision's north-edge pins.

Signals use M1 to M7 inside the block. M8 and M9 carry the supply mesh, so the
parent routes no signals over the block on those layers.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers.

============================  ==========================================
path                          budget the parent must meet
============================  ==========================================
``in_valid``, ``in_data``     arrive within 1,800 ps of ``link_clk``
``in_ready``                  1,800 ps left for the parent after the block
``ev_valid``, ``ev_data``     444 ps left for the parent (ECO: 555 ps)
``ev_ready``                  arrives within 444 ps of ``clk`` (ECO: 555 ps)
``rst_n``, ``link_rst_n``     asynchronous, synchronised inside
``scan_*`` in shift mode      4.0 ns in and out on a 10 ns period
============================  ==========================================

The budgets assume a driver no stronger than ``BUFx2_ASAP7_75t_R`` and a load
of 5 fF at each port. Clock insertion delay inside the block is planned at
330 ps and limited to 350 ps on both clocks, so the parent can balance the
four copies with its neighbours. This figure is not yet measured on a built
tree.

Resets
------

Both resets are active low and may be asserted at any time. Each must stay
low for at least 32 ns. ``in_ready`` can stay high for up to 16 ns after a
reset pin falls, and a beat taken in that time is dropped with the rest of
its packet. After ``rst_n`` rises the block sweeps its context store for
2,048 core cycles (2.3 us) before it starts the first burst, while the burst
buffer already takes up to 128 beats.

Supply
------

The block has one supply pair, VDD and VSS, on its M9 straps. Static IR drop
is judged with the block fed where the parent's bump array lands, one bump per
rail every 50 um, each a 16 um pad over an M9 strap. The parent must give
every copy at least that bump density over the block, because the 2% budget
for each rail is used by the block alone. Each SRAM is counted at 2 mW.

Throughput
----------

One copy takes one 64-sample burst every 68 core cycles (847 Msample/s)
against the sensor die's 819.2 Msample/s, measured on the RTL in the
testbench's workload run. A configuration packet costs about 100 cycles,
because it waits for the pipeline to drain. The event link can fall behind
for any time without loss, because the block stops taking bursts when its
output FIFO has no room for another burst's records.
