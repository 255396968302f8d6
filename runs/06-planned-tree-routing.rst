Run 06: the planned clock tree, stopped in detailed routing
===========================================================

Two clean checkouts, each with ``build/`` empty, ran ``make signoff`` on the
fixes for run 05's open items (Run 07 record lists them). Neither reached
sign-off, and each stopped at the detailed router.

First attempt, commit 876cf3c
-----------------------------

This one also put the link domain's copy of the core reset synchroniser
beside ``rst_n``. It became the link clock's only far sink, 360 um from the
link clock pin, and timing repair at global route cloned the link clock's
port buffer to reach it. The global-route report read::

    clone_1_link_clk_port_buffer7290/A    320.00  784.46 -464.46 (VIOLATED)
    link_clk_port_buffer7290/A            320.00  619.93 -299.93 (VIOLATED)
    link_clk                              320.00  582.17 -262.17 (VIOLATED)

The run was stopped at the start of detailed routing. The link copy now stays
with the link domain's registers, and its asynchronous wire from ``rst_n``
gets repeaters from placement repair's 100 um wire bound (commit 3bf51af).

Second attempt, commit 3bf51af
------------------------------

The tree stage and global route then looked as follows (flow constraints, SS
for setup and FF for hold, in ps).

==============================  =========  ========  ==========
stage                           setup WNS  hold WNS  electrical
==============================  =========  ========  ==========
clock tree, after repair        +31.7      +9.6      none
global route, after repair      +12.7      -3.2 (*)  none
==============================  =========  ========  ==========

(*) With the flow's extra 30 ps of hold uncertainty at the SRAM clock pins.
At the tree stage, on placement estimates with clock wires on M5, ``clk``
reached 186.1 to 392.8 ps and ``link_clk`` 101.8 to 216.3 ps at SS.

Detailed routing did not converge. It fell from 20,379 violations after the
first pass to 100 after the ninth, and then stayed at 39 from the twelfth to
the seventeenth pass, all of them Rect Only::

    [INFO DRT-0199]   Number of violations = 39.
    Viol/Layer          M4     M5
    Rect Only           30      9

The trunk and spine nets had a non-default rule of double width and double
spacing on M4 to M7. The kit's technology LEF allows only the widths of each
layer's width table (0.024 and 0.12 um on M4 and M5, 0.032 and 0.16 um on M6
and M7), so a 0.048 um wire meeting a via's landing makes a shape that is not
a rectangle. The run was stopped after 97 minutes of detailed routing.

The rule now keeps the layers' own widths and doubles only the spacing
(commit 118bd6c). The width was the larger part of the tree's gain at global
route on run 05's placement (a maximum of 414.1 ps without the rule and
355.7 ps with it), so the insertion delay is at risk again. A wide rule at the
tables' next width (0.12 and 0.16 um) was not tried. Run 07 continued from
the tree stage with the new rule.
