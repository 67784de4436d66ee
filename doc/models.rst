Protocol models
===============

The ordering and exactly-once rules of the combining buffer are model-checked with two Murphi models in
``model/murphi``, written before the slice RTL. ``message.m`` covers the messages between the SM side, one slice, the
top and L2. ``pipeline.m`` covers the slice pipeline cycle by cycle with its tables, queues, stalls and bypasses.
Both are kept at the smallest size at which requests collide. ``make model`` builds them with rumur, compiles the
generated C with ``cc -O2 -mcx16`` and runs them on four threads in ``build/h_murphi``. It runs outside CI, and each
run is cut off after five minutes, which counts as a failure.

Both models describe data the same way. A request is numbered per sector in order of acceptance, and a copy of a
sector carries the run of numbers merged into it (first and count), its true opcode, and a flag for data accepted
before the current fence. Every merge checks that the two runs are adjacent and the opcodes equal, and L2 (or the
slice egress in the pipeline model) checks that each arriving copy starts at the next expected number. This one
check covers loss, duplication and same-sector order. Idle fields are undefined, and a bank way whose copy is stale
(its sector is held by a hot entry, or its data was taken for a fill or a flush) is undefined too, so any use of
stale bank data is an error.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - how it is checked
   * - one live copy
     - Invariants allow at most one valid way and one live hot entry per sector. A tag hit on a held way, a read of a
       stale bank copy, a write-back over a live bank copy and an invalidation of a way with a live bank copy are
       errors.
   * - exactly once
     - An invariant requires the requests issued to a sector to equal the contributions delivered plus those still
       in the block.
   * - order
     - Adjacency is checked at every merge and the sequence at the egress. The flushed opcode must equal the opcode of
       its data.
   * - fence
     - An invariant requires that while ``fence_ack`` is high no data accepted before the fence is left in the slice
       (pipeline model) or in the slice and the top (message model).
   * - no deadlock
     - A liveness property requires that every reachable state can reach one in which all requests and fences are
       done and everything has reached L2.
   * - unexpected message
     - Every state machine errors on an input that its state does not expect (a fence handshake edge, a fill for an
       entry without a pending fill, a queue overflow).

One request per cycle on the named streams is not checked by the models. It is left to the testbench throughput
runs.

Message model
-------------

The message model interleaves its actions freely, so it covers every relative timing of the units. It contains:

* the SM side, issuing requests to three sectors with two opcodes, at most three in a run;
* one slice as a combining buffer of two sets of one way (sectors 0 and 1 share set 0, sector 2 has set 1), with
  combining, eviction, opcode conflict, idle timeout of any copy at any time, and a fence sweep over the two sets;
* the slice flush queue (two entries, its head being the egress register);
* the top with the two-entry input buffer (either entry can be granted to its egress), per egress the arbiter
  register, the merge register (at most two merges in a row) and the output register, and L2 always able to take a
  transfer;
* the fence handshake on both sides of the top, with the slice's count of queued flushes and the top's pending bit
  on every slot.

It leaves out the cycle timing, the hot entries, the banks and the other seven slices. Egress of a sector is sector
modulo 2 instead of the address XOR, which keeps two sectors on one egress.

Pipeline model
--------------

One rule is one clock cycle, and its parameters are that cycle's inputs: an arriving request (sector, opcode), the
egress ready, one event (idle timeout of hot entry 0 or 1, a timeout visit of the sweeper, or the sweeper claiming the
tag-read slot), a fence request edge, and the victim choice among valid ways (standing in for age). It contains:

* the two-entry skid buffer with a registered ``ingress_ready``;
* stage M with two hot entries in LRU order, hits, conflicts, misses and the stalls of the specification;
* the tag store and banks of one set of two ways, with every sector mapped to that set;
* stage L with tag compare, victim choice and forwarding, stage F with the tag write and the fill or flush;
* the write-back queue (two entries), fill queue (two entries) and flush queue (three entries, the head being the
  egress register), with the flush and fill reservations of misses in L and F;
* the fill merge in cycles without a merge in stage M, and a fill that has waited two cycles taking the lane ALUs
  while stage M holds its request;
* the sweeper (tag read in a free slot, way selection, one flush per cycle from the bank or from a hot entry, and
  queued invalidations) for timeouts and the fence sweep;
* the fence state machine: start after every earlier request has left stage F, sweep, count down the flushes queued
  when the sweep finished, acknowledge, and return to idle when ``fence_req`` falls.

Sectors form a scalarset, so symmetric states are checked once. The model leaves out the masks and lane values (a
copy is a run of request numbers), ages and the tick counter (any valid way may time out at any visit, any idle hot
entry in any cycle), the reset clear, the register path, and more than one set. The fill wait is two cycles instead of
32, which changes only how often the forced fill happens. With two ways and two hot entries, every write-back in the
one set is taken back by the next miss (rule 6 below), so write-backs reach the banks only in the three-way run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 10 18

   * - run
     - requests
     - states
     - time (s)
     - outcome
   * - message, two fences, with liveness
     - 3
     - 2,848,994
     - 41
     - no error
   * - pipeline, one fence, with liveness
     - 3
     - 53,064
     - 11
     - no error
   * - pipeline, one fence, safety only
     - 4
     - 620,088
     - 24
     - no error
   * - pipeline, three ways, safety only
     - 4
     - 849,334
     - 46
     - no error
   * - pipeline, four sectors, write-backs do not stall misses
     - 4
     - 678,864
     - 35
     - no error
   * - pipeline, one fence, safety only (by hand)
     - 5
     - 4,981,414
     - 222
     - no error

Liveness at four requests was not run: rumur's liveness pass took most of the time at three requests and did not
finish at four within the limit. The message model at four requests took 23 minutes (67,754,475 states, no error)
and was cut down to three.

Rules for the RTL
-----------------

The models follow the specification and the review fixes. Where the text left a choice open, or a counterexample
showed a hole, the model fixed a rule, and the RTL must follow it.

1. A write-back writes the way's opcode as well as its mask and age. After a conflict in stage M the hot entry holds
   the new opcode while the tag still holds the old one.
2. Forwarding in stage L replaces the whole 192-bit read word, not only the written way, with the post-update word of
   the youngest same-set miss: the miss now in stage F, else the miss that left stage F in the read cycle. The tag
   macros return unknown data for the whole word when the set is written in the read cycle.
3. A write-back or invalidation is written to the tag store only in a cycle in which no miss to that set is in stage
   L or F and the sweeper does not hold that set. A forwarded word is a snapshot, so a queued write that lands
   between two same-set misses would be missing from it.
4. An invalidation is written no earlier than the cycle after it is queued.
5. A miss waits in stage M while no hot entry can be displaced (each has a pending fill, is being flushed, or belongs
   to the miss in stage L, whose way is not known yet).
6. When stage L finds no free way and no way that can be evicted from its bank, it takes a way of the set whose
   write-back is still queued: the write-back leaves the queue, its data is flushed with cause eviction in the miss's
   reserved flush-queue entry, and the miss takes the way. This takes priority over that write-back draining in the
   same cycle.
7. The sweeper starts on a set only when no write-back and no invalidation for it is queued, no miss to it is in L
   or F, and no hot entry of it has a pending fill. A fence sweep retries a busy set and never skips it.
8. A miss in stage L holds one flush-queue and one fill-queue reservation. In stage F it keeps only the reservation
   that its action uses. The sweeper, timeouts and conflicts of the same cycle see the miss accepted in stage M that
   cycle as reserved.
9. A hot-entry timeout never picks an entry allocated in the same cycle. A hot entry flushed by a timeout, the
   sweeper or stage L leaves with the value that includes a merge of the same cycle.
10. ``fence_ack`` rises only when the flushes that were in the flush queue and egress register when the sweep
    finished have been handed to the top, counted whatever their cause.

The specification narrows the pending-write stall: a queued write-back does not make a miss to its set wait, only a
queued invalidation does. The constant ``WRITE_BACK_STALLS_MISS`` selects between the two forms. With three sectors
they give the same state space, because the only sector that could miss then is the one in the write-back queue. With
four sectors the narrower form passes as well, given rules 1 and 3.

Rule 5 never fails in the two-way model, because the fill-queue reservation (two entries) makes the miss wait first.
It is kept because the fill queue of the design is deeper. Victim choice by flushing a hot entry (the last choice of
the specification) is reached only when HOT_ENTRIES is larger than the number of ways. A run with one way and two hot
entries (``check.sh pipeline fail WAYS=1 DRAIN_CHECK=false``) finds a miss in stage L with no victim, because the only
other hot entry still has its miss in stage F. If HOT_ENTRIES is raised above four, a miss must also wait while every
way of its set is held by hot entries that have a pending fill or a miss in L or F.

Counterexamples and directed tests
----------------------------------

Each counterexample below was found by a model before its rule was in force. ``make model`` repeats the ones that a
constant can switch off, and requires each of them to fail. Cycle 0 is the acceptance of the first request, and all
sectors map to one set.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - rule
     - counterexample
     - directed test
   * - 2
     - Misses to A and B accepted at cycles 0 and 2. B reads the set in the cycle in which A's stage F writes it,
       and only A's way is patched, so the other ways of B's read word are unknown.
     - Empty set. A at cycle 0, B at cycle 2, then C, D, E of the same set one per cycle. Check every flush and the
       final L2 contents against the model, and that no control or data output is unknown.
   * - 4, 3
     - Hot entry A times out in the cycle in which miss B reads the set, and its invalidation is written in that
       same cycle. B's read word still shows A's way valid, a miss to A in the next cycle forwards B's word, tag-hits
       the invalidated way and fills from the stale bank copy, so A reaches L2 twice. Rule 4 closes this case and
       rule 3 the same case with the invalidation written one or two cycles later, while B is in L or F.
     - TIMEOUT 1. A at cycle 0, then idle. Send B so that its stage M falls on each of cycles 17 to 34 (one run per
       cycle), followed by A in the next cycle. A must reach egress once with timeout cause and once with the second
       request's data.
   * - 3
     - Fence sweep reads the set in the cycle in which hot entry A times out. The invalidation frees A's way during
       the sweep, and the sweeper flushes the stale bank copy of A.
     - TIMEOUT 1. A at cycle 0. Raise ``fence_req`` so that the sweep reads A's set in each of cycles 17 to 34 (one
       run per cycle). A must reach egress exactly once.
   * - 6
     - A, B, C accepted at cycles 0, 1, 2 with two hot entries and two ways. C displaces A, whose write-back holds
       one way while B holds the other, and stage L has no victim.
     - HOT_ENTRIES + 1 sectors of one set, one request each, back to back, then each sector again. Every sector must
       reach egress exactly once per copy, the displaced ones with eviction cause.
   * - 1
     - Three ways. A add at cycle 0, B add at 2, A umax at 3 (a conflict, the entry takes umax), B add at 4, C add at
       5, which displaces A into the write-back queue while a way is free, so the write-back reaches the bank. The
       fence sweep then flushes A's bank copy with the add opcode of its tag.
     - HOT_ENTRIES sectors of one set, the first with add, then that sector with umax, then one more sector of the set
       so that the umax entry is written back. Then a fence, and in a second run a timeout. L2 must see add then umax
       for the first sector, with umax data under the umax opcode.
   * - 10
     - ``egress_ready`` low. Hot entry A times out and its flush waits in the egress register. A fence starts and
       its sweep finds nothing, so a count of the fence's own flushes acknowledges at once while A is still in the
       slice.
     - Hold ``egress0_ready`` and ``egress1_ready`` low. A, wait for its timeout flush, raise ``fence_req`` and wait
       for the sweep. ``fence_ack`` must stay low until ``egress_ready`` rises and A is taken.
   * - top
     - Flush of A in the top's merge register when the slice acknowledges. Without the pending bits the top raises
       ``fence_ack`` while A is still before L2.
     - Egress ready low. A flushed and held in the top, fence on its slice, then egress ready high one cycle at a
       time. ``fence_ack[N]`` must rise only after A's transfer.

Not covered
-----------

The pipeline model has one set, so it does not cover a displacement into a set that a fence sweep is visiting (a miss
to set B displacing a hot entry of set A while A is swept). The sweeper must then wait for that write-back and flush
the way from its bank, or the displacement must wait until the sweep has passed the set. The models do not cover the
reset clear, the register port, the eight-slice arbitration of the top, merges beyond two in a row, the age and
timeout bounds, or throughput.
