Run 01: first synthesis and the choice of LONG_WINDOW
=====================================================

The full RTL of commit 6f626eb was synthesised twice with ``make synth``
(OpenROAD-flow-scripts, WC corner, no adder map, ``-noabc``, LVT first, then
RVT and SLVT, DFFHQx4 not used), once as committed with ``LONG_WINDOW`` = 6 and
once with the package set to 5. Both runs hold all 17 macros.

Yosys's closing statistics:

.. code-block:: text

   LONG_WINDOW 6:   70791 5.87E+04 cells    Chip area for module '\seg_top': 58669.307200
   LONG_WINDOW 5:   65755  5.8E+04 cells    Chip area for module '\seg_top': 58024.433800

============  ========  =================  ============  ==========
LONG_WINDOW   cells     standard cells     flip-flops    inverters
============  ========  =================  ============  ==========
6             70,791    9,379 um2          15,490        12,285
5             65,755    8,734 um2          14,764        11,810
============  ========  =================  ============  ==========

The macro area is 49,290 um2 in both. Both counts lie well above the planned
50,000, and 5 lies nearer, so the block uses 5 from commit 2435806 on, and
the specification's planned size is corrected to about 66,000 cells. The lock's
ceiling of 100,000 cells is not affected.

Cells by unit, from a hierarchical resynthesis of the same netlist with the
project's ``flow/unit_cells.tcl`` (an estimate, so its sums differ slightly
from the flat run):

=============================  ===========  ===========
unit                           cells at 6   cells at 5
=============================  ===========  ===========
``u_pipeline.u_event``         22,649       21,309
``u_pipeline.u_window``        10,543       9,004
``u_context``                  7,334        7,316
``u_pipeline.u_long_ttest``    6,529        6,304
``u_pipeline.u_short_ttest``   6,086        5,995
``u_pipeline.u_rescale``       5,218        5,206
``u_egress``                   4,880        4,880
``u_pipeline.u_drift``         1,582        1,376
``u_burst_reader``             1,080        1,080
``u_pipeline.u_peak``          592          801
``u_ingress``                  441          441
``u_config``                   433          432
=============================  ===========  ===========

The event builder dominates. It holds the mean divider, the deviation square
root and divider (a 44-bit root and a 16-bit quotient, one stage a bit), and
the record fields that travel beside them for 40 cycles. The window stage holds
one squarer for each carried sample, so that the burst switch takes no replay.
Those are the places to look if the size must come down later. Nothing was
removed to reach a number.
