Run 04: detailed routing to the end, and repair after routing
==============================================================

Run 04 took run 03's synthesis (same RTL and settings) through the flow of
commit c49f137, with ``flow/route_repair.tcl`` as committed in 6657f6c: the
run-03 power grid and clock tree, 30 ps of extra hold margin at the SRAM pins,
a 20% slew margin in global-route repair, the detailed router left to finish
on its own, and a new repair stage on the routed database. Eight threads from
the clock tree on.

.. image:: images/04-routed-all.png
   :width: 240

The router converged in six passes and 46 minutes, so the router violations of
run 03 came from stopping it early:

=====  ==========
pass   violations
=====  ==========
0      18,915
1      2,307
2      1,200
3      53
4      4
5      0
=====  ==========

Timing on the routed wires, from the repair stage's own extraction (which
matched sign-off's to 0.1 ps on run 03):

==============================  ===========  ==================  ===========
figure                          routed       after reroute       limit
==============================  ===========  ==================  ===========
func setup, SS                  +30.0 ps     +25.8 ps            >= 0
hold, FF (flow constraints)     -4.6 ps      -1.3 ps             >= 0
pins over the slew limit, SS    2            3                   0
repair stage run time           --           51 min              --
==============================  ===========  ==================  ===========

The eight hold misses were scan paths (``SI`` pins), launched from the
pipeline's gated tree at 212 ps and captured 60 ps later on the free tree.
The first version of the repair stage buffered them and upsized the two slew
drivers, and the router then routed every net again, because it reroutes
every net that has guides over its old wires. That took 51 minutes and left
misses at other pins. Two cheaper ways were tried on copies of the database
and failed. Keeping the untouched nets' wires with guides on every net gave
1.8 million markers in the first pass on run 03's database, and keeping only
the touched nets' guides gave 328,729 markers at a fifth of the first pass on
run 04's. The stage was therefore rewritten (commit a5698ef) to swap threshold
voltages only, which keeps every footprint and pin. On run 04's routed
database it took 7 minutes, slowed 8 cells and raised hold to 0.0 ps, kept
setup at +30.0 ps and left one slew miss (``_101680_/B``, 335 ps against
320 ps, a 140 um wire from the burst reader to the middle band).

Global-route repair left eight clock leaf buffers with 330 to 346 ps at their
inputs, where one branch buffer of the pipeline's gated tree drove them all.
The clock tree of commit 320f026 splits such branches.

The clock report read no parasitics until commit 6657f6c. Read again on run
03's final database, clk insertion is 345.8, 405.5 and 460.5 ps (min, mean,
max) at SS, which the run 03 record now notes.

The kit's DRC deck ran on run 03's GDS (``signoff run --only drc``, 240 of
the die's 1,200 windows, 41 minutes on three cores). Eight rules failed: the
M6 maximum width (329 markers) and the V7 enclosure by M7 (32), both in the
north-east corner beside the event FIFO, M4 bends next to the FIFO's pins
(10), and 15 spacing markers on M3, M4, V3 and V4, probably from the
unfinished routing. Their causes were not traced further.
Run 04's own GDS was not checked by the deck, and sign-off was not run on it.
