Run 05: make signoff from a clean checkout
===========================================

Run 05 is the first ``make signoff`` from a clean checkout with an empty build
folder, on the frozen RTL, through synthesis, the new power grid and clock
trees, routing, the post-route repair, fill and GDS, then every check of the
sign-off command and the project's own checks. It started at commit 320f026.
Its first sign-off found 27 router wires of the database missing from the
GDS, so the repair stage was changed (commit 0cae032), the checkout moved to
commit c827095, and ``make signoff`` went on from the repair stage, every
earlier stage's inputs being unchanged. Eight threads from the clock tree on,
twelve cores for sign-off.

.. image:: images/05-routed-signals.png
   :width: 240

.. image:: images/05-routed-all.png
   :width: 240

The first picture leaves out the supply mesh. The pipeline fills the middle
band between the two tiers of context SRAMs, and the egress and event FIFO the
north-east corner.

Verdict
-------

Sign-off's last line::

  SIGNOFF OPEN seg (not signed off): 23 passed; open: drc, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item stands in ``signoff/pending``. The bench, coverage,
mutants (27 of 30), gate-level runs on both netlists, equivalence, crossings,
routing, LVS (the trace of the GDS, since the kit has no LVS deck), the grid,
power and IR drop passed. The figures went to ``runs/signoff.csv``.

Timing, from sign-off (ps, extracted parasitics, 5% OCV):

=======  =======  =======  =======  =======  =======  =======
mode     setup                      hold
-------  -------------------------  -------------------------
..       SS       TT       FF       SS       TT       FF
=======  =======  =======  =======  =======  =======  =======
func     +29.2    +300.3   +444.0   +7.3     +5.9     -0.8
shift    +978.9   +1021.0  +1045.0  -4.0     -6.6     -16.6
=======  =======  =======  =======  =======  =======  =======

The functional hold miss runs from ``scan_in[5]`` through its port buffer to
the scan input of ``u_context.u_bank1_word1.read_data[1]``. The shift-mode
misses run from ``rst_n`` and ``link_rst_n`` to their synchronisers' first
stages. Shift mode times the reset pins as ordinary inputs with a hold check,
while the flow repairs hold in functional mode only, where those paths have
none. Slew fails on seven pins at SS, worst 340.5 ps against 320 ps at the end
of the wire from ``rst_n`` on the west edge to
``u_core_reset_link_sync.first_stage`` in the south margin, and on that pin
alone at TT (320.2 ps). Clock-pin slew at TT is 65 ps against 60 ps
on three registers in the north-west channel.

The kit's DRC deck (240 of 1,200 windows) found one rule broken: M6 maximum
width, 48 markers along the south edge at the burst buffer's register files.
Their supply grid joins M5 to M8 with via stacks of full height, and each
stack's M6 landing is 1.6 um tall against 0.64 um. The core and SRAM grids
limit their stacks to four cuts and are clean. In the first sign-off, before
the repair stage kept the router's patches, the same deck had counted 47,060
V1 enclosure and 2,927 M2 and M3 corner markers.

Project checks
--------------

=====================================  ==========================  ======
check                                  figure                      result
=====================================  ==========================  ======
clock report, clk insertion, SS        284.4 / 332.1 / 399.6 ps    FAIL
clock report, clk insertion, FF        200.8 / 231.7 / 301.0 ps    pass
clock report, link_clk, SS             127.7 / 140.3 / 148.7 ps    pass
port register skew, clk, SS            64.5 ps                     --
scan shift simulation                  14,760 of 14,760 flops      pass
four-state check                       54 beats, 53 records        pass
floorplan and scan check, final        15,769 checks               pass
SLVT share                             7.1 % (LVT 24.6, RVT 68.2)  pass
=====================================  ==========================  ======

Insertion figures are min, mean and max over every register and SRAM clock
pin. ``make signoff``'s clock report stopped after its first session because
of a shell setting, so the other three sessions (FF, and shift mode) were run
by hand on the same database with the same script; the Makefile now runs them
all. In shift mode the timer passes no edge through a clock gate whose test
enable is held high, so there the report counts only the 3,209 free registers
(399.6 ps at SS, the same worst pin).

Before and after
----------------

==============================  ===============  ===============
figure                          run 03           run 05
==============================  ===============  ===============
func setup, SS                  +34.3 ps         +29.2 ps
func hold, FF                   -9.6 ps          -0.8 ps
shift setup, SS                 -3,577 ps        +978.9 ps
shift hold, FF                  -9.6 ps          -16.6 ps
clk insertion, SS (max)         460.5 ps         399.6 ps
clock-pin slew at TT            66.2 ps          65 ps
router violations               1,985            0
LVS                             69 shorts        passed
IR drop VDD / VSS               5.09 / 8.97 %    1.58 / 0.86 %
DRC rules broken                8 (run 04)       1
utilisation                     53.6 %           54.1 %
power                           108 mW           110.9 mW
==============================  ===============  ===============

Clock insertion stays over 350 ps after three attempts at the tree: the stock
builder (460.5 ps), SLVT buffers with a buffer at each port and the gates at
their registers (476 ps on placement estimates), and the pipeline gate cloned
into eight (399.6 ps routed). The worst pins are now free registers in the
north-west channel, where one branch of the free tree spans most of the
outline. The plan's own trunk and spines, with buffers placed along the
middle band and up the channels, remain untried.

Hand-off views
--------------

These readings of this layout were taken later, when the views step was
rewritten (commit b0f2fb1). At SS, ``ev_ready`` had to be stable from 16 ps
before to 174 ps after the rising edge at the ``clk`` pin, and the latest
``ev_data`` bit changed 538 ps after that edge and the earliest 413 ps after
it (5 fF). The views that ``write_timing_model`` alone had written from this
layout read up to 59 ps optimistic at SS and 36 ps at FF against flat timing
at ``ev_ready`` and ``ev_valid``, worst for hold at ``ev_valid``. A nominal
model with the loads left out but without the derates read 66 ps optimistic
for hold at ``in_ready`` at SS.

Not run or not checked: the deck's other 960 windows, LVS with device
extraction (the kit has none), and the ECO revision.
