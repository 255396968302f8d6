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
