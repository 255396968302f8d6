ECO run 01: first timing of the event link on the east edge
===========================================================

Run 05's routed layout (commit c827095), with the 130 event-link pins moved
to the north half of the east edge (``flow/eco_pins.tcl``) and the event
link's maximum delays at 555 ps, before any repair. Sign-off's view of the
constraints (``scan_en`` held at 0), both corners loaded, 5% OCV, port delays
against the mean clock arrival. Worst slack in ps over the 129 paths to
``ev_valid`` and ``ev_data`` (out) and the 131 paths from ``ev_ready`` (in).
For the moved pins the 130 port nets lost their wires, and no cell moved.

==================================  ============  =====  =====  =====  =====
case                                parasitics    SS     SS     FF     FF
                                                  setup  setup  hold   hold
                                                  out    in     out    in
==================================  ============  =====  =====  =====  =====
base pins, 444 ps                   extracted     414.7  288.6  76.3   21.3
base pins, 555 ps                   extracted     301.4  179.9  75.3   22.3
east pins, 555 ps                   global route  281.4  148.4  85.9   74.2
east pins, 555 ps                   placement     173.5  -4.7   153.3  43.4
==================================  ============  =====  =====  =====  =====

Nothing misses on global-route parasitics, so the egress registers are not
too far from the new pins and the base floorplan needs no change. They stand
at x 146 to 156 um and y 444 to 468 um, 88 to 110 um from the pins (median
97 um), in the north margin above the event FIFO SRAM, which stands against
the east edge from y 362.8 to 446.8 um.

The one miss, -4.7 ps on placement estimates from ``ev_ready`` to
``u_egress.credit_return`` in the middle band, comes from the input buffer
left at the old north pin. The port's driver then drives 110 um of wire
(177 ps of slew). The placement estimate also puts the reference clock
arrival at 458.5 ps against 222.3 ps on global route, which takes about 75 ps
off every input path. With the port buffers beside their new pins, as the ECO
stage places them, the worst slack on placement estimates was +67.3 ps for
setup at SS and +10.7 ps for hold at FF, so the stage would repair nothing and
change 130 cells (0.17% of 74,781).

The placement estimate is pessimistic for hold by about 40 ps (-20.3 against
+21.3 ps extracted at FF from ``ev_ready`` in the base), which is why the
stage judges hold on the extracted wires after routing.

The stage's incremental route was tried once on this layout at three threads.
Its first pass over the whole die took 35 minutes at about 23 GB, and the
violations then fell from 1,520 to 83 M1 and M2 spacing markers around the
port buffers, which had been placed against the core's east edge among the
row-end cells. It was stopped in its fifth pass. The stage now places them
5 um inside the edge. No ECO layout has been routed to the end yet.
