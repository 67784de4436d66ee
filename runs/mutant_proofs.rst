Mutant survivors
================

On RTL 72d3b6f the sign-off's mutant check leaves two survivors in the slice (mutants 29 and 30) and five in the
top (mutants 2, 19, 91, 100 and 106), with the bars met at both levels. Six of them are the mutations that survived
on RTL 0c3da0d, five at moved lines and two under new numbers (top 1 is now top 2, slice 29 is now slice 30). Each
is proved equivalent again by a formal equivalence run, one under assumptions on the clocks and the register reset
and two with ``scan_en`` low. Slice mutant 29 is new. It changes the
invalidations of the hot table and is killed by a new check in ``test=timeout``.

Proof flow
----------

``make mutant-proofs`` runs ``tests/formal/mutant_proof.py`` on every entry of ``tests/formal/mutants.toml`` that
is expected to be equivalent (the Makefile includes ``scripts/mutant_proofs.mk``). For each one the script reads
the RTL with ``read_slang`` and the same passes as the mutant draw, into the smallest module whose ports show no
difference. In ``rcn_slice`` the hot table, ingress, fence, tag store and banks are left out as black boxes, so
their outputs are free inputs shared by both designs and their inputs are compared in every cycle. The clock gates
are read as their Liberty function (``tests/formal/icg_model.v``) and turned into clock enables by ``formalff
-declockgate``.

The mutation is then applied to one pin bit of one cell of that netlist. The sign-off's text names a source line,
which holds several cells where a loop or a generate block is unrolled, so each entry also gives the cell type, a
constant operand or the net that the cell reaches through a given number of cells. Each entry carries the sign-off's
text of RTL 72d3b6f word for word, was matched against the mutated netlists of both mutant runs
(``mutants/mutated.v``), and the script stops unless exactly one cell fits. The gold and mutated netlists are
written to the build folder and never committed.

The generated harness runs both netlists on shared inputs from one common state, with every reset input free. Every
output is compared in every cycle. A register that the mutant cannot set otherwise is taken out of the mutated
design, which reads the gold's copy instead, and the next states of both are compared in every cycle (at the rising
edge of its own clock in ``rcn_registers``), which is the induction step of register correspondence. A register that
the mutant may set otherwise stays in both designs, with an invariant that says when the two copies agree. An
unknown value from an array read out of range then comes from one cell for both designs, as in one chip. The read
data of a bank, which ``fakeram7_64x256`` leaves unknown after a cycle without a read, is a free word of its own on
each side in the proof of mutant 106 (``tests/formal/bank_pair.sv``). The engines are ``smtbmc z3``
(k-induction) and ``abc pdr`` with ``aigsmt z3``. Only a PASS from SBY counts, and FAIL, UNKNOWN, ERROR and a
time-out of 30 minutes fail the target.

Results on RTL 72d3b6f
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 28 18 32

   * - survivor
     - module of the proof
     - mutant
     - verdict
     - why
   * - top 2 (``u_slice_2``)
     - ``rcn_allocator``
     - bit 1 of the claims stuck at 1 in the last compare (``3 + claims >= 3``) of ``sweep_bank_room``
       (``rcn_allocator.sv:272``)
     - proved equivalent, smtbmc z3, 1 s
     - The compare is true for every claim count in both designs.
   * - top 19
     - ``rcn_registers``
     - ``u_ack_sync.first_stage`` loses its reset and samples ``core_ack`` during the register reset
       (``rcn_sync.sv:12``)
     - proved equivalent under two assumptions, abc pdr, 12 s
     - The register reset clears ``request_q``, so ``core_ack`` falls within three ``clk`` edges and the first
       stage samples 0 at the last edge of the reset.
   * - top 91 (``u_slice_6``)
     - ``rcn_slice`` without hot table, ingress, fence, tag store and banks
     - ``data_way`` loads ``bank_way`` in every cycle instead of on ``bank_go`` (``rcn_sweeper.sv:208``)
     - proved equivalent, smtbmc z3, 10 s
     - ``data_way`` is read only through ``data_valid``, which follows ``bank_go`` by one cycle, when both copies
       hold the same way.
   * - top 100
     - ``rcn_registers``
     - ``address_q`` loads ``reg_addr`` in every cycle instead of on ``start`` (``rcn_registers.sv:123``)
     - proved equivalent with ``scan_en`` low, smtbmc z3, 2 s
     - ``address_q`` is read only while ``access_q`` is high, one cycle after ``start``, when both copies hold
       the address taken at ``start``.
   * - top 106 (``u_slice_3``)
     - ``rcn_slice`` without hot table, ingress, fence and tag store, banks as ``bank_pair``
     - ``bank_enable[0]`` stuck at 1, so bank 0 reads in every cycle without a write (``rcn_allocator.sv:847``)
     - proved equivalent with ``scan_en`` low, smtbmc z3, 46 s
     - Writes are unchanged, and bank 0's read data is taken only in the cycle after a read that the gold
       makes too.
   * - slice 29
     - none
     - bit 2 of ``invalidate_grant ? invalidate_pick : '0`` stuck at 1 in ``flushing_next``
       (``rcn_hot_table.sv:485``), so entry 2 leaves ``flushing`` one cycle after it enters
     - killed by ``test=timeout`` (``timeout_beside_sweep``)
     - Not equivalent, since an invalidation that is not granted at once is lost and the old copy is flushed
       again.
   * - slice 30
     - ``rcn_allocator``
     - ``way_oldest[0]`` cleared by the compare of ways 0 and 2 (``rcn_allocator.sv:381``)
     - proved equivalent, smtbmc z3, 2 s
     - ``oldest_way`` falls back to way 0 when no bit of the one-hot ``way_oldest`` is set, so clearing bit 0
       changes nothing.

The run times are those of the last of two ``mutant-proofs`` runs with this list, beside the place-and-route jobs
and with at most two solver processes at a time. Both runs passed every entry.

Assumptions
-----------

Mutants 100 and 106 are proved with ``scan_en`` low, as in mode ``func`` (the specification, Levels, clocks, resets
and modes). With ``scan_en`` high every clock gate is open, so ``read_hold`` and the fill queue load in every cycle,
which the scan chains of the layout replace in mode ``shift``. The sign-off's own mutant analysis holds the test
pins of the clock gates low in the same way.

Mutant 19 is proved with two assumptions at the ports of ``rcn_registers`` (``tests/formal/register_reset.sv``).
Every interval between two rising edges of ``reg_clk`` holds a rising edge of ``clk``, since the period of ``clk``
is 1.111 ns in ``func`` and 10 ns in ``shift``, against 10 ns for ``reg_clk`` (the interface, Ports of rcn_top).
The block's ``reg_rst_n`` is sampled low at five ``reg_clk`` edges in a row at least, since the interface requires
4 ``reg_clk`` cycles of ``reg_rst_n`` (the interface, Resets, Minimum lengths) and the reset synchronizer of
``rcn_reset_control`` releases two edges after ``reg_rst_n`` rises. The design cannot enforce either of them. The
first rests on the clock periods, and the second on the length of the reset at the top's input.

Each assumption was taken out once on RTL 72d3b6f, in runs outside the committed list:

.. list-table::
   :header-rows: 1

   * - mutant
     - change to the proof
     - result
   * - 19
     - no ``clk`` edge required between two ``reg_clk`` edges
     - FAIL (counterexample), abc pdr, 6 s
   * - 19
     - three low reset edges instead of five
     - FAIL (counterexample), abc pdr, 5 s
   * - 100
     - ``scan_en`` free
     - UNKNOWN, smtbmc z3, 2 s
   * - 106
     - ``scan_en`` free
     - FAIL (counterexample), smtbmc z3, 8 s

Slice mutant 29
---------------

A hot entry that times out with a known way enters ``flushing``, and stays there until the tag port grants the
invalidation of its way. The port serves the sweeper's tag writes first and the lowest flushing entry first, so a
grant can wait. The mutant clears ``flushing[2]`` in the cycle after it is set, whether the grant came or not. When
the sweeper writes a tag in that cycle, the invalidation of entry 2's way is lost. If the entry was filled from a
copy in its bank, that copy stays valid and the sweeper flushes it a second time, after the entry has sent the
merged sector. No run of the bench caught it.

``timeout_beside_sweep`` in ``test=timeout`` sets this up on slice 0 at TIMEOUT 63. Sixty-four misses, one in each
set, leave a bank copy in every set, and four more misses take hot entries 0 to 3 in turn. The third of them
(entry 2) is a sector sent once before, so it is filled from its own copy. TIMEOUT is then written to 1 while
merges keep entries 0, 1 and 3 young. Entry 2 then times out at once, as the sweeper starts to flush the expired
copies, so that its invalidation meets a sweeper tag write. The check requires the sector to reach the egress
once. The run takes 2007 cycles more, about 0.1 s. The figures before the change are those of the unmutated runs
of the first slice mutant check, and those after come from the bench checks of both levels
(``--only design,bench``), in which all twelve runs pass, in 8.1 s (slice) and 8.5 s (top) together.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=timeout``, no mutant
     - BENCH PASS, 8157 cycles
     - BENCH PASS, 10164 cycles
   * - ``test=timeout``, slice mutant 29
     - BENCH PASS
     - BENCH FAIL, 11 errors

::

   ERROR timeout cycle 5136: timeout beside the sweep: slice 0 sector 50000690a reached egress 2 times, once expected
   ERROR timeout cycle 5211: fence_ack[0] rose before all of sector 50000690a reached L2

The slice's mutant check with the new testbench (``signoff run signoff/rcn_slice.toml --only mutants``) draws the
same mutants as before and catches 29 in ``test=timeout``. Mutant 30 is the one survivor left:

::

   PASS  mutants      2 of 2 items passed, 867 s
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Self-test
---------

``make mutant-proofs-selftest`` runs the flow on two mutants that the bench kills and passes only when each ends
in a counterexample. On RTL 72d3b6f both did, in 5 s:

.. list-table::
   :header-rows: 1

   * - mutant
     - killed by
     - first failing output
   * - slice 22, ``queued[1]`` stuck at 0 in ``sweep_bank_room``
     - ``test=backpressure``
     - ``sweep_bank_room``, first cycle
   * - slice 13, flush cause of a tag hit in stage L inverted
     - ``test=evict`` (a check of ``FLUSH_FENCE_E<e>`` added on RTL 0c3da0d)
     - the cause that enters the flush queue's slot 0, second cycle

Slice mutant 29 is not in the self-test. The script does not take memories apart, so in ``rcn_hot_table`` the
``older`` array starts from a value of its own in each design. The run ends in a counterexample in the first
cycle, which comes from those two starting values and not from the mutant. None of the proofs above contains a memory.

Not checked
-----------

The top's mutant check was not run again with the new check, and the sign-off does not read these proofs, so
slice mutant 30 and the five top survivors still stand as survivors in its reports. CI does not run the proofs.
