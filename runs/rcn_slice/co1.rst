Change order 1 on slice close2
==============================

Change order 1 lets a request with the spare opcode bit (bit 3) flush any matching hot entry and then pass to the
egress uncombined. Its RTL is ``eco/co1_slice.patch`` on the frozen slice RTL. The ECO copies the changed logic of
the resynthesized RTL (variant ``co1_synth``) into the routed database of slice run 17 ``close2`` and is judged by
``signoff/rcn_slice_co1.toml`` against that netlist, with the bar of 800 cells added and 107 moved.

``make eco-rtl eco-lint eco-model-test`` passed (lint clean, 20 model tests).

Equivalence
-----------

Sign-off pairs registers by name. The patch tool (``eco/eco_patch.py``) used to count interchangeable register
copies (``g_claim_copy``, ``g_fill_copy``, ``g_valid_copy``) as one variable, so its own proofs passed where
sign-off's failed. Every register is now a variable of its own, and the only registers taken as one are those that
the two netlists name differently but whose next states match (five anonymous registers and two bits of
``u_sweeper.fence_progress``). ``eco/copy_check.py`` shows the difference on close2. It moves one load of
``u_hot_table.g_claim_copy[1].claim_q`` to copy 0 and proves the endpoints behind it against the unchanged
database:

.. code-block:: text

   _49397_/A moved from _05426_ to _05425_
   registers by name: 1788 endpoints behind the load, 132 not proved equal: ('register', 'u_hot_table.g_entry[0].data_q[32]') ...
   copies as one: 1788 endpoints behind the load, 0 not proved equal:

Sign-off's ``equiv`` on the first patched database then found three more faults, all of which the tool's proofs
had passed:

.. list-table::
   :header-rows: 1

   * - sign-off's equiv on
     - registers that differ
     - outputs that differ
     - cause
   * - close2 unpatched, against ``co1_synth``
     - 5,728 of 5,826
     - ``egress_opcode[3]``
     - the change order itself
   * - first patch
     - 4,962 of 5,831
     - ``egress_opcode[3]``
     - 274 clock gate copies (``u_icg_split1`` and on) kept the old enable
   * - split gates joined to their original's enable
     - 3 (``u_allocator.g_fill_copy[0,1,6].forced_q``)
     - ``egress_opcode[3]``
     - see below
   * - every endpoint proved, port net renamed
     - 0 of 5,831
     - 0 of 310
     -

The flow splits clock gates into copies that the new netlist lacks. Each copy's enable is now an endpoint of its
own, with its original gate's enable as the target. Three of the eight ``g_fill_copy[*].forced_q`` differ from the
new netlist only on patterns that 10,240 random ones never drew, so the tool proves every endpoint with ABC rather
than those that differ in simulation (7,924 endpoints, 4,961 proved unchanged). The tie cell that drove
``egress_opcode[3]`` kept a net named after the port, which was written as a second driver of the port, so that
net is renamed when the port moves.

Renaming registers to the new netlist's names is not needed, since sign-off matches renamed registers, and it made
``frozen`` read each renamed register as a clock sink removed and one added. The finish step no longer renames.
A spare flop that the patch takes for a new register leaves the clock tree under its spare name, so ``spare_*`` is
listed under ``[frozen] except`` with the reason.

The patch
---------

The run of ``eco_patch.py`` on close2 (``make eco-slice``) converged in six attempts. Its report:

.. code-block:: text

   endpoints: 7924, proved unchanged: 4961 changed endpoints: 2968
   substitutions: 29, endpoints still to patch: 2666
   attempt 5: 6180 proofs, 0 failed:
   new gates: 4381 (126 on spares), new flops: 5 (1 on spares), cells without loads: 5936
   rewired endpoints: 2999

The change reaches 2,968 endpoints in the flat netlist. ``flush_claims`` gains ``l_spare``, so the room checks, the
write-back pick and the fill queue's loads change, and with them every bit of the bank write data (1,024 macro
pins), the fill queue data (768 registers) and the tag write data and mask (384 pins). Close2 has no net for most
of the old control signals (``miss_go``, ``flush_room``, ``fq_take_new``, ``wb_pick`` and others are merged into
larger gates by ABC), so only 29 nets could take the new logic in place and 2,999 endpoints were wired to copies of
the new cones.

A rectification step was tried on the database's own nets: each net is forced to 0 and to 1, and the value that
puts every endpoint behind it right must match a net of the new netlist or of a guide netlist that keeps the named
control signals (``eco/co1_guide.py``, variant ``co1_guide``). On simulation alone it reached every endpoint with
496 cells, but ABC then failed 692 endpoints, and ten attempts that replayed the counterexamples ended with two
endpoints still failing and 1,795 wired to new cones. It is switched off (``CO1_PATCH_ARGS = --rectify-seconds 0``).

Results
-------

The figures are sign-off's (``--only equiv,structure,frozen,placement,goals``) on a database made by applying the
stage's patch and legalization to close2 in a scratch OpenROAD session, without the repair and routing steps
(variant ``co1_norename``).

.. list-table::
   :header-rows: 1

   * - figure
     - close2
     - change order 1
     - bar
   * - equiv against ``co1_synth``
     - fail, 5,728 registers
     - pass, 5,831 registers, 310 outputs, 1,492 macro inputs
     - pass
   * - structure, frozen, placement
     - pass
     - pass
     - pass
   * - cells added
     - 0
     - 4,260
     - 800
   * - cells moved
     - 0
     - 0
     - 107
   * - utilisation
     - 45,361 cells
     - 51.8%, 49,659 cells placed
     -

The verdict on this database is SIGNOFF FAIL with ``goals:cells_added`` (4,260 against 800) as its only failing
check among those run (``runs/rcn_slice/co1_signoff.txt``).

Physical ECO
------------

The first ``make eco-slice`` (before the equivalence fixes) repaired and legalized the patch and stopped in global
routing. On sign-off's extraction of close2, with the new nets' wire estimated from their half perimeter:

.. code-block:: text

   before repair
   worst setup slack -3796.2
   setup endpoints failing: 2551 hold endpoints failing: 33
   legalized
   worst setup slack -659.4
   worst hold slack -20.9
   setup endpoints failing: 468 hold endpoints failing: 137
   [INFO FLW-0973] cells added: 5488, moved: 22, resized: 265; nets to route again: 9047

``global_route -end_incremental`` ran for 52 minutes on one core without finishing and was stopped. The second
``make eco-slice``, with the fixes, legalized 5,620 added cells (32 moved, worst setup -663.5 ps, 9,260 nets to
route again) and was stopped in global routing at the end of the session.

Failures and open items
-----------------------

* ``goals:cells_added`` fails by a factor of five. A patch within the bar needs the new control signals cut in at
  the nets that drive the bank, fill and tag data muxes, several at once, which neither the substitution nor the
  rectification step finds.
* The routed variant ``co1`` has not been judged, so ``slack``, ``clocks``, ``routing``, ``drc``, ``lvs``,
  ``antenna`` and ``power`` have not run on the ECO. Before routing, setup misses by 659 ps on 468 endpoints.
* ``design`` was ``designs/rcn_slice.json``, the RTL before the change order, against which ``rtl`` failed on 5,680
  registers and ``gatesim`` on three tests. It now names ``eco/rcn_slice_co1.json`` (the patched RTL, model and
  bench under ``build/eco/src``, made by ``make eco-rtl``), and ``rtl``, ``bench`` and ``gatesim`` pass.
  ``coverage`` and ``mutants`` have not run.
* The 5,936 cells that the patch leaves without loads stay in place.
