Budgerigar-SEG interface
========================

The block has one ingress stream on ``link_clk``, one event stream on ``clk``,
two clocks with their resets and the scan port. Everything that a user of the
block can observe is defined here: the ports, the packet and record formats,
the configuration registers, and the outcome wherever two requests can meet on
one well, register or buffer.

Ports
-----

=================  ======  =======  ==========  ==============================================
port               dir     width    clock       meaning
=================  ======  =======  ==========  ==============================================
``clk``            in      1                    core clock, 900 MHz
``rst_n``          in      1                    core reset, active low, asynchronous at the pin
``link_clk``       in      1                    link clock, 250 MHz, asynchronous to ``clk``
``link_rst_n``     in      1                    link reset, active low, asynchronous at the pin
``in_valid``       in      1        link_clk    a beat is offered on ``in_data``
``in_ready``       out     1        link_clk    the block takes the beat in this cycle
``in_data``        in      64       link_clk    ingress beat
``ev_valid``       out     1        clk         a record is offered on ``ev_data``
``ev_ready``       in      1        clk         the receiver takes the record in this cycle
``ev_data``        out     128      clk         event record or configuration response
``scan_en``        in      1        both        scan shift enable, 0 in functional operation
``scan_in``        in      8        both        scan chain inputs
``scan_out``       out     8        both        scan chain outputs (0 until the chains are stitched)
=================  ======  =======  ==========  ==============================================

In functional mode both clocks run at their rated frequencies.

Both streams use the usual valid/ready rule. A beat or record moves in every
cycle in which valid and ready are both high. Once ``ev_valid`` is high, the
block holds ``ev_data`` and ``ev_valid`` until the record is taken. The block
does not require ``in_valid`` to be held, and the sender may drop it or change
``in_data`` in any cycle; only beats taken with ``in_ready`` high count.
``ev_ready`` may change in any cycle, and ``in_ready`` may fall without a beat
having been taken.

Ingress packets
---------------

A packet is a header beat, followed by 16 sample beats for a data burst. Bit 63
is the header flag. It is 1 in every header beat and 0 in every sample beat.

Header beat:

=========  =====================================================================
bits       field
=========  =====================================================================
63         header flag, 1
62:60      packet type: 0 data burst, 1 configuration write, 2 configuration read,
           3 to 7 reserved
59:24      0
23:16      configuration register address (configuration packets)
15:0       configuration write data (configuration write)
11:0       well number 0 to 4095 (data burst; overlaps the write data field)
=========  =====================================================================

Fields that a packet's type does not use are ignored.

Sample beat:

=========  ================================================
bits       field
=========  ================================================
63         header flag, 0
62:48      0, ignored by the block
47:36      fourth sample of the beat
35:24      third sample
23:12      second sample
11:0       first sample, the oldest
=========  ================================================

Samples are unsigned 12-bit ADC codes. A data burst carries 64 samples of one
well in time order, four per beat. Configuration packets and reserved packets
are one beat long.

Framing rules:

* A beat with the header flag set always starts a new packet. If it arrives
  while a burst is incomplete, the incomplete burst is dropped.
* A sample beat that arrives when a header is expected is dropped.
* A reserved header is dropped, with no response.
* A packet is committed in the link cycle in which its last beat is taken. Only
  committed packets are processed, in the order of their headers, except those
  that a reset drops (section Resets).

Event records
-------------

The block sends one 128-bit record for each completed event, and one for each
configuration packet. Bits 127:126 give the kind.

Event record (kind 0):

=========  ========  ==========  ===============================================
bits       field     format      meaning
=========  ========  ==========  ===============================================
127:126    kind      2'b00       event
125        split     1 bit       the event was closed at 1,023 samples
124:113    well      unsigned    well number
112:103    length    unsigned    samples in the event, 1 to 1,023
102:86     mean      s13.4       mean of the drift-corrected samples
85:70      stdv      u12.4       standard deviation of the corrected samples
69:54      level     s8.8        (mean - shift) / scale
53:42      shift     s12.0       well's shift before this event updated it
41:31      scale     u9.2        well's scale before this event updated it
30:16      0
15:0       sequence  unsigned    record number since the core reset, wraps
=========  ========  ==========  ===============================================

Configuration response (kind 1):

=========  ========  ===============================================
bits       field     meaning
=========  ========  ===============================================
127:126    kind      2'b01
125:124    op        1 write, 2 read
123:120    0
119:112    address   register address from the packet
111:96     data      register value after the write, or the value read
95:16      0
15:0       sequence  record number since the core reset, wraps
=========  ========  ===============================================

The sequence number counts every record, of both kinds, and starts at 0 after
a core reset. The arithmetic behind every event field is given in the
specification's sections on detection and events.

Configuration registers
-----------------------

Registers are 16 bits wide on the bus. Bits above a register's width read as 0
and are ignored on write. An address with no register (0x06 to 0xFF) reads as
0, ignores writes, and is still answered.

=======  =================  =====  ======  ======  =============================================
addr     name               width  reset   access  meaning
=======  =================  =====  ======  ======  =============================================
0x00     ``ID``             16     0x5E05  RO      0x5E00 plus ``LONG_WINDOW``
0x01     ``SHORT_THRESH``   9      22      RW      short detector threshold, u5.4 (1.375)
0x02     ``LONG_THRESH``    9      144     RW      long detector threshold, u5.4 (9.0)
0x03     ``PEAK_HEIGHT``    9      3       RW      peak height for both detectors, u5.4 (0.1875)
0x04     ``SCALE_INIT``     11     64      RW      scale given to a well with no history, u9.2 (16.0)
0x05     ``BURST_COUNT``    16     0       RO      data bursts started since the core reset, wraps
=======  =================  =====  ======  ======  =============================================

A configuration packet waits until every burst ahead of it in the stream has
left the pipeline. It is then carried out, its response is queued for the
event stream, and only then does the next packet start. A write therefore
applies to every burst behind it and to none ahead of it, and its response
comes after the last record of the bursts ahead of it and before the first
record of the bursts behind it. A configuration packet behind a burst costs at
most 100 core cycles of throughput while the event link keeps up.

Ordering and shared resources
-----------------------------

Records leave in the order of the packets that caused them. Within a burst
they leave in the order of the events' last samples.

============================================  ==================================================
case                                          outcome
============================================  ==================================================
the same well in two bursts in a row          the second burst continues the first with the
                                              stages' live state; the baseline still takes its
                                              step at the end of the first burst
wells A, B, A                                 the second burst of A sees the context that the
                                              first burst of A left
a configuration packet between two bursts     both bursts give the records they give without it;
                                              the response lies between their records
a configuration write while bursts are in     the write waits for those bursts to finish, so they
flight                                        use the old value
the event FIFO full with ``ev_ready`` low     no burst starts until it has room for the records
                                              that the burst can give; no record is dropped or
                                              repeated, and ``in_ready`` falls once the burst
                                              buffer is full
burst buffer full                             ``in_ready`` stays low until the core reads a beat,
                                              then rises as given in Burst buffer space
============================================  ==================================================

Burst buffer space
------------------

The burst buffer holds 128 beats. The core gives a beat's place back when it
reads the beat, so space returns during a packet and not only at its end. A
data burst's header is read ahead, and its place is given back together with
the first sample beat's in the core cycle in which the burst starts. The other
15 sample beats follow at intervals of four core cycles, so the last place is
given back 60 core cycles after the first. A configuration packet's place is
given back once the packet has been carried out, and a reserved header's once
the beats ahead of it have gone. A beat that the framing rules drop holds no
place once it is dropped, so a burst cut by a header gives its places to that
header.

While the buffer is full, ``in_ready`` is high no later than after the sixth
rising edge of ``link_clk`` that follows the end of the core cycle in which a
place is given back. For example, ``in_ready`` is high within 24 ns of the end
of the core cycle that reads a burst's last beat, although the beats before it
will normally have raised it earlier. The six edges are made up as follows.

=================================================  ==========
step                                               link edges
=================================================  ==========
read pointer registered and Gray coded (2.2 ns)    up to 1
two-register synchroniser                          2
read pointer decoded, then the space check         2
first synchroniser stage resolving late            1
=================================================  ==========

No port shows when the core reads a beat, except where a burst waits only for
output credits (Budgerigar-SEG specification, section Output credits). Such a
burst starts in the third core cycle after the ``ev_`` port takes the record
that brings the credits to 33. With that record taken at a rising edge of
``clk``, the cycle that gives back the burst's first two places ends at the
third rising edge after it, and the six ``link_clk`` edges count from there.

Resets
------

``rst_n`` and ``link_rst_n`` are asserted asynchronously and released
synchronously inside the block. Each must be held low for at least 32 ns,
which is 8 ``link_clk`` cycles. The two may be asserted in any order and may
overlap.

================  ===========================================================================
reset             effect
================  ===========================================================================
``rst_n``         Resets the whole block. The burst buffer is emptied, records in flight are
                  lost, the sequence number and ``BURST_COUNT`` restart at 0 and the
                  configuration registers take their reset values. Every well's context is
                  cleared by a sweep of 2,048 core cycles, during which no burst starts.
                  The sweep does not hold configuration packets. The first burst can
                  start no later than 2,100 core cycles after ``rst_n`` rises.
                  ``ev_valid`` is low while the core is in reset.
``link_rst_n``    Resets the ingress parser only. Packets whose last beat was taken
                  before the pin fell stay in the buffer and are processed as usual.
                  Every other packet is dropped.
================  ===========================================================================

``in_ready`` is low while either domain is in reset and until the burst
buffer's pointers agree again after the reset. Where the buffer has room,
``in_ready`` is high again no later than after the sixth rising edge of
``link_clk`` that follows the rise of the later reset pin. Because the reset
pins are synchronised, ``in_ready`` falls up to 16 ns after either pin falls,
and a beat taken in that time is dropped with the rest of its packet, even
when it completes the packet. A sender therefore sends again every packet
whose last beat it handed over after the fall. A fall within the setup and
hold window of a ``link_clk`` edge can count as before or after that edge,
so the packet whose last beat is taken at that edge may be kept or dropped.
A ``link_rst_n`` driven from a register on ``link_clk`` never falls in that
window. ``ev_valid`` falls up to 8 ns after ``rst_n`` falls. After either reset the parser
drops beats until the first header beat, because the sender may still be in
the middle of a packet.

A well whose context was cleared has no history. Its next burst starts with
the baseline set to its first sample, empty detectors and no event in
progress, and its detectors see a t-statistic of 0 until their windows hold
only samples received since the clear. Its shift is 0 and its scale is
``SCALE_INIT``. The first event of such a well starts at the first sample of
that burst.

An event that is still open when a well receives no further bursts is never
sent.
