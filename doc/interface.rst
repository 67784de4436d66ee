Tupelo-RCN interface
====================

Tupelo-RCN combines same-address atomic reductions on their way from the SM-side network to L2. Requests enter on
eight ingress ports, one per slice. A slice merges requests to the same 32-byte sector and later flushes the merged
sector to the top, which sends it to L2 on one of two egress ports in the ingress format. L2 applies each transfer to
its copy of the sector. This document gives everything that can be observed at the ports and registers of
``rcn_top``, and the port list of ``rcn_slice`` for integration.

All figures are in cycles of ``clk`` unless ``reg_clk`` is named. A transfer takes place at a rising edge of its clock
at which both valid and ready are high, and cycle 0 of a request is the cycle that ends with that edge.

Ports of rcn_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz in mode ``func``, 100 MHz in mode ``shift``, any period from 1.111 ns to 10 ns with
       ``scan_en`` 0
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion, release synchronized inside
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, active low, same treatment as ``rst_n``
   * - ``ingressN_valid``
     - in
     - 1
     - request valid on ingress port N (N = 0 to 7)
   * - ``ingressN_ready``
     - out
     - 1
     - slice N can take a request, driven from a flop
   * - ``ingressN_addr``
     - in
     - 35
     - sector address (byte address bits 39 to 5)
   * - ``ingressN_opcode``
     - in
     - 4
     - operation in bits 2 to 0, spare bit 3
   * - ``ingressN_mask``
     - in
     - 8
     - lane mask, bit L enables lane L
   * - ``ingressN_data``
     - in
     - 256
     - eight 32-bit operands, lane L in bits 32L+31 to 32L
   * - ``egressE_valid``
     - out
     - 1
     - transfer to L2 valid on egress port E (E = 0 or 1), driven from a flop
   * - ``egressE_ready``
     - in
     - 1
     - L2 can take a transfer
   * - ``egressE_addr``, ``egressE_opcode``, ``egressE_mask``, ``egressE_data``
     - out
     - 35, 4, 8, 256
     - merged sector in the ingress format
   * - ``fence_req``
     - in
     - 8
     - fence request, bit N for slice N
   * - ``fence_ack``
     - out
     - 8
     - fence acknowledge, bit N for slice N, driven from flops
   * - ``reg_req``
     - in
     - 1
     - register access request (``reg_clk``)
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register access acknowledge, driven from a flop
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - bits 4N to 4N+3 are the four chains of slice N, bits 32 to 35 the top's own chains

The ingress ports are wired straight to the slices, so ``ingressN_ready`` is the slice's own ready flop. Port timing
outside the block is 500 ps each way on ingress and fence ports, 450 ps on egress ports, 5 ns on the register port
(on ``reg_clk``) and 45% of the period on scan ports, measured from the mean clock arrival at the port registers.

Ports of rcn_slice
------------------

The slice is placed eight times as ``u_slice_0`` to ``u_slice_7``. It is tested where it stands, through the ports of
``rcn_top``, and the list below is for integration.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, reset synchronous to ``clk`` from the top's reset pipeline
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and four chains
   * - ``ingress_valid``, ``ingress_ready``
     - in, out
     - 1, 1
     - request handshake, ready from a flop
   * - ``ingress_addr``, ``ingress_opcode``, ``ingress_mask``, ``ingress_data``
     - in
     - 35, 4, 8, 256
     - request
   * - ``egress_valid``, ``egress_ready``
     - out, in
     - 1, 1
     - flush handshake with the top, valid from the slice's egress register
   * - ``egress_addr``, ``egress_opcode``, ``egress_mask``, ``egress_data``
     - out
     - 35, 4, 8, 256
     - flushed sector
   * - ``egress_cause``
     - out
     - 2
     - 0 eviction, 1 timeout, 2 fence (3 is never sent)
   * - ``fence_req``, ``fence_ack``
     - in, out
     - 1, 1
     - four-phase fence handshake in ``clk``
   * - ``cfg_timeout``
     - in
     - 6
     - idle timeout in ticks of 16 cycles (1 to 63), from the TIMEOUT register
   * - ``stat_accept``, ``stat_combine``
     - out
     - 1, 1
     - one-cycle pulses counted by the top

Every slice port has a flop inside the slice, and the top drives or captures it from a flop or a top port.

Requests
--------

Handshakes
~~~~~~~~~~

Ingress and egress ports use valid and ready. A request is accepted in a cycle in which ``ingressN_valid`` and
``ingressN_ready`` are both high. ``ingressN_ready`` does not depend on ``ingressN_valid`` in the same cycle, and it
can be high without a request. The sender need not hold a request that has not been accepted, and it may change or
withdraw it, because the slice takes only what is on the port in the cycle of acceptance.

On egress, the top holds ``egressE_valid`` and every payload bit stable from the cycle in which valid rises until the
transfer, and ``egressE_valid`` does not depend on ``egressE_ready`` in the same cycle. L2 may hold ``egressE_ready``
low for any time, and the block then stops accepting requests once its queues are full. L2 applies each transfer as
one operation per lane, so every lane set in the mask becomes op(lane, operand).

Opcodes
~~~~~~~

Bits 2 to 0 select the operation and bit 3 is the spare bit. All arithmetic is on 32-bit lanes.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - opcode
     - operation
     - outcome
   * - 0
     - add
     - combined, sum wraps modulo 2^32
   * - 1
     - signed min
     - combined
   * - 2
     - signed max
     - combined
   * - 3
     - unsigned min
     - combined
   * - 4
     - unsigned max
     - combined
   * - 5, 6, 7
     - reserved
     - accepted and dropped
   * - 8 to 12
     - bit 3 with 0 to 4
     - as opcode minus 8 (bit 3 ignored)
   * - 13, 14, 15
     - reserved
     - accepted and dropped

A dropped request changes no state and causes no flush. It is counted in ACCEPT_Sn and not in COMBINE_Sn. For
opcodes 8 to 12, bit 3 is ignored, so such a request matches and combines with an entry of the same
operation held with bit 3 clear. Every egress transfer of the base design therefore has bit 3 clear. Change order 1
gives bit 3 a meaning in the ECO revision (see `Change order 1 (ECO revision)`_).

Masks and the lane rule
~~~~~~~~~~~~~~~~~~~~~~~

The ingress stores operands with zeros in the lanes outside the mask. Two copies of one sector with the same
operation merge lane by lane:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - lane in older mask
     - lane in newer mask
     - merged lane
   * - set
     - set
     - op(older, newer)
   * - set
     - clear
     - older value
   * - clear
     - set
     - newer value
   * - clear
     - clear
     - 0

The merged mask is the OR of the two masks. The rule holds for every merge, in a slice and in the top. Note that a
lane outside the mask never takes part in min or max, so a masked-off zero does not win a signed min. A request with
an empty mask is accepted and dropped like a reserved opcode, whatever its opcode. Egress lanes outside the mask are
zero.

Combining and conflicts
~~~~~~~~~~~~~~~~~~~~~~~

A slice matches a request against what it holds by the 35-bit sector address alone. If it holds the sector with the
same operation, the request is combined into it. If it holds the sector with another operation, the request is an
opcode conflict. The held copy is then flushed with cause eviction and the request takes its place, so the held copy
reaches egress first. A request that finds nothing opens a new copy with its own operands, and that can evict
another sector of the same set (cause eviction).

Each slice holds sectors in 64 sets of 4 ways. The set of a sector is ``addr[5:0]`` and its tag ``addr[34:6]``. Up to
four (HOT_ENTRIES) of the ways are held in hot entries, where back-to-back requests combine at one per cycle.

Combining never changes what L2 ends with. For every sector and lane, the L2 contents equal those obtained by applying
the accepted requests one at a time, in an order that keeps the order of each slice's requests to that sector. When
all requests to a lane use one operation, the result is therefore the same for every order.

Egress hash
~~~~~~~~~~~

The egress of a sector is the XOR of all 35 address bits: 0 selects egress 0 and 1 selects egress 1. Every flush of
one sector, from any slice, takes the same egress port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - one sector, requests from one slice
     - Order is kept. A later request's contribution never reaches L2 in an earlier transfer than an earlier
       request's, and same-operation requests may share a transfer.
   * - one sector, requests from several slices
     - Order across slices is free. Same-operation contributions combine, in the slices and in the top's merge
       stage, and reach L2 exactly once.
   * - one sector, another operation in one slice
     - Opcode conflict: the held copy is flushed first (cause eviction), then the new copy.
   * - one sector, different operations in different slices
     - Order is free, so L2 may see the operations in either order. The top never merges them.
   * - one sector at both egress ports
     - Impossible, since the hash fixes the port.
   * - top merge of same-sector flushes
     - A flush that wins arbitration for an egress is merged into the flush waiting in that egress's merge register
       when both have the same sector and opcode. At most 8 merges are made in a row into one transfer, and never
       when bit 3 of either opcode is set. The merged transfer keeps the cause of the older flush.
   * - one set, many sectors
     - A fifth sector in a set evicts one of the four (cause eviction). Which one is evicted is free.
   * - empty mask or reserved opcode on a held sector
     - Dropped, with no conflict, no flush and no change of age.
   * - fences on several slices at once
     - Independent. Each fence drains its own slice, the flushes share the egress ports, and the acknowledges rise
       in any order.
   * - fence during traffic
     - Ingress stays open. See `Fence`_ for which requests a fence covers.
   * - register access during a reset
     - See `Resets`_.

Throughput and latency
----------------------

Every slice accepts one request per cycle, with L2 always ready and flushes spread over both egress ports, for
these streams:

* up to four sectors (HOT_ENTRIES) interleaved, with at least three in four requests combined, a new sector arriving
  in any round, including sectors that come back into a hot entry from the slice's banks,
* all four streams changing sector in the same round when the new sectors are not held in the slice's buffer,
* four streams in one set changing sector in the same round,
* all four streams changing sector in the same round to sectors that the slice still holds in its banks.

The sustained workload offers a request on every port in every
cycle of at least 2,000 measured cycles, changes one stream every fourth cycle and alternates the flushes between the
egress ports, and the accepted share is printed as ``FIGURE accept_pct N`` with a target of 100. Slice N numbers its
requests from N mod 4, and request i goes to its sector i/4 + i mod 4 (integer division), so the new sector comes
last in each round and the stream that retires is the least recently used. Sector k lies in set k mod 32 and hashes
to egress (k + N/4) mod 2. TIMEOUT is 63.

Each egress port sends one transfer per cycle. A sector flushed with cause eviction by a request, a victim of its set
or the held copy of an opcode conflict, reaches ``egressE_valid`` by cycle 9, counted from the evicting request's
cycle 0. The bound holds without contention, which means that the evicting request is not held in the slice, that no
other flush is ahead of the evicted one in the slice's flush queue, the top's input buffer, the arbiter or the egress
output, and that ``egressE_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - cycle
     - place
     - work
   * - 0
     - ingress port
     - request accepted
   * - 1 to 3
     - slice stages M, L, F
     - match, tag lookup, victim read and flush
   * - 4
     - slice egress register
     - ``egress_valid`` towards the top
   * - 5
     - T1
     - top input buffer of the slice
   * - 6
     - T2
     - arbitration for the egress port, choice registered
   * - 7
     - T3
     - winner register
   * - 8
     - T4
     - merge register
   * - 9
     - T5
     - egress output register, ``egressE_valid``

Timeout
-------

A sector that is not updated is flushed with cause timeout after T ticks of 16 cycles, where T is the TIMEOUT
register (1 to 63). The tick counter runs from the end of the core reset and advances every 16 cycles. Let u be the
cycle in which the last request combined into the sector left stage M (u = a + 1 for a request accepted in cycle a and
not held), and let f be the first cycle in which the flush is held in the slice's egress register. Then

.. math::

   u + 16T + 1 \le f \le u + 16(T + 1) + 2112 + 4 + W

where 2112 is the sweep period (64 sets, each visited within 33 cycles, because the sweeper waits at most 32 cycles
for a tag-read slot and takes the next one), 4 is the sweeper's own path from tag read to the egress register (tag
read, evaluation, bank read, flush queue), and W counts the cycles in which the sector waited in a write-back slot or
the flush or the sweeper waited for a bank slot, an unreserved flush-queue entry, a set interlock (a miss to the set
in stage L or F, a queued write-back to it or a hot entry of the set being flushed) or the flushes ahead of it in the
flush queue. With L2 ready, each of these waits ends in a hold of stage M, and W is at most 2,160 cycles for
H = HOT_ENTRIES = 4 (1,810 for H = 2):

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - wait
     - cycles
     - reason
   * - interlocked sets
     - 1024 + 64(3 + 2H)
     - The sweeper waits at interlocked sets for at most 512 cycles in each pass over the 64 sets, and the pass that
       reaches the sector's set spans at most two of them. After that it holds stage M at once, and the set is free
       after the claim, the misses in stages L and F and the set's write-backs and invalidations.
   * - bank slots
     - 4 x 59
     - Up to four ways of the set are flushed, each after 32 cycles of waiting, the claim, stages L and F, and three
       flushes taken by the top, which serves each slice at least once in 8 cycles.
   * - flush queue
     - 3 x 8
     - At most three flushes are ahead of the sector's own.
   * - write-back slot
     - H(35 + 2H)
     - The slots are watched in turn, and a watched slot leaves within 32 cycles, the claim, stages L and F and one
       write-back or invalidation for each slot.

The flush then reaches ``egressE_valid`` in cycle f + 5 plus its waits in the top (input buffer, arbiter,
L2 ready), unless it is merged into an older transfer. At the ports, a timeout flush of a sector whose last request
was accepted in cycle a is therefore at ``egressE_valid`` no earlier than cycle a + 16T + 7.

A sector held in a hot entry is flushed in the first cycle in which its last update is more than T ticks behind the
tick counter and a flush-queue entry is free. After 32 cycles without one, stage M is held until the entry is picked,
which is inside the same bound. A TIMEOUT write applies at once to every sector held, including those already
waiting. The lower bound holds for any wait. The upper bound holds where 16(T + 1) + 2116 + W stays below 4096
cycles, because the 8-bit age wraps every 256 ticks. Beyond that the flush can be late by up to one more 4096-cycle
round, and it is never lost.

Fence
-----

``fence_req[N]`` and ``fence_ack[N]`` form a four-phase handshake for slice N in ``clk``. The requester raises
``fence_req[N]`` and holds it until ``fence_ack[N]`` rises, then lowers it. ``fence_ack[N]`` is low from the fifth
cycle after ``fence_req[N]`` falls, and the requester raises ``fence_req[N]`` again only after that. Lowering
``fence_req[N]`` before the acknowledge is not allowed.

When ``fence_ack[N]`` rises, the contribution of every request accepted on ingress N in a cycle before the one in
which ``fence_req[N]`` rose at the port has been transferred to L2, that is, it was part of an egress transfer that
completed before the cycle in which ``fence_ack[N]`` is first high. Requests accepted in the cycle of the rise or
later may or may not be included. A fence covers no other slice's requests.

To give this, the slice sweeps every set and flushes each valid copy with cause fence, then raises its acknowledge
once the sweep is done and every flush that was in its flush queue or egress register when the sweep finished has
been handed to the top. The top raises ``fence_ack[N]`` once every flush that slice N handed over before its
acknowledge has completed its egress transfer. Flushes handed over later are not waited for, so steady traffic on
ingress N cannot hold a fence open. During a fence, ingress stays open and requests combine normally.

A fence waits on egress, so it has no fixed bound. On an idle block with L2 ready and an empty buffer,
``fence_ack[N]`` is first high in cycle 73, where cycle 0 is the cycle in which ``fence_req[N]`` rose. If
``fence_req[N]`` is still high when a core reset ends, it is taken as a new fence once the tag stores are cleared.

Registers
---------

Access
~~~~~~

The register port is a four-phase handshake in ``reg_clk``. The requester sets ``reg_write``, ``reg_addr`` and
``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack`` rises. It then lowers ``reg_req``, and the
block lowers ``reg_ack``. The next access may start once ``reg_ack`` is low. ``reg_rdata`` holds the read data while
``reg_ack`` is high. From the third ``reg_clk`` edge after the later of the two resets rises, and with both clocks
at their nominal rates, ``reg_ack`` rises within 8 ``reg_clk`` cycles after ``reg_req`` rises and falls within 8
cycles after ``reg_req`` falls. A write has taken effect in every slice when ``reg_ack`` rises.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x5243_0104
     - [31:16] 0x5243, [15:8] version 0x01, [7:4] 0, [3:0] HOT_ENTRIES
   * - 0x01
     - TIMEOUT
     - RW
     - 8
     - [5:0] timeout in ticks of 16 cycles (1 to 63), a written 0 is stored as 1, other bits read 0
   * - 0x02
     - FENCE_STATUS
     - RO
     - 0
     - [7:0] ``fence_req`` as registered by the core, [15:8] ``fence_ack``, other bits 0
   * - 0x10
     - FLUSH_EVICT_E0
     - RO
     - 0
     - flushes with cause eviction for egress 0
   * - 0x11
     - FLUSH_EVICT_E1
     - RO
     - 0
     - flushes with cause eviction for egress 1
   * - 0x12
     - FLUSH_TIMEOUT_E0
     - RO
     - 0
     - flushes with cause timeout for egress 0
   * - 0x13
     - FLUSH_TIMEOUT_E1
     - RO
     - 0
     - flushes with cause timeout for egress 1
   * - 0x14
     - FLUSH_FENCE_E0
     - RO
     - 0
     - flushes with cause fence for egress 0
   * - 0x15
     - FLUSH_FENCE_E1
     - RO
     - 0
     - flushes with cause fence for egress 1
   * - 0x16, 0x17
     - MERGE_E0, MERGE_E1
     - RO
     - 0
     - top merges per egress
   * - 0x20 to 0x27
     - ACCEPT_S0 to ACCEPT_S7
     - RO
     - 0
     - requests accepted by slice N
   * - 0x28 to 0x2F
     - COMBINE_S0 to COMBINE_S7
     - RO
     - 0
     - requests combined by slice N

Only bits [5:0] of a TIMEOUT write are used, so a write of 64 is stored as 1. Writes to read-only and unmapped
addresses are acknowledged and ignored, and reads of unmapped addresses return 0. The core reset returns every
register to its reset value, and the register reset changes none.

Counters
~~~~~~~~

Counters are 32 bits wide and wrap. A read returns the count at one cycle within the access, and which cycle is free.

* ACCEPT_Sn counts every request accepted on ingress N, including dropped ones.
* COMBINE_Sn counts every request that the slice merged into a hot entry holding the same sector and operation. A
  request that opens a new copy, brings a sector back from the buffer, conflicts or is dropped is not counted.
* FLUSH_<cause>_E<e> counts flushes from the slices as they win arbitration for egress e, by their own cause.
* MERGE_E<e> counts flushes merged into an older one at egress e.

Once every flush has left the block, the transfers completed on egress e equal the sum of its three flush counters
minus MERGE_E<e>. The workload's combined share is the sum of COMBINE_Sn over the sum of ACCEPT_Sn.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously into the reset synchronizer, and its release is synchronized by two flops in
``clk``. The synchronized reset passes through two registers in the top and one in each slice. A core reset alone:

* clears every hot entry and queue without flushing, and discards every request in the block,
* returns every register and counter to its reset value and restarts the tick counter,
* lowers ``ingressN_ready`` by the fourth ``clk`` edge after ``rst_n`` falls and ``egressE_valid`` and
  ``fence_ack`` by the third, and holds them low until the tag stores are cleared,
* holds ``reg_ack`` low from the third ``reg_clk`` edge after ``rst_n`` falls, and a register access made during the
  reset is done and acknowledged after it ends. An acknowledge before that edge completes an access made before the
  reset, which the reset then returns to its reset value.

An access whose ``reg_ack`` has risen is complete, and the reset does not repeat it. Requests accepted between the
fall of ``rst_n`` and the fall of ``ingressN_ready`` are discarded with everything else. After release, each slice
clears its 64 tag-store sets, one per cycle, and raises ``ingressN_ready`` at most 80 cycles after ``rst_n`` rises. A
transfer offered in that first cycle is accepted.

Register reset
~~~~~~~~~~~~~~

``reg_rst_n`` is synchronized in the same way into ``reg_clk``. A register reset alone clears the ``reg_clk`` side of
the handshake and abandons the access in progress. ``reg_ack`` falls and ``reg_rdata`` is cleared at the first
``reg_clk`` edge, and both stay so. A write that was abandoned has taken effect either in full or not at all, and the
requester must repeat it. The requester keeps ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable until
``reg_rst_n`` rises, because the core may still be completing the access. No new access is taken until the core has
dropped its acknowledge. A ``reg_req`` held high across the reset is taken after it, once the core side is idle.
Register contents, counters and the core are not affected.

Both resets
~~~~~~~~~~~

Both resets together do the union of the two. They may be released in either order. ``reg_ack`` stays low until both
domains are out of reset, and the first access is then taken normally.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - what must be cleared
     - length needed
   * - core flops (synchronizer asserts at once, 3 registers pass the level on)
     - ``rst_n`` low over 1 ``clk`` edge
   * - core reset state seen by the ``reg_clk`` synchronizer (2 flops), so ``reg_ack`` is held low
     - ``rst_n`` low over 2 ``reg_clk`` edges
   * - ``reg_clk`` request register cleared
     - ``reg_rst_n`` low over 1 ``reg_clk`` edge
   * - core sees the request fall (2-flop synchronizer, 1 phase cycle) and drops its acknowledge (1 flop)
     - ``reg_rst_n`` low 4 ``clk`` cycles after that edge

The specified minimum adds one synchronizer depth and one sample of margin in each clock to these figures and covers
both modes (``clk`` at 1.111 ns or 10 ns):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - minimum low time
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``reg_clk`` cycles, whichever is longer
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles and 16 ``clk`` cycles, whichever is longer
   * - both
     - each for its own minimum, overlapping in any way

In mode ``func`` both minima are 40 ns. Either reset may start at any state, including any cycle of a register
transfer between the clocks.

Change order 1 (ECO revision)
-----------------------------

In the ECO revision, opcodes 8 to 12 (bit 3 set with operation 0 to 4) mark a spare-bit request, which is meant for
counters that the host reads in L2. A spare-bit request is never combined, in a slice or at the top. Its slice first
flushes the copy of the sector that it holds, if any, and the request then goes to L2 as a transfer of its own. The
transfer carries the request's address, opcode (bit 3 set), mask and masked operands, and L2 applies it like any other
transfer, with the operation of bits 2 to 0. Opcodes 13 to 15 and empty masks are dropped as before. A request with
bit 3 clear behaves as in the base design, except that it never combines with a spare-bit request.

Outcomes
~~~~~~~~

The held copy is whatever the slice holds of the sector when the spare-bit request is matched, in any hot entry, way
or write-back slot, with the same operation or another.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - held copy
     - transfers to L2, in this order
     - cause of each at the slice port
   * - none
     - the request
     - 3
   * - a copy, no timeout or fence flush of it begun
     - the copy, then the request
     - 0 (eviction), then 3
   * - a copy whose timeout or fence flush has begun
     - the copy, then the request
     - 1 (timeout) or 2 (fence), then 3

A timeout or fence flush has begun once the slice has picked the hot entry for it, or its sweeper is flushing the
ways of the copy's set (see the specification, Change order 1 (ECO revision)). Where the two cannot be told apart at
the ports, either cause is correct for a copy that was due, and the sum of the flush counters is the same. The request
waits in the slice while the copy is in a write-back slot, has a fill pending or is still in its own lookup, and the
outcome is then that of the table.

The following hold for every spare-bit request:

* The copy's transfer completes on its egress before the request's transfer. Both take the same egress by the hash.
* Neither is merged at the top with the other or with any flush, because the request has bit 3 set and the top never
  merges it (see `Where requests meet`_).
* A spare-bit request evicts no other sector and leaves the slice holding nothing of its own sector.
* Back-to-back spare-bit requests to one sector each become a transfer of their own, in acceptance order, and a
  request with bit 3 clear that follows a spare-bit request to its sector opens a new copy after the request's pass.
* A spare-bit request accepted on ingress N before ``fence_req[N]`` rose is covered by the fence like any other.
* ACCEPT_Sn counts a spare-bit request and COMBINE_Sn never does. The FLUSH counters do not count the request's own
  transfer, so once every flush has left the block, the transfers completed on egress e equal the sum of its three
  flush counters minus MERGE_E<e> plus the spare-bit requests whose sector hashes to e.

At the slice port a passed request has ``egress_cause`` 3 and ``egress_opcode[3]`` set, and every other flush has
``egress_opcode[3]`` clear. Where a passed request stands among the flushes of other slices at an egress is given in
`Change order 2 (ECO revision)`_.

Latency
~~~~~~~

Without contention, the transfers reach ``egressE_valid`` in these cycles, counted from the spare-bit request's
cycle 0, for a copy whose timeout or fence flush has not begun. Without contention has the meaning of the eviction
bound (`Throughput and latency`_), and the sweeper writes no tag in the cycles of the request.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - held copy
     - copy
     - request
   * - none
     -
     - 9
   * - in a way, not in a hot entry
     - 9
     - 10
   * - in a hot entry outside its lookup, without a pending fill
     - 7
     - 11

With nothing held, a second spare-bit request to the sector accepted in the cycle after the first reaches
``egressE_valid`` 3 cycles after it. Spare-bit requests are not among the streams of `Throughput and latency`_. The
slice can lower ``ingressN_ready`` while it flushes the copy of a spare-bit request's sector, and while a later request
to that sector waits for the spare-bit request to leave.

Change order 2 (ECO revision)
-----------------------------

In the ECO revision each egress serves fence flushes (cause 2) and passed requests (cause 3) ahead of eviction and
timeout flushes (causes 0 and 1) that wait in other slices at the same time. A starvation counter of each egress
bounds the wait of an eviction or timeout flush, and the bound is derived in the specification (Change order 2 (ECO
revision)). A slice still hands the top its flushes for one egress in order, whatever their cause, so flushes of one
slice to one sector keep their order and a passed request stays behind the copy that it flushed. Order across slices
is free as before. No port, register or counter changes with this order.
