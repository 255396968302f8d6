Budgerigar-SEG specification
============================

Budgerigar-SEG is the adaptive event segmenter of a nanopore sequencing chip.
One copy serves one sensor die of 4,096 wells, each sampled at 200 kHz, so it
must take 819.2 Msample/s. It receives 64-sample bursts from one well at a
time over a 64-bit link at 250 MHz, keeps a 273-bit context for every well in
SRAM, and runs each burst through drift correction, two t-test detectors with
peak pickers, an event builder and a rescale loop, at one sample per 1.111 ns
core cycle. Each finished event leaves as a 128-bit record on a valid/ready
link. The ports, packet and record formats and registers are given in the
interface document (Budgerigar-SEG interface); this document says how the
block computes what it sends and how it is built.

The block is implemented flat, as one level named ``seg`` with top module
``seg_top``, on ASAP7. It has about 50,000 standard cells and 17 SRAM macros.
``LONG_WINDOW`` is the sizing parameter, 5 in this revision (see Size).

Data flow
---------

=====================  ==========  ==============================================================
unit                   clock       contents
=====================  ==========  ==============================================================
``seg_ingress``        link_clk    link handshake, header parse, burst buffer write side,
                                   committed packet count in Gray code
``seg_burst_reader``   clk         buffer read side, next-header look-ahead, beat unpack,
                                   burst scheduler, output credits
``seg_context``        clk         14 context SRAMs, prefetch, write-back, clearing sweep
``seg_drift``          clk         baseline subtract, above/below counts, baseline step
``seg_window``         clk         window sums and sums of squares for 3 and ``LONG_WINDOW``
``seg_ttest`` (x2)     clk         variance, square root and t-statistic quotient
``seg_peak``           clk         both peak pickers
``seg_event``          clk         event boundaries, length, sums, mean and deviation
``seg_rescale``        clk         two-cycle shift and scale recurrence, normalized level
``seg_config``         clk         configuration registers and responses
``seg_egress``         clk         record format, FIFO on the 256x128 SRAM, ``ev_`` skid buffer
=====================  ==========  ==============================================================

Beats are written into the burst buffer (two 64x64 two-clock register files)
on ``link_clk``. The core reads a committed burst one beat every four cycles
and feeds its 64 samples into the pipeline, one a cycle. Every stage that
keeps per-well state swaps it at the first sample of a new burst. Records go
through the event FIFO (a 256x128 single-port SRAM) to the ``ev_`` port.

Arithmetic
----------

All quantities are integers. A format ``sM.F`` is a signed two's complement
number with M integer bits and F fraction bits, and ``uM.F`` is unsigned. The
operators are: ``trunc`` rounds toward zero, ``floor`` toward minus infinity,
``isqrt(v)`` is the largest integer r with r*r <= v, and ``sat(x, lo, hi)``
clamps. ``L`` stands for ``LONG_WINDOW``.

The samples of one well form one sequence across all of its bursts. The
sample that arrives as number s in that sequence is called x[s]. Detection
works on points. Point i lies between samples i-1 and i, and it is evaluated
when sample s = i + L - 1 arrives, so each arriving sample evaluates exactly
one point.

Drift correction
~~~~~~~~~~~~~~~~

Each well has a baseline b (u12.0). Every sample of a burst is corrected with
the baseline that the burst started with::

    c[s] = x[s] - b        (s13.0, range -4095 to 4095)

During the burst the block counts the samples with x > b (above) and with
x < b (below). At the end of the burst the baseline takes one step toward
the burst's median:

* if above > below and b < 4095: step = +1
* else if below > above and b > 0: step = -1
* else step = 0

and b becomes b + step for the well's next burst. The step is kept in the
context as a 2-bit code: 00 for 0, 01 for +1, 11 for -1. Code 10 marks a well
with no history (see below).

Windows and t-statistics
~~~~~~~~~~~~~~~~~~~~~~~~

For a window length w (3 for the short detector, L for the long one) the
left window of point i holds c[i-w] to c[i-1] and the right window holds
c[i] to c[i+w-1]. With SL, SR their sums and QL, QR their sums of squares
(c*c is exact, below 2^24)::

    N = |SR - SL|                          (below 2^16)
    V = w*(QL + QR) - SL*SL - SR*SR        (0 <= V < 2^31)
    r = isqrt(V)                           (below 2^16)

The t-statistic of the two windows is N*sqrt(w)/sqrt(V). It is computed in
u5.4, with M_w = round(256*sqrt(w)) (M_3 = 443, M_5 = 572, M_6 = 627)::

    t = min(511, floor(N*M_w / (16*r)))    if r > 0
    t = 0                                  if r = 0 and N = 0
    t = 511                                if r = 0 and N > 0

A zero difference over two flat windows therefore gives t = 0, not a full
scale value. The same zero rule holds for every divider in the block: a zero
numerator gives 0, and a nonzero numerator over a zero divisor saturates.

Peak pickers
~~~~~~~~~~~~

Each detector has the state: ``armed`` (a candidate peak is being tracked),
``value`` (u5.4), ``dist`` (points from the candidate peak to the current
point, 0 to L), ``valid`` (the candidate has been confirmed). The long
detector also has ``mask`` (0 to L+1), the number of points it still skips.
A detector with no history starts with armed 0, value 511, dist 0, valid 0
and mask 0. H is ``PEAK_HEIGHT``, T is the detector's threshold and ``half``
is w div 2 (1 for the short detector, 2 for L = 5).

Every point runs the short detector first and then the long detector, with
ts and tl the point's two t-statistics. At the start of the point, each armed
detector's dist grows by 1. One detector then does, with cur its t-statistic:

1. If not armed: if cur < value, value = cur. Otherwise, if cur - value > H,
   then value = cur, armed = 1, dist = 0.
2. If armed:

   a. If cur > value: value = cur, dist = 0.
   b. Short detector only: if value > T, the long detector is reset to
      armed 0, value 511, valid 0, and its mask is set to L - dist + 1.
   c. If value - cur > H and value > T: valid = 1.
   d. If valid and dist > half: a boundary is emitted at point i - dist,
      and the detector becomes armed 0, value = cur, valid 0.
   e. Otherwise, if dist = L: if value > T a boundary is emitted at point
      i - dist, and in either case the detector becomes armed 0, value = cur,
      valid 0.

The long detector skips the point instead of running these steps when its
mask is above 0, and its mask then falls by 1. Rule 2e bounds a pending
peak at L points behind the current point, which keeps every boundary within
the samples that the context carries. Rules 2b and 2d mean that a point
emits at most one boundary: when the short detector emits, it has also
masked the long one for that point.

Note that one detector emits at most once in three points (re-arming takes
a point and emitting needs dist > 1), and the long detector cannot emit in
the four points after a short-detector emission, nor the short detector in
the point after a long-detector emission, so a burst of 64 points gives at
most 22 boundaries.

Events
~~~~~~

Each well has an event in progress with ``len`` (u10), ``sum`` (s23, the sum
of c) and ``sq`` (u34, the sum of c*c). At the point evaluated by sample s,
after both detectors:

1. If a boundary was emitted at point p, its tail is k = s - p samples
   (c[p] to c[s-1]; k = dist + L - 1, which is at most 2L - 1 = 9). If
   k < len, a record is closed with length len - k, sum minus the tail's sum
   and sq minus the tail's sum of squares, and the new event starts with the
   tail's length and sums. If k >= len the boundary lies at or before the
   event's first sample and is dropped. This happens after an event split,
   or when a long-detector boundary lies behind an earlier short one.
2. The sample is added: len + 1, sum + c[s], sq + c[s]*c[s].
3. If len is now 1,023, a record is closed with the split flag set, and the
   event in progress becomes empty.

For a closed event of length n with sums S and Q::

    mean = trunc(16*S / n)                             (s13.4)
    D = n*Q - S*S                                      (0 <= D < 2^44)
    stdv = floor(16*isqrt(D) / n)                      (u12.4)

Rescale
~~~~~~~

Each well keeps ``shift`` (s12.0), ``scale`` (u9.2, 1 to 2047), two step
exponents e1, e2 (0 to 3) and two last signs g1, g2 (1 for up). For each
event record of the well, in order::

    d = mean - 16*shift                                (s18.0 in 1/16 codes)
    level = sat(trunc(64*d / scale), -32768, 32767)    (s8.8)

and the record carries the shift and scale used. Then, if d is not 0, with
u = 1 when d > 0:

* e1 = min(e1 + 1, 3) if u = g1, else e1 = 0
* shift = sat(shift + 2^e1, -2048, 2047) if u, else sat(shift - 2^e1, ...)
* g1 = u

Whatever d, with ``a = |d|`` and ``ref = 4*scale``, if a is not ref, with u = 1 when a > ref:

* e2 = min(e2 + 1, 3) if u = g2, else e2 = 0
* scale = sat(scale + 2^e2, 1, 2047) if u, else sat(scale - 2^e2, 1, 2047)
* g2 = u

Both updates use the d of the same event. Shift tracks the running median of
the event means and scale tracks their median absolute deviation, in the
usual sign-step manner, with steps that double while the sign holds.

A well with no history starts with shift 0, scale ``SCALE_INIT``, e1 = e2 = 0
and g1 = g2 = 0. A ``SCALE_INIT`` of 0 gives a scale of 0 until its first
step, and the level then follows the dividers' zero rule.

Wells with no history
~~~~~~~~~~~~~~~~~~~~~

The clearing sweep writes every context as zeros with the step code 10. A
burst whose context carries code 10 ignores the rest of the context. Its
baseline is set to its own first sample before correction, its detectors,
event and rescale state take their no-history values, and the 9 carried
samples are marked missing. A t-statistic whose windows include a missing
sample is 0. The first sample of the burst therefore starts the well's first
event. At the end of that burst the step code is written as usual.

Context
-------

A context is laid out in 273 bits, stored in seven 39-bit words at address
``well[11:1]`` of bank ``well[0]``. Word j holds bits 39j+38 to 39j. The
carried samples are the well's last 2L - 1 raw samples, stored raw with the
last baseline step, so a burst rebuilds their corrected values as
x - (b - step), with the baseline that they were first corrected with. The
layout has room for the 11 samples of L = 6. At L = 5 the 9 samples fill bits
107:0, bits 131:108 are written as 0, and 249 bits are in use.

==========  =====  =======================================================
bits        width  field
==========  =====  =======================================================
131:0       132    carried samples, raw; sample j (0 the oldest) at 12j+11:12j
143:132     12     baseline b
145:144     2      last baseline step code
154:146     9      short detector value
157:155     3      short detector dist
158         1      short detector valid
159         1      short detector armed
168:160     9      long detector value
171:169     3      long detector dist
172         1      long detector valid
173         1      long detector armed
176:174     3      long detector mask
186:177     10     event len
209:187     23     event sum
243:210     34     event sq
255:244     12     shift
266:256     11     scale
268:267     2      e1
270:269     2      e2
271         1      g1
272         1      g2
==========  =====  =======================================================

Burst schedule
--------------

A burst is a header beat and 16 sample beats. The link brings one in 68 ns
and the core takes one in 75.6 ns (68 cycles), so the link is faster and is
held back by ``in_ready``. A burst takes 64 cycles of samples and 4 switch
cycles, so the block sustains one burst every 68 cycles, 847 Msample/s.

The burst buffer holds 128 beats in two 64x64 register files, bank
``address[6]``. The write side publishes a Gray count of committed packets,
which steps by one per packet, so only one bit changes at a time. The core
takes each packet's length from its header (17 beats for a burst, 1 for any
other packet) and starts a burst only when the whole packet is committed, so
it never stalls inside one. The read side returns its beat pointer to the link
domain in Gray code, one step per beat. Both counts cross through two-flop
synchronisers.

A burst starts when its packet is committed, its well's context is in the
shadow register, the output credits cover 33 records, and the previous burst's
last sample left the reader at least four cycles before.

Context prefetch and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the first sample of burst n enters the
pipeline. Each stateful stage takes its part of well n from the shadow register
when that sample reaches it, and hands the part it held for well n-1 to the
write-back register. The shadow register for well n+1 is loaded only after the
deepest stateful stage, the rescale loop, has taken its part of well n. The
context of well n+1 is read early into a prefetch register, which acts as a
second shadow, so the SRAM latency lies outside the critical part of the
schedule.

==============================================  =======
step                                            cycle
==============================================  =======
drift stage takes baseline and step             0
carried values and squares formed (9 squarers)  0 to 2
next header known, read of well n+1 issued      1
read data held in the prefetch register         5
window, pickers and event builder take state    3, 33, 34
rescale loop takes its part (deepest)           54
all parts taken (``ctx_taken``)                 55
write-back of well n-1, shadow loaded           56
first sample of burst n+1                       68
==============================================  =======

The window sums and squares of the carried samples are formed from the shadow
register in parallel, not replayed, so the four switch cycles are enough. The
rescale loop could take its part as late as cycle 61 and bursts would still
start every 68 cycles. The write-back of well n-1 and the read for well n+1
lie in the same bank for round-robin traffic, in different cycles.

Hazards:

* Next well equal to the current well. The stages keep their live state,
  nothing is read and nothing is written back. The next burst continues the
  sequence with the baseline stepped at the end of the first burst.
* Wells A, B, A. The prefetch of A is read in cycle 1 of burst B, before A's
  write-back in cycle 56. The shadow therefore takes A's context from the
  write-back register (forwarding) in the same cycle in which it is written
  to the SRAM, and the prefetched word is not used.
* A configuration packet between two bursts. The scheduler waits until the
  last burst ahead has left the pipeline, carries out the packet, hands its
  response to the egress, and only then moves on. The well state in the
  pipeline is untouched, and the hazard check compares the next well with the
  last burst's well across the packet.

Output credits
~~~~~~~~~~~~~~

The scheduler starts with 256 credits, one for each FIFO entry. A burst takes
33 credits when it starts, which is more than the 22 boundaries and one split
that a burst can give. A configuration packet takes one. The credits that a
burst did not use come back when its last point has left the event builder,
and each record's credit comes back when the record leaves on the ``ev_``
port. No stall signal reaches the pipeline, and no record is dropped however
long ``ev_ready`` stays low.

Egress
~~~~~~

The FIFO SRAM has one port. It takes at most 33 writes and 33 reads in 68
cycles, so a small write staging buffer and a read prefetch buffer in flops
share the port. ``ev_valid`` and ``ev_data`` are driven straight from flops.
``ev_ready`` selects the load of those 129 flops in the same cycle, so no
record is lost or repeated when it falls, and a skid buffer behind them gives
the FIFO side a registered ready.

Configuration
-------------

``seg_config`` carries out one configuration packet at a time for the
scheduler. The packet's kind, address and data are registered with the
request. In the next cycle (``operation_valid``) the writable registers load on
a clock that is gated open only for a write, and one cycle later the response
is formed from the registers, so a write answers with the value after it. The
scheduler hands over the next packet only once the response has gone to the
egress.

Clocks, resets and modes
------------------------

=============  ===========  ==============  ================================
clock          func period  shift period    uncertainty (setup / hold)
=============  ===========  ==============  ================================
``clk``        1.111 ns     10 ns           33 / 8 ps
``link_clk``   4.0 ns       10 ns           120 / 8 ps
=============  ===========  ==============  ================================

The clocks are asynchronous. SDC clock names equal the port names in both
modes. In the ``shift`` mode ``scan_en`` is 1 and both clocks run at
100 MHz from their own ports. Its constraints hold the scan flops' select at 1
on the flops' own pins and time ``scan_en`` as a core input into the clock
gates' test enables, so that every register is clocked in both modes.

Each reset port goes through a two-flop synchroniser of its own clock. All
flops have synchronous resets, since ASAP7 scan flops have no asynchronous
reset. The core reset is distributed by a pipelined, replicated reset tree.
It is also synchronised into the link domain, where it resets the burst
buffer's write pointer and committed count with the read side. Every clock
gate is forced open while its domain is in reset.

A reset pin's fall reaches the ingress parser at the third link edge after it
(two synchroniser stages and the reset leaf), so until then ``in_ready`` stays
high and the parser can commit packets that ended after the fall. The write
side therefore holds each commit for two link cycles before it counts it into
the published Gray count, and keeps the commit pointer of two edges earlier.
When the parser reset rises, both pointers go back to that pointer and the
held commits are cancelled. That drops the packets whose last beat was taken
at the first two edges after the fall, and the parser reset itself drops a
beat taken at the third. Packets that ended before the fall are kept and
counted. A first stage that resolves late means that the fall met the setup
and hold window of the first edge, and the parser reset then rises one edge
later. The same rule then drops the packets ending at the second to fourth
edges and keeps the one ending at the first, which the interface allows for a
fall within that window. A core reset raises the pointer reset together with
the parser reset, and that empties the buffer, so nothing that ended after its
fall is published either.

The minimum reset length of 32 ns (8 link cycles) covers, for ``rst_n``: two
core cycles of synchroniser, three of reset tree and one for the clock gates'
latch, and the crossing of the core reset into the link domain, which needs
three link cycles of its own (12 ns) after two link cycles of synchroniser. For
``link_rst_n`` it covers two link cycles of synchroniser, one of fan-out and
one of clock gate.

Test
----

The block has full scan. The link domain has its own chain, so no chain
crosses clocks, and the core domain has the other seven. ASAP7's scan flop has
only QN, so chains invert. No chain ends on a synchroniser's first stage.
Clock gates are the kit's ICG behind ``seg_clock_gate``, with the test enable
on ``scan_en``.

The tester pulses ``rst_n`` and ``link_rst_n`` only in a pattern's set-up,
for at least the minimum reset length, and holds them high through shift and
capture. Their edges have no phase relation to either clock in either mode,
so both modes constrain them as asynchronous inputs: a bound of one core
period to the synchronisers' first stages and no hold check there. In shift
mode those first stages take their scan input anyway.

In functional mode ``scan_en`` is held low, so ``scan_in`` reaches no
register's data, and the parent samples ``scan_out`` only in test. The
functional constraints cut both, and only shift mode times them, with 4.0 ns
on each side. A connectivity check of the final layout shows that every scan
flop's and clock gate's test enable is driven from ``scan_en`` alone.

Size
----

``LONG_WINDOW`` was set at the first synthesis, as the value of 5 or 6 that
brings the block nearest the planned 50,000 cells. Both came out well above
it. Values of 7 and 8 would need 13 or 15 carried samples, eight or nine SRAMs
a bank and so more than 17 macros.

==============  ========  ===================  =========================
LONG_WINDOW     cells     standard-cell area   of which flip-flops
==============  ========  ===================  =========================
6               70,791    9,379 um2            15,490
5               65,755    8,734 um2            14,764
==============  ========  ===================  =========================

The block uses 5, and its planned size is corrected to about 66,000 cells.
The pipeline accounts for most of it, because every divider and square root
is a restoring pipeline with one stage a bit, and the record fields travel
beside them. ASAP7's flip-flops give QN only, so most flops also drive an
inverter, which adds some 12,000 cells.

Floorplan
---------

The core area is the standard-cell area plus the macro area (49,290 um2),
over 0.52, with a height about twice the width.

============================  ========  ===================================================
band (south to north)         height    contents
============================  ========  ===================================================
south margin                  30 um     ingress pins, link domain, burst buffer, reader
south tier                    166.6 um  bank 0, seven context SRAMs
middle band                   60 um     drift, windows, t-tests, pickers, events, rescale
north tier                    166.6 um  bank 1, seven context SRAMs, event FIFO at the east
north margin                  30 um     egress registers, ``ev_`` pins in the east half
============================  ========  ===================================================

Macros stand upright (R0 or MY), because their pins lie on M4 along the west
edge. In each tier they face each other in pairs across pin channels, and the
channels line up from south to north.

This is the base revision's floorplan. The ECO revision keeps it: the macros,
the clock trees and every other pin stay, the 130 ``ev_`` pins move to the
north half of the east edge, beside the event FIFO, their port buffers move
with them, and the event link's paths may gain buffers or other sizes, on at
most 3% of the cells (Budgerigar-SEG integration notes, section Outline and
pins).

Spare cells
~~~~~~~~~~~

Once the base layers are ordered, every fix is made in metal, and a fix can
only use cells that are already on the die. A fix in this block needs a few
gates and up to a few registers anywhere in the pipeline, wired from a nearby
cluster, so the base revision carries clusters of spare cells over the whole
standard-cell area. They serve the function as its means of repair: the
flow adds them after global placement (``flow/spares.tcl``), and the RTL
does not change.

=========================  =====  =============================================
cell                       count  use in a fix (every cell ``_ASAP7_75t_L``)
=========================  =====  =============================================
SDFHx1                     2      register, already clocked and on a chain
TIELOx1                    1      ties every input of the cluster low
INVx2                      2      inversion, inverted enable of a multiplexer
BUFx2                      2      repeater on a fix's longest wire
NAND2x1, NOR2x1            2, 2   logic; reset of a spare register
AND2x2                     1      logic; an active-high reset term
AOI21x1, OAI21x1           1, 1   enable and set/reset terms
XOR2x1, XNOR2x1            1, 1   parity, compare, counter bits
AO22x1                     2      2:1 multiplexer, one for each register
=========================  =====  =============================================

The kit's usable cells have no multiplexer, so AO22x1 with an inverter on the
select stands in. A cluster is these 18 cells in two abutted rows, about
4.6 um wide and 2.36 um2 in all. Its tie cell drives about 30 inputs within
the cluster, some 20 fF against TIELOx1's limit of 46 fF. All cells are LVT,
the Vt of the block's registers: a metal fix can't change a cell's Vt, and
LVT sits between the RVT of most logic and the SLVT that counts against the
35% limit.

*Where clusters stand.* The grid has squares of 25 um from the core's
south-west corner. Each square that holds standard-cell rows gets one cluster,
at the free place nearest its middle; a square with no free place gets none.
A place is free where both rows exist, outside every macro halo, placement
blockage and fixed cell (taps and row ends), at least 2 um from the clock plan's lines (the trunk along the
middle of the middle band and the spine up each channel, whose buffers stand
on them), and at least 2 um from every cell on a path with less than 100 ps
of setup slack at SS, as estimated after global placement. So clusters stand
in the pin channels, the middle band, both margins and the egress corner, and
none in a halo or keep-out. They are placed FIRM, so that no later
legalisation moves them.

*Derivation of the pitch.* At SS, an LVT NAND2x1 driving a wire on M2 or M3
(the kit's wire model: 32 ohm and 0.173 fF a micrometre) and one input pin
takes 17 ps with no wire, 34 ps with 20 um, 43 ps with 30 um and 52 ps with
40 um, plus 1.5, 3.1 and 5.3 ps of the wire's own delay (the kit's Liberty
tables at 20 ps input slew; a slower input adds a few ps). A spare gate that
joins a path at distance d adds the wire to it on the old driver, about
0.9 ps a micrometre on an x1 driver, and its own delay with the wire back:
about 55 ps at d = 20 um and 76 ps at d = 30 um. A spare register with an
enable and a reset puts a multiplexer and a NAND2 in front of its D, about
130 ps at 30 um, and its clock comes from a leaf that the tree balances within
40 ps of the others. The block's setup slacks at SS in sign-off of release
1.0.1 (run 09) are above 160 ps at 99% of its 30,624 endpoints, above 64 ps
at 99.9%, with a median of 952 ps. So one spare gate at 30 um, or two at
20 um, fits on 99% of the endpoints, and the largest distance from any point
of a standard-cell row to the middle of the nearest complete cluster with no
cell in use is set at 30 um (straight-line, in x plus y). A 25 um pitch
gives about 25 um where every square has its cluster, and the rest allows for
a cluster moved off its square's middle to clear a keep-out. The few
endpoints under about 80 ps (0.2%) can't take a spare gate at 30 um: a fix
there uses the nearest
cluster only, or no gate on that path. The 25 um pitch puts 148 clusters
on this floorplan (2,664 cells, 343 um2), about 3% of the standard-cell
area: more than the 1 to 2%
that a coarser grid would take, because a 30 um pitch would leave points
beyond 30 um wherever a cluster moves off its square's middle. The run that
builds the layout gives the exact count and share (run record).

*Registers.* A spare register's D is tied low and its select is on
``scan_en``, like every scan flop. Its clock pin is on the clock of the
register nearest to the cluster, ahead of the tree: ``link_clk`` for the link
domain's clusters in the south margin, ``clk`` elsewhere. The tree builder
then gives it a leaf of the nearest tap, and the stitcher, which chains each
clock domain on its own, puts it on that domain's chain by place, so both
exist from the start and a fix rewires only D and QN; the clock tree's cells,
places and sinks stay as they are. QN stays on the chain when a fix uses it,
and the chain still shifts through it. The costs: the core chains each take
their equal share of the core's spare registers and the link chain those of
its clusters (the run record gives the longest chain); the sinks add a little
leaf load and no level, so insertion delay changes only by the builder's own
spread; clock power grows by the spare registers' share of the sinks (about
2%). The spare cells are untestable by design (inputs tied, outputs open),
so their stuck-at faults count as untestable, and the spare registers' scan
cells are tested by the chain flush only.

A spare register has no reset and no clock gate. ASAP7's scan flop gives QN
only, so a one-bit register ``flag`` with an enable ``en`` and a synchronous
reset to 0 is wired as D = NAND2(AO22(en, data, en_n, QN), reset_n), with
en_n from a spare INVx2: QN is then ``flag``, 0 in reset, and holds its value
without an inverter. ``en`` is the enable of the clock gate of the register's
group, taken ahead of the gate, and ``reset_n`` the unit's active-low reset,
taken from the nearest load of the unit's reset net. A cluster has the cells
for both its registers.

*Where spares can't go.* The rescale recurrence (section Rescale) is two
cycles long, and its per-well state swaps through the context: a spare
register inside it would make the loop three cycles long, so a fix there is
combinational within its two stages. The ``ev_`` outputs are driven straight
from registers (section Egress), so a fix on them goes ahead of those
registers' D or on ``ev_ready``, within the port budgets of the integration
notes.

*Keeping them.* Spare gates, tie cells and tie nets are dont_touch, so no
repair resizes, buffers or removes them. A dont_touch register would stop the
tree builder, and the database refuses any change of connection on a
dont_touch cell, which hold repair needs on the scan inputs; so the spare
registers are kept otherwise. The flow bars every scan flop from synthesis
and the resizer (dont-use), as it has since release 1.0, so no repair can
resize one, and none removes a register. The routed-layout repair, which may
change a scan flop's Vt, leaves the spare cells out. A check on each
revision's final layout counts every cluster and its mix, every input tied,
every spare kept and unused (no revision of release 1.1 uses a spare: the ECO
revision's change is made on every layer), no spare register's QN on any pin
but a scan input, every spare register clocked from
a leaf and on a chain, and the largest distance from any row point to a
complete cluster, against the figures of this section. The distance counts
only clusters none of whose cells is in use, whether a fix lists the cell as
used or the check finds it wired, so it grows as a fix takes spares. The
count of 148 is one of complete clusters by their cells, used or not.

*Reach of the logic (a weakness of this base).* The distance above is taken
from every point of every row, whether logic stands there or not, so the grid
puts clusters in the channels between the SRAM columns and in the margins as
densely as in the middle band, where most of the logic is. A spare serves a
fix only within reach of logic that the fix can join. The spare check also
prints, without judging them, the complete clusters with no functional cell
(a standard cell other than a spare, tap, fill, decap or tie cell) within
30 um of their middle, and the functional cells with no complete cluster
within 30 um. On the base of run 12 both counts are 0 (of 148 clusters and
of 73,892 cells), so at this distance every cluster has logic in reach. The
nearest functional cell lies within 5 um for 106 clusters, within 10 um for
21 more, and 10 to 30 um away for 21. Most of those 21 stand in the column
along the east edge and in the south and north margins, where a fix can
reach only the few cells near the edge. The next base should place and judge
its clusters by the distance from every functional cell to the nearest
unused complete cluster, not from every row point, so that clusters follow
the logic and the margins carry fewer.

Clock tree
----------

``clk`` enters on the west edge at the middle band. The insertion delay must
stay within 350 ps at SS on both clocks, and the plan is 330 ps: 90 ps from the
port to the channels, 140 ps along them and 100 ps from a tap through its
clock gate and leaves to the registers, with the SRAM clock pins counted in
the leaf load.

The tree is built by ``flow/cts.tcl`` in levels that the script places
itself. A BUFx24 at the pin drives a trunk root half-way between the outer
channels, and the root drives one head buffer under each of the four channels.
Each head drives the channel's north and south spines and a band buffer. Spine
buffers stand every 120 um up the channel, and taps every 40 um along it, with
two rows of taps across the middle band and one row in each margin. Each
spine buffer drives the next one and a span buffer beside it, and the span
buffer drives the taps of its 120 um, so that the long spine wire carries one
load at its far end. Every register joins its nearest tap. The registers of a
tap that no clock gate drives are its free registers; a tap with more than
150 gets one tap buffer for each group of about 150, at the group's middle,
so that the builder needs one level less below it. A clock gate gets one copy
at each tap that has its registers (34 gates in all), so no gated register
lies far from its gate; gate copies are not split, since more copies load the
span nets and made the tree later at the trial's clock tree stage.
The trunk, spine and span nets are routed at double spacing on M4 to
M7, at the layers' own width, since the kit allows only the widths of each
layer's width table. The stock builder draws only the leaves under each tap and gate. It puts a
root buffer at the start of every net that it is given. That root is
removed, so that each tap buffer drives the builder's first level itself,
and so does each gate copy, which becomes an ICGx5 for it, since an ICGx1
is too weak for the branch buffers.
Finally each tap or gate that comes out early gets buffers of about 25 ps
each, until it lies within 40 ps of the latest.

Each SRAM clock pin gets a buffer of its own, fed one level above the nearest
leaf of the register tree, so that the macro is clocked a little ahead of the
registers around it and its 50 ps hold at the inputs is easier to meet.
``link_clk`` has a small tree of the builder's from its pin in the south
margin.
