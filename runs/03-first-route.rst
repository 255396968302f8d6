Run 03: first pass through the clock tree, routing and GDS
==========================================================

``make final`` on the placed database of run 02, eight threads: scan
stitching by location, both clock trees, repair at SS and FF, global route,
two passes of detailed routing, fill and a GDS streamed with the platform's
layer map. Sign-off then ran in two parts, timing, and layout, decks,
structure and crossings. The second part did not finish its routing and drc
checks in the time available. ``make signoff`` as a whole has not run.

.. image:: images/03-routed-all.png
   :width: 240

Scan has eight chains. Chain 0 holds the link domain's 207 flops and chains 1
to 7 hold 2,079 core flops each. Each synchroniser's second stage follows its
first stage in the chain, so no chain ends on a first stage. The project's
scan shift simulation (``tb/scan_shift.sh``) flushed all eight chains of
``final.v`` (14,760 of 14,760 scan flops), and failed with "chain 1: no
flush" on a netlist with one scan input tied low.

Figures (SS 0.63 V 100 C, FF, ps; timing from sign-off with extracted
parasitics):

==============================  ==========  =============  ==========
figure                          run 02      run 03         limit
==============================  ==========  =============  ==========
func setup, SS                  +64.2       +34.3          >= 0
func hold, FF                   +12.6       -9.6           >= 0
shift setup, SS                 --          -3,577         >= 0
clk insertion delay, SS         --          363.6          <= 350
link_clk insertion delay, SS    --          85             <= 350
clk skew at port registers      --          40.8           --
global route overflow           0 (trial)   0              0
router violations               --          1,985          0
LVS shorts                      --          69             0
IR drop VDD / VSS               --          5.09 / 8.97 %  <= 2 %
utilisation                     53.3 %      54 %           --
SLVT share                      6.7 %       5.8 %          <= 35 %
==============================  ==========  =============  ==========

Causes, as far as they were read:

* Hold at FF fails on the 17 SRAMs' data and address pins, which need 50 ps
  of hold each. Repair after routing was not run.
* Shift setup failed on ``rst_n`` to its synchroniser: the shift mode gives
  every port a 4 ns input delay, and the common SDC also bounded the reset
  pins to 1.111 ns. The SDC now bounds only the Gray crossings in shift mode
  and times the reset pins there as ordinary inputs. This change passed
  ``signoff run --early`` but has not been timed on the routed design.
* Insertion delay misses by 14 ps in the clock-gated pipeline tree, which has
  about seven LVT buffer levels below the gate, after some 136 ps from the west
  clock port to the root.
* Detailed routing was stopped after two passes at 1,985 violations, down
  from 10,012. The 69 LVS shorts most likely come from the same unfinished
  routing.
* IR drop peaks at the south burst-buffer SRAMs, at the edge of the feed
  pattern.

Sign-off's own timing read clock latency 375 ps, skew 107 ps and port skew
47 ps, and failed clock-pin slew at TT (66.2 ps against 60 ps on 43 pins) and
slew at six pins (350 ps against 320 ps at SS). Every failing item stands in
``signoff/pending`` with its figure. The function group, equiv, rtl and drc
have not run on this layout.

Correction. The clock report of this run extracted parasitics but never read
them into the timer, so it timed the clock nets without their wires. Read
again with the parasitics (run 04), the same layout gives clk insertion of
345.8, 405.5 and 460.5 ps (min, mean, max) at SS, link_clk 153.3 ps, and a
port register skew of 79.6 ps. The 363.6 ps and 85 ps in the table above
are therefore wrong.
