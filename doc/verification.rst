Budgerigar-SEG verification
===========================

The block is checked against a reference model in Python (``model/``), which
follows the specification step by step and has no notion of cycles. The model
writes six test cases into ``tests/cases/``, each a stimulus file and the
records it must give. In the expected file a line ``P`` closes the records of
each burst or configuration packet, and a line ``R`` marks a core reset. The
top-level testbench (``tb/seg_tb.sv``) was written from the specification and
the interface, not from the RTL. It drives the stimulus on the ingress port,
applies gaps and resets exactly as the stimulus says, and compares every
record on the event port with the expected one.

Model and cases
---------------

``model/test_model.py`` holds 26 hand-worked checks whose expected values were
worked out from the specification, not taken from the model: the zero rules
of the quotient and the root, the order of the two pickers, the mask length,
the pending bound, a clean step, the no-history burst, the tail's baseline,
the 1,023 split and the boundary dropped at an event's first sample, the
registers and the framing rules. Each of about 35 deliberate faults planted in
a copy of the model (a wrong drop rule, tail baseline, mask, pending bound,
picker order, clamp, rounding, register mask or framing rule) failed at least
one of them or the check that the committed cases equal a fresh generation.
One more check covers the ``P`` lines, and it failed on a copy of the
generator that left them out for packets without records.

==============  =======  ======  ========  ==============================================
case            beats    bursts  records   what it exercises
==============  =======  ======  ========  ==============================================
workload        4,352    256     2,934     64 wells round robin, nanopore-like levels
hazards         1,166    62      573       same well twice, A B A, configuration packets,
                                           threshold writes, reserved and misplaced
                                           headers, a tall peak height, wide swings
limits          7,862    462     670       flat and clipped wells, 1,023 splits with level
                                           changes from -12 to +12 around them, dense
                                           alternation (22 records a burst), ramps that
                                           reach the pending bound, slow steps at burst
                                           ends with baseline steps
reset_link      1,205    52      675       a link reset in each of the 17 beats of a packet,
                                           and link resets while the sender streams
reset_core      911      52      599       core resets in mid-traffic and after a drain,
                                           both resets together
backpressure    817      48      643       a dense stream for long ``ev_ready`` holds, a
                                           configuration read where the credits of the
                                           first hold run out
==============  =======  ======  ========  ==============================================

Testbench runs
--------------

=================================================  ==============================================
run (plusargs)                                     adds
=================================================  ==============================================
``case=workload``                                  full link rate, ``FIGURE burst_cycles``
``case=workload ready=drops seed=2 idle=10``       one-cycle drops of ``ev_ready``, idle beats
``case=hazards idle=20 seed=6``                    idle beats on the link
``case=hazards ready=drops seed=7``
``case=limits``
``case=limits ready=drops seed=11 idle=10``
``case=reset_link seed=3 idle=20``                 link resets at varied phases
``case=reset_link ready=drops seed=8``
``case=reset_core seed=4``
``case=reset_core ready=drops seed=5``
``case=reset_core ready=hold seed=9``              core reset while records are held
``case=backpressure ready=hold``                   FIFO and burst buffer full four times
=================================================  ==============================================

Every run starts with both resets falling together at a random time for
exactly the minimum of 32 ns. Each later reset also lasts exactly 32 ns, and
the first beat and ``ev_ready`` high come in the first cycle after it ends.
The bench checks the prefix rule at each core reset, that ``ev_data`` and
``ev_valid`` hold while stalled, that ``in_ready`` and ``ev_valid`` fall within
the interface's bounds in reset, and that no record arrives after the last
expected one. The workload run gives 68 cycles a burst.

The last eight link resets of ``reset_link`` fall while the sender keeps
``in_valid`` high, at a random phase of the link cycle, in each of the four
link cycles before the last beat of a configuration read and of a data burst
(each burst is followed by a read of ``BURST_COUNT``). The bench acts as a
host that follows the interface's Resets section. Every beat that it hands
over after the fall counts as lost, and once the reset ends it sends the
packet in progress at the fall again, then everything after it. The model
takes such a reset as no event, so a packet that ended after the fall and was
still carried out shows up twice in the records, and one that ended before
the fall and was dropped shows up not at all. Both ``reset_link`` runs failed
on the RTL of release 1.1, which carried out the packets ending at the first
two link edges after the fall (a read answered twice from sequence number
481), and on a copy of the present RTL that moves the pointers back one edge
further, which loses the packet that ended in the link cycle before the fall.
In every one of these resets three beats were taken after the fall.

The runs with ``ready=hold`` also check the burst buffer whenever the input
has stalled for 2,000 link cycles. By then the scheduler has carried out every
packet that the output credits allow. Each credit is one FIFO entry, a burst
needs 33 to start and keeps one for each record it gives, a configuration
packet needs and keeps one, and each record taken on the ``ev_`` port gives its
credit back. The bench follows these rules with the ``P`` lines of the expected
file, from the first packet of the segment to the first one that must wait.
That packet, the packets behind it and the burst still arriving must hold
exactly 128 beats, because ``in_ready`` falls only once the burst buffer is
full. A reserved header counts as a one-beat packet that the reader drops when
it gets there. The backpressure run stalls four times, each time with 128
beats held. The bench also checks that the packets it counts by the framing
rules agree with the ``P`` lines, and that check failed on an expected file
with one ``P`` line removed.

At each stall of the backpressure run the bench also checks how soon
``in_ready`` rises (Budgerigar-SEG interface, section Burst buffer space). The
only moment that the ports show is the start of a burst that waits for output
credits, which follows the record that brings the credits to 33 by three core
cycles, so the bench takes that record from its credit model and requires
``in_ready`` high by the sixth ``link_clk`` edge after the third ``clk`` edge.
In simulation it rose after the fourth edge at three stalls and after the
fifth at one. A copy of the RTL with two extra link registers on the read
pointer failed this check, and only this one, in the backpressure run.

``tb/xcheck.sh`` runs a short four-state simulation in Icarus (sweep, three
configuration packets, three bursts) and fails on any unknown value of
``in_ready``, ``ev_valid``, or ``ev_data`` while valid. It was seen to fail
with 10,344 unknown samples when run without reset.

``make scan-enable`` runs ``flow/check_scan_enable.py`` on the final layout.
It requires every scan flop's and clock gate's test enable to be driven from
``scan_en`` through buffers or inverter pairs alone, every ``scan_in`` to reach
only SI pins and every ``scan_out`` to come from a flop through buffers. The
functional constraints cut the scan ports on that claim. On run 05's layout it
found 14,772 test enables (14,760 scan flops and 12 clock gates).
``tests/scan_enable_bad.py``, run with it, breaks one connection at a time in
six ways and requires the check to fail on each.

Scan shift timing
-----------------

Release 1.0's ``shift`` constraints held ``scan_en`` at 1 on the port. The
value reached the test enable of all 34 clock gates as well as the scan
flops' select, and an OpenSTA session passes no clock edge through a clock
gate whose test enable is held at 1. In such a session 11,361 of the 14,777
register clock pins (14,760 scan flops and 17 SRAMs) had no clock arrival in
shift mode, and no setup or hold check was made at their SI pins. The
project's clock report counted those pins apart and passed. Since release
1.0.1 the constraints hold the select at 1 on the scan flops' own SE pins,
leave ``scan_en`` free and time it as a core input into the gates' test
enables, and the clock report fails on any register clock pin without an
arrival (``make clock-report-test`` shows it failing on release 1.0's
constraints, kept as ``tests/seg_shift_release_1_0.sdc``, with 11,361 pins
named).

What release 1.0's shift sign-off covered was read from run 08's sign-off
reports (``timing/shift/CORNER/sta.tsv``, the rows of slack by endpoint).
Sign-off's own timing session propagates the clock through a gate whose test
enable is held, so it reported setup and hold slack at all 14,760 SI pins at
SS, TT and FF, and its clock check counted 14,777 clock pins in shift mode.
What it did not time was the 34 clock gates' test-enable pins, which were held
constant: 61,261 endpoint rows a corner, against 61,329 with the corrected
constraints, the 68 more being the setup and hold checks at those pins. The
flow was not affected: its stages read only the functional constraints, with
``scan_en`` free and every register clocked, so hold repair saw every shift
path (``make flow-clocks`` counts 14,777 of 14,777 clock pins with an arrival
there, and shows ``read_constraints`` stopping when the enable is held at 1).
The layout therefore did not change, and run 09 rebuilt it unchanged.

Shift-mode slack of the base revision in run 09 (sign-off's figures; the
worst path of each kind, from the reports named above):

======  ============  ============  ============  ============  =================
corner  setup         hold          hold into SI  setup into    hold into the
        (worst)       (worst)                     SI            gates' SE
======  ============  ============  ============  ============  =================
SS      +480.6 ps     +20.5 ps      +20.5 ps      +5,577 ps     +407.9 ps
TT      +622.9 ps     +13.4 ps      +13.4 ps      +5,649 ps     +309.4 ps
FF      +699.7 ps     +4.0 ps       +4.3 ps       +5,689 ps     +247.6 ps
======  ============  ============  ============  ============  =================

The worst shift setup path starts at ``rst_n`` (the synchroniser bound), and
the worst shift hold at FF ends at a D pin, whose checks sign-off keeps in
shift mode too (the same path as the functional mode's worst hold at FF).

Sign-off's checks of the bench
------------------------------

``signoff run signoff/seg.toml --only lock,design,bench,coverage,mutants
-j 4`` ran on commit 226a55c, then again with the buffer check and the new
backpressure case. Both runs passed every check that they ran.

=================================  ======================  ======================
figure                             commit 226a55c          with the buffer check
=================================  ======================  ======================
bench runs passing                 12 of 12                12 of 12
lines covered                      873 of 873 (100 %)      873 of 873 (100 %)
branches covered                   400 of 401 (99.75 %)    400 of 401 (99.75 %)
general draw caught (bar 26)       26 of 30                27 of 30
control draw caught (bar 14)       20 of 20                20 of 20
wall time on 4 cores               4 min 13 s              4 min 22 s
=================================  ======================  ======================

Every module reaches all of its lines and branches except ``seg_activity``,
where the counter's ``else if (busy)`` (line 32) is never found false. That
register runs on the gated clock, and the gate is closed exactly when neither
``smp_valid`` nor ``busy`` holds, so the missing arm can only run with
``scan_en`` high. One mutant of the control draw changes only a RAM's idle
pins and was set aside and redrawn.

The survivor at ``release_target`` of ``seg_burst_reader`` (the release after
a configuration or reserved packet goes to the packet's own beat, not the one
after it) is now caught. It leaves that beat in the burst buffer until the next
burst's beats are read, so a buffer that fills behind a configuration packet
takes 127 beats, not 128. The backpressure run fails on it at its first stall.
The three survivors left change nothing at the ports. For each, a copy of the RTL
patched outside the repository gave ``in_ready``, ``ev_valid`` and
``ev_data`` identical cycle by cycle to the design's in all 12 runs.

* ``seg_activity`` keeps the pipeline's clock gate open (``smp_valid`` stuck
  at 1 in the gate's enable). Only power changes. The specification leaves
  the clock gates' timing free, and sign-off's proof of such an enable did not
  finish on this design.
* ``seg_context`` blocks the prefetch read in every write-back cycle, not only
  when the write-back goes to the same bank. This matters only when the next
  header becomes known in exactly that cycle (cycle 56 of the schedule) for a
  well in the other bank. The read then leaves a cycle later, its data reaches
  the shadow register by cycle 62, and the next burst still starts at cycle 68
  because the cadence holds it there. None of the 12 runs meets that cycle. The
  specification gives the read cycle only in its internal schedule, and nothing
  at the ports depends on it.
* The short t-test's root, stage 1, low remainder bit stuck at 0. That bit is
  the low bit of V[29:26] minus the square of the first two root bits, so it
  can be 1 only for V of 2^27 or more. The corrected samples of one window
  span at most 4,096 codes (12-bit samples and a baseline step of one), so each
  side adds at most 2 x 4096^2 and V stays at or below 2^26. No input reaches it.

Gate-level runs of all 12 runs passed on the synthesised netlist of commit
2d78ecd (``signoff run --only gatesim``, outside CI), from three random starts
and from all ones, and the size check passed with 66,019 cells. In run 05 the
whole sign-off repeated them with the buffer check, on the synthesised netlist
and on the final netlist of the routed layout (24 of 24 items), and the
equivalence check proved the final netlist equal to the synthesised one with
``scan_en`` low (every output, register next state, clock, reset and macro
input, the cloned clock gates included). Mutants caught 27 of 30 there too,
with the same three survivors.

Spare cells
-----------

``make spares`` runs ``flow/check_spares.tcl`` on a final layout (each
revision's, in ``make signoff``). It reads the figures of the specification
(Spare cells) from the flow's settings and requires: at least 148 clusters,
each with exactly the specified mix of LVT cells; every spare gate input and
spare flop D on its cluster's tie net and nothing else; no spare gate output
used; every spare gate, tie cell and tie net dont_touch and every spare cell
FIRM with its supply pins connected; every spare flop clocked from a leaf of
a clock tree, its select driven from ``scan_en``, its scan input driven and
its QN feeding a chain; and the largest distance in x plus y from any point
of a standard-cell row (sampled every 1 um) to the middle of a complete
cluster with no cell in use within 30 um. A cell is in use when a fix lists
it as used, or when the check finds a gate input or flop D off the tie net, a
gate output with a load, or a flop QN on a functional pin. The count of 148
stays a count of complete clusters by their cells. Its last line decides.
``make spares-test`` removes one whole cluster in the session and requires
the check to fail and name it. ``make spares-used-test`` takes an INVx2 and a
BUFx2 of ``spare_c020`` and of ``spare_c026`` into use in the session
(``SEG_SPARE_TAKE``: the inverter's input moves from the tie net to the
buffer's output) and lists them as used. The check must then fail on the
distance alone and name the row point, and the same layout without the
option must pass.
``make spares-stages`` runs the cluster and keep part on every saved stage
database from the spares stage to the final layout and requires the same
cells, masters, flags and places at each.

The check first ran on a trial of the tree stage and found every spare gate
and tie cell with its supply pins open: the stage had set dont_touch before
connecting the supplies, and the database refuses any change of connection on
a dont_touch cell. The stage now connects the supplies first. It fails on a
layout without spares (release 1.0.1's final layout).

In run 10 the check passed on both final layouts (148 clusters, 2,664 cells,
largest distance 27.0 um), ``spares-test`` failed it as required on each, and
``spares-stages`` found the same cells, masters, flags and places in all nine
saved databases of the base. On copies changed in a session of their own the
check also failed on a resized gate and flop, a cleared dont_touch, a tie cell
not FIRM, a used gate output, an untied input, an open scan input, a flop
clocked at the port, a select driven from elsewhere, a broken QN and, in
``spares-stages``, a moved spare. Removing ``spare_c010`` raises the largest
distance only to 28.9 um, so the test is caught by the missing cluster, not by
the distance.

Run 10 and run 11 ran the check as it stood at their commits, which read a
spare flop's QN only for reaching a chain: a QN that also drove a functional
pin would have passed. Since commit 6004078 the check follows each spare
flop's QN through buffers and fails where it reaches any pin other than a
flop's scan input or a scan output port. On a copy of run 10's final layout
with ``spare_c010_sdfhx1_0``'s QN moved onto ``spare_c010_nand2x1_0/A`` it
failed and named that pin; on run 11's final layouts of both revisions,
run by hand after the run, it passed (0 of 2,516 spare gates and flops drive
a load besides a chain). ``SEG_SPARE_USED`` (``SPARES_USED`` in make) lists
the spares that a metal-only fix uses: each must be a spare gate or flop and
in use, and it is held to every rule but the tied inputs and open output.
Listing an unused spare and a clock buffer failed the check, naming both.
Run 12 ran this check in ``make signoff`` on both revisions, and it passed.
``spares-stages`` skipped a stage whose database was missing; it now fails
there.

Up to commit f8a442f the distance and the reach figures counted every
complete cluster, used or not, so the distance could not grow as a fix took
spares. Since commit 360e353 a cluster with a cell in use is left out of
both, and the check prints the number of unused complete clusters and the
clusters left out with their cells in use. These runs were made after that
change on run 11's final layouts and on the rehearsed fix (Run 11 record).
Each check run took 12 to 21 s and 0.67 GB on one or two threads, with
another layout run on the machine.

=============================  ===========  ======  =================================================
command                        layout       result  figures
=============================  ===========  ======  =================================================
``make spares``                base         pass    148 complete, 148 unused, largest distance 27.0 um
``make spares``                ECO          pass    148 complete, 148 unused, 27.0 um
``make spares``, used list     fix          pass    148 complete, 147 unused, ``spare_c130`` left out,
                                                    27.0 um
``make spares-used-test``      base, ECO    pass    146 unused, check failed on the distance alone:
                                                    51.9 um at 23.49, 77.08 um to ``spare_c011``
``make spares-test``           base, ECO    pass    ``spare_c010`` missing, 28.9 um
=============================  ===========  ======  =================================================

All distances are at the same row point (23.49, 77.08 um) except those of
``spares-test``. ``spares-used-test`` took 22 to 28 s, so it runs beside
``spares-test`` in ``own-checks`` and ``eco-checks``. It failed as it must
with the check of commit f8a442f, which ignores ``SEG_SPARE_TAKE``, and with
``spare_c010`` taken alone, which leaves the distance at 28.9 um. On copies
of the check changed in the session, the taken cells left unlisted failed the
check on two used outputs, two untied inputs and the distance, with both
clusters still left out. With ``spare_c130_sdfhx1_0``'s QN moved onto
``spare_c131_nand2x1_0/A``, both clusters were left out, the first for its
flop's QN alone, and the check failed on the used QN, the untied input and
the distance (30.1 um).

The check was also run on the base with each of the 148 clusters taken
alone (its INVx2 and BUFx2). For 57 clusters the largest distance rose above
30 um, from 30.1 um (``spare_c131``) to 41.0 um (``spare_c000`` and
``spare_c138``), and the check failed on the distance alone. The other 91
passed. The 57 are the lower row of the south margin and the upper row of the
north margin (ten each), 34 in the pin channels of the two tiers and three at
the west end of the middle band. For 31 of them the reach figures also find
functional cells with no unused cluster within 30 um, up to 123 cells
(``spare_c127``).

Not run after the change: ``spares-stages`` (the check's keep scope, which
has no distance, and the stage databases were not at hand), ``signoff-fix``,
and ``own-checks`` and ``eco-checks`` as a whole.

Metal-only fix stage
--------------------

``make fix-test`` runs the fix stage (``flow/metal_fix.tcl``) on the base's
final layout with five bad fixes from ``tests/fixes``: a clock buffer taken as
a spare, a spare buffer taken twice, a spare buffer whose input is already
off its tie net, a load that is not on the driver's net, and a fix that takes
no spare. Each must stop the stage before routing with its own message and
write no database. It passed on run 10's and run 11's final layouts; with the
stage's taken-twice guard removed it failed, since the stage then stopped on
the in-use guard instead.

The spare registers are on the chains, so the scan shift simulation shifts
through them (15,056 scan flops on the chains in run 10), and LVS and
``equiv`` read them as part of the netlist; both passed. Their stuck-at
faults are untestable by design and are not counted by any check of the
project.

RTL against the final netlist
-----------------------------

Sign-off's ``rtl`` check compares the final netlist with the RTL in
functional mode, with the inputs that its ``[[inserted]]`` table holds. Up to
run 11 that table held ``scan_en`` at 0 alone, and the check failed on both
revisions of runs 10 and 11 and on the rehearsed fix: 705 of 16,150
registers' next states and 48 of 1,169 SRAM inputs read as differing, and 401
registers were left without a partner, none of them a spare. The same layout
passed 6 of 6 with the spare cells removed, or with the spare flops taken off
the chains, so what the check could not partner was the spare flops' QN in
the scan inputs of functional registers.

With ``scan_en`` at 0 no scan input reaches a register's next state, so the
tables of ``seg``, ``seg_eco`` and ``seg_fix`` now also hold the SI pin of
``SDFHx1_ASAP7_75t_L``, the only scan master in the final netlists, at 0.
That takes the spare flops out of every functional register's fan-in and
leaves every functional comparison as it was. Run with ``--only rtl`` on run
11's final layouts of both revisions and on the rehearsed fix, the check
passed 6 of 6 on each: 130 outputs, 15,517 registers' next states, 15,408
registers' clocks and resets, and 1,169 macro inputs, in about 260 s. In
run 12's ``make signoff`` it passed the same on both revisions.

``make rtl-hold-test`` shows that the hold hides no functional fault. It
writes two faulted copies of the base's final layout for the holds
(``tests/rtl_hold_fault.tcl``) and runs the check on each with the holds in:
one with the scan enable of ``u_config.burst_count[1]`` tied high by a new
tie cell, so that the register loads its scan input, and one with the QN of
spare flop ``spare_c132_sdfhx1_0`` moved onto that register's D pin. Each
must fail the registers item and name the register. On run 11's base both
did (``fail registers: 706 of 16075 registers' next states differ from the
RTL: u_config.burst_count[1], ...``). The fault also brings back the 705
registers of the old reading, so the item is not confined to the faulted
register; it names it first. With no fault (``RTL_FAULTS=none``) the check
passes and the test fails, as it must. The test is one of the own checks of
``make signoff``, and in run 12 both copies of that run's base failed alike.

Synthesis maps each delay line (``seg_delay``, an unpacked array) as a
memory and then as registers named by their place in the flattened memory,
and keeps one register of each set of equal ones. The check's own reading of
the RTL names and keeps these registers otherwise, and on run 13's layouts,
synthesised from the RTL of commit 24edcf5, it found no partner for 107
registers of the RTL: 98 of the event builder's deviation line
(``u_deviation_fields``), 7 of the rescale's level line
(``u_level_fields``) and bit 4 of each bank's word-3 write data, whose bits
14:0 the RTL loads with 0 and synthesis ties low. 667 registers and 48 SRAM
inputs behind them read as differing. The configurations of ``seg`` and
``seg_eco`` therefore list those two lines and two buses under
``[[retimed]]``, so that what they feed rests on the check's random runs. On
the synthesis netlist of the same RTL, the check then passed 6 of 6 (397 s),
against the 667 differing registers without the entry, and so it did on run
14's routed base before its last two hold buffers (378 s), and on both of
run 15's final layouts, in their sign-off runs (1,419 s on the base, 1,373 s
on the ECO revision; Run 15 record).

``rtl-hold-test`` makes a third faulted copy for this entry: an inverter
before the D pin of a register of the deviation line. No proof names a
listed register, so this copy must fail the registers or the macros item.
On the synthesis netlist it failed both (516 registers and 96 SRAM inputs
differing, 470 s). On run 15's final base layout the three copies failed the
registers item, on 515, 515 and 516 registers; the first two name the
faulted register, the third ``u_context.bank_data[0][108]``.

Continuous integration
----------------------

From RTL freeze on, ``make bench`` runs ``--only
lock,design,bench,coverage,mutants``. On 4 cores of the shared machine this
took between 3 min 52 s and 4 min 22 s of wall time in three runs (about 14
minutes of CPU), against 3 min 59 s without coverage. Coverage runs beside the
mutants (about 250 s), so it adds about a minute of CPU and little wall time.
With the flow through global placement at about 12 minutes, CI stays within
its 20 minutes if the model tests, the four-state check and the early sign-off
run take under about 4 minutes together. Release 1.2's ``fix-test-model``,
``fix-bench`` and ``fix-case-frozen-rtl`` add 38 s of wall time from an empty
copy on 2 cores.

Known weaknesses
----------------

* In noise-free data a baseline step of one code between two bursts of a
  flat well gives t = 511 at the first points of the second burst (a change
  between two windows of zero variance), and so one boundary per burst. Real
  wells are noisy, and the cases keep their clean signals on the baseline to
  avoid it, except one flat well that shows it on purpose.
* At the reset thresholds the long detector never decides a boundary in any
  case, because a long-window statistic above 9.0 always drives the short detector
  over 1.375 within three points, and that masks the long one. The cases test
  the long detector with the thresholds written.
* The baseline's limits (b < 4095, b > 0) can never bind, because no sample
  lies outside 0 to 4095.
* The bound on how soon ``in_ready`` rises is checked only in the
  backpressure run (four stalls), since the other hold run never fills the
  buffer and a stall behind a configuration packet is skipped with a message.
  The bound allows one link edge for a late first synchroniser stage, so a
  slip of one link cycle passes and one of two fails.
* Sign-off's ``rtl`` check partners the functional registers only with the
  scan masters' SI held at 0 (RTL against the final netlist). A fault
  confined to a scan input in functional mode is out of its reach by
  definition, and the scan shift simulation covers the chains.
* The registers of the deviation and level delay lines and of the two word-3
  write data buses are not proved register by register: what they feed rests
  on the ``rtl`` check's random runs (RTL against the final netlist). The
  faulted copy with an inverted delay-line register fails, but that failure
  also spreads over the partnering of hundreds of other registers, so it
  shows that such a fault is seen, not which register holds it.
* Hold at FF is +0.2 ps on both revisions of run 15, on a scan hop between
  two spare flops of neighbouring clusters (``spare_c033`` to
  ``spare_c034``), which the routed repair found at that margin and left
  alone. The fix rehearsed on run 11's base put a spare buffer on such a hop,
  then at +0.7 ps, and raised it to +23.8 ps in the fix stage's timing.
* One metal-only fix has been rehearsed (Run 11 record): a spare buffer on a
  scan path, which changes no function. The specification's recipes for a
  spare gate at 30 um and for an enabled register with reset are worked by
  hand, not made, timed on extracted wires or simulated, and no functional fix
  with its RTL change has been taken through sign-off.
* The simulations have no metastability, so a first synchroniser stage that
  resolves a reset's fall one link edge late is never simulated. The case was
  worked through by hand (Budgerigar-SEG specification, Clocks, resets and
  modes). In it the fall lies within the first stage's setup and hold window
  of a link edge, and the beat taken at that edge counts as taken before the
  fall.
* 57 of the 148 clusters are each the only cluster within 30 um of some row
  points (Spare cells above), so a fix that uses any cell of one of them
  fails the spare check on the distance. No rule yet says what a fixed layout
  may do there.
* The buffer check takes a packet whose header the reader has read ahead as
  still held in the buffer. The interface implies this (the buffer is full
  until a packet has been read) but does not say it.
