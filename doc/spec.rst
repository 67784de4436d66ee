Tupelo-RCN specification
========================

Tupelo-RCN sits between the SM-side network and L2 of a datacenter GPU and combines same-address atomic reductions
before they reach L2. Eight slices each take one ingress port and merge requests to the same 32-byte sector in a
set-associative combining buffer. Merged sectors are flushed to the top, which steers each one to one of two egress
ports by an address hash, merges same-sector flushes that meet at an egress, and holds the register port. The block
is built in ASAP7 at 900 MHz in two levels: the slice is hardened once and placed eight times, and the top is built
around the eight placements. What is seen at the ports and registers is given in the interface document, and this
document gives the design behind it.

Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - item
     - name
     - notes
   * - slice level
     - ``rcn_slice``
     - hardened macro, instances ``u_slice_0`` to ``u_slice_7``, no parameter overrides
   * - top level
     - ``rcn_top``
     - top module of the block
   * - core clock
     - ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
   * - register clock
     - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
   * - core reset
     - ``rst_n``
     - top input, asynchronous assertion, synchronized release
   * - register reset
     - ``reg_rst_n``
     - top input, for the ``reg_clk`` domain only
   * - slice reset
     - ``rst_n``
     - slice input, synchronous to ``clk``, from the top's reset pipeline
   * - modes
     - ``func``, ``shift``
     - ``scan_en`` is 0 in ``func`` and 1 in ``shift``, capture is timed in ``func``

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. Only the two reset
synchronizers in ``rcn_reset_control`` see the raw resets, and they are kept out of the scan chains. SRAMs, clock gates
and synchronizers are used through the wrappers ``rcn_bank``, ``rcn_tag_ram``, ``rcn_clock_gate`` and ``rcn_sync``,
and ``scan_en`` drives the test enable of every clock gate. The constants of the design (HOT_ENTRIES = 4, widths,
opcodes, causes) are in the package ``rcn_pkg``.

Slice
-----

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - ``rcn_ingress``
     - two-entry skid buffer, ``ingress_ready`` flop, masking of operands, opcode decode
   * - ``rcn_hot_table``
     - HOT_ENTRIES hot entries, address compare, LRU order, idle check
   * - ``rcn_lane_alu``
     - one 32-bit lane of add, signed and unsigned min and max, eight copies
   * - ``rcn_tag_store``
     - three ``rcn_tag_ram`` macros with one read and one write port
   * - ``rcn_bank``
     - four single-port data banks, one per way
   * - ``rcn_allocator``
     - stages L and F, tag compare, victim choice, write-back slots, fill queue, tag and bank port order
   * - ``rcn_sweeper``
     - tag clear after reset, timeout sweep, fence sweep
   * - ``rcn_flush_queue``
     - four-entry flush queue whose head is the slice's egress register
   * - ``rcn_fence``
     - fence handshake and the count of flushes that the acknowledge waits for

Buffer organization
~~~~~~~~~~~~~~~~~~~

The buffer has 64 sets of 4 ways. The set index is ``addr[5:0]`` and the tag is ``addr[34:6]``. A way entry in the
tag store is 48 bits: tag (29), opcode bits 2 to 0 (3), mask (8) and age (8). Way W occupies bits 48W to 48W+47 of
the 192-bit word formed by the three tag macros, and partial writes use the macros' bit mask. A way is valid when its
mask is not zero. Age is the tick of the last update, from a free-running 8-bit counter that advances every 16
cycles. Each bank holds the 256-bit data of one way.

A sector has exactly one live copy in a slice. It is in its way of a bank under a valid tag, in a write-back slot on
its way there, or in a hot entry, which from the end of its lookup holds one way of the set. The bank data of a held
way is stale. A hot entry contains the address, opcode, mask, data, way, the tick of its last merge and a pending-fill
flag.

Requests are matched by sector address alone, and the opcode is compared after the match. A request to a sector
held with another opcode is a conflict. The held copy is then flushed with cause eviction and the request takes its
place, so the old copy reaches egress first. Reserved opcodes and empty masks are dropped at the ingress and never
reach stage M. Bit 3 of the opcode is carried into stage M, where the base design ignores it.

Pipeline
~~~~~~~~

Cycles are counted from the cycle in which the request is accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - stage
     - work
   * - 0
     - I
     - request accepted into the skid buffer
   * - 1
     - M
     - Compare the address with every hot entry. A hit with the same opcode merges through the lane ALUs into the
       entry by the end of the cycle. A miss takes a free hot entry, else the least recently used one that can be
       displaced, loads it with the request's masked operands, moves a displaced entry into a write-back slot, and
       reads the tag store at the set. The banks are not read.
   * - 2
     - L
     - Compare the four tags, leaving out the held ways, and choose the hit way or a victim. The new hot entry records
       the way and holds it from the next cycle. The chosen way's bank is read only for a fill or a bank flush.
   * - 3
     - F
     - The bank data goes to the fill queue for a tag hit with the same opcode, and to the flush queue for a tag hit
       with another opcode or a valid victim (cause eviction). Nothing is written to the tag store. A flush goes
       straight into the egress register when the flush queue is empty.

A way is held while a hot entry holds it and while a write-back slot holds it. A held way never hits and is never
chosen as a victim, and its tag can be invalid, the holder's own sector, or the sector whose bank copy was evicted.
The tag store is written only by write-backs, by invalidations and by the clear after reset, so a hot entry keeps its
way without a tag write until it is either written back or flushed.

Victim choice in stage L takes, in this order:

1. the way that hits,
2. an invalid way,
3. the oldest valid way that is neither held nor chosen by a timeout sweep of the set, whose bank copy is flushed,
4. a way whose write-back is still queued, the watched slot first, which leaves its slot and is flushed from the
   slot's data,
5. the least recently used hot entry of the set, which is flushed from its flops and hands its way over without an
   invalidation,
6. no way, in which case the new entry flushes itself from its flops in the next cycle and holds nothing.

Choices 4 and 5 let four streams in one set change sector at one per cycle, because each miss then takes the way of
an entry displaced by an earlier miss. Choice 6 is left only when every way of the set belongs to entries that are
still in stage L, have a pending fill or are being flushed, so stage L never waits.

A hot entry flushed by choice 5 or 6 stops matching from the next cycle and leaves from its flops in that cycle, so
no merge races the flush. An entry with a pending fill is neither flushed nor displaced until the fill has merged.

Fills and write-backs
~~~~~~~~~~~~~~~~~~~~~

The lane ALUs merge a queued fill into its hot entry in the first cycle in which stage M merges nothing (an idle
cycle, a miss or a held cycle), so a tag hit costs no cycle. A fill that has waited 32 cycles takes the lane ALUs in
the next cycle, and stage M holds its request for that cycle. This bounds the time for which a fill can block a
timeout or a fence flush of its entry. The bound is long enough that no named stream reaches it, because each round of
HOT_ENTRIES interleaved streams brings at least one miss, and so one free cycle of the lane ALUs, every 16 cycles.

A write-back writes the displaced entry's data into its way's bank and the whole 48-bit way entry (tag, opcode, mask
and age) into the tag store in one cycle. The age written is the tick of the entry's last merge. The tag store has one
write port, which serves the sweeper first, then the invalidations after hot-entry flushes, then the write-backs. A
write-back is made only in a cycle without a miss in stage M or L and without a waiting invalidation, because the
miss reads the tag store and the lookup reads a bank. It also waits while a miss to its set is in stage L, while stage
F takes it over, while the sweeper is busy with its set and while the sweeper claims its bank. A sector never has two
slots, because a request to a sector in a slot waits.

Slots are filled lowest free first and leave in turn. One valid slot at a time is watched. It is written back ahead
of the others, and a miss to its set takes it over ahead of the others (victim choice 4). Once it has left, the next
valid slot above it is watched, wrapping to the lowest. After the watched slot has waited 32 cycles, stage M holds its
request until the slot has left, because misses in every other cycle would leave no cycle for a write-back. The
claim is a register of its own, shared with the claim of an expired hot entry (see `Sweeper`_) and copied once for
each lane ALU like the sweeper's.

Misses to one set
~~~~~~~~~~~~~~~~~

Consecutive misses to one set need no forwarding. Each miss records its way in its hot entry at the end of stage L,
and the next miss compares its tags in the following cycle with that way already held. A displaced entry's way stays
held in its write-back slot. Consecutive misses to one set therefore run at one per cycle. No miss reads a set in a
cycle in which it is written, because a miss waits for the invalidations of its set, hot-entry and sweeper ones
alike, and a write-back waits for every miss in stage M.

Stalls
~~~~~~

These hold the request in stage M and, through the skid buffer, lower ``ingress_ready``. There are no others.

1. A miss waits while the flush queue has no entry beyond the reserved ones, or the fill queue has none beyond those
   reserved by misses in stages L and F. A flush-queue entry is reserved by each miss in L and F, by a hot-entry or
   sweeper flush of the current cycle, and by a picked hot-entry flush. The fill at the head of the fill queue counts
   as free, because a miss always lets it merge.
2. A miss waits while the write-back slots are full and no hot entry is free.
3. A miss waits while no hot entry can be displaced, because each one is in stage L, has a pending fill, is picked or
   being flushed, or is marked by a fence sweep.
4. A miss waits while a hot entry of its set is being flushed, until the entry's invalidation is written.
5. A miss waits while the sweeper is flushing ways of its set, and during a fence sweep also in the cycle in which the
   sweeper evaluates its set. During a timeout sweep a miss to the set under evaluation goes ahead. Stage L then
   leaves the ways chosen by the sweep out of its victim choice, and a tag hit takes its way back from the sweep.
6. A request to the address of a hot entry that is being flushed waits until the entry has left.
7. A request whose sector is in a write-back slot waits until that write-back is done.
8. A conflict waits while no flush-queue entry is unreserved, while a hot-entry or sweeper flush uses the second
   flush-queue port in the same cycle, and while the held entry is in stage L, has a pending fill or is picked.
9. A request waits for one cycle when a fill that has waited 32 cycles takes the lane ALUs.
10. A request waits while the sweeper claims stage M after 32 cycles of waiting, or at once at an interlocked set
    once its interlock budget is spent, while a watched write-back slot has waited 32 cycles, and while a hot entry
    has waited 32 cycles for its timeout or fence pick (see `Sweeper`_ and `Fills and write-backs`_).
11. After reset, ``ingress_ready`` stays low while the sweeper clears the 64 sets.

Bypasses
~~~~~~~~

1. A hit reads the hot entry's flops, which were written at the end of the previous cycle, so back-to-back requests
   to one sector merge at one per cycle.
2. A miss allocates its hot entry in stage M, so the next request to that sector hits, and later requests merge
   into it while its fill is pending.
3. A miss in stage L sees the way of the miss ahead of it as held, from that miss's hot entry.
4. A tag hit in stage L takes its way back from a timeout sweep that chose it in the same cycle.

The combine-match-and-forward loop is stage M: the 35-bit compare against every hot entry, the entry select, the
32-bit add or min or max in each lane and the write into the entry. The compare is made a cycle ahead for the request
that will be in stage M, so stage M starts from registered match vectors. For a request on the ingress port, whose
address arrives 600 ps into the cycle, the compares with each hot entry and with the head of stage M come first and
every select that does not depend on the port is formed beside them, so that the port's address passes only one
AND-OR after the compare (``rcn_port_match``, kept as its own module in synthesis). It must close in one cycle at the
slow corner with 40 ps of setup slack kept for change order 1. No tag-store set or bank address is read in the cycle that
writes it, so the read-during-write behaviour of the macros is never relied upon.

Queue depths
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - queue
     - entries
     - sizing
   * - skid buffer
     - 2
     - covers the one cycle between a stall in stage M and the registered fall of ``ingress_ready``. The port is
       ready only while the skid entry is empty, so the entry's clock gate opens on any accepted request while stage
       M holds its own, without waiting for the decode of the request's mask and opcode
   * - write-back
     - 4
     - HOT_ENTRIES slots. Only a displaced hot entry takes a slot, and slots drain only in cycles without a miss in M
       or L, so a run of HOT_ENTRIES misses can fill them. The next miss then waits unless a hot entry is free. A
       slot that waits 32 cycles holds stage M until it leaves
   * - fill
     - 4
     - HOT_ENTRIES. When every stream changes sector in one round to sectors held in the banks, the first fill merges
       in the last miss's cycle and the other three wait for the misses of the next round, which each reserve one more
       entry. The fill at the head counts as free
   * - flush
     - 4
     - the head is the egress register. A miss sees at most two reservations (L and F) and needs one for itself,
       which leaves one entry for the backlog of the top's round robin and for sweeper and hot-entry flushes

The flush-queue depth follows from the workload. With one miss in four requests, eight slices offer up to two
flushes per cycle, which is the full rate of the two egress ports when the hashes alternate. The round robin serves a
slice at least once in 8 cycles per egress, during which that slice produces at most two flushes, and the top's
two-entry input buffer takes both. The flush queue then holds at most one waiting flush in steady state.

The flush queue has two write ports. Stage F uses the first. Hot-entry flushes (timeout, fence, conflict, choices 5
and 6) and sweeper flushes share the second, and never meet there, because a sweeper bank read waits for a picked
hot-entry flush and for a lookup, and a conflict waits for both.

Throughput
~~~~~~~~~~

With these depths a slice accepts one request per cycle for every stream named in the interface document. When
every stream changes in the same round to sectors held in the banks, the fills of all but the first of them wait
through the hits that follow and merge in the miss cycles of the next round, 13 to 16 cycles later, which is within
the 32-cycle bound. An entry whose fill is still queued is never the least recently used one when the next round's
misses arrive, so no miss waits for a fill.

The egress ports bound the slices together. Each port sends one transfer per cycle, so the slices can flush at most
two sectors per cycle between them. With N slices that flush m sectors per accepted request, and other flushes
(timeouts, fences) at x sectors per cycle in the same time, N a m + x cannot exceed 2, and each slice accepts at
most

.. math::

   a \le \min\left(1, \frac{2 - x}{N m}\right)

requests per cycle. In the four streams in one set, whether they change sector in the same round (stream pattern 2
of the testbench) or in turn (pattern 3), one request in four misses, and once the set is full every miss flushes
one sector: the way of
an entry displaced by an earlier miss is taken from its write-back slot (victim choice 4), or the oldest bank copy is
evicted (choice 3). On all eight slices m = 1/4 and the bound is exactly one request per cycle, so the pattern fills
both ports with no rate to spare. Every other flush in the same time costs the slices together half a cycle. They
take it as stalls 1 and 10, since the misses wait for flush-queue entries, and the sweeper claims stage M once it
has waited 32 cycles for one.

The testbench's stream run puts both patterns on all eight slices after a fence, so that no timeout and no earlier
sector of the set shares the ports, prints the lowest slice's accepted share as ``FIGURE one_set_accept_pct`` and
fails when that share is more than 1 point below the bound.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - run on all eight slices, 320 requests each
     - cycles held, busiest slice
     - requests per cycle, lowest slice
     - egress transfers
   * - pattern 2 after a fence
     - 0
     - 1.000
     - 608 in 330 cycles
   * - pattern 3 after a fence
     - 0
     - 1.000
     - 632 in 333 cycles
   * - pattern 3 without the fence, while sectors of patterns 0 and 1 time out
     - 6
     - 0.982
     - 1,349 in 802 cycles, timeouts included

Without the fence the run fails the 1-point tolerance. This is the stall that made the bench run these patterns on
half the slices at a time, and it comes from the timeout flushes, not from the pattern.

Sweeper
~~~~~~~

The sweeper has three tasks. After reset it writes zero masks into the 64 sets, one per cycle, while
``ingress_ready`` is low. In normal operation it visits the sets in turn for timeouts, and during a fence it sweeps
them once for the fence.

A visit reads the set's tags in a cycle without a miss in stage M, so it visits one set per free slot. It does not
read a set that has a miss in stage L or F, a queued write-back or a hot entry being flushed, and holds its place at
such a set until it is free. In the next cycle it evaluates the set. Every valid way that is not held, and whose age
is more than the timeout behind the tick counter (modulo 256) or any valid way during a fence, is chosen. A set with
nothing chosen costs no more cycles, and the next set can be read in the evaluation cycle.

The chosen ways are flushed one at a time. For each way the sweeper reads the way's bank and the set's tags in a
cycle without a miss in stage M or L and without a picked hot-entry flush, when the bank is not written by a
write-back in that cycle and an unreserved flush-queue entry is free. In the next cycle the data goes into the flush
queue with cause timeout (or fence) and the way is invalidated. The path from tag read to egress register is 4
cycles when nothing waits: tag read, evaluation, bank read, flush queue, egress register.

After 32 cycles of waiting for a tag-read slot or a bank slot (including a wait for flush-queue room), or for the
fence flushes of hot entries, the sweeper claims stage M, which holds its request until the sweeper's access is made.
Misses would otherwise take every flush-queue entry that the egress frees. In a fence sweep, a wait at a set that a
miss has interlocked counts too: stage M's held request lets the miss in flight finish and keeps the next miss out of
the set, so a stream that keeps missing on the set cannot hold the fence. A visit therefore reads its set within 33
cycles unless the set is interlocked, and a sweep of the 64 sets takes at most 2112 cycles apart from the waits for
interlocked sets and for its flushes.

Outside a fence the wait at an interlocked set does not count toward the 32 cycles. It is taken from a budget of 512
cycles for each pass over the 64 sets, which is reset when the sweeper reads set 63 and when a fence starts. A stream
that misses on one set in every other request keeps that set interlocked for as long as it runs, and the bench's run
of 400 such requests spends about 300 cycles of the budget, so it is never held. Once the budget is spent, the
sweeper claims stage M at once at an interlocked set. The claim lets the misses in stages L and F finish and the set's
write-backs and invalidations be written, and keeps the next miss out, so the set is read a few cycles later. The
timeout bound that results is derived in the interface document (Timeout).

Hot entries do not wait for the sweeper. Each compares the tick of its last merge with the tick counter every cycle.
An expired entry, or one marked by a fence sweep, is picked in a cycle in which an unreserved flush-queue entry
remains after that cycle's claims, and leaves from its flops with cause timeout (or fence) two cycles later. After 32
cycles in which entries wait for their picks, stage M holds its request until no entry waits, because conflicts in
every cycle would otherwise take every flush-queue entry that the egress frees. The pick
is dropped if stage M writes the entry in the cycle between, so a flush never carries data younger than the timeout.
A lookup that flushes a hot entry in that cycle delays the pick by one cycle. The entry's way is invalidated
afterwards, and a miss to its set waits for that invalidation. The bound that results is given in the interface
document.

Fence
~~~~~

The slice takes a fence when its registered ``fence_req`` rises, and starts it once every request accepted before
that cycle, including those in the skid buffer, has left stage F. The sweeper then takes each set in turn once no
write-back to it is queued, ignores age and flushes every valid way, from the bank or from the flops of the hot entry
that holds it (cause fence). During the fence, a tag hit in a set that the sweep has not yet passed flushes that way's
data with cause fence instead of filling, and the new hot entry keeps only the request's operands. Ingress stays
open.

When the sweep is done, the slice counts the flushes then in its flush queue and egress register, and raises
``fence_ack`` once that count has reached zero, that is, once each of them has been handed to the top. It lowers
``fence_ack`` after ``fence_req`` falls.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - ``rcn_top_input``
     - two-entry buffer per slice with registered ready, either entry can be granted
   * - ``rcn_egress_arbiter``
     - one per egress, round robin over the slices whose buffered flush hashes to it
   * - ``rcn_egress_column``
     - four per arbiter, the winner select within one column of two slices, placed in that column's input band
   * - ``rcn_egress_join``
     - one per arbiter, the OR of the four columns' selects, placed below the input bands
   * - ``rcn_egress_merge``
     - one per egress, merge register and eight lane ALUs
   * - ``rcn_egress_output``
     - egress output register per port
   * - ``rcn_fence_tracker``
     - ``fence_req`` input register, pending bits per slice on each pipeline slot, ``fence_ack`` output register
   * - ``rcn_reset_control``
     - the two reset synchronizers and the reset pipeline to the slices
   * - ``rcn_registers``
     - register file, counters and the four-phase crossing between ``reg_clk`` and ``clk``

Egress path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - cycle
     - stage
     - work
   * - 4
     - slice
     - egress register, written at the end of stage F
   * - 5
     - T1
     - top input buffer below the slice's column
   * - 6
     - T2
     - arbitration for each egress, one-hot offer of the chosen entry registered
   * - 7
     - T3
     - winner register, loaded from the offered entry, flush counters counted by cause and egress
   * - 8
     - T4
     - merge register
   * - 9
     - T5
     - egress output register, ``egressN_valid``

The egress of a flush is the XOR of its 35 address bits, so every copy of one sector takes the same ordered path.
Within a slice's input buffer the older entry for an egress is granted first, so flushes for one egress keep their
order and a flush for the other egress does not wait behind them.

Each arbiter chooses a cycle ahead of the winner select. In T2 it picks one entry by round robin over the slices
whose input buffer holds a flush for its egress, and registers the choice as a one-hot offer over the 16 entries.
Each column of two slices keeps eight copies of its part of the offer, each copy selecting about 34 bits of the
flit, in a select unit of its own (``rcn_egress_column``) that the flow places in the column's input band. A band
thus sends one flit to each arbiter instead of its four entries. The four columns' flits meet in a join unit of each
arbiter (``rcn_egress_join``), which the flow places below the bands, where the flits turn down towards the winner
register. The wide select is driven from flops, and only the OR tree lies between the input buffers and the winner
register. The global route of top run 12 overflowed where the sixteen entries converged on the arbiters, and that of
top run 16 where the joins had gathered between the bands, which led to these splits. The offered entry moves to the
winner register in the first cycle in which that register is empty or sure to move on, and only then leaves the
input buffer. The next offer is chosen in the same cycle as if the current one leaves, from the input buffers'
registered state, and is loaded only when it does. An entry written into an input buffer can be offered from the
next cycle, so the arbitration adds one cycle to the eviction latency and none to the throughput.

The merge register takes the winner of T3 into itself instead of passing its content on when both have the same
sector and opcode, neither has opcode bit 3 set, and fewer than 8 merges have been made in a row into the content.
Otherwise the content moves to T5 and the winner takes its place. A merged transfer keeps the cause of the older
flush, and the MERGE counter of its egress counts the merge. While L2 holds ``egressN_ready`` low, T5 holds its
transfer, T4 keeps merging matching winners and stops the arbiter when it is full. The arbiter moves an offer into T3
only when T3 is empty or T4 can take its content without a merge (T4 empty or T5 free), so the sector compare of
the merge stays off the paths to the offer register and the input buffers. A merge made while T5 is held therefore
leaves T3 empty for one cycle, and such merges come at most every other cycle.

Each stage that holds flushes (T1, T3, T4 and T5) carries an 8-bit mask of the slices whose flushes it contains and
an 8-bit pending mask. An offered entry keeps its bits in the input buffer until it moves. When slice N's
``fence_ack`` rises, pending bit N is set on every slot whose source mask has bit N. A merge takes the OR of both
masks. The top raises ``fence_ack[N]`` once no slot has pending bit N, and lowers it after ``fence_req[N]`` falls.
Flushes handed over after slice N's acknowledge are not waited for.

Registers and crossing
~~~~~~~~~~~~~~~~~~~~~~

``reg_req`` is registered in ``reg_clk`` by a flop cleared by the register reset, and synchronized into ``clk`` by
``rcn_sync``. The core side acts only out of reset. It captures ``reg_write``, ``reg_addr`` and ``reg_wdata``, which
the requester holds stable, does the access, loads the read data into a holding register without reset, and raises
its acknowledge. The acknowledge is synchronized back into ``reg_clk``, where the read data is captured and
``reg_ack`` is set. The ``reg_clk`` side also synchronizes the core's reset state, holds ``reg_ack`` low from the first
``reg_clk`` edge of a register reset and from the third ``reg_clk`` edge of a core reset, and takes a new request
only when the synchronized acknowledge is low. The TIMEOUT value reaches the slices through one register in the top
and one in each slice.

Resets
~~~~~~

Each synchronizer has two flops with asynchronous clear. The core reset then passes through two registers in the top
and one register inside each slice. The second register of the top is replicated, one flop for each group of loads:
every slice's ``rst_n``, every input buffer, each egress path (arbiter, merge and output), the fence tracker and the
register block. Each replica is placed beside its loads, so only the first register drives a net across the die,
and it has 20 loads. The replicas carry the keep attribute, because synthesis would otherwise merge the equal flops.
The counters' clock gates take their enables from local flops, which are also set during the reset, so no reset net
reaches a clock-gate enable. The register reset has its synchronizer only. The effects of each reset and their
minimum lengths are given in the interface document.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 18 38

   * - macro
     - per slice
     - total
     - size (um)
     - use
   * - ``fakeram7_64x256``
     - 4
     - 32
     - 33.25 x 46.80
     - data bank of one way, single port
   * - ``fakeregfile_64x64``
     - 3
     - 24
     - 8.36 x 28.00
     - tag store, one read and one write port

Both macros have every signal pin on one edge (the left edge in R0), on M4. The bank's clock-to-output is 218 ps and
its setup and hold are 50 ps. The bank model returns read data only in the cycle after a read and writes without a
mask. A read of a tag-store set in the cycle that writes it is undefined, and the design never makes one. The Liberty
views of both macros are typical only, so every figure that rests on them is an estimate.

Floorplan
---------

Slice
~~~~~

The slice core is near-square and sized from the cell and macro area at 45% utilization. The first estimate uses the
planned 26,000 cells, of which about 6,100 are flops (skid buffer 606, hot entries 1,250, write-back queue 1,240,
fill queue 800, flush queue 1,220, stage registers and control about 1,200). At 0.36 um² per scan flop (SDFHx1) and
about 0.10 um² for the other cells, the cells take about 4,200 um².

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - item
     - count
     - area (um²)
     - source
   * - banks, 33.25 x 46.80
     - 4
     - 6,224
     - macro
   * - tag macros, 8.36 x 28.00
     - 3
     - 702
     - macro
   * - standard cells, estimate
     - 26,000
     - 4,200
     - plan
   * - standard cells, measured at first synthesis
     - 35,859
     - 4,449
     - synthesis at HOT_ENTRIES 4, commit bdd8672
   * - core at 45% utilization
     -
     - 26,700
     - 162.86 x 164.16 um, with 432 um² for the scan flops

The first outline was 160 x 160 um. The flow derives it again from the synthesized netlist (the step
``slice-outline``), counting each flop at the area of its scan twin and leaving out the synthesis buffers that the
floorplan removes, and rounds it to the placement grid.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value at RTL freeze (synthesis of commit 6b29400)
   * - standard cells
     - 32,314 cells, 4,376 um², and 422 um² more for scan
   * - macros
     - 6,927 um²
   * - core at 45% utilization
     - 161.57 x 162.00 um (44.8%)
   * - die, with a 2.16 um margin
     - 165.888 x 166.320 um, 27,590 um²

The outline is frozen with the RTL.

HOT_ENTRIES was chosen among three values. The cell counts come from the first synthesis (commit bdd8672). The
throughput comes from the testbench's workload and stream runs on the current RTL, built with a copy of ``rcn_pkg``
in which only HOT_ENTRIES differs (``make -f scripts/hot_entries.mk hot-entries``, see the run record
``runs/rcn_slice/hot_entries.rst``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 16 28 16

   * - HOT_ENTRIES
     - cells
     - cell area (um²)
     - workload, accepted
     - stream run, lowest requests per cycle of a pattern
     - bench runs
   * - 2
     - 27,003
     - 3,205
     - 36.11%
     - 0.336 (patterns 1 and 4)
     - both fail
   * - 3
     - 30,776
     - 3,779
     - 100.00%
     - 0.350 (patterns 1 and 4)
     - workload passes, stream fails
   * - 4
     - 35,859
     - 4,449
     - 100.00%
     - 1.000 (every pattern)
     - both pass

The counts exclude the seven macros. Two entries come nearest the estimate of 26,000 cells, but they run the workload
and stream patterns 0 to 4 at about a third of one request per cycle, and pattern 5 at two thirds. Three entries
carry the workload and the staggered patterns 0 and 3 at one request per cycle, because there the stream that retires
is the one used first in each round, so only three sectors are live at a time. The patterns in which all four streams
change sector in the same round (1, 2 and 4) need an entry for each stream. With three entries every request of
pattern 1 misses, its sector still waits in the write-back slot that its displacement three requests earlier filled
(stall 7), and that slot is written only in a cycle without a miss in stage M or L, so each request takes about three
cycles. HOT_ENTRIES is therefore 4, and at the first synthesis the slice was about 38% above the estimate.

Banks 0 and 1 stand on the west edge (orientation MY) and banks 2 and 3 on the east edge (R0), flush with the core
edge with their pins facing the centre. Two banks and their keep-outs take 2 x 46.80 + 3 x 2 = 99.6 um of the 160 um
height. A keep-out of 10 um on the pin side leaves room for hold buffers and 2 um on the other sides, so the banks
with keep-outs take 2 x 43.25 = 86.5 um of the width and leave a 73.5 um centre column. The three tag macros stand
in a row in the north band, above the banks and 10 um below the core's north edge. Placed just north of the centre,
they walled off the band of the bank pins, and global routes detoured around them by half again the placed wire
length. Ingress registers run along the north edge, the hot table and lane ALUs in the centre
column, the write-back queue and way select between the banks, and the flush queue and egress register along the
south edge. Signals and supplies use M1 to M5, and the supply pins are the M5 straps.

Cell counts
~~~~~~~~~~~

The counts below leave out the macros and the fill, tap and decap cells, and include the tie cells. They are those
of slice run 15 and top run 24, both built from the RTL of 0c3da0d: the flow's synthesis statistics, and the placed
databases (``3_place``) as ``scripts/cell_stats.py`` counts them, with the tie cells (38 in the slice and 41 in the
top) added back, since that script leaves them out.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - stage
     - slice
     - top
     - die, 8 slices and the top
     - against 224,000
   * - estimate
     - 26,000
     - 16,000
     - 224,000
     -
   * - synthesis, every cell
     - 35,289
     - 34,828
     - 317,140
     - +41.6%
   * - synthesis without its buffers
     - 32,035
     - 32,795
     - 289,075
     - +29.1%
   * - placement
     - 36,635
     - 46,275
     - 339,355
     - +51.5%
   * - routed layouts that sign-off judges (``vtr``, ``eco4``), without tie cells
     - 48,242
     - 52,313
     - 438,249
     - +95.6%

The slice's flops match the plan (5,792 against about 6,100), and its excess lies in the combinational cells, 26,219
(23,773 logic cells and 2,446 inverters) against the 19,900 or so that the plan left beside its flops. The hot
entries take most of it. The first synthesis gave 27,003 cells at two entries and 35,859 at four, about 4,400 an
entry, and the estimate lies near two entries. The top's input buffers alone hold 8 x 2 x 306 = 4,896 of its 8,192
flops.

Synthesis inserts buffers for fanout, 3,254 in the slice and 2,033 in the top. The slice's floorplan removes them
(``REMOVE_ABC_BUFFERS``), and the top keeps them. Placement then adds its own buffers for slew, capacitance, fanout
and setup, 4,233 in the slice and, net of the synthesis buffers, 11,058 in the top, 630 and 3,181 of them on the port
bits, as well as the spare cells for the change orders (363 and 385, with their tie cells). The routed layouts add the
clock trees (1,352 clock buffers and inverters in the slice, 1,846 in the top), the clock gates that the flow splits
(298 against 23 in the slice, 393 against 49 in the top) and the hold and timing repair of routing and the ECO rounds.

Sign-off's ``synth_cells`` (35,289 in ``runs/signoff.csv``, the same for slice runs 14 and 15) counts every cell of
the synthesized netlist, its 3,254 buffers and one tie cell included. The outline (``flow/common/outline.py``) leaves
out the buffers and counts 32,035. The README's 32,034 is the count without the tie cell as well, that is the logic
cells, inverters, flops and clock gates (23,773, 2,446, 5,792 and 23), while the sign-off report of run 14 that the
README names gives 35,289. The logs of the first synthesis (35,859 cells, commit bdd8672) and of the synthesis at RTL
freeze (32,314 cells, commit 6b29400) are not kept. The latter is given in the outline's form, with the 422 um² for
scan that the outline adds, and whether the former includes the synthesis buffers cannot be told from the records.

Top
~~~

The slices stand in two rows of four, slices 0 to 3 in the north row and 4 to 7 in the south row, with 12 um
channels between them and a 10 um margin at the die edge. A strip along the south edge, first estimated at 60 um
including its margin, holds the input buffers, arbiters, merge stages, egress outputs, the register block and the
reset control. It was 90 um high in the first derived outline. The input buffers' entries (16 of 265 bits) converge
on the arbiters in the middle of the strip, and the trial route of top run 10 overflowed there on the horizontal
layers (34,455 of 35,373 overflow), so the strip is 120 um high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - size
     - derivation
   * - width 696 um (first estimate)
     - 10 + 4 x 160 + 3 x 12 + 10
   * - height 402 um (first estimate)
     - 10 + 160 + 12 + 160 + 60
   * - width 718.956 um (derived)
     - 10.368 + 4 x 165.888 + 3 x 11.664 + 10.044, with the columns on the 0.432 um grid
   * - height 474.930 um (derived)
     - 120.15 (strip) + 166.32 + 11.88 + 166.32 + 10.26
   * - die area 341,455 um²
     - 718.956 x 474.930 um

Egress port 0 is placed just west of the middle of the south edge and port 1 just east of it, so each slice's bus
travels to the middle once. The register block and the reset control sit at the west end of the strip, next to the
clock entry in the southwest corner. Wires to the north row's egress and from the north edge to the south row's
ingress cross the other row on M6 and M7, with repeaters in the 12 um channels. The converging buses near the middle
use M6 over the south row as well as the strip. The outline follows the slice outline when that is derived again.

Power grid
~~~~~~~~~~

The slice has M1 and M2 rails and M5 straps, with the macro grids joined from M4 to M5. The top has M6 and M7 straps
over the whole die, joined to each slice's M5 pins, and M1, M2 and M5 in its own areas. The top's supply pins are its
M7 straps. The M7 straps (0.544 um) repeat every 10.8 um and the M6 straps (0.576 um) every 5.4 um. The sign-off
drop analysis feeds each slice's current in at one terminal, the middle of its supply pins' extent, 83.16 um above
the slice's lower edge, and the drop depends mostly on how near that point an M6 strap of the same net passes. The
rows' terminals lie 178.2 um apart, 33 pitches of 5.4 um, so each row's VDD and VSS straps pass 0.336 um either
side of its terminals. At a 10.8 um pitch only one row could line up: the south row's VDD terminals then lay 4.1 um
from a strap and read 3.9% against 2.1 to 2.4% for the north row (top run 19's sign-off, and the own estimate of
``make top-grid-estimate`` on run 23's floorplan); the 5.4 um pitch read 1.02% (VDD) and 0.90% (VSS) in that
estimate on run 24's floorplan, with the slices' power alone. North-edge signal pins on M7 stand clear of the straps. The static IR limit of 3% per rail is split into 1.5% for the slice and 1.5% for the top, because the two
drops add. Each slice draws 15 mW in its macros (4 x 3 mW and 3 x 1 mW), 120 mW in all.

Clock
~~~~~

``clk`` enters at the southwest corner of the top, where the spine ends beside L2. It feeds one designed trunk,
which carries the eight slices' clock pins and two taps for the top's own tree. Each slice's own tree starts at
its ``clk`` pin, in the middle of its south edge. The slices' registers and the top's registers are balanced by
structure: the top's tree starts from taps on the trunk's last level but one and is as deep as the slice's tree,
so that only whole buffer stages at the two taps remain to trim.

The trunk is an H-tree rooted at the centre of the slice array, so that every slice pin is reached over the same
wire and the same buffers at every corner. The farthest pin (slice 3) lies about 924 um from the port by any
route, so the H-tree costs no length over a tree of unequal branches, which would have to be padded to that pin.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - level
     - placement (um)
     - wire
   * - port buffer
     - beside the port, (4.0, 2.0)
     - the port's own net
   * - trunk
     - three buffers along the strip at y = 100 and up the middle channel, every 187 um, the last at the centre
       (359.6, 204.3)
     - M6 and M7, double spacing
   * - branch
     - one buffer in each outer channel at the centre's height (182.1 and 537.2)
     - 177.6 um across a slice, M6
   * - level
     - one buffer in each outer channel at the south level (y = 116.2, in the strip) and at the north level (the row
       gap, y = 292.4)
     - 88 um up or down the channel, M7
   * - leaf
     - one buffer under each slice pin, at the level's height
     - 89 um along the strip or the row gap, then 4 to 6 um up to the pin on M5
   * - strip tap
     - one buffer beside each south level buffer, 4 um below it, driving the tree builder's tree for the half of
       the strip on its side of the middle channel
     - the tree builder's own

Every trunk, branch, level, leaf and tap buffer is BUFx24 in SLVT (about 20 cells of the die's 438,000), which took
the pins from 377 to 330 ps at SS in the trial below. Non-leaf clock nets are routed on M6 and M7
(``MIN_CLK_ROUTING_LAYER``), and the trunk's nets keep a rule of double spacing there. A double width gained
nothing in the trial, since the extraction gave the wider wire more capacitance than it saved in resistance.

The trunk was built alone on top run 24's floorplan, routed, and extracted with sign-off's own rules and cut
resistances (``build/trunk``, from the scripts in ``scripts/clock_trial``). With BUFx4 driving the port:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - trunk trial
     - SS (ps)
     - FF (ps)
     - spread (ps)
   * - LVT buffers every 140 um, leaf driving two pins (first trial)
     - 345
     - 256
     - 3
   * - LVT, 187 um, a leaf under each pin
     - 377
     - 267
     - 2
   * - SLVT, 187 um, a leaf under each pin (built)
     - 330
     - 251
     - 2
   * - the same, without the spacing rule
     - 328
     - 248
     - 3

The first trial's pins saw 80 to 90 ps of slew at SS, against 21 ps with a leaf under each pin. The flow's
placement estimate with the platform's clock wire values (19.3 ohm/um, 0.12 fF/um) put the slice pins 92 ps
(SS) and 84 ps (FF) later than the extraction, since the trunk's isolated wires have 13.4 ohm/um and
0.097 fF/um. With those values the estimate falls within 5 ps of the extraction, so the top's flow uses them.
The earlier estimate of a 240 ps trunk assumed 35 ps per 100 um; each trunk stage takes about 50 ps for 187 um,
of which about 20 ps is the buffer itself, and fewer, longer stages gain nothing.

Inside the slice, each clock gate is copied once for every group of 16 to 24 nearby registers, and each copy
(ICGx1, SLVT) drives one BUFx16f leaf placed among its registers. The tree builder is given the root net alone, so
the gates and the 415 ungated registers are its sinks, and it balances the two groups with one or two delay
stages. The SRAMs' clock pins hang on leaves of the ungated registers' tree, so that no gate enable can stop them.
Formerly the builder put two levels of its own buffers below every gate and four delay buffers at the root of the
ungated tree to match, about 110 ps in all: slice run 15 (variant ``vtr``) read 292 to 363 ps from its pin to its
registers at SS on sign-off's extraction, with the derate (``make clock-tree``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slice tree, placement estimate at SS, no derate
     - registers (ps)
     - gates (ps)
     - skew (ps)
   * - gate leaves, LVT tree (trial)
     - 220 to 262
     - 157 to 183
     - 42
   * - gate leaves, SLVT tree (trial, built)
     - 180 to 216
     - 137 to 170
     - 36

The budget at the slow corner adds the trunk, the slice's tree and the 5% late derate of sign-off. The top's
registers are trimmed to the middle of the slices' registers.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - item
     - SS (ps)
     - FF (ps)
     - limit (ps)
   * - trunk, port to slice pins, and spread
     - 330, 2
     - 251, 2
     -
   * - slice tree, pin to registers and SRAMs, skew within the slice
     - 216, 36
     - 165, 35
     - 80 within a slice
   * - slices' registers, clock port to register
     - 546
     - 416
     -
   * - the same with the 5% derates (late at SS, early at FF)
     - 573
     - 395
     - 600
   * - top's registers against the slices' registers, after the trim
     - within 25
     - within 25
     -
   * - skew across levels: slice skew, trunk spread and the trim's residue
     - 63
     - 62
     - 100

The margin against the 600 ps limit is 27 ps at SS. The top's registers hang on the strip taps after the level
buffers (about 275 ps at SS), and the tree builder's tree over half the strip, with the same gate leaves as the
slice, takes about as long as the slice's tree, so the trim is expected at zero to two stages. In top run 25 the tree builder's trees put the top's registers'
median at 551 ps (SS) and 355 ps (FF) on the placement estimate with the derates, against 552 and 359 ps for the
slices' registers, so no stage was added (3.1 ps left). The gated and plain registers of the strip were 52 ps
apart at SS and were brought together by two stages in front of the plain registers' two entries.

The first layouts on this plan (top run 25 with slice run 16) miss the budget table. On sign-off's extraction at SS
with the derate, the trunk reaches the slice pins at 373 to 399 ps, against 347 ps in the isolated trial, because
the full top puts signal wires beside it and the east strip tap loads the branch that feeds four slices. The routed
slice tree takes 218 to 283 ps, against 227 ps estimated at the tree step. Insertion therefore reads 679.7 ps and the
skew across levels 139.8 ps, against 600 and 100 (``runs/clock_plan.rst``). The skew within the slice (64.6 ps) and
the balance of the top's registers against the slices' (both halves within 7 ps at the tree step) hold. The slice's port
budgets count from the mean clock arrival at its own registers, which is where the top's registers now sit as
well, so the budgets below hold as derived. Hold at the slice's inputs and outputs keeps a margin for the
difference between the views and flat timing (Slice port budgets).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - budget
     - value
     - owner
   * - setup at SS, 0.63 V, 100 C
     - 1.111 ns, 30 ps uncertainty, 5% OCV (10% on macros)
     - both levels
   * - hold at SS and FF
     - 8 ps uncertainty, 5% OCV
     - both levels
   * - ingress and fence ports
     - 500 ps outside, each way
     - top
   * - egress ports
     - 450 ps outside, each way
     - top
   * - register port
     - 5 ns outside on ``reg_clk``, each way
     - top
   * - scan ports
     - 45% of the period
     - both levels
   * - clock insertion
     - at most 600 ps
     - trunk 330 ps and slice 216 ps at SS, with derate 573 ps (Clock)
   * - clock skew
     - 100 ps across levels, 80 ps within a slice
     - project scripts
   * - eviction latency
     - at most 9 cycles without contention
     - slice 4, top 5
   * - IR drop
     - 3% per rail
     - slice 1.5%, top 1.5%
   * - SLVT
     - at most 28% of cells
     - both levels
   * - cells
     - slice about 26,000, top about 16,000
     - measured at first synthesis

Port budgets count from the mean clock arrival at the registers of each port's paths, because the neighbours'
registers are clocked from the same spine. The insertion delay therefore does not count against them, and the
registers on port paths must stay within the sign-off window around that mean. The spare cycle of the eviction path
is taken by the arbiters' offer register, so the slice-to-top wires have no cycle left for a repeater stage.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port has a flop inside the slice, and the top drives or captures it from a flop or a top port, so each
crossing is one flop-to-flop path of 1,111 - 30 = 1,081 ps. The slice constraint gives the top's share of that path
as the external delay, and the slice gets the rest.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - port
     - dir
     - outside (ps)
     - inside (ps)
     - outside share
   * - ``ingress_*``
     - in
     - 640
     - 441
     - top input budget 500 ps and the route to the south row's pins: 186 um across the north row on M6 and M7,
       with no room for a repeater over the slices. The input buffer and the wire read 139 ps at the slow corner in
       top run 19, against the 100 ps first planned here, so the budget went from 600 to 640 ps with the slice's
       boundary ECO (variant ``vtb``)
   * - ``ingress_ready``
     - out
     - 600
     - 481
     - the same route back to the top port, with its 500 ps outside
   * - ``egress_*``
     - out
     - 550
     - 531
     - route from the north row's south edge to the strip (about 250 um, two repeaters), the input buffer's select
       and setup, with room for the congested middle
   * - ``egress_ready``
     - in
     - 550
     - 531
     - the input buffer's ready flop and the same route
   * - ``fence_req``, ``cfg_timeout``, ``rst_n``
     - in
     - 500
     - 581
     - top register and the route to the slice's south edge
   * - ``fence_ack``, ``stat_*``
     - out
     - 500
     - 581
     - route to the fence tracker and counters in the strip

Hold at the slice ports counts from the same mean arrival, with a minimum external delay of 0 ps, except on the
ingress inputs. The slices hang on a clock trunk of their own from the clock port, apart from the top's tree, so
the on-chip variation of the two branches does not cancel. With the top's root three delay buffers shorter, as
a third ECO round was first written to make, new ingress data would reach the slice's pins up to 38 ps before the
slice's mean register arrival at the fast corner with the views, and flat timing read up to 30 ps less than the
views on these paths. The slice therefore holds its ingress inputs for 50 ps (a minimum external delay of -50 ps),
with the hold buffers on the branches to the skid and head registers only, not on the port's route into the hot
table's match. The third round as run (top variant ``eco3``) keeps the root as built, since with slice ``vtr``'s
views the ingress paths and hold already passed on the first round.

The ingress inputs reach the hot table's merge registers through the address compare, about 390 ps of SLVT
logic, and those registers hang on leaves that the tree put up to 35 ps ahead of the slice's latest flop. The
boundary ECO therefore gives each merge register that still misses setup a clock buffer of its own on its leaf
(useful skew): the register's outputs keep the stage M reserve, its inputs the hold margin, and its clock
arrives no later than the slice's latest flop, so the slice's skew does not grow. Slice run 15 moved 27 of the
32 merge registers behind 12 such buffers (variant ``vtb``). A second round on ``vtb`` (variant ``vtr``), timed on
the extraction of the first round's wires, moved the registers of the failing paths to SLVT, which the first round
had missed, and let five merge registers be clocked up to 72 ps after the slice's earliest clock arrival, inside
its 80 ps skew target: the slice's skew is 70.9 ps at the slow corner, setup +4.7 ps and stage M's reserve
+57.1 ps after extraction.

The arbiters' reserve for change order 2 is kept in the top's third ECO round (variant ``eco3``): the cells on
register-to-register paths into the arbiters with less than 65 ps move to SLVT, and repair sizes those paths with
the 65 ps as extra setup uncertainty on the arbiters' registers. After extraction the arbiters keep +83.8 ps
against 60 (on ``eco`` -1.1 ps, with 45 offer copies under 60 ps); the worst path still runs from an offer
register through the round robin's grant into a far column's offer copy. A later clock for offer copies still
short of the reserve is written into the round but was not needed.

Change orders
-------------

Change order 1 makes a request with opcode bit 3 flush any matching entry and then pass uncombined. Change order 2
makes each egress arbiter serve fence flushes before timeout and eviction flushes, with a 4-bit starvation counter.
Both come after netlist freeze and keep the outline, pins, macros and clock tree. To make them possible, bit 3 of the
opcode is carried into stage M and the flush cause reaches the arbiters in the base design. Spare cells (inverters,
NAND, NOR, AOI, mux and flops, about 1% of the cells) are scattered near stage M in each slice and near the arbiters
in the top. Stage M keeps at least 40 ps and the arbiters at least 60 ps of setup slack for the added gates. New
flops join existing clock leaves and scan chains, and at most 2% of a level's cells move or are added.

Change order 1 (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision a request with opcode bit 3 set (a spare-bit request) is never combined. It flushes the copy of
its sector that the slice holds, if any, and then leaves as a flush of its own with cause 3 (pass), carrying its
opcode, mask and masked operands. What L2 receives, in which order and with which cause, is given in the interface
document (Change order 1 (ECO revision)). This section gives the slice's part. Requests with bit 3 clear keep the
behaviour above, except that they never merge into a spare-bit request.

Bit 3 reaches stage M in the head register and, for the look-ahead match, from the port and the skid entry. The
registered opcode compare leaves a spare-bit request out, so it has no merge select and its hit counts as a conflict.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - where the sector is
     - what the slice does
   * - idle hot entry
     - The conflict rules apply (stall 8). When they let the request go, the entry's content is flushed on the second
       write port with cause eviction in that cycle, as for a conflict, but the request does not take the entry. The
       entry leaves the table and waits for the invalidation of its way, the request stays in stage M until that
       invalidation is written (stall 12 below), and it then misses. A lookup in stage L in the same cycle does not
       take the entry over, because its content has already left.
   * - hot entry in stage L, with a pending fill, picked or being flushed
     - The request waits as a conflict or as a request to a leaving entry (stalls 6 and 8). A timeout or fence
       flush that was picked goes ahead with its own cause.
   * - write-back slot
     - The request waits for the write-back (stall 7) and then misses.
   * - nothing in the hot table
     - The request misses and takes a hot entry like any miss, which can move the least recently used entry into a
       write-back slot. From the cycle of its allocation the entry counts as leaving, so that a later request to the
       sector is held (stall 6) and never merges into it.

A spare-bit lookup in stage L leaves its own entry in every case. On a tag hit the bank copy is read and flushed in
stage F with cause eviction, also in a set that a fence sweep has not yet passed, and the entry keeps the way. Without
a tag hit the entry keeps no way. It then takes no invalid way, evicts no valid one, converts no queued write-back and
takes over no hot entry, so a spare-bit request never displaces another sector from the banks. The entry is flushed
from its flops in stage F with cause 3. The stage F flush enters the flush queue through the first write port and the
entry's flush through the second, so the bank copy is ahead of the request. An entry that kept a way is invalidated
afterwards like a timed-out one, so the next miss to the sector finds no tag.

A spare-bit miss can write two flushes in stage F, so it reserves two flush-queue entries, in stage M as a sweeper
bank read does and in stage L by counting twice. In stage F its own flush counts as a hot-entry flush, because it is
not the lookup's self flush. The stalls change as follows, in the numbering of `Stalls`_.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stall
     - ECO revision
   * - 1
     - A spare-bit miss waits until two flush-queue entries are unreserved.
   * - 6
     - A hot entry opened by a spare-bit miss counts as being flushed from its allocation until it has left.
   * - 8
     - Applies to every spare-bit request that hits a hot entry, whatever its opcode.
   * - 12 (new)
     - A spare-bit request that has flushed a hot entry waits until the entry's invalidation is written.

A spare-bit request that finds its sector in a hot entry thus holds stage M until the copy has left and its way is
invalidated, and a request to the same sector that follows a spare-bit request waits until the pass has left. A
timeout or fence flush of the copy takes precedence once it has begun. A hot entry is then picked (`Sweeper`_), and
the request waits as for a picked entry. A bank way is then being flushed by the sweeper, and the request waits as a
miss to that set (stall 5). Otherwise the copy leaves with cause eviction. In the evaluation cycle of a timeout sweep
a spare-bit lookup with a tag hit takes its way back from the sweep like any other.

The egress register carries a flop of its own for bit 3, loaded with the register and set when the loaded flush has
cause 3, and it drives ``egress_opcode[3]``. The slice's flushes keep bit 3 clear otherwise.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - module
     - gates
     - flops
   * - ``rcn_hot_table``
     - +42
     - 0
   * - ``rcn_allocator``
     - +13
     - +1
   * - ``rcn_flush_queue``
     - +4
     - +1
   * - whole slice
     - +59
     - +2
   * - estimate
     - about 60
     - 2

The counts come from a hierarchical Yosys synthesis of the base and the patched slice (``make eco-cells``), in
generic gates before ABC, with the flops counted apart. Mapped to the RVT cells at TT the slice comes out 425 cells
larger, but that figure is not a measure of the change. ABC maps each module anew, and the netlist's order shifts in
unchanged modules too, so the mapped count of the hot table moved from -88 to +233 cells when four gates were added
to it, and each unchanged lane ALU by +12. The change lies on stage M's look-ahead. The spare bit of the next
request joins the opcode compare with one AND, and stage M's decision reaches the entries' valid and flushing state
and from there the held and live selects of ``rcn_port_match``. Its delay against stage
M's reserve has not been timed.

The top's constraints of both modes (``flow/rcn_top/rcn_top_func.sdc`` and ``flow/rcn_top/rcn_top_shift.sdc``, in
their section on the slices) hold ``u_slice_*/egress_opcode[3]`` at 0 by case analysis, because the base slice ties the
pin low and its view has no arc there. The ECO revision of the top no longer does, since the slice drives the pin from
its egress register, and both lines are removed, so that the slice's new arc to the pin is timed into the input
buffers with the rest of the flit. The slice's sign-off configuration allows ``ingress_opcode[3]`` as an unread input
and ``egress_opcode[3]`` as a constant output. Neither holds in the ECO revision, and both allowances are dropped with
it.

Change order 2 (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision each egress arbiter sorts its candidates into two classes by bit 1 of their cause. A candidate is
the flush that a slice offers for the arbiter's egress, its older entry for that egress that is not in the offer
register. Fence flushes (cause 2) and passed requests (cause 3) form the first class, eviction (0) and timeout (1)
flushes the second. While a first-class candidate waits and the starvation counter is below its bound, the round robin
runs over the first-class candidates alone. Otherwise it runs over every candidate, as in the base design. The
round robin and its pointer are kept, and so is the order of a slice's flushes for one egress, whatever their class.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - starvation counter
     - rule
   * - width
     - 4 bits in each arbiter, 8 flops in the top
   * - counts
     - every cycle in which a second-class candidate waits
   * - bound
     - 15, where it stays while a second-class candidate waits
   * - at the bound
     - the classes are ignored and the round robin runs over every candidate
   * - clear
     - to 0 in every cycle in which no second-class candidate waits, and by the core reset (the reset replica of
       the egress path)

The worst wait of a second-class flush under a continuous fence drain follows from the counter. Let the flush become a
candidate in cycle x, with the counter at 0, which is the worst case. In cycles x to x+14 the counter reads 0 to 14,
and the arbiter may offer first-class flushes alone, at most one a cycle. From cycle x+15 the counter reads 15 while
the flush waits, and the round robin, which cannot pass a waiting candidate, reaches the flush's slice after at most 7
other slices. At most 15 + 7 = 22 other flushes are offered before it. While L2 holds ``egressE_ready`` high the
arbiter offers one flush every cycle, so the flush is offered at the end of cycle x+22 at the latest, 22 cycles after
it would be without other slices' flushes. The base round robin accounts for 7 of them. An eviction flush with no
other flush ahead of it in its slice's flush queue and input buffer therefore reaches ``egressE_valid`` by cycle 31
(the 9 of the eviction bound and 22), counted from the evicting request's cycle 0. A first-class flush is a candidate
of the round robin in both modes, so it still waits at most 7 offers.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - module
     - gates
     - flops
   * - each ``rcn_egress_arbiter``
     - +76
     - +4
   * - both arbiters
     - +152
     - +8
   * - estimate
     - about 100
     - 8

The counts come from the same synthesis of the base and the patched top, with the slice a black box (the register
block, which does not change, moves by 1 gate there). Mapped to the RVT cells each arbiter grows by 79 cells besides
its flops. Before ABC an arbiter adds 28 AND, 25 OR, 12 NOT, 8 MUX and 3 XOR gates for the class of each slice's
candidate, the second-class detect over the slices, the select between the two candidate vectors, and the counter
with its compare. That is half again the estimate. The second-class detect, which the counter's clear needs, takes
about a third of them. The class select lies between the
input buffers' registered state and the grant, on the path into the offer register and its copies in the columns for
which the arbiters keep their reserve. It has not been timed.

Verification
------------

The Python reference model gives the contents that L2 must end with, the counters and the bounds of the interface
document. Two Murphi models check the ordering and exactly-once rules before the slice's RTL: a message model of
requests, flushes and fences between slice, top and L2, and a pipeline model of the slice, cycle by cycle, with its
tables and only the stalls and bypasses above. The self-checking testbench ``tb/rcn_top_tb.sv`` is written from the
interface document and tests the slice where it stands. Its workload run measures the throughput and gives the
activity for power.
