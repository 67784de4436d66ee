Protocol models
===============

The ordering and exactly-once rules of the combining buffer are model-checked with two Murphi models in
``model/murphi``. ``message.m`` covers the messages between the SM side, one slice, the top and L2. ``pipeline.m``
covers the slice pipeline as built, cycle by cycle, with its tables, queues, macro ports, stalls and bypasses. Both are
kept at the smallest sizes at which requests collide. ``make model`` builds them with rumur, compiles the generated C
with ``cc -O2 -mcx16`` and runs them on four threads in ``build/h_murphi``. It runs outside CI, and each run is cut
off after five minutes, which counts as a failure.

Both models describe data the same way. A request is numbered per sector in order of acceptance, and a copy of a
sector carries the run of numbers merged into it (first and count), its true opcode, and a flag for data accepted
before the current fence. Every merge checks that the two runs are adjacent and the opcodes equal, and L2 (or the
slice egress in the pipeline model) checks that each arriving copy starts at the next expected number. This one
check covers loss, duplication and same-sector order. Idle fields are undefined, and a bank copy that is stale (its
data was taken for a fill or a flush, or never written) is undefined too, so any use of stale bank data is an error.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - how it is checked
   * - one live copy
     - Invariants allow at most one live hot entry and one live bank copy per sector, and a live bank copy only under
       its own valid tag. A read of a stale bank copy (by a lookup or the sweeper), two ways hitting, a write-back over
       a live bank copy and an invalidation of a way with a live bank copy are errors.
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
   * - ports and queues
     - Every state machine errors on an input that its state does not expect (a fence handshake edge, a fill for an
       entry without a pending fill). In the pipeline model a queue overflow, two flushes on the second flush-queue
       port, two accesses to one bank, and the use of tags read from a set written in the same cycle (unknown data
       from the macro) are errors.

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

The pipeline model follows the slice RTL. One rule is one clock cycle, and its parameters are that cycle's inputs:
an arriving request (set, tag and opcode), the egress ready, the idle timeout of one hot entry, the ways that a
timeout visit of the sweeper finds expired, a fence request edge, and the victim among the unheld valid ways
(standing in for age). It contains:

* the two-entry skid buffer with a registered ``ingress_ready``, and the fence marks of the requests in it;
* stage M with the hot entries in LRU order, hits, conflicts, misses, the forced fill, the sweeper's claim and the
  stalls of the specification;
* the tag store and the banks, each with one read and one write per cycle. A tag read returns unknown data when the
  set is written in the same cycle, and the bank output holds its data for the one cycle after a read;
* stage L with the tag compare that leaves out held ways, the victim order (hit, invalid way, oldest way, queued
  write-back, LRU hot entry of the set, the new entry itself), the read of the chosen way's bank, and the way taken
  back from a timeout sweep;
* stage F with the fill or the flush from the bank output or from a taken-over write-back slot;
* the write-back slots, written with the whole way entry when the tag write port and the bank are free, the fill
  queue and the flush queue with its two write ports and its reservations;
* the hot-entry flushes picked a cycle ahead for timeouts and fence marks, the flushes of stage L (LRU entry or the
  new entry itself), and the invalidations that follow them on the tag write port;
* the sweeper, visiting one set per free tag-read slot, evaluating it in the next cycle, flushing the chosen ways one
  at a time with a bank read and an invalidation, holding the set during a fence until its hot entries have left,
  and claiming stage M after a wait, in a fence sweep also after a wait at an interlocked set;
* the fence state machine: start after every marked request has left stage F, sweep, count down the flushes queued
  when the sweep finished, acknowledge, and return to idle when ``fence_req`` falls.

The default size is two sets of one way, two tags per set, two hot entries, three requests with two opcodes and one
fence. Other runs change one of these (see `Results`_). Tags form a scalarset, so symmetric states are checked once.
The write-back slots and the fill queue have HOT entries and the flush queue has the design's four. The fill wait and
the sweeper's claim wait are two cycles instead of 32, which changes only how often they happen.

The model leaves out the masks and lane values (a copy is a run of request numbers), the ages and the tick counter
(any idle hot entry may time out in any cycle, and any valid unheld way at any timeout visit), the compare made a
cycle ahead (stage M compares in its own cycle), the clear after reset, the register path and the top. Write-backs
reach the banks only through a miss in another set, because in a single set the displacing miss always takes its own
write-back over, so every run has two sets.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 22

   * - run
     - states
     - time (s)
     - outcome
   * - message, two fences, three requests, with liveness
     - 2,848,994
     - 48
     - no error
   * - pipeline, default size, safety
     - 1,373,116
     - 109
     - no error
   * - pipeline, two requests, with liveness
     - 43,575
     - 14
     - no error
   * - pipeline, one hot entry, four requests, one opcode, one fence
     - 1,115,754
     - 47
     - no error
   * - pipeline, one hot entry, five requests, one opcode, no fence
     - 512,207
     - 22
     - no error
   * - pipeline, five requests, one opcode, no fence
     - 1,307,163
     - 82
     - no error
   * - pipeline, two ways, five requests, one opcode, no fence
     - 2,328,807
     - 214
     - no error

The figures are those of the run after the fence sweep's wait at an interlocked set began to count toward the
claim (``FENCE_CLAIMS_INTERLOCKED``, as ``rcn_sweeper`` does); the runs with a fence grew by 1 to 3% in states.
That rule bounds a fence under a stream that keeps missing on one set, which a model of a few requests cannot
show, so it has no mutant run; the testbench's ``fence_interlock`` run covers it.

Liveness at three requests was cut after five minutes, during rumur's liveness pass. One hot entry with four requests,
two opcodes and a fence was cut after five minutes at more than 6 million states, and so was the message model at four
requests. Runs without a fence or with one opcode are the ones that reach write-backs into the banks, tag hits on
written-back sectors and the timeout sweep of them.

Rules for the RTL
-----------------

No counterexample was found against the slice as built. Each rule below is needed by the checks: ``make model``
switches it off at the size given and requires the run to fail.

.. list-table::
   :header-rows: 1
   :widths: 6 54 22 18

   * - rule
     - rule of the RTL
     - run with it off
     - first error
   * - 1
     - A held way never hits in stage L.
     - one hot entry, five requests, one opcode, no fence
     - lookup reads a stale bank copy
   * - 2
     - A miss waits while a hot entry of its set is being flushed, until the entry's invalidation is written.
     - two requests
     - tag read returned unknown data
   * - 3
     - The sweeper does not read a set that has a miss in stage L or F, a queued write-back or a hot entry being
       flushed.
     - two requests
     - sweeper read unknown tags
   * - 4
     - A miss waits while the sweeper is flushing ways of its set.
     - four requests, one opcode, no fence
     - tag read returned unknown data
   * - 5
     - A tag hit in stage L takes its way back from a timeout sweep that chose it.
     - four requests, one opcode, no fence
     - sweeper reads a stale bank copy
   * - 6
     - Ways chosen by a timeout sweep are left out of the victim choice.
     - four requests, one opcode, no fence
     - sweeper reads a stale bank copy
   * - 7
     - A write-back waits for a miss in stage M.
     - four requests, one opcode, no fence
     - tag read returned unknown data
   * - 8
     - Stage L does not take over the hot entry that stage M displaces in the same cycle.
     - four requests, one opcode, no fence
     - invalidation of a way with a live bank copy
   * - 9
     - A sweeper bank read waits for a picked hot-entry flush.
     - four requests, one opcode, no fence
     - two flushes on the second port
   * - 10
     - A fence visit holds its set until no hot entry holds a way in it.
     - two requests
     - ``fence_ack`` with data left
   * - 11
     - ``fence_ack`` waits for every flush that was in the flush queue and egress register when the sweep finished.
     - two requests
     - ``fence_ack`` with data left

Three rules of the RTL are not needed by the checks. ``make model`` requires the checks to pass with each of them
off (one hot entry, four requests, one opcode, one fence). They serve latency:

* A pick is dropped when stage M writes the entry. Without it a flush can carry data younger than the timeout, which
  breaks the lower bound of the interface document, not the order or the count.
* A miss waits while a fence sweep evaluates its set. Without it the new entry holds a way of the set without a fence
  mark, and the visit then waits until that entry times out.
* During a fence a tag hit in a set not yet swept flushes the bank copy instead of filling. Without it the copy moves
  into the hot entry, which the sweep marks and flushes when it reaches the set.

The write-back's wait for a miss to its set in stage L never decides anything, because a write-back already waits for
any miss in stage L. It costs a compare per slot and can be removed.

Counterexamples and directed tests
----------------------------------

Each counterexample below was found with its rule off. Cycle 0 is the acceptance of the first request. In the model
runs, A and B are sectors of set 0 and C and D sectors of set 1, with one way per set. The directed tests restate each
case for four ways and four hot entries. There, "written back" means that the sector was displaced by misses to four
sectors of other sets and the slice was then idle for a few cycles. Every test checks each flush and the final L2
contents against the reference model, and that no output is unknown.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - rule
     - counterexample
     - directed test
   * - 1
     - One hot entry. A at 0 and 1, C at 3 displaces A, which is written back. B at 6 displaces C and evicts A's bank
       copy, and B's entry then holds the way under tag A. A at 9 displaces B, whose slot now holds the way, and A's
       lookup hits the held way and reads the stale copy.
     - Four sectors of one set, each written back, so the set is full. A fifth sector of the set evicts the oldest
       one. Then the evicted sector again, before and after the fifth one is written back. The evicted sector must
       reach egress once with eviction cause and once with the new data.
   * - 2
     - A at 0 and nothing else. A's entry times out, and its invalidation is written at cycle 7, the cycle in which B's
       stage M reads set 0. B's tags are unknown.
     - TIMEOUT 1. A, then B of the same set so that B's stage M falls on each cycle from A's timeout flush to 4 cycles
       after it (one run per offset). Both must reach egress once.
   * - 3
     - Fence at 0 with A at 0, C at 2. Both hot entries time out during the sweep, and the sweep reads set 0 in the
       cycle in which A's invalidation writes it.
     - TIMEOUT 1. A, and raise ``fence_req`` so that the sweep reads A's set in each cycle around A's timeout flush
       (one run per offset). A must reach egress exactly once.
   * - 4
     - C at 0, A at 4, B at 5, so C is written back. The timeout sweep chooses C's way at cycle 11, and D at 12 reads
       set 1 in the cycle in which the sweeper invalidates C's way.
     - TIMEOUT 1. C written back and left to time out. Then D of the same set so that D's stage M falls on each cycle
       of the sweeper's visit of the set (one run per offset). C must leave once with timeout cause, D once.
   * - 5
     - A at 0, B at 1, C at 3, so A is written back. A at 7 reads set 0 in the cycle in which the timeout sweep
       evaluates it and chooses A's way. A's lookup fills from the bank, and the sweeper then flushes the stale copy.
     - TIMEOUT 1. A written back and left to time out. Then A so that its stage M falls on each cycle of the
       sweeper's visit of the set (one run per offset). A's old data must reach egress exactly once, either with
       timeout cause or merged into the new request's flush.
   * - 6
     - As in 5, but B at 7. B's lookup evicts A's way, which the sweep chose, and the sweeper then flushes the stale
       copy.
     - As in 5 with four written-back sectors in the set and a fifth sector of the set sent instead of A. The
       evicted sector must reach egress exactly once.
   * - 7
     - A at 0, B at 1, C at 3. C displaces A, and A's write-back to set 0 is made in the cycle in which B (sent again
       at 5) reads set 0 in stage M.
     - A, B of one set, then four sectors of other sets back to back, then B again right after them, with gaps of 0
       to 3 cycles (one run per gap). Every sector must reach egress once per copy.
   * - 8
     - A at 0 and 1, B at 2, C at 3. B's lookup finds its only way held by A and takes A over, while C's stage M
       displaces A into a write-back slot in the same cycle. A is flushed and also written back.
     - Five sectors of one set back to back, then four sectors of other sets back to back. Each sector must reach
       egress once per copy.
   * - 9
     - A at 0, B at 1, C at 3, so A is written back. At 8 a hot entry is picked for its timeout and the timeout sweep
       chooses A's way. The sweeper's bank read in the next cycle brings its flush to the second port in the cycle
       in which the hot entry leaves.
     - TIMEOUT 1. A written back, then C of another set held in a hot entry, sent so that C's timeout falls on each
       cycle of the sweeper's visit of A's set (one run per offset, 1 to 16 cycles). Both must reach egress once with
       timeout cause.
   * - 10
     - Fence at 0 with A at 0. The sweep of set 0 finds A's hot entry and finishes without waiting for its flush.
     - A, then ``fence_req`` at once. ``fence_ack`` must rise only after A's flush is handed to the top.
   * - 11
     - Fence at 0 with A at 0 and ``egress_ready`` low. A's entry times out during the drain, and its flush waits in
       the egress register when the sweep finishes with nothing to flush.
     - Hold ``egress0_ready`` and ``egress1_ready`` low. A, wait for its timeout flush, raise ``fence_req`` and wait
       for the sweep. ``fence_ack`` must stay low until ``egress_ready`` rises and A is taken.
   * - top
     - Flush of A in the top's merge register when the slice acknowledges. Without the pending bits the top raises
       ``fence_ack`` while A is still before L2.
     - Egress ready low. A flushed and held in the top, fence on its slice, then egress ready high one cycle at a
       time. ``fence_ack[N]`` must rise only after A's transfer.

Not covered
-----------

The pipeline model has at most two sets, two ways and two hot entries in one run, so it covers a displacement into a
set that the sweep is visiting, but not several sets at once behind one sweep, and not four streams in one set. The
models do not cover the reset clear, the register port, the compare made a cycle ahead, the replicated select
registers of the lane ALUs, the eight-slice arbitration of the top, merges beyond two in a row, the age and timeout
bounds, or throughput. Liveness is checked at two requests only, and, because timeouts may happen in any cycle, it
shows that no state is stuck, not that a fence finishes without waiting for a timeout.
