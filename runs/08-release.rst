Run 08: one clean sign-off of both revisions (release 1.0)
==========================================================

One ``make signoff RECORD=--record`` from a fresh clone of commit 6af9c1b into
an empty build folder, on this machine (15 cores, 48 GB), from 00:26 to 03:38
UTC on 26 December 2026, about an hour of it in the pauses below. It synthesised the
frozen RTL, built the base revision to its GDS, then signed off both revisions:
the base with ``signoff/seg.toml`` and the ECO revision, built by the ECO stage
on the base's final database, with ``signoff/seg_eco.toml``, each with its
views and own checks. Nothing in the build was taken from an earlier run.

How it ran
----------

========================  ===========  ==========================================
step                      time         note
========================  ===========  ==========================================
synthesis                 163 s
floorplan to power grid   3 min
global placement          356 s
placement to clock tree   202 s
global route              209 s
detailed route            61 min       0 violations, as in run 07 (29 min of pauses left out)
repair, buffering, fill   164 s        route_buffer found no miss
base views                8 min        model check within 0.1 ps
ECO stage                 1,868 s      139 cells changed, 268 nets rerouted, 0 violations
sign-off, base            28 min       seven cores, beside the ECO's branch
sign-off, ECO             29 min       seven cores, beside the base's
========================  ===========  ==========================================

The run shared the machine with other work, and was paused three times from
outside with SIGSTOP and SIGCONT, which changes when a step runs and nothing
that it computes: its detailed route twice, while a trial of the ECO stage and
that trial's sign-off held about 25 GB and 22 GB, and the base branch's recipe
shell once, from the end of the base views until the ECO stage's router had
ended, so that the router (about 25 GB) and the base's sign-off run (about
20 GB) did not run at once. ``make signoff`` itself runs both branches side by
side and would have overlapped them.

The base layout equals run 07's: the DEF files differ only in the names of 152
clock balance buffers, which the tree stage has named apart from their nets
since run 07's tree was built (Run 07 record). Detailed routing went through
the same violation counts (19,630 after the first pass, 1,855 after the
second). The base views written by this run equal the committed ones byte for
byte, and sign-off's ``rebuilt`` check compared them.

Verdicts
--------

Base revision, ``signoff run signoff/seg.toml -j 7 --record``::

    SIGNOFF PASS seg: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed on the committed base views. ``record`` is not judged in a
run that writes the record; the figures that it wrote equal run 07's, so
``runs/signoff.csv`` kept its base rows.

ECO revision, ``signoff run signoff/seg_eco.toml -j 7 --record``::

    SIGNOFF PASS seg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed against this run's base database (ports, logic, clock tree,
outline, pins and pin order, with the 130 ``ev_*`` pins excepted), ``equiv``
and ``rtl`` against the frozen synthesis netlist, and the goal
``eco_cells_pct`` read 0.188% (limit 3%). Commit 6af9c1b had no ECO views
committed yet, so ``rebuilt`` had nothing to judge in this run. The ECO views
that it built equal, byte for byte, those committed since in ``views/eco``
from ECO run 02, and the release-bar runs below judged them.

Every own check passed on both revisions: the clock report at SS and FF in
both modes, the scan shift simulation through every chain of each final
netlist, the scan enable check (and its failing test, on the base), the SLVT
share, and on the base the four-state check and the floorplan and scan check
(15,769 checks, eight chains of 207 and 7 x 2,079 flops). ``make signoff``
ended with status 0.

Figures
-------

Sign-off's figures of the base equal run 07's, and those of the ECO equal ECO
run 02's, in every figure but the RTL simulation's run time. The ECO stage
itself gave the same figures as in ECO run 02: 8 cells added, 1 resized, 130
moved, and event link slacks on extracted wires of +137.2 ps (setup) and
+134.1 ps (hold) at SS, +305.0 ps and +46.7 ps at FF.

===========================  ===========================  ===========================
figure                       base                         ECO
===========================  ===========================  ===========================
setup, func SS / TT / FF     +1.5 / +275.2 / +422.0 ps    +1.5 / +242.1 / +297.2 ps
hold, func SS / TT / FF      +20.5 / +13.4 / +4.0 ps      +20.5 / +13.4 / +4.0 ps
setup, shift SS / TT / FF    +480.6 / +622.9 / +699.7 ps  +480.4 / +622.9 / +701.6 ps
hold, shift SS / TT / FF     +20.5 / +13.4 / +4.0 ps      +20.5 / +13.4 / +4.0 ps
event link output setup, SS  +416.1 ps                    +236.1 ps
clk insertion, SS            266.0 / 309.4 / 349.6 ps     266.1 / 309.6 / 349.8 ps
clk insertion, FF            187.7 / 215.7 / 260.7 ps     187.8 / 215.9 / 261.2 ps
link_clk insertion, SS / FF  max 191.4 / 129.6 ps         max 191.4 / 129.6 ps
IR drop VDD / VSS            1.85 / 1.07 %                1.85 / 1.07 %
power                        114.0 mW                     114.0 mW
DRC (240 of 1,200 windows)   0 judged markers             0 judged markers
router violations            0                            0
LVS (trace of the GDS)       passed                       passed
placed cells                 73,918                       73,926
utilisation                  54.2 %                       54.2 %
Vt mix LVT / RVT / SLVT      25.7 / 66.5 / 7.8 %          25.7 / 66.5 / 7.9 %
===========================  ===========================  ===========================

Insertion delays are the project's clock report (min / mean / max over
register and SRAM clock pins), the rest sign-off's, at 5% OCV on extracted
parasitics. The margins stay thin: +1.5 ps of setup at SS on both revisions,
and ``clk`` insertion 0.4 ps (base) and 0.2 ps (ECO) under its 350 ps limit,
with the 330 ps goal missed.

Release bars
------------

``signoff run --release`` on run 08's build, both configurations side by
side on seven cores each, from a checkout of commit 1efdb87, which adds the
ECO views, their ``[[rebuilt]]`` entries, run 08's ``runs/signoff.csv`` and documentation to
6af9c1b and changes nothing that the flow reads::

    SIGNOFF PASS seg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS seg_eco: 31 passed; not applicable: antenna, levels, faults

Both reports carry the release flag. The record check passed against run
08's rows (17 of 17 items on the ECO), and ``rebuilt`` passed on both
revisions' committed views (5 of 5 items each). Nothing is open, so this is
release 1.0.
