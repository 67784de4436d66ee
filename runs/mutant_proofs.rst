Mutant survivors
================

The sign-off's mutant check left two survivors in the slice (run 15 ``vtr``, mutants 13 and 29) and five in the top
(run 24 ``eco4``, mutants 1, 19, 91, 100 and 106). They were argued equivalent from the RTL and the mutated
netlists. Six of them are now proved equivalent by formal equivalence runs, one under assumptions on the clocks
and the register reset and two with ``scan_en`` low. The seventh (slice mutant 13) changes the flush cause and is
killed by a new check in the testbench.

Proof flow
----------

``make -f Makefile -f scripts/mutant_proofs.mk mutant-proofs`` runs ``tests/formal/mutant_proof.py`` on every
entry of ``tests/formal/mutants.toml`` that is expected to be equivalent. For each one the script reads the RTL with
``read_slang`` and the same passes as the mutant draw, into the smallest module whose ports show no difference. In
``rcn_slice`` the hot table, ingress, fence, tag store and banks are left out as black boxes, so their outputs are
free inputs shared by both designs and their inputs are compared in every cycle. The clock gates are read as their
Liberty function (``tests/formal/icg_model.v``) and turned into clock enables by ``formalff -declockgate``.

The mutation is then applied to one pin bit of one cell of that netlist. The sign-off's text names a source line,
which holds several cells where a loop or a generate block is unrolled, so each entry also gives the cell type, a
constant operand or the net that the cell reaches through a given number of cells. Each entry was matched against
the sign-off's mutated netlist (``mutants/mutated.v`` of both runs), and the script stops unless exactly one cell
fits. The gold and mutated netlists are written to the build folder and never committed.

The generated harness runs both netlists on shared inputs from one common state, with every reset input free. Every
output is compared in every cycle. A register that the mutant cannot set otherwise is taken out of the mutated
design, which reads the gold's copy instead, and the next states of both are compared in every cycle (at the rising
edge of its own clock in ``rcn_registers``), which is the induction step of register correspondence. A register that
the mutant may set otherwise stays in both designs, with an invariant that says when the two copies agree. An
unknown value from an array read out of range then comes from one cell for both designs, as in one chip. The
read data of a bank, which ``fakeram7_64x256`` leaves unknown after a cycle without a read, is a free word of
its own on each side in the proof of mutant 106 (``tests/formal/bank_pair.sv``). The engines are ``smtbmc z3``
(k-induction) and ``abc pdr`` with ``aigsmt z3``. Only a PASS from SBY counts, and FAIL, UNKNOWN, ERROR and a
time-out of 30 minutes fail the target.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 14 28 18 32

   * - survivor
     - module of the proof
     - mutant
     - verdict
     - why
   * - top 1 (``u_slice_2``)
     - ``rcn_allocator``
     - bit 1 of the claims stuck at 1 in the last compare (``3 + claims >= 3``) of ``sweep_bank_room``
     - proved equivalent, smtbmc z3, 2 s
     - The compare is true for every claim count in both designs.
   * - top 19
     - ``rcn_registers``
     - ``u_ack_sync.first_stage`` loses its reset and samples ``core_ack`` during the register reset
     - proved equivalent under two assumptions, abc pdr, 20 s
     - The core drops its acknowledge within three ``clk`` edges of the first reset edge, so the first stage
       samples 0 at the last edge of the reset.
   * - top 91 (``u_slice_6``)
     - ``rcn_slice`` without hot table, ingress, fence, tag store and banks
     - ``data_way`` loads ``bank_way`` in every cycle instead of on ``bank_go``
     - proved equivalent, smtbmc z3, 15 s
     - ``data_way`` is read only through ``data_valid``, which follows ``bank_go`` by one cycle, when both copies
       hold the same way.
   * - top 100
     - ``rcn_registers``
     - ``address_q`` loads ``reg_addr`` in every cycle instead of on ``start``
     - proved equivalent with ``scan_en`` low, smtbmc z3, 4 s
     - ``address_q`` is read only while ``access_q`` is high, one cycle after ``start``, when both copies hold
       the address taken at ``start``.
   * - top 106 (``u_slice_3``)
     - ``rcn_slice`` without hot table, ingress, fence and tag store, banks as ``bank_pair``
     - ``bank_enable[0]`` stuck at 1, so bank 0 reads in every cycle without a write
     - proved equivalent with ``scan_en`` low, smtbmc z3, 87 s
     - Writes are unchanged, and bank 0's read data is taken only in the cycle after a read that the gold
       makes too.
   * - slice 13
     - ``rcn_slice``
     - the flush cause of a tag hit in stage L inverted: a conflict with a copy in a bank leaves as FENCE, a hit
       on a set that the fence has not swept as EVICT
     - killed by ``test=evict``
     - Not equivalent, since the cause reaches the FLUSH counters.
   * - slice 29
     - ``rcn_allocator``
     - ``way_oldest[0]`` cleared by the compare of ways 0 and 2
     - proved equivalent, smtbmc z3, 2 s
     - ``oldest_way`` falls back to way 0 when no bit of the one-hot ``way_oldest`` is set, so clearing bit 0
       changes nothing.

The run times are those of one ``mutant-proofs`` run beside the place-and-route jobs, 2 minutes 13 seconds in
all, with at most two solver processes at a time.

Assumptions
-----------

Mutants 100 and 106 are proved with ``scan_en`` low, as in mode ``func`` (the specification, Levels, clocks, resets
and modes). With ``scan_en`` high every clock gate is open, so ``read_hold`` and the fill queue load in every cycle,
which the scan chains of the layout replace in mode ``shift``. The sign-off's own mutant analysis holds the test
pins of the clock gates low in the same way. Without the assumption, the proof of 100 ends UNKNOWN and that of
106 in a counterexample with ``scan_en`` high.

Mutant 19 is proved with two assumptions at the ports of ``rcn_registers`` (``tests/formal/register_reset.sv``).
Every interval between two rising edges of ``reg_clk`` holds a rising edge of ``clk``, since the period of ``clk``
is 1.111 ns in ``func`` and 10 ns in ``shift``, against 10 ns for ``reg_clk`` (the interface, Ports of rcn_top). The block's
``reg_rst_n`` is sampled low at five ``reg_clk`` edges in a row at least, since the interface requires 4 ``reg_clk``
cycles of ``reg_rst_n`` (the interface, Resets, Minimum lengths) and the reset synchronizer of
``rcn_reset_control`` releases two edges after ``reg_rst_n`` rises. The design cannot enforce either of them. The
first rests on the clock periods, and the second on the length of the reset at the top's input. With three low edges instead
of five, or without the clock assumption, the proof ends in a counterexample, in which a register reset that ends
early leaves the acknowledge of the abandoned access in the first stage, from where it reaches ``ack_seen``.

Slice mutant 13
---------------

The mutant inverts the output of the ``$mux`` at ``rcn_allocator.sv:433`` that gives bit 1 of ``l_cause`` in the
``l_hit`` branch. The sign-off's text reads as if only the FILL value changed, which no flush carries, but the
mutated netlist inverts the whole value after the if-else. A conflict with a copy in a bank then leaves with
cause FENCE instead of EVICT. The egress ports carry no cause, and ``check_counters`` adds the three FLUSH counters
of an egress, so no run saw it.

``victim_order`` in ``test=evict`` now reads ``FLUSH_FENCE_E<e>`` of the conflicting sector's egress before its
residents are written and again after the conflict flush, and requires it unchanged, because no fence runs in
between. On the bench build of the slice's mutated netlist:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=evict``, no mutant
     - BENCH PASS
     - BENCH PASS, 28 us simulated in 1.2 s
   * - ``test=evict``, mutant 13
     - BENCH PASS
     - BENCH FAIL, 8 errors

::

   ERROR evict cycle 3986: slice 0: FLUSH_FENCE_E1 after a conflict with a copy in its bank: register 0x15 reads 000000f8, expected 000000f7

The slice's function checks with the new testbench (``signoff run signoff/rcn_slice.toml --only
lock,design,bench,coverage,mutants -j 2``) draw the same mutants and catch 13 in ``test=evict``. Mutant 29 is
the one survivor left:

::

   PASS  mutants      2 of 2 items passed, 1101 s
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Self-test
---------

``make -f Makefile -f scripts/mutant_proofs.mk mutant-proofs-selftest`` runs the flow on two mutants that the
bench kills and passes only when each ends in a counterexample: slice mutant 22 (``queued[1]`` stuck at 0 in
``sweep_bank_room``, caught by ``test=backpressure``) and slice mutant 13. The first fails on
``sweep_bank_room`` in the first cycle, and the second on the cause that enters the flush queue's slot 0.

Not checked
-----------

The top's mutant check was not run again with the new check, so its survivors are still listed there, although
each is proved equivalent here. The Makefile does not include ``scripts/mutant_proofs.mk``, and CI does not run
the proofs.
