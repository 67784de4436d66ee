Integration notes
=================

Tupelo-RCN is delivered as the top level ``rcn_top`` with eight placements of the hardened slice ``rcn_slice``. The
die holds two copies of the block, one per L2 half. Everything below concerns one copy.

Views
-----

The hand-off views of both levels are written by ``make views`` from the databases under judgement (slice run 17
``close2``, which is signed off, and top run 27 ``close2``, which is not). They have not been built from these layouts yet:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - source
   * - GDS
     - ``6_final.gds`` of each level, the slice merged into the top
   * - LEF
     - abstract of each level, with the supply straps as pins (slice M5, top M7)
   * - Liberty
     - one file per corner (slow, typical, fast), each written in an OpenROAD session with only that corner loaded
       and from an SDC without a driving cell, because a session with several corners gives every view the slow
       clock-to-output and a driving cell adds its delay to every arc
   * - netlist
     - ``6_final.v`` of each level
   * - SPEF
     - extracted per corner from the routed database
   * - SDC
     - ``flow/rcn_top/rcn_top_func.sdc`` and ``rcn_top_shift.sdc``, with the slice's own in ``flow/rcn_slice``

Clocks and resets
-----------------

``clk`` enters at the southwest corner of ``rcn_top``, where the clock spine ends beside L2. Inside the block a
trunk of buffer stages on M6 and M7 carries it to every slice's clock pin and to two taps for the top's own tree
(specification, Clock). The block's insertion delay from that pin to any register or macro clock pin is specified at
most 600 ps, and the skew across the levels at most 100 ps. The current layouts (top run 27 ``close`` with slice
run 17 ``close2``) read 674.2 ps and 118.8 ps at the slow corner with the 5% derate, so these two limits are not yet
met. The neighbouring
blocks' port registers are expected on the same spine, because the port budgets count from the mean clock arrival
at the port registers and not from the clock pin. ``reg_clk`` is asynchronous and may stop while ``clk`` runs; its
own tree reads 65.1 ps of insertion and 1.3 ps of skew. Both resets are asserted low, asynchronously, and are
released inside the block through its own synchronizers. Their minimum lengths are given in the interface document.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - budget outside
     - reference
   * - ``ingressN_*``, ``fence_req``, ``fence_ack``
     - 500 ps
     - ``clk``, mean arrival at the port registers
   * - ``egressN_*``
     - 450 ps
     - ``clk``, mean arrival at the port registers
   * - ``reg_*``
     - 5 ns
     - ``reg_clk``
   * - ``scan_*``
     - 45% of the period
     - ``clk`` in mode ``shift``

Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the block's timing. Inputs go to a register
or a slice pin within the block with no logic that another input shares, and every output comes from a register.

Pin placement
-------------

The ingress bus of slice N enters on the north edge above the column of slice N (slices 0 to 3 in the north row, 4
to 7 below them). ``egress0_*`` leaves just west of the middle of the south edge and ``egress1_*`` just east of it.
``fence_req`` and ``fence_ack`` are on the south edge. The register port, ``reg_clk``, ``reg_rst_n``, ``scan_en``,
``scan_in`` and ``scan_out`` are on the west edge, and ``clk`` and ``rst_n`` at the southwest corner. The pin order
of each edge is written by the flow into the top's LEF, and each level's pin order (edge, order, layer, offset) is
tabled in ``doc/pins`` by ``make pin-orders``.

Scan
----

Scan flops are ASAP7 ``SDFHx1``, whose only output is inverted, so a chain can invert its data. The top has 36 chains:
``scan_in[4N+3:4N]`` to ``scan_out[4N+3:4N]`` run through slice N, and chains 32 to 35 through the top's own
registers. ``scan_en`` is 1 in mode ``shift`` and also opens every clock gate. The two reset synchronizers are not on
a chain, and ``reg_clk`` registers are on their own chain.

Power
-----

The slice's supply pins are its M5 straps, and the top joins them from its M6 and M7 mesh. The top's supply pins
are its M7 straps, which the die's grid must feed from above. The static IR drop budget is 1.5% in each level.
On the workload run at TT the block draws 446.9 mW, of which each slice takes 52.7 mW. The static drop reads
1.03% on VDD and 0.90% on VSS at the top (top run 27 ``close``) and 0.65% inside a slice (slice run 17 ``close2``),
so the two levels together use 1.68% of the 3% that the die allows the block.

Open items
----------

The top is not signed off. Its sign-off on run 27 ``close2`` misses setup by 17.7 ps on 4 ``egress1_ready``
endpoints and slew on 27 pins at SS. Insertion and skew across the levels exceed their
limits as given above, and flat timing across the hierarchy misses setup on the ingress paths into slice 5.
The views of both revisions and the change orders' layouts are not built. ``signoff/pending`` lists each miss with
its figure.
