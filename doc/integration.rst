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
``ev_valid``, ``ev_ready``, ``ev_data``    base revision: north, east half;
                                           ECO revision: east, north half
``clk``, ``rst_n``                         west, at the middle band
``scan_en``, ``scan_in``, ``scan_out``     west
=========================================  ==============================

The two revisions are one design with one RTL. The ECO revision moves the
130 event link pins to the east edge, on M4 from y = 448.8 um to 473.6 um of
the die every 0.192 um, each at the mean height of the registers behind it,
and tightens their budgets (below). Every other pin keeps its shape and place,
and the clock trees, macros and logic are the base revision's. Each revision
has its own views (Hand-off views), and the parent takes the one that matches
its floorplan.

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
of 5 fF at each port. Clock insertion delay inside the block is planned
at 330 ps and limited to 350 ps on both clocks, so the parent can balance the
four copies with its neighbours. On the base revision of run 15, ``clk`` reaches
its registers 210.9 to 341.1 ps after the pin at SS (mean 303.6 ps) and 151.8
to 257.5 ps after it at FF, and ``link_clk`` reaches them within 184.4 ps at
SS and 121.7 ps at FF. The ECO revision keeps the tree and reads 341.4 ps at
most on ``clk`` at SS, with the same mean, the same figures at FF and the same
``link_clk``. The parent should balance against the mean, since the port
budgets count from it.

Resets
------

Both resets are active low and may be asserted at any time. Each must stay
low for at least 32 ns. ``in_ready`` can stay high for up to 16 ns after a
reset pin falls, and a packet whose last beat is taken in that time is
dropped, so the sender must send it again after the reset. Drive
``link_rst_n`` from a register on ``link_clk`` to keep its fall away from the
clock edges, where the packet ending at that edge may go either way. After
``rst_n`` rises the block sweeps its context store before it starts the
first burst (Budgerigar-SEG interface, section Resets), while the burst
buffer already takes up to 128 beats.

Scan
----

The block has eight scan chains, stitched by location after placement, with
``scan_in[i]`` feeding chain i and ``scan_out[i]`` ending it. Chain 0 holds
the 258 flops of the ``link_clk`` domain (34 of them spare flops), so no chain
crosses clocks. Chains 1 to 7 hold the core domain's flops, 2,116 or 2,117
each, 262 spare flops among them (the stitch stage's log of run 15). A test
therefore shifts 2,117 cycles to load every chain, and chain 0 runs on
``link_clk`` while the others run on ``clk``. ASAP7's scan flop has only an
inverted output, so each chain inverts a bit once for every flop: a pattern
comes out of chain i inverted where the chain has an odd length, as chains 3,
5 and 7 (2,117 flops) do.

In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 100 MHz from
their pins. The tester must give ``scan_in`` 4.0 ns after the clock edge at
most and may sample ``scan_out`` 4.0 ns before the next edge (the ``shift``
constraints). ``scan_en`` also drives the test enable of every clock gate,
whose latch samples it, so it has the same budget against ``clk``: it must
change no later than 4.0 ns after a ``clk`` edge. The ``shift`` constraints
hold the select at 1 on the scan flops' own SE pins rather than on the port,
and the block's ``shift`` view (``seg_top_shift.sdc``) carries those 15,073
pin cases. A parent that holds ``scan_en`` itself at 1 by case analysis leaves
the registers behind the 36 clock gates without a clock in OpenSTA, since a
gate whose test enable is held at 1 passes no edge there; it should hold the
scan flops' select pins instead, as the view does. In ``func`` mode ``scan_en`` must be held at 0; the functional
constraints then time neither ``scan_in`` nor ``scan_out``. Both resets stay
high through shift and capture (Budgerigar-SEG specification, section Test).
The ECO revision changes no scan connection: it adds buffers on the event
link's nets only, and its scan shift simulation runs through the same chains.

Supply
------

The block has one supply pair, VDD and VSS, brought out on its M9 straps,
which run north to south over the whole core. Each rail has a 2 um strap every
6 um, and the two rails alternate 3 um apart. Below them an M8 mesh of 1.6 um
straps on a 5.4 um pitch per rail feeds the M5 and M6 straps, the SRAMs' M4
supply pins and the M1 and M2 rails. M7 carries no supply straps, only the
small landings of the via stacks from M5 to M8.

The parent is expected to land a flip-chip bump array on the M9 straps with
one bump of each rail every 50 um in both directions. The two rails are
staggered by 25 um in x and in y, so that each VDD bump has four VSS bumps at
35 um. A bump pad is taken as 16 um square, and it connects to every M9 strap
of its rail that lies wholly under it, which is two or three straps wherever
the pad falls. The parent must give every copy at least this bump density over
the block and pads wholly inside the core.

Static IR drop is judged against this array, centred on the core. Counted from
the core's lower left corner, which is 2.16 um inside the die's, the bumps
stand on a 25 um grid at x = 18.6 + 25i (i = 0 to 8) and y = 12.3 + 25j
(j = 0 to 18). VDD takes the sites with i even and j odd (45 bumps), and VSS
those with i odd and j even (40 bumps). Sign-off reads the array as
the source points under ``[power]`` in the sign-off configuration, eight 2 um
squares along each strap under each pad. ``make supply-model`` writes them from
the power grid (``flow/supply_model.py``), and CI fails where the committed file
differs from a fresh one. Each SRAM is counted at 2 mW on top of its Liberty
power. On this array, sign-off's static solver read 1.77% on VDD and 1.11% on
VSS on both revisions' routed layouts of run 15, at 116.0 mW.

The specification allows 2% of the 0.7 V supply (14 mV) on each rail. This
budget is used by the block alone, so the parent's own drop from the bumps
down to the M9 straps must be budgeted separately. The grid was sized for
about 1.5% on the routed design of run 03, to leave margin for the
routed design that sign-off will see:

=====================================  =========  =========
feed and grid                          VDD        VSS
=====================================  =========  =========
run 03 grid, run 03 feed pattern       5.09 %     8.97 %
run 03 grid, staggered array           7.97 %     8.31 %
present grid, staggered array          1.19 %     0.90 %
present grid, rails swapped            1.08 %     1.06 %
=====================================  =========  =========

These figures come from the static solver on run 03's placement and
instance powers with the grid rebuilt, at the same layer resistances as
sign-off. They are not yet a sign-off result. On run 03's grid a pad does not
always cover a whole strap, so there each bump was moved onto the nearest
strap of its rail. The swapped case gives VDD the VSS sites and the reverse,
to show how much the result depends on where the array falls.

In run 03 the worst points were the burst buffer's register files in the
south margin, each of which draws about 5 mW on 8.4 by 28 um. Their drop is
now 5.0 mV on VDD and 3.2 mV on VSS, and the context SRAMs and the event FIFO
stay under 3.5 mV. The worst point is now the row of clock leaf buffers along
the south edge of the channel between the register files (8.3 mV on VDD),
which hangs about 5 um of M5 below the nearest M8 strap of its rail.

Throughput
----------

One copy takes one 64-sample burst every 68 core cycles (847 Msample/s)
against the sensor die's 819.2 Msample/s, measured on the RTL in the
testbench's workload run. A configuration packet costs throughput, because
it waits for the pipeline to drain (Budgerigar-SEG interface, section
Configuration registers). The event link can fall behind
for any time without loss, because the block stops taking bursts when its
output FIFO has no room for another burst's records.

Hand-off views
--------------

``make views`` writes the views that chip integration takes from each
revision's final layout into ``build/seg/views/REVISION``: ``views-base`` from
``build/seg/final.odb`` under the base constraints, and ``views-eco`` from
``build/seg/eco_final.odb`` under the ECO's (``constraints/seg_eco_func.sdc``).
Each Liberty file is written in a session of its own with only its corner's
libraries loaded. The GDS files are ``build/seg/final.gds`` (``make final``)
and ``build/seg/eco_final.gds`` (``make eco``).

=====================================  ===============================================
file                                   contents
=====================================  ===============================================
``seg_top.lef``                        abstract with the signal pins on M4 and M5, VDD
                                       and VSS on their M9 straps, and M1 to M9 blocked
                                       over the block
``seg_top.v``                          netlist of the final layout without fill, decap
                                       and tap cells
``seg_top_slow.spef``,                 parasitics extracted with the kit's rules, one
``seg_top_fast.spef``                  file for each corner
``seg_top_slow_max.lib``,              timing model in functional mode at SS, for max
``seg_top_slow_min.lib``               and for min analysis
``seg_top_fast_max.lib``,              the same at FF
``seg_top_fast_min.lib``
``seg_top_func.sdc``,                  constraints of both modes as the block is timed,
``seg_top_shift.sdc``                  written flat in ps and fF
=====================================  ===============================================

The kit has one set of extraction rules, so both SPEF files hold the same
values. They are written per corner so that the parent reads each with
``read_spef -corner`` as it would for any other block. The LEF and the four
Liberty files of each revision are also committed in ``views/REVISION``.
Their first line names the generator, and sign-off compares them with the
ones that ``make views`` has just built. The committed base views and the
ECO revision's were written from run 15's layouts. Netlists, SPEF and
GDS are never committed.

Each timing model is written in a session with only its own corner's
libraries loaded, on the extracted parasitics, from the functional
constraints without their input drivers and output loads. OpenSTA's
``write_timing_model`` adds a driver's delay into every arc from that input
and a port's load on top of every load in the output tables, so both are left
to the parent. It also writes nominal arcs without the 5% OCV derates, and
only one clock-to-output delay, the late one, which a parent would then use
for hold as well. The views step therefore times every arc of the ingress and
event ports again on the flat layout with the derates in, at the same loads,
and writes the results into two libraries. The max library has the late clock-to-output
delays and the min library the early ones. Setup and hold arcs serve one
analysis each, so they are the same in both. An output pin's capacitance is
written as zero, because its wire inside the block is already in the tables.

The reset pins and the scan ports keep the nominal arcs of
``write_timing_model``. Both resets are asynchronous at the pins, and the
models leave scan shift out. The ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk`` and ``link_clk`` give the nominal
spread of insertion delay over the block's registers. The port arcs already
contain the insertion delay. SRAM paths rest on the macros' typical views and
are estimates.

The models carry no clock uncertainty, so the parent must give ``clk`` 33 ps
for setup and 8 ps for hold, and ``link_clk`` 120 ps and 8 ps. In the
constraint files each port delay refers to the register nearest the mean
clock arrival at SS. The parent takes the block as a macro with its GDS, so
its LVS needs no netlist with the physical cells.

``make views`` ends with a check of each corner's models in a parent of their
own against flat timing of the layout. Every clocked port is timed with zero
port delays on its clock's edge and a 5 fF load, and each arc class must agree
within 1 ps, or the target fails. The table goes to
``reports/views_REVISION/check.txt``. On the base revision's layout of run 15,
from which the committed base views were written, the differences were as
follows, in ps and positive where the model is optimistic. For the outputs,
setup and hold stand for the late and the early clock-to-output delay.

=====================  =====  ======  ======  ======
ports                  clock  check   SS      FF
=====================  =====  ======  ======  ======
``ev_ready``           clk    setup    0.0     0.0
``ev_ready``           clk    hold     0.0     0.0
``ev_valid``,          clk    setup   +0.1     0.0
``ev_data``                   hold    -0.1     0.0
``in_valid``,          link   setup    0.0     0.0
``in_data``                   hold     0.0     0.0
``in_ready``           link   setup   +0.1     0.0
``in_ready``           link   hold    -0.1     0.0
=====================  =====  ======  ======  ======

Every arc class agrees within 0.1 ps, the step in which the check prints
its figures; the check does not break the remainder down further. On the ECO
revision's layout of run 15 every arc class agreed within 0.2 ps at both
corners, the largest being the event link's outputs.

The 5 fF load lies between the tables' points of 2.88 and 5.76 fF, so the
check covers the interpolation too. The models are given for an ideal
transition at the input pins, and flat timing with the parent's own driver is
the reference where that matters.

Closing the ports
-----------------

The parent takes the views of the revision that matches its floorplan: the
ECO revision's event link pins and arcs differ from the base's, and its
``ev_`` budgets are 555 ps. The rest below holds for both.

The parent reads both libraries of a corner, with ``-max`` and ``-min``
(OpenSTA: ``read_liberty -corner slow -max seg_top_slow_max.lib`` and
``read_liberty -corner slow -min seg_top_slow_min.lib``). A tool that takes
only one library per corner must use the max one and close hold at the
``ev_`` and ``in_ready`` outputs flat. The block's own 5% OCV is already in
the models, so the parent sets the cell derate of each copy of ``seg_top`` to
1.0 (``set_timing_derate -early 1.0 -cell_delay`` and ``-late`` alike on the
instances) and keeps its derates for its own cells and wires.

All arcs count from the block's ``clk`` and ``link_clk`` pins, and they
contain the block's insertion delay. The block's own constraints count the
port budgets from the mean clock arrival at its registers instead, which lies
303.6 ps after the ``clk`` pin at SS on run 15's layouts. For example, at SS
on run 15's base, ``ev_ready`` must be stable from 115 ps before to 130 ps
after the rising edge at the ``clk`` pin. The hold figure is large because the
registers see the edge about 300 ps after the pin does, so a parent that
launches ``ev_ready`` from a register near the pin needs a matching delay. In
the other direction the latest ``ev_data`` bit changes 508 ps after the edge
at the ``clk`` pin, and the earliest 384 ps after it (SS, 5 fF).

Flat timing is the reference for the models and the final word at the ports.
The parent then reads ``seg_top.v`` for each copy with the SPEF of the
corner (``read_spef -path``), under its own constraints. The block's
constraint files show how the block itself is timed. The models are the
quicker route for planning and for every run in between.

Spare cells and metal-only fixes
--------------------------------

From release 1.1 the base revision carries 148 clusters of spare cells for
fixes made in metal once its base layers are ordered (Budgerigar-SEG
specification, Spare cells). The ECO revision keeps them where they are and
uses none.

*Where they are.* One cluster in each 25 um square of the core that holds
standard-cell rows, at the free place nearest the square's middle: in the pin
channels between the context SRAMs, across the middle band, in both margins
and in the egress corner, none in a macro halo. Every point of a
standard-cell row lies within 30 um (x plus y) of the middle of a complete
cluster with no cell in use. The spare check of each final layout gives the
largest distance and where it lies. The flow's report
``build/seg/reports/spares.txt`` lists each cluster's name and place, and the
cells are named ``spare_cNNN_<cell>_<i>`` (for example
``spare_c042_nand2x1_1``) with the tie cell ``spare_cNNN_tie`` and its net
``spare_cNNN_tie_lo``.

*Mix.* Each cluster holds, all LVT: two SDFHx1 scan flops, one TIELOx1, two
INVx2, two BUFx2, two NAND2x1, two NOR2x1, one AND2x2, one AOI21x1, one
OAI21x1, one XOR2x1, one XNOR2x1 and two AO22x1 (the kit has no
multiplexer: AO22x1 with an INVx2 on the select serves as one). Every input
is tied low through the cluster's tie cell, and every output is open. Gates,
tie cells and tie nets are dont_touch, and every spare cell is placed FIRM.

*Spare registers.* Each spare flop's clock pin already hangs on a leaf of the
clock tree of the nearest register's domain (``clk`` in 131 clusters and
``link_clk`` in the 17 clusters of the link domain on run 15's base), its
select on ``scan_en``, and it sits on that domain's scan chain, so a fix never
changes the clock tree's cells, places or sinks, nor the chains' order. D is
tied low. The flop gives QN only, which also feeds the next flop's scan input,
so a fix connects its loads to QN beside the chain's wire. A register with an
enable ``en`` and a synchronous reset to 0 is wired as D = NAND2(AO22(en,
data, en_n, QN), reset_n), with en_n from an INVx2 of the same cluster: QN is
then the register's value. ``en`` is the enable of the clock gate of the group
the register belongs to, taken ahead of the gate, and ``reset_n`` the unit's
active-low reset from the nearest load of its reset net. The rescale
recurrence takes no spare register (it would lengthen its two-cycle loop), and
the ``ev_`` outputs stay driven straight from registers.

*Making a fix.* ``make fix FIX=flow/fixes/NAME.tcl`` runs
``flow/metal_fix.tcl`` on the base's final database. The fix file takes spare
cells into use and rewires them: ``fix::take_spare NAME`` cuts a spare's tied
inputs from its cluster's tie net and stops unless the cell is an unused spare
gate or flop (inputs on the tie net, gate output open, flop D tied), and
``fix::insert_buffer SPARE DRIVER LOADS NET`` puts a spare buffer between a
driver pin and some of its loads on a new net. The stage stops if any cell is
added, removed, resized or moved, routes only the nets whose pins changed
(global route in incremental mode, then detailed route), puts every clock
net's saved wire back and stops if the router moved one, writes the list of
used spares to ``build/seg/fix/reports/fix_spares_used.txt``, and times the
fix's endpoints on extracted wires at SS and FF
(``build/seg/fix/reports/fix_summary.txt``). Fill and streaming follow, into
``build/seg/fix_final.*``. ``make signoff-fix`` then runs the spare check with
the used cells listed, the scan shift simulation through the fixed netlist and
``signoff run signoff/seg_fix.toml``, whose frozen items against the base
include ``base_layers`` (the same cells in the same places, fill too) and
``logic`` (only buffers, sizes, inverter pairs and swaps of like pins may
differ). That configuration suits a timing fix. A functional fix comes with
its RTL change: its synthesis netlist becomes ``files.synth``, and the changed
logic is listed in its ``[frozen]`` entry. ``make fix-test`` shows the stage
stopping on five bad fixes (a cell that is no spare, a spare taken twice, a
spare already in use, a load that is not on the driver's net, and a fix that
takes no spare). A spare gate costs about 76 ps at 30 um at SS (55 ps at
20 um), so a path needs that much setup slack, and the few endpoints under
about 80 ps take a spare only from a nearer cluster. The flow has no target
yet for the hand-off views of a fixed layout.

*Clusters in use.* The spare check of a fixed layout measures the distance
only from complete clusters none of whose cells is in use, so one used cell
takes its whole cluster out, and the check prints the clusters left out. On
run 11's base, 57 of the 148 clusters are each the only cluster within 30 um
of some row points: the lower row of the south margin and the upper row of
the north margin (ten each), 34 of the 42 clusters in the pin channels west
of the second and the fourth macro of each tier and east of the seventh, and
three at the west end of the middle band. A fix that takes a cell from one
of them fails the spare check (taken alone, they raise the distance to 30.1
to 41.0 um), so a fix takes its cells from the other 91 where it can. The
check run on the base with ``SEG_SPARE_TAKE`` naming the clusters that a fix
would use gives the distance beforehand (Budgerigar-SEG verification, Spare
cells).

*Rehearsal.* One fix has been made, on run 11's base (Run 11 record): the
spare buffer ``spare_c130_bufx2_0`` between ``spare_c132_sdfhx1_0/QN`` and
``spare_c130_sdfhx1_1/SI``, the base's thinnest hold path at FF. No cell
changed, three nets were routed again, every clock wire stayed, and the
endpoint's hold slack at FF went from +0.7 to +23.8 ps on the stage's
extracted wires. The spare check of the fixed layout leaves ``spare_c130``
out of the distance, which stays at 27.0 um. The stage took 34 minutes and
26.7 GB, nearly all of it the router's, although only three nets changed.
Sign-off of the fixed layout (``signoff/seg_fix.toml``) passed every frozen
item against the base, ``base_layers`` among them, and every other check but
``rtl``, which then stood open on the same item as the base's. With every
scan master's SI held at 0 in the check (Budgerigar-SEG verification, RTL
against the final netlist), ``rtl`` passed 6 of 6 on the same fixed layout.
