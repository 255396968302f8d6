Budgerigar-SEG verification
===========================

The block is checked against a reference model in Python (``model/``), which
follows the specification step by step and has no notion of cycles. The model
writes six test cases into ``tests/cases/``, each a stimulus file and the
records it must give. The top-level testbench (``tb/seg_tb.sv``) was written
from the specification and the interface, not from the RTL. It drives the
stimulus on the ingress port, applies gaps and resets exactly as the stimulus
says, and compares every record on the event port with the expected one.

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
reset_link      955      40      476       a link reset in each of the 17 beats of a packet
reset_core      911      52      599       core resets in mid-traffic and after a drain,
                                           both resets together
backpressure    816      48      642       a dense stream for long ``ev_ready`` holds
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

``tb/xcheck.sh`` runs a short four-state simulation in Icarus (sweep, three
configuration packets, three bursts) and fails on any unknown value of
``in_ready``, ``ev_valid``, or ``ev_data`` while valid. It was seen to fail
with 10,344 unknown samples when run without reset.

Sign-off's checks of the bench
------------------------------

On commit 2d78ecd, ``signoff run --only lock,design,bench,mutants`` passed. The
general draw caught 26 of 30 mutants and the control draw passed. The four
survivors were read one by one:

* ``seg_burst_reader`` releases one beat of the burst buffer a cycle later
  (``release_target``). Only ``in_ready``'s timing changes, which no record
  shows.
* ``seg_activity`` keeps the pipeline's clock gate open. Only power changes.
* ``seg_context`` blocks a prefetch read whenever a write-back is pending in
  either bank. Only the read's timing changes, and the schedule has slack.
* The short t-test's root, stage 1, low remainder bit. It can only matter for
  V of 2^26 or more, while three 12-bit samples on either side give at most
  about 6.7e7, so no input may reach it.

Coverage passed (one line unreached, the clock gate's ``busy`` branch at
the end of an idle pipeline). Gate-level runs of all 12 runs passed on the
synthesised netlist of commit 2d78ecd (``signoff run --only gatesim``, outside
CI), from three random starts and from all ones, and the size check passed
with 66,019 cells. The final netlist has not been simulated, because the block
has not yet been routed.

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
