Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan added the last three
rows. Each row gives the failing case as found, the fix now in the
specification, and the testbench run or flow measurement that covers it. Runs
are named by their plusargs (Budgerigar-SEG verification, Testbench runs).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The write side published its Gray pointer only at packet ends, so it
       jumped 17 beats and changed three bits at once (15 to 32). A core edge
       that caught some bits new decoded 63 and took stale beats as a burst.
     - high
     - A Gray count of committed packets crosses, one step per packet, and
       the core takes each packet's length from its header. The read pointer
       returns beat by beat in Gray code.
     - ``case=workload`` at full link rate with the link phase varied by
       seed; RTL assertion that the synchronised count moves by at most one
       and changes one bit per cycle.
   * - 2
     - With a backlog, the next well's context reached the shadow at about
       cycle 8, before the late stages had taken the current well's part, so
       they loaded the wrong well and wrote it back under the current one.
     - high
     - The shadow is reloaded only after the deepest stateful stage (the
       rescale loop, cycle 58) has taken its part. The schedule ends before
       cycle 68 (Budgerigar-SEG specification, Context prefetch and
       write-back).
     - ``case=workload`` with a full buffer, every record against the model.
   * - 3
     - A boundary confirmed in the well's next burst could lie 14 points back,
       beyond the 11 carried samples, and samples corrected again with the new
       baseline differed from those first summed.
     - high
     - A pending peak is bounded at ``LONG_WINDOW`` points. Samples are carried
       raw with the last baseline step, and the builder takes the tail out of
       the open event.
     - ``case=limits`` (slow step and baseline step at a burst end).
   * - 4
     - With a registered ``ev_ready``, a one-cycle drop either lost a record
       or showed one twice.
     - high
     - ``ev_ready`` selects the load of the 129 output flops in the same cycle,
       with a skid buffer behind them. The path has 634 ps in the base and
       523 ps in the ECO.
     - ``case=workload ready=drops``; the bench checks that data holds while
       valid is high and ready low.
   * - 5
     - FIFO admission by free entries ignored records still in the pipeline,
       so with ``ev_ready`` low 59 records could arrive for 33 free entries.
     - high
     - Output credits: 33 per burst at its start, one per configuration
       packet, unused ones back at the burst's end, one back per record sent.
     - ``case=backpressure ready=hold``.
   * - 6
     - A reset in mid-packet put the parser back in its header state, and it
       read every later packet out of phase.
     - high
     - A header flag in bit 63 of every header beat. After either reset the
       parser drops beats until a header.
     - ``case=reset_link`` (a link reset in each beat of a packet) and
       ``case=reset_core``.
   * - 7
     - Clock gates stayed closed during reset, so gated registers kept stale
       values from a random start.
     - high
     - Every clock gate is forced open while its domain is in reset, and the
       minimum reset length counts the gate's latch cycle.
     - Four-state Icarus run; gate-level runs from random starts.
   * - 8
     - Replaying the 11 carried samples through the window stage took 11
       cycles, giving 75 cycles a burst (768 Msample/s).
     - medium
     - The carried samples' sums and squares are formed from the shadow
       register before the swap.
     - ``FIGURE burst_cycles`` in ``case=workload`` (at most 68).
   * - 9
     - A well pinned at full scale grew one event past 1,023 samples, so the
       length wrapped and the mean divided by zero.
     - medium
     - An event is closed at 1,023 samples with the split flag, and every
       divider saturates on a zero divisor.
     - ``case=limits`` (a well at 4095 for 17 bursts).
   * - 10
     - The clock insertion budget of 100, 150 and 100 ps met the 350 ps cap
       exactly, with no allowance for the 17 SRAM clock pins.
     - medium
     - 330 ps planned (90, 140 and 100 ps), trunk and spines on M5 to M7, SRAM
       pins counted in the leaf load.
     - The clock report at SS on the routed layout. Run 05 read 399.6 ps on
       clk and 148.7 ps on link_clk, so the cap is still missed (open item).
   * - 11
     - A flat signal gave V = 0, so the saturating quotient gave a full-scale
       t-statistic and a false boundary in the middle of a constant level.
     - high
     - A zero numerator gives 0 even over a zero divisor. Only a nonzero
       numerator saturates.
     - ``case=limits`` (flat and clipped wells); model unit test.
   * - 12
     - A level change confirmed just after a 1,023-sample split had a tail
       longer than the new event, so the length went negative.
     - medium
     - A boundary at or before the open event's first sample is dropped.
     - ``case=limits`` (level changes at every offset around a split).
   * - 13
     - After the clearing sweep, every well's first burst compared zeros
       against real samples and gave a zero-length event with a mean of 0/0.
     - high
     - The sweep writes the unused step code 10 as a mark of no history. Such
       a burst takes its first sample as the baseline and holds each
       t-statistic at 0 until its windows hold only received samples.
     - ``case=limits`` and every well's first burst in ``case=workload``.

Spare cells
-----------

The spare-cell plan of release 1.1 (Budgerigar-SEG specification, Spare
cells, and the tap split in Clock tree) was reviewed from the specification
alone, before the flow stage was run to the end, by working three cases
through it: a spare register joining the rescale loop, a spare gate on a port
path, and a cluster on a chain's longest leg. The figures of the review were
worked by hand from the specification; nothing was timed or simulated for it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare register inside the two-cycle rescale recurrence makes the loop
       three cycles long: two records of one well two samples apart then take
       a stale shift and scale, and a new per-well bit has no slot in the
       context swap.
     - high
     - The rescale recurrence and per-well state take no spare register; a
       fix there is combinational within its two stages.
     - Written in the specification. No rehearsal fix was made in release
       1.1 (open).
   * - S2
     - The derivation covered one gate and read 72 ps at 30 um where its own
       method gives 76 ps; an enabled register (multiplexer and reset gate on
       D, clock from a balanced leaf) was not covered.
     - high
     - Figures corrected (76 ps a gate at 30 um, about 130 ps for an enabled
       register), and the endpoints under about 80 ps named as unable to take
       a gate at 30 um.
     - Written in the specification. Rehearsal fixes timed on extracted
       parasitics were not made in release 1.1 (open).
   * - S3
     - A fix on ``ev_data`` puts a gate after a register whose output must be
       driven straight from it, inside the 555 ps event link budget.
     - medium
     - An ``ev_`` fix goes ahead of the registers' D or on ``ev_ready``.
     - Written in the specification; the spare check's distance covers every
       row point, the ECO revision's port buffers included.
   * - S4
     - Every spare register was on ``clk``, so the link domain had none, and a
       cluster in the south margin offered a core register beside link-domain
       logic.
     - high
     - A cluster's registers take the clock of the register nearest to it;
       the stitcher chains each clock domain on its own, so link-domain spares
       join the link chain.
     - The spares report of the flow stage (clusters by clock: 133 on
       ``clk``, 15 on ``link_clk``), the spare check (clocked from a leaf, on
       a chain), sign-off's crossings check and the scan shift simulation
       through every chain, all passing in run 10.
   * - S5
     - With QN only, D = data AND reset_n resets QN to 1 and inverts the data,
       and a hold multiplexer fed back from QN inverts the held value; one
       AO22 per cluster left the second register without a multiplexer.
     - medium
     - Recipe D = NAND2(AO22(en, data, en_n, QN), reset_n), QN = flag; a
       second AO22x1 in every cluster.
     - The spare check counts the mix. The recipe was not simulated in
       release 1.1 (open).
   * - S6
     - The count, area, chain and clock-power figures disagreed with each
       other and with the grid (at least 130 clusters, not 78).
     - medium
     - The specification gives the rule and the run record the count, area
       share and longest chain of the layout built.
     - Run 10 record (148 clusters, 2.92% of the cell area, chains of 237
       and 7 x 2,117); the spare check against its minimum count.
   * - S7
     - Slack at SS has no meaning after global placement, and the distance
       did not say how macros count.
     - medium
     - The keep-off uses the estimate after global placement; the distance is
       straight-line in x plus y from row points, and each channel's squares
       get their own clusters.
     - The spare check's largest distance on both final layouts (27.0 um in
       run 10).
   * - S8
     - "Every input tied, every cluster complete" fails at the first metal
       fix, and the ECO revision's use of spares was not stated.
     - medium
     - No revision of release 1.1 uses a spare; the check counts used spares
       and requires none. A fix revision lists the spares it uses.
     - The spare check on both revisions. A list of used spares for a fix
       revision is not built yet (open).
   * - S9
     - The dont-use list that keeps spare registers from resizing bars every
       register from upsizing, the ECO's event-link registers included.
     - medium
     - Kept: the list has barred every scan flop since release 1.0, and a
       dont_touch register would stop the tree builder and the hold repair
       on scan inputs. The routed-layout Vt repair leaves spares out.
     - The spare check's masters on every saved stage and both final layouts
       (run 10).
   * - S10
     - The tap split did not define free registers, left gate copies over
       150 registers unsplit, and did not restate the padding.
     - medium
     - Free registers defined; padding applies to every tap buffer and gate
       copy. Gate copies stay unsplit: in run 09 the latest was 326 ps
       against 349.6 ps at the egress taps.
     - The clock report at SS on both revisions (run 10: 340.9 and
       341.1 ps).
   * - S11
     - About 2,000 cells serve no logic function, against the rule that every
       cell serves the function.
     - low
     - The spares serve the function as its means of metal-only repair,
       which the base revision needs once its layers are ordered; written in
       the specification.
     - This table.

Release 1.1 sign-off
--------------------

Release 1.1's candidate was reviewed from its run record (run 11), its
pictures, the open items of its sign-off and the fix stage, with no flow run,
and four findings carried on. Each is covered by a run of release 1.1's sign-off
(Run 12 record) or listed among the known weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sign-off's ``rtl`` check failed on both revisions and the rehearsed
       fix (705 registers and 48 SRAM inputs read as differing), because the
       spare flops' QN sits in functional registers' scan inputs, and the one
       setting of the check that fits that case had not been tried.
     - high
     - With ``scan_en`` at 0 no scan input reaches a next state, so every
       scan master's SI (``SDFHx1_ASAP7_75t_L/SI``) is held at 0 as well in
       the ``[[inserted]]`` tables. The spare flops stay on their chains.
     - ``--only rtl`` on run 11's layouts of both revisions and the fix (6 of
       6 on each); ``make rtl-hold-test`` (two faulted copies fail with the
       holds in); run 12.
   * - R2
     - Clusters stand where no logic is: the distance is measured from every
       row point, so the channels between the SRAM columns and the margins
       carry as many clusters as the middle band.
     - medium
     - Kept for this base. The spare check prints the clusters with no
       functional cell within 30 um and the functional cells with no cluster
       within it; the next base should judge its clusters from every
       functional cell (Budgerigar-SEG specification, Spare cells).
     - The spare check's reach figures in run 12; README, Known weaknesses.
   * - R3
     - Hold at FF is +0.7 ps on a scan hop between two spare flops, and
       ``clk`` insertion at SS is 340.9 ps against the aim of 340 ps.
     - low
     - Both pass their limits; no base change. Listed.
     - The clock report and sign-off's hold in run 12.
   * - R4
     - Run 11's ``make signoff`` ran the spare check of its own commit,
       without the rule that a spare flop's QN reaches scan inputs only,
       which ran by hand afterwards.
     - medium
     - The clean run of release 1.1 runs the stricter check in ``make
       signoff``.
     - Run 12's own checks on both revisions.

Release 1.2 metal fix
---------------------

The metal fix plan of release 1.2 (Release 1.2 metal fix plan) was reviewed
from the specification, the interface and the plan alone, by working four
cases through it: a configuration write between two bursts, the new logic on
the worst path at SS, its hold at FF, and a core reset in mid-traffic. The
review found every new term exact against the interface (the delta form
new D = old D OR term included), the spare register built by the
specification's recipe, the clusters within the spare rules and the chain
kept whole, and worked the interface's example packets cycle by cycle
through the plan's gates. Its faults are in the plan's evidence. Figures of
the review were worked by hand; nothing was timed or simulated for it. The
fix has not been scripted or routed, so every row below is open until the
named run exists.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The timing table mixes figures: it adds the estimated change of the
       worst path through a net to the routed slack of what may be another
       path. Three tapped nets lose 37 to 55 ps at SS while the endpoints
       their new loads reach read +527.9 and +598.7 ps, and the summary and
       the text name two different minima (+458 and +462.3 ps).
     - medium
     - Report each new endpoint and each tapped net from one timing source,
       as from, through and to, with one minimum.
     - Sign-off timing of both fixed revisions at SS and FF, both modes
       (open).
   * - M2
     - The wire table takes the NAND2x1 figures of the specification for
       every driver (AO22x1, NOR2x1, OAI21x1, INVx2, AND2x2), counts the
       branches of one net as separate loads, and reads 54 and 55 ps on the
       39 um wires where the specification's method gives about 56 and
       57 ps.
     - low
     - Work each net's delay from its whole load and its driver's Liberty
       view, or leave the column to the timing run.
     - As M1, with the new nets' delays reported at their pins (open).
   * - M3
     - "Every hold slack that the plan changes grows" does not follow: new
       gates make new paths, such as the core reset through the new AO22
       into ``response_data[84]``, and the flop's own loop from QN back to
       its D.
     - medium
     - Withdraw the claim and report the named paths from extracted wires.
     - Hold at FF of both fixed revisions, both modes, with these paths
       listed (open).
   * - M4
     - Every name and place of the plan comes from run 11's base. If the
       ordered base differed, generated net names such as ``net5893`` would
       join the wrong nets, and the plan's proofs would not see it.
     - medium
     - State which base is ordered, and list the plan's objects on it
       before scripting.
     - Run 12's base is byte-identical to run 11's (Run 12 record); the
       object listing on run 12's base (open).
   * - M5
     - The plan's case "a packet to 0x06 in the cycle after a write that
       sets the flag" cannot occur: a write to 0x06 never sets it, and the
       next packet starts only after the response has left.
     - low
     - Restate it as each packet's own response (write 0x06 with 0x0001
       answers 0x0000, with 0xFFFE answers 0x0001, read 0x07 answers 0
       and sets the flag) and packets at the scheduler's closest spacing.
     - Gate-level runs of the fixed netlist (open).
   * - M6
     - The planned netlist has run only the layout comparison: the status
       case has run on RTL only, sign-off's ``equiv`` has not run, and the
       chain through the used spare flop is checked by its connections
       only.
     - medium
     - Gate-level runs covering the interface's example packets, packets
       between bursts, a core reset with the flag set and in the cycle of a
       bad read, a link reset with the flag set (the flag stays), reserved
       packets and data headers with address bits at 0x07 or above (the
       flag stays); the scan shift simulation through the used flop.
     - The fixed revisions' sign-off (bench, gatesim, equiv, rtl) and own
       checks (open).
   * - M7
     - Several x1 drivers gain 37 to 40 um of wire (two new gates, an INVx1
       of the base, a register's QN and the spare flop's QN with five pins),
       and the plan gives no slew, capacitance or fanout figures; it uses
       no spare BUFx2.
     - low
     - Report the limits of the new and loaded nets, and put a spare BUFx2
       on any that fails.
     - Sign-off's electrical check on both fixed revisions (open).
   * - M8
     - The plan does not say how dont_touch spares and tie nets are taken
       off their ties and rewired.
     - low
     - The fix stage's ``fix::take_spare`` sets dont_touch aside for its
       edits; the fix script says so.
     - The spare check on the fixed layouts with the used cells listed
       (open).
   * - M9
     - The ECO revision was not timed in shift mode, where the hop into
       the used flop is the thinnest hold near the fix (+10.8 ps), and the
       used spares, untestable before, now carry function that no test
       pattern covers.
     - low
     - Time the ECO revision in shift mode; list the new logic's faults as
       untested.
     - The ECO fix revision's sign-off in shift mode (open); known
       weakness.
