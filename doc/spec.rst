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
reach stage M, and bit 3 of the opcode is cleared there.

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
4. a way whose write-back is still queued, which leaves its slot and is flushed from the slot's data,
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
F takes it over, while the sweeper is busy with its set and while the sweeper claims its bank. The slots are served
lowest first, and a sector never has two slots, because a request to a sector in a slot waits.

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
10. A request waits while the sweeper claims stage M after 32 cycles of waiting (see `Sweeper`_).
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
       or L, so a run of HOT_ENTRIES misses can fill them. The next miss then waits unless a hot entry is free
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
In a fence sweep, a wait at a set that a miss has interlocked counts too: stage M's held request lets the miss in
flight finish and keeps the next miss out of the set, so a stream that keeps missing on the set cannot hold the fence.
Outside a fence the wait at an interlocked set does not count toward the claim (the timeout bound counts it in W,
see the interface), and counting it there made the one-set streams of the bench stall.
Misses would otherwise take every flush-queue entry that the egress frees. A visit therefore reads its set within 33
cycles unless the set is interlocked, and a sweep of the 64 sets takes at most 2112 cycles apart from the waits for
its flushes.

Hot entries do not wait for the sweeper. Each compares the tick of its last merge with the tick counter every cycle.
An expired entry, or one marked by a fence sweep, is picked in a cycle in which an unreserved flush-queue entry
remains after that cycle's claims, and leaves from its flops with cause timeout (or fence) two cycles later. The pick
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
``reg_ack`` is set. The ``reg_clk`` side also synchronizes the core's reset state, keeps ``reg_ack`` low while either
domain is in reset, and takes a new request only when the synchronized acknowledge is low. The TIMEOUT value reaches
the slices through one register in the top and one in each slice.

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

HOT_ENTRIES was set from the same synthesis at three values:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - HOT_ENTRIES
     - cells
     - cell area (um²)
     - named streams at one request per cycle
   * - 2
     - 27,003
     - 3,205
     - no
   * - 3
     - 30,776
     - 3,779
     - no
   * - 4
     - 35,859
     - 4,449
     - yes

The counts exclude the seven macros. Two entries come nearest the estimate of 26,000 cells, but below four entries
the stream in which every stream changes together to sectors held in the banks loses a cycle each round. The fill of
the first new sector is ready three cycles after its miss, when the round's misses are over, so every fill waits for
the next round's misses. With fewer than four streams the next round's first miss then finds every hot entry with a
fill still queued and waits a cycle (the stall on no displaceable entry). With four streams the first fill merges in
the fourth miss's cycle, and the least recently used entry is always free again. HOT_ENTRIES is therefore 4, and the
slice is about 38% above the estimate. This follows from the pipeline's timing and was not measured with a
testbench run at 2 or 3 entries.

Banks 0 and 1 stand on the west edge (orientation MY) and banks 2 and 3 on the east edge (R0), flush with the core
edge with their pins facing the centre. Two banks and their keep-outs take 2 x 46.80 + 3 x 2 = 99.6 um of the 160 um
height. A keep-out of 10 um on the pin side leaves room for hold buffers and 2 um on the other sides, so the banks
with keep-outs take 2 x 43.25 = 86.5 um of the width and leave a 73.5 um centre column. The three tag macros stand
in a row in the north band, above the banks and 10 um below the core's north edge. Placed just north of the centre,
they walled off the band of the bank pins, and global routes detoured around them by half again the placed wire
length. Ingress registers run along the north edge, the hot table and lane ALUs in the centre
column, the write-back queue and way select between the banks, and the flush queue and egress register along the
south edge. Signals and supplies use M1 to M5, and the supply pins are the M5 straps.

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

``clk`` enters at the southwest corner, where the spine ends beside L2. The top's tree runs along the strip and up
the channels to each slice's ``clk`` pin at the middle of its south edge, and balances the top's registers against
the slices' internal insertion delay. The longest top route, to slice 3, is 10 + 3 x 172 + 80 = 606 um east and 60 +
160 + 12 = 232 um north, about 840 um. At an estimated 35 ps per 100 um of buffered M6 and M7 route this is about
295 ps, inside the top's 320 ps share. Inside the slice the farthest register is about 80 + 160 = 240 um from the pin,
which leaves most of the slice's 280 ps for the levels of the tree and the clock gates.

The slices' clock pins are fed by a tree of their own, built after the tree builder has run on the top's flops and
clock gates (``flow/rcn_top/slice_clock.tcl``). A trunk with a buffer every 80 um runs along the strip to the middle
channel and up it to the centre of the slice array. From there one branch crosses each half of the array on M6 to
the channel between its two columns and splits there, up to the row gap and down to the strip, where a leaf buffer
beside each pin drives it. Every slice pin is thus reached over the same wire and the same number of buffers, at
every corner. The top's tree is then delayed at its root by whole buffer stages, chosen so that the median of the
top's flops meets the middle of the slice view's clock-tree paths (231 to 338 ps slow, 147 to 234 ps fast) at the
slow and the fast corner together. The tree builder's own trees for the gated and the plain flops are balanced
against each other in the same way, in front of the buffers that serve one group alone.

In top run 12, at the slow corner and on placement parasitics, this tree reaches the slice pins at about 650 ps and
the top's own tree needs about 700 ps to its flops, so every register is about 950 ps from the clock port. That
misses the 600 ps limit. The estimate above assumed 35 ps per 100 um on M6 and M7, and the flow's estimate for clock
wires on M5 gives about 70. The tree would need upper-layer routes of double width, or a shorter path to the slice
array, to meet the limit.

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
     - top 320 ps, slice 280 ps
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

Verification
------------

The Python reference model gives the contents that L2 must end with, the counters and the bounds of the interface
document. Two Murphi models check the ordering and exactly-once rules before the slice's RTL: a message model of
requests, flushes and fences between slice, top and L2, and a pipeline model of the slice, cycle by cycle, with its
tables and only the stalls and bypasses above. The self-checking testbench ``tb/rcn_top_tb.sv`` is written from the
interface document and tests the slice where it stands. Its workload run measures the throughput and gives the
activity for power.
