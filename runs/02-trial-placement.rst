Run 02: trial netlist placed at the slow corner
===============================================

``make place`` on commit 2d78ecd (``LONG_WINDOW`` = 5), four threads: ORFS
synthesis, then the project's stages floorplan, macros, pins, scan flop swap,
power grid, global placement (timing driven), repair and detailed placement.
Timing is read at SS (0.63 V, 100 C) in the ``func`` mode with 5% derates, the
uncertainties and ideal clocks.

.. image:: images/02-place-cells.png
   :width: 240

The two tiers of seven context SRAMs stand upright with the pin channels
between the pairs, the burst buffer register files sit in the south margin
and the event FIFO at the east end of the north tier. The placer pulls the
pipeline into the middle band as planned, and the egress cells line the east
channel up to the north-east corner.

============================  =======================================
figure                        value
============================  =======================================
cells after synthesis         66,036 (9,271 um2 plus 49,290 um2 macros)
core                          237.2 x 474.7 um
utilisation                   0.520 at the floorplan, 0.533 placed
worst setup slack (SS)        +64.2 ps
total negative slack          0
worst hold slack (FF)         +12.6 ps
slew, capacitance, fanout     no violation
trial global route overflow   0 (M2 9.6%, M3 15.5% used)
Vt mix                        SLVT 6.7%, RVT 65.4%, LVT 28.0%
============================  =======================================

The worst path runs from the context shadow register into the rescale
stage's compare, across the middle band:

.. code-block:: text

   Startpoint: u_context.shadow_ctx[144]$_SDFF_PP0_
   Endpoint: u_pipeline.u_rescale.below[17]$_DFF_P_
     11   10.7  141.0  113.6  113.6 ^ u_context.shadow_ctx[144]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      1    0.6   13.8   41.7  990.8 v _075072_/Y (OA21x2_ASAP7_75t_R)
                            1055.0   data required time
                            -990.8   data arrival time
                              64.2   slack (MET)

An earlier run of the same flow read -2,122 ps. Its worst paths all started
at ``scan_en``, whose net reaches some 15,000 scan flops and was bounded to
one core period. The flow's SDC now gives ``scan_en`` the shift mode's budget
(6 ns, the 10 ns period less its 4 ns input delay) and leaves it switching,
so that hold repair still sees the shift paths. Sign-off holds it at 0 in
``func``.

Not done in this run: scan stitching (the SI pins are open and ``scan_out``
is tied low), the clock tree, routing and every check that needs them. The
placed slack uses ideal clocks.

The floorplan and scan check (``flow/check_floorplan.py``) passed on both the
global-placement and the placed database. It was seen to fail on each of
these bad inputs, each made in a scratch copy:

===========================================  ==========================================
bad input                                    result
===========================================  ==========================================
``ev_data`` output delays removed            ``check_setup is not clean: 128 items``
``ev_rdy`` named for ``ev_ready``            ``Constraint matches nothing``
a context SRAM turned R180                   "stands R180, not R0 or MY"
one SRAM moved onto another                  "overlaps"
one VDD pin disconnected                     "1 supply pins are not on their supply net"
``ev_valid`` moved to the west edge          "not on the north, east half edge"
===========================================  ==========================================

The check found one real fault while the flow was written: buffers added by
timing-driven placement had no supply connection, so the placement stage now
connects them.

``signoff run --early`` on the global-placement database passed lock,
placement (taps), constrained, exceptions and sdc, with 31,686 timed
endpoints and four exceptions.
