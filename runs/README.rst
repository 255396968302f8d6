Runs
====

One row a run that decided something. Slacks are at SS in ``func`` for setup
and FF for hold, in ps. Records of each run are beside this file.

===  =======  =========  ===========  ======  =====  =====  ========  =========  =============
run  commit   stage      LONG_WINDOW  WNS     TNS    hold   overflow  DRC        std-cell area
===  =======  =========  ===========  ======  =====  =====  ========  =========  =============
01   6f626eb  synthesis  6            --      --     --     --        --         9,379 um2
01   6f626eb  synthesis  5 (trial)    --      --     --     --        --         8,734 um2
02   early    placed     6            -2,122  -10.0  +12.7  --        --         --
02   2d78ecd  placed     5            +64.2   0      +12.6  0, trial  --         9,271 um2
03   2d78ecd  routed     5            +34.3   0      -9.6   0         1,985 (*)  --
04   c49f137  routed     5            +30.0   0      -4.6   0         0          --
05   c827095  sign-off   5            +29.2   0      -0.8   0         0, 48 (+)  11,225 um2
06   3bf51af  routing    5            +12.7   0      -3.2   0         39 (*)     --
07   df8b71d  sign-off   5            +1.5    0      +4.0   0         0, 0 (+)   11,327 um2
08   6af9c1b  sign-off   5            +1.5    0      +4.0   0         0, 0 (+)   11,327 um2
09   10aec7a  sign-off   5            +1.5    0      +4.0   0         0, 0 (+)   11,327 um2
10   55e514e  sign-off   5            +22.7   0      +0.7   0         0, 0 (+)   11,733 um2
11   c9dbd02  sign-off   5            +22.7   0      +0.7   0         0, 0 (+)   11,733 um2
12   f8a442f  sign-off   5            +22.7   0      +0.7   0         0, 0 (+)   11,733 um2
13   24edcf5  sign-off   5            +50.6   0      +2.5   0         0, 0 (+)   11,705 um2
14   92f0f21  routed     5            +51.7   0      -0.9   0         0          --
15   e814c24  sign-off   5            +56.9   0      +0.2   0         0, 0 (+)   11,622 um2
===  =======  =========  ===========  ======  =====  =====  ========  =========  =============

TNS is in ns. The early row of run 02 was made before the ``scan_en`` budget
was set and is kept for its diagnosis (Run 02 record). (*) The router's own
count after two passes; the kit's DRC deck ran on that layout later (Run 04 record). Run 03
used the RTL of 2d78ecd with the back-end scripts committed after it. Run 04's
figures come from the repair stage's own extraction before its repair, and it
was not signed off. (+) Router violations, then the kit's deck markers on 240
of 1,200 windows. Run 05 ran from a clean checkout of 320f026, and from its
repair stage on at c827095; its hold figure is sign-off's functional one at FF
(shift mode reached -16.6 ps) and its area is sign-off's cell area with the
tree, repair and scan. Run 07 continued run 06's checkout from the clock-tree
stage (Run 07 record). Run 08 is one clean ``make signoff`` of both
revisions from a fresh checkout of 6af9c1b, and the design of release 1.0
(Run 08 record). Run 09 is the same from 10aec7a, unattended, with every
register timed in shift mode, and the design of release 1.0.1; its layouts
equal run 08's (Run 09 record). Run 10 is the same from 55e514e, with spare
cells in the base and the tree and repair changes of release 1.1; both
revisions failed sign-off on ``rtl`` alone, which the spare registers defeat
(Run 10 record), so it is not a release. Run 11 is the same from c9dbd02,
with the ECO stage keeping every clock wire; its base layout equals run 10's
byte for byte, and both revisions stand open on ``rtl`` alone, a ``tool:``
item, so it is not a release either (Run 11 record). Run 12 is the same from
f8a442f, whose sign-off holds every scan master's SI at 0 in the ``rtl``
check; its layouts equal run 11's byte for byte, both revisions signed off
and passed the release bars, and it is release 1.1 (Run 12 record). Run 13
is the same from 24edcf5, whose ingress drops packets that end after a reset
pin falls; both revisions failed sign-off on ``rtl`` alone, a ``tool:`` item,
and the clock report on ``clk`` insertion (350.6 and 351.3 ps), so it is not
a release (Run 13 record). Run 14 is a clean ``make signoff`` from 4a9af4a,
whose tree has no builder's root buffer below the tap buffers, continued at
92f0f21, whose ``rtl`` check lists the merged delay lines; it was stopped
in the base's routed buffering step, and its figures are the routed repair
stage's own, on its extraction, before two hold buffers (Run 14 record).
Run 15 is a clean build of the base revision from e814c24, which adds 8ea4956's
clock gate copies without the builder's root buffer, and of its ECO revision
at bf398bf; each revision's views, own checks, sign-off and release bars ran
by their own targets, both signed off and passed the release bars, and it is
release 1.1.1 (Run 15 record). ``signoff.csv`` holds both revisions' figures
(``seg`` and ``seg_eco``) that run 15 wrote with ``signoff run --record``.
Those of
release 1.1 (runs 11 and 12) are in the file at commit a3a1ef1, and run 09's,
of release 1.0.1, at commit 8288abd.

Run 06's figures are the flow's own at global route, with the flow's extra
30 ps of hold uncertainty at the SRAM clock pins, and its DRC count is the
router's, when the run was stopped in detailed routing.

The ECO revision's runs are recorded apart:

===  =======  ===========================  ==========  ========  =========  =======
run  commit   stage                        base        SS setup  FF hold    changed
                                                       (ev, ps)  (ev, ps)   cells
===  =======  ===========================  ==========  ========  =========  =======
01   c827095  first timing, no repair      run 05      +148.4    +74.2      --
02   6af9c1b  routed, sign-off unrecorded  run 07      +137.2    +46.7      139
08   6af9c1b  routed, signed off (run 08)  run 08      +137.2    +46.7      139
09   10aec7a  routed, signed off (run 09)  run 09      +137.2    +46.7      139
10   55e514e  routed, sign-off failed      run 10      +117.7    +57.8      140
11   c9dbd02  routed, sign-off open        run 11      +117.7    +57.8      140
12   f8a442f  routed, signed off (run 12)  run 12      +117.7    +57.8      140
13   24edcf5  routed, sign-off failed      run 13      +74.5     +50.2      131
15   bf398bf  routed, signed off (run 15)  run 15      +75.6     +63.4      133
===  =======  ===========================  ==========  ========  =========  =======

Event link slacks are the worst of its 260 paths, the ECO stage's own timing:
global route for run 01, extracted wires after the incremental route for runs
02, 08 to 13 and 15 (ECO run 01 and 02 records, Run 08 to Run 13 and Run 15
records). Run 15's ECO stage ran twice; the first run was stopped in its
route, and the row is the second's.

RTL freeze: the RTL was frozen at commit 2435806, which runs 04 to 12 use.
Run 13 uses the RTL of 24edcf5, which changes the ingress.
