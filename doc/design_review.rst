Design review
=============

The plan was reviewed against the requirements before design work began, for faults in normal operation, at the
limits, on errors and mode changes, and against the budgets. Each fault was shown with a failing case. The first
table holds those findings and the second the cases of a later review of the amended pipeline. The fixes are part of
the specification, and every row names the run or model that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Streams A B C X with X coming back from the bank. The tag hit used the lane ALUs in stage F and held stage M,
       so four requests took five cycles.
     - high
     - Bank data of a tag hit goes to a fill queue and merges in the first cycle in which stage M merges nothing.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=stream
   * - 2
     - Two adjacent misses in every eight requests, inside the stated workload, gave 8 requests in 9 cycles because
       of a stall between misses.
     - high
     - The stall is removed. Displaced entries go to a write-back queue of HOT_ENTRIES entries, and the queues are
       sized for the named streams.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=stream
   * - 3
     - Misses in cycles 1, 3 and 5 with the sweeper in the free cycles. The single write-back buffer never reached
       its bank and was overwritten, and a request taken back from it merged the stale bank copy again.
     - high
     - Write-back queue ahead of the sweeper, no take-back, a request to a queued sector waits for the write, and the
       sweeper reads a bank only for a way it flushes.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=evict (displaced sector sent again 0 to 3 cycles later)
   * - 4
     - The sweeper read set 5 in cycle T and a miss read set 5 in T+1. Both acted on sector A, which reached L2
       twice.
     - high
     - Set interlock in both directions between misses and the sweeper. A way stays held until its tag write is
       done.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=sweep (miss to the swept set at offsets -3 to +3)
   * - 5
     - Sector A held as add and a request to A with unsigned max. The hot compare included the opcode and the tag
       compare did not, so max merged into the partial sum or two entries held one way.
     - high
     - Match by address alone. An opcode conflict flushes the old copy (cause eviction) before the new one.
     - tb/rcn_top_tb.sv +test=conflict
   * - 6
     - All four ways of set 9 held. Stage F flushed hot entry A while stage M merged a request into it, and the
       request was lost. Timeout and fence flushes of hot entries had the same race.
     - high
     - An entry chosen for a flush stops matching from the next cycle and is flushed from its flops in that cycle,
       keeping its way until the tag is rewritten or invalidated.
     - model/murphi pipeline model with four ways held, tb/rcn_top_tb.sv +test=evict
   * - 7
     - Flush queue at three of four with egress ready low. Two misses two cycles apart both passed the check in
       stage M, and the second victim found the queue full in stage F, which cannot stall.
     - high
     - Every miss reserves a flush-queue and a fill-queue entry in stage M. Sweeper, timeout and fence flushes use
       only unreserved entries.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=backpressure
   * - 8
     - Fence with ingress open. A later request moved pre-fence bank data into a new hot entry that the fence
       neither flushed nor waited for, requests in flight were missed, and swept sets could be refilled with old
       data.
     - high
     - The fence starts once earlier requests have left stage F, sweeps each set once with no write-back pending and
       flushes every valid way. A tag hit in an unswept set flushes that way instead of filling.
     - model/murphi message model, model/murphi pipeline model, tb/rcn_top_tb.sv +test=fence
   * - 9
     - ``reg_req`` raised during a register reset. The core did the write and held its acknowledge, and the
       handshake deadlocked after the reset. An acknowledge in the synchronizer could also rise during a core reset.
     - high
     - ``reg_req`` is registered and cleared in ``reg_clk`` before it crosses, ``reg_ack`` is held low from the
       first ``reg_clk`` edge of a register reset and from the third of a core reset, and a new
       request waits for the synchronized acknowledge to be low.
     - tb/rcn_top_tb.sv +test=resets, +test=registers
   * - 10
     - Timeout of 1 tick. A way updated in cycle 16k+15 was old enough one cycle later.
     - medium
     - Flush only when the age is more than the timeout behind the tick counter, giving 16T+1 cycles at least.
     - tb/rcn_top_tb.sv +test=timeout (1 and 63 ticks, both ends of the bound)
   * - 11
     - Latency counted register by register came to 9 cycles and left no room for a repeater stage.
     - medium
     - The flush queue's head is the egress register, and a flush goes straight into it when the queue is empty,
       giving 8 cycles. Timing at the top later took the spare cycle for a registered arbiter offer, so the bound of 9
       is met exactly and no repeater stage is left.
     - tb/rcn_top_tb.sv +test=evict (9-cycle bound checked on every uncontended eviction)
   * - 12
     - Port delays measured from the clock pin with 600 ps of insertion gave negative setup on egress and ready
       outputs and negative hold on inputs at the slow corner.
     - medium
     - Port budgets count from the mean clock arrival at the port registers, which stay within the window around
       it.
     - sign-off timing in both modes at both corners
   * - 13
     - Both egress ports at exactly full load while eviction and sweep order did not alternate the hashes. With
       head-of-line blocking, egress use was 94% and the backlog grew to about 45 per slice.
     - medium
     - The workload alternates the flushes and measures from steady state, the flush queue is sized from the worst
       backlog, and either entry of a top input buffer can be granted.
     - tb/rcn_top_tb.sv +test=workload (``FIGURE accept_pct``)
   * - 14
     - Operands stored as zero outside the mask. Signed min of a masked-off lane and 5 gave 0.
     - medium
     - Lane rule: both set gives the operation, one gives its value, none gives zero, masks are ORed, in slice and
       top.
     - tb/rcn_top_tb.sv +test=merge, model/test_rcn_model.py
   * - 15
     - With two hot entries, an entry could be displaced in the cycle in which stage F recorded its way.
     - low
     - The new hot entry records its way at the end of stage L.
     - model/murphi pipeline model at HOT_ENTRIES of 2

The review also left three points to the specification, which now gives them: a merged transfer keeps the cause of
the older flush, flushes are counted as they win arbitration, and a request is counted as combined when it merges
into a hot entry in stage M.

Review of the amended pipeline
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hot entry timed out and its way's invalidation was still queued. A miss to the same sector read the stale
       tag, hit the old way and filled from it, so the flushed data reached L2 twice.
     - high
     - A miss waits while an invalidation of its set is queued, and a request to the address of a flushing hot entry
       waits. A write-back's mask-and-age update does not make a miss wait, since it changes no tag or validity.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=timeout
   * - R2
     - An opcode conflict arrived while the held entry's own miss was in stage L. The conflict flush went out before
       the entry's way and fill were known, and the bank copy was merged into the new opcode's entry.
     - high
     - A conflict also waits while the held entry's miss is in stage L or F.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=conflict
   * - R3
     - Continuous hits left no free lane-ALU cycle, so a pending fill never merged and its entry could be neither
       timed out nor fenced. The fence was never acknowledged.
     - high
     - A fill that has waited 32 cycles takes the lane ALUs and stage M holds its request for that cycle.
     - model/murphi pipeline model (deadlock), tb/rcn_top_tb.sv +test=fence
   * - R4
     - The sweep finished while an older eviction flush of pre-fence data was still in the slice's flush queue. The
       slice acknowledged, the top saw no pending flush of that slice and acknowledged before the data left.
     - high
     - The slice counts down the flushes in its flush queue and egress register at the end of the sweep before it
       raises its acknowledge.
     - model/murphi message model, tb/rcn_top_tb.sv +test=fence, +test=backpressure
   * - R5
     - Four streams in one set changing sector in the same round stalled once per miss, because a miss waited for
       the tag write of the previous miss to the set.
     - medium
     - Forwarding of tag writes and way choices from misses in L and F, held ways left out of the victim choice, and
       a queued write-back of the set taken over as an eviction flush when every way is held.
     - model/murphi pipeline model, tb/rcn_top_tb.sv +test=stream
   * - R6
     - After change order 1, a request with the spare bit would pass uncombined through the slice and then be merged
       at the top.
     - low
     - The top never merges when bit 3 is set in the winner or the merge register.
     - tb/rcn_top_tb.sv +test=merge

Review of the clock plan
------------------------

The clock plan of ``doc/spec.rst`` (Clock) changed the architecture, so it was reviewed against the requirements, the
plan and the specification before the full runs were judged. The reviewer worked the cases on slice run 16's and top
run 25's first tree databases (placement estimate, single-thread queries).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The latest slice sink, tag macro 0's clock at 231.0 ps from the pin behind a pin at 335.6 ps, gave 566.6 ps, or
       594.9 ps with the 5% derate, against 600: 5 ps of margin, not the 27 ps of the budget table.
     - high
     - The budget table is derived again from the measured trees. The late sinks are the far registers of widely
       spread gate groups and the SRAMs (C3, C4), which the slice's closing ECO brings in.
     - ``make clock-tree`` on the routed slice and top, at SS with the derate
   * - C2
     - The skew across levels left out the top's own spread (76.3 ps at SS); measured across levels 87.8 ps (SS) and
       79.8 ps (FF). The two strip halves differed by 9 ps, and one stage count served both.
     - medium
     - Each strip tap is trimmed to its own half's median, and a half that is late by more than half a stage moves
       its tap one level up the trunk first (``rcn_trim_strip``). The budget table counts the top's spread.
     - ``make clock-tree`` on top run 25 as routed
   * - C3
     - Clock-pin slew at TT over 60 ps on 48 slice pins (worst 121.5 ps, a gate leaf driving 17 registers spread over
       57 x 60 um) and on 10 top pins (79.5 ps, a leaf spanning 113 um). Groups were split by count alone.
     - high
     - The top splits gate groups until each spans at most 30 um (``CLOCK_GATE_SPAN``) and limits its leaves to
       40 um. Slice run 16 was routed before the fix; its closing ECO gives far clock pins a leaf of their own, and
       the slice's next tree uses the same span.
     - sign-off ``clocks`` (slew at TT) on both levels
   * - C4
     - The SRAMs' clock pins landed at 197.0 to 231.0 ps against a register median of 201.4 ps, since the feed was
       chosen by a neighbour register's arrival up to 74 um away; bank 3's write data then missed setup by 33.6 ps
       behind 136 ps of hold buffers.
     - medium
     - The feed is chosen by the macro pin's own resulting arrival; slice run 16 gets it in its closing ECO.
     - slice sign-off ``slack``, ``make clock-tree`` macro arrivals
   * - C5
     - ``reg_clk`` had no tree and no port buffer: the tree builder was given the strip taps alone, and 40 register
       clock pins saw up to 92.9 ps of slew at TT.
     - high
     - ``reg_clk`` is one of the tree builder's nets (``CTS_ARGS``).
     - top sign-off ``clocks`` and ``electrical``
   * - C6
     - Ingress into slice 4 missed setup by 71.8 ps at SS in top run 25: the input buffer and wire took 172.9 ps
       against the 140 ps of the split, the reference pin's common path got no pessimism credit (25.7 ps), and the
       views carry no on-chip variation of the slice's paths. Inside slice run 16 the ingress paths into stage M
       missed by 27.2 ps for the same credit.
     - high
     - Open. The split of the 1,081 ps is derived again from the routed trunk and route, and the merge registers'
       later clock (as in slice ``vtr``) goes into the slice's closing ECO within the insertion margin. Flat timing
       judges the boundary.
     - slice and top sign-off ``slack``, ``make flat-timing`` at SS
   * - C7
     - Hold at the top's registers that capture slice outputs was repaired to 5 ps on the views (1,309 endpoints
       under 30 ps at FF), where flat timing has read 7 to 45 ps less.
     - medium
     - The input buffers' registers are repaired with 20 ps more hold uncertainty (``HOLD_RESERVE_REGISTERS``).
     - ``make flat-timing`` at FF and SS
   * - C8
     - The shift constraints hold 20 ps at every port but the flow repairs in the functional mode, where scan and a
       few control ports had 0 ps: ``scan_in[1]`` into the skid registers read 0.1 ps in shift mode at FF.
     - medium
     - The functional constraints hold 20 ps at those ports too.
     - slice sign-off ``slack``, shift mode at FF
   * - C9
     - Flat timing in shift mode read the kit's clock-gate condition and left 5,410 of 5,825 slice registers without
       a clock, so its shift results covered only ungated registers.
     - medium
     - ``scripts/flat_timing.tcl`` reads a copy of the sequential library without the gate condition, as sign-off
       does, and fails on any register clock pin without a clock.
     - ``make flat-timing`` (shift)
   * - C10
     - The trunk's wire values (13.4 ohm/um, 0.097 fF/um) are used for every clock net of the top, whose own tree's
       nets extracted at about 0.16 fF/um in run 18, so the top's side of the trim is optimistic.
     - medium
     - Kept, since the placement estimate takes one clock wire value; the routed top's arrivals are compared with the
       tree step's estimate.
     - ``make clock-tree`` on top run 25 against its tree step's report
   * - C11
     - The top's defaults named slice ``vtr`` for its views and GDS and slice run 16 for its insertion.
     - medium
     - The views, GDS and insertion of the slice come from one variant.
     - top LVS and sign-off against the named GDS
   * - C12
     - The medians counted the 40 ``reg_clk`` registers; the trim could only add stages; a gate without loads would
       divide by zero.
     - low
     - The medians take the registers under each strip tap; a late half moves its tap up (C2); a gate without loads
       stops the flow.
     - top run 25's tree step
