Run 09: one clean, unattended sign-off of both revisions (release 1.0.1)
=========================================================================

One ``make signoff RECORD=--record`` from a fresh clone of commit 10aec7a into
an empty build folder, on this machine (15 cores, 48 GB), from 08:54 to
11:44 UTC on 26 December 2026 (2 h 50 min of wall time). Nothing paused,
resumed or restarted any of its steps. In its first 52 minutes other work
shared the machine (a CI run on four cores, and a rehearsal of the new
sign-off recipe on an older build with the sign-off command stubbed out, on
four cores and under 2 GB), which changes when a step ends and nothing that it
computes. It synthesised the frozen RTL, built the base revision to its GDS,
built the ECO revision on the base's final database, and signed off both, each
with its views and own checks.

.. image:: images/09-routed-all.png
   :width: 200
   :alt: base revision, routed layout of run 09

.. image:: images/09-eco-routed-all.png
   :width: 200
   :alt: ECO revision, routed layout of run 09

The routed layouts of run 09, base (first) and ECO revision (second, with the
event link pins at the top of the east edge), power grid included, written by
``flow/images.tcl`` from this run's final databases.

What changed from release 1.0
-----------------------------

* Scan shift constraints. Release 1.0 held ``scan_en`` at 1 on the port in
  ``shift`` mode. The value reached the test enable of all 34 clock gates, and
  an OpenSTA session passes no clock edge through a gate whose test enable is
  held at 1, so 11,361 of the 14,777 register clock pins had no arrival there.
  The case value now sits on the 14,760 scan flops' SE pins, and ``scan_en`` is
  timed as a core input (4.0 ns, as the other core inputs) into the gates' test
  enables.
* The clock report fails on a register clock pin without an arrival, where it
  counted such pins apart and passed. ``make clock-report-test`` runs it on
  release 1.0's shift constraints and requires the failure.
* ``make flow-clocks`` shows that the flow's stages, which read only the
  functional constraints with ``scan_en`` free, clock all 14,777 register clock
  pins, and that ``read_constraints`` stops when the enable is held at 1. The
  stages' content stamps no longer list the shift constraints, which they never
  read, so the layout did not change.
* The floorplan and scan check takes each revision's pin sides and runs on the
  ECO layout too; ``make floorplan-test`` requires it to fail on the ECO layout
  held to the base's pin sides, on the event link ports alone.
* ``make signoff`` runs in three phases ordered by memory (README, Test
  command), and records each step's wall time and peak memory.

How it ran
----------

Wall time and the peak resident memory of each step's process tree, sampled
once a second (``build/seg/reports/memory.tsv``, written by
``flow/peak_memory.py``). Steps of one phase ran side by side.

========================  ========  ========  ============================================
step                      wall      peak      note
========================  ========  ========  ============================================
synthesis                 155 s     0.8 GB
floorplan to power grid   184 s     2.8 GB    power grid and supply model
global placement          370 s     1.7 GB
placement, stitch, tree   211 s     1.9 GB
global route              197 s     2.7 GB
detailed route            3,812 s   22.9 GB   0 violations
repair, buffering, fill   176 s     2.1 GB    route_buffer found no miss
stream                    11 s      0.8 GB
**phase 1**               2,125 s             the ECO stage's branch decided its length
ECO stage                 2,089 s   25.1 GB   139 cells changed, 268 nets rerouted
ECO finish and stream     36 s      1.3 GB
base views                567 s     1.5 GB    beside the ECO stage
base own checks           971 s     1.6 GB    clock report 258 s, scan shift 561 s
**phase 2**               1,830 s             the base's sign-off decided its length
sign-off, base            1,830 s   25.5 GB   seven cores
ECO views                 593 s     1.5 GB    beside the base's sign-off
ECO own checks            770 s     1.6 GB    scan shift 442 s, clock report 240 s (+)
**phase 3**               1,090 s
sign-off, ECO             1,090 s   28.6 GB   fourteen cores, alone
**whole run**             10,170 s  28.6 GB   08:54:02 to 11:43:47
========================  ========  ========  ============================================

A step's peak is the largest sum of the resident sizes of its processes at
any one-second sample; a phase's steps add up while they overlap. The flow's
steps run one at a time, so the machine's use there is the step's. The watcher
of the whole sign-off recipe (``signoff`` in the table that ``make signoff``
prints, 5,054 s) read 28.5 GB at most over the three phases. By the step
figures, phase 1 held at most 25.1 + 1.6 GB and phase 2 at most 25.5 + 1.6 GB.
In run 08 the ECO stage and the base's sign-off were started side by side,
which by these figures needs over 50 GB, and run 08 was paused from outside to
keep them apart. (+) The ECO's SLVT share and scan enable checks ran without a
watcher and are left out of its sum; on the base they took 5 s and 22 s.

Verdicts
--------

Base revision, ``signoff run signoff/seg.toml -j 7 --record`` (phase 2)::

    SIGNOFF PASS seg: 29 passed; not applicable: frozen, antenna, levels, faults, record

ECO revision, ``signoff run signoff/seg_eco.toml -j 14 --record`` (phase 3)::

    SIGNOFF PASS seg_eco: 30 passed; not applicable: antenna, levels, faults, record

``rebuilt`` passed on both revisions' committed views, which this run's
views equal byte for byte. ``record`` is not judged in a run that writes the
record; it wrote the same figures as run 08's but ``timed_endpoints``, 61,298
in place of 61,264 on both revisions (the clock gates' test enables), and
``runs/signoff.csv`` now holds run 09's rows. On the ECO revision ``frozen``
passed against this run's base database, ``equiv`` and ``rtl`` against the
frozen synthesis netlist, and the goal ``eco_cells_pct`` read 0.188% (limit
3%).

Every own check passed on both revisions, and ``make signoff`` ended with
status 0: the clock report at SS and FF in both modes (14,777 of 14,777
register clock pins with an arrival in each session) and its failing run on
release 1.0's shift constraints, ``flow-clocks`` and its failing run, the
scan shift simulation through every chain of each final netlist, the
floorplan and scan check on each final layout against its own pin sides
(15,769 checks each, eight chains of 207 and 7 x 2,079 flops) and its failing
run on the ECO layout against the base's (130 checks failed, all on ``ev_``
ports), the scan enable check (and its failing test, on the base), the SLVT
share, and on the base the four-state check.

Scan shift
----------

The project's clock report, with the corrected constraints, found a clock
arrival at 14,777 of 14,777 register clock pins in shift mode at SS and FF on
both revisions (``clk`` 14,570 sinks, ``link_clk`` 207), and failed, as it
must, on release 1.0's constraints: 3,416 of 14,777, with 11,361 named
(``clock-report-test``). Sign-off's clock check counted 14,777 clock pins in
shift mode.

What release 1.0's shift sign-off covered was read from run 08's reports
(``timing/shift/CORNER/sta.tsv``, slack by endpoint), against run 09's.
Sign-off's own timing session propagates the clock through a gate whose test
enable is held, so run 08 already had setup and hold slack at every one of the
14,760 SI pins at SS, TT and FF, with the same worst values as run 09. It had
no check at the 34 clock gates' test-enable pins, which the case value held
constant: 61,261 endpoint rows a corner in run 08 and 61,329 in run 09, the 68
more being setup and hold at those pins (and 61,264 against 61,298 timed
endpoints in sign-off's figures). What release 1.0 did miss was in the
project's own view: its clock report and any plain OpenSTA session on its
constraints left 11,361 register clock pins unclocked, and the report passed.

Base revision, shift mode, run 09 (sign-off's worst path of each kind):

======  ==========  =========  ===========  ===========  ==============  ==============
corner  setup       hold       setup into   hold into    setup into the  hold into the
                               SI           SI           gates' SE       gates' SE
======  ==========  =========  ===========  ===========  ==============  ==============
SS      +480.6 ps   +20.5 ps   +5,577 ps    +20.5 ps     +5,102 ps       +407.9 ps
TT      +622.9 ps   +13.4 ps   +5,649 ps    +13.4 ps     +5,301 ps       +309.4 ps
FF      +699.7 ps   +4.0 ps    +5,689 ps    +4.3 ps      +5,412 ps       +247.6 ps
======  ==========  =========  ===========  ===========  ==============  ==============

The worst shift setup path runs from ``rst_n`` into a synchroniser's first
stage (the 1,111 ps bound), and the worst shift hold at FF ends at a D pin
(the same path as the functional worst hold). The ECO revision's shift
figures differ from the base's only in setup at SS and FF (+480.4 and +701.6 ps), setup into the gates' SE at FF (+5,414 ps) and
hold into them at SS, TT and FF (+408.0, +309.6 and +249.8 ps), read from its
reports of this run.

Layout and margins, before and after
------------------------------------

The shift constraints do not reach the layout: the flow's stages read only
the functional constraints. Run 09's base ``final.def`` equals run 08's byte
for byte, and so does the ECO revision's ``eco_final.def``; only the GDS
headers' dates differ. The base views that it wrote equal the committed ones.
The ECO stage gave the same figures as in run 08: 8 cells added, 1 resized,
130 moved, 268 nets rerouted with 0 violations, and event link slack on
extracted wires of +137.2 ps (setup) and +134.1 ps (hold) at SS, +305.0 ps and
+46.7 ps at FF.

Margins before (run 08, release 1.0) and after (run 09, release 1.0.1) are
equal in every figure, the shift mode's included, since the layouts are the
same and the shift slack that sign-off reported in run 08 already covered
every register:

===========================  ===========================  ===========================
figure                       base, run 08 and run 09      ECO, run 08 and run 09
===========================  ===========================  ===========================
setup, func SS / TT / FF     +1.5 / +275.2 / +422.0 ps    +1.5 / +242.1 / +297.2 ps
hold, func SS / TT / FF      +20.5 / +13.4 / +4.0 ps      +20.5 / +13.4 / +4.0 ps
setup, shift SS / TT / FF    +480.6 / +622.9 / +699.7 ps  +480.4 / +622.9 / +701.6 ps
hold, shift SS / TT / FF     +20.5 / +13.4 / +4.0 ps      +20.5 / +13.4 / +4.0 ps
event link output setup, SS  +416.1 ps                    +236.1 ps
clk insertion, SS            266.0 / 309.4 / 349.6 ps     266.1 / 309.6 / 349.8 ps
clk insertion, FF            187.7 / 215.7 / 260.7 ps     187.8 / 215.9 / 261.2 ps
link_clk insertion, SS / FF  max 191.4 / 129.6 ps         max 191.4 / 129.6 ps
IR drop VDD                  1.85 %                       1.85 %
power                        114.0 mW                     114.0 mW
DRC (240 of 1,200 windows)   0 judged markers             0 judged markers
router violations            0                            0
placed cells                 73,918                       73,926
Vt mix LVT / RVT / SLVT      25.7 / 66.5 / 7.8 %          25.7 / 66.5 / 7.9 %
timed endpoints              61,264 and 61,298            61,264 and 61,298
===========================  ===========================  ===========================

Insertion delays are the project's clock report (min / mean / max over
register and SRAM clock pins; the same in both modes now that every pin is
clocked in shift mode), the rest sign-off's, at 5% OCV on extracted
parasitics. For the base, the worst setup and hold, power and areas come from run 09's log and ``runs/signoff.csv``, and the shift figures
above were read from its reports; the release-bar run below then replaced that
output folder, so the base's functional slack at each corner, its event link
slack and its IR drop in this table are that run's, on the same build. The
margins stay thin: +1.5 ps of setup at SS, and ``clk`` insertion 0.4 ps (base) and 0.2 ps (ECO) under its 350 ps limit.

Release bars
------------

``signoff run --release -j 14`` on run 09's build, the base's and then the
ECO's, one after the other, from a checkout of commit 4d0e511, which adds run
09's ``runs/signoff.csv`` to 10aec7a and changes nothing that the flow or
sign-off reads besides it; the second ended at 12:23 UTC::

    SIGNOFF PASS seg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS seg_eco: 31 passed; not applicable: antenna, levels, faults

Both reports carry the release flag. The record check passed against run
09's rows (16 of 16 items on the base, 17 of 17 on the ECO), and ``rebuilt``
on both revisions' committed views (5 of 5 items each). Nothing is open, so
this is release 1.0.1.
