rcn_top clock tree and routing
==============================

Runs 11 to 13 took the top from a new strip and a new clock structure to routing. They use the slice views written
from the routed slice of slice run 11 (``6_final`` with the flow's own extraction, one corner a session), so the
slice's clock-tree paths are 231 to 338 ps at the slow corner and 147 to 234 ps at the fast corner. Slack is at the
slow corner in mode ``func`` and hold at the fast corner. Figures rest on the SRAMs' typical-only views and are
estimates.

Changes from run 10
-------------------

The trial route of run 10 overflowed almost only on the horizontal layers (34,455 of 35,373 after two iterations),
between x 260 and 400 um, where the sixteen input-buffer entries of 265 bits converge on the arbiters. The strip is
therefore 120 um high instead of 90 (die 718.956 x 474.930 um), and the global router keeps a reserve of 0.15
instead of 0.25 on M4 to M7 (``flow/rcn_top/fastroute.tcl``).

Run 10's top registers were about 280 ps apart at the fast corner. The reset control's per-slice flops had followed
the north row's reset pins into the row gap, which stretched the tree builder's register tree over the slices, so the
plain flops at the west end of the strip were clocked through the middle of the die. These cells are now moved below
the input bands after global placement (``flow/rcn_top/control_region.tcl``). A placement region for them made the
global placer diverge in run 11 (GPL-0323 at iteration 330, overflow 0.24, placed slack -823 ps).

The slices were padded towards the latest trunk arrival with delay buffers, which after legalization left their pins
660 to 816 ps at the slow corner, and further apart at the fast corner, where only the pads speed up. The slices are
now fed by an H-tree from the centre of the array (``flow/rcn_top/slice_clock.tcl``), and the top's root delay is
chosen for both corners at once.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - run 11
     - run 12
   * - slice pins
     - 660 to 816 ps, padded
     - 646.5 to 648.9 ps, no pads
   * - top flops' median, slow and fast
     - 1,115 ps, not read
     - 942.9 and 538.1 ps
   * - gated against plain flops' median
     - not balanced
     - balanced to 5.3 ps at both corners (2 stages)
   * - root delay
     - 18 stages
     - 11 stages, 45 ps left between the corners
   * - setup after the tree's repair
     - -644 ps
     - -77.2 ps, -1.66 ns in all
   * - hold buffers, hold after repair
     - 13,475, -139 ps (legalization then failed)
     - 5,466, +13.6 ps

Run 11 was stopped by legalization after its hold repair (DPL-0036). Run 12 first met the same on 60 repair buffers
over the slices, which the hooks now legalize up to 200 um away. Run 12's placement closed at -3.8 ps (one
endpoint), within the placed target of 5% of the period (-56 ps). The setup figure of run 11 came from ``scan_en``
into the ``reg_clk`` scan flops under the one-period crossing bound; in the flow's constraints that path now gets
the shift period, as its path into ``clk`` already had, and sign-off holds ``scan_en`` constant.

Run 13 tried input bands of 40 um instead of 24 in a separate work area. Its legalization failed in placement and
again after the tree (DPL-0036), and it was dropped.

Global route of run 12
----------------------

The first global route ran 15 congestion iterations in about an hour, then dropped the rules of 17 clock nets
(GRT-0273) and began another round of 15, so it was stopped. The second run dropped the rules of all 802
rule-bearing clock nets before routing (``flow/rcn_top/pre_grt.tcl``) and stopped after eight iterations, with the
congestion left for the detailed router. The flow's step then failed in its closing incremental route for power
recovery, which stops on any congestion (GRT-0116), so the top now runs its own global-route step
(``flow/rcn_top/global_route.tcl``), without repair on the global routes. On the global routes' parasitics the worst
setup slack is -514.3 ps (-76.2 ns in all) and the worst hold slack -116.6 ps, against -77.2 and +13.6 ps on
placement parasitics. Those paths were not read.

.. list-table::
   :header-rows: 1

   * - route
     - iteration
     - horizontal overflow
     - vertical overflow
   * - first, with clock rules
     - 5
     - 16,602
     - 13,522
   * - first, with clock rules
     - 10
     - 6,754
     - 13,047
   * - second, rules dropped
     - 4
     - 13,422
     - 10,949
   * - second, rules dropped
     - 8
     - 4,036
     - 8,377

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3425049        648091           18.92%             8 /  1 / 1331
   M3             4309168        764797           17.75%             1 /  9 / 3542
   M4             3676944        764679           20.80%            16 /  1 / 1418
   M5             3536802        514038           14.53%             1 /  7 / 2472
   M6             4274020        448775           10.50%             7 /  1 / 1287
   M7             6845696        720693           10.53%             1 /  8 / 2363
   Total         26067679       3861073           14.81%            34 / 27 / 12413

The horizontal overflow sits in the input bands (y 94 to 118 um) at their inner ends, x 160 to 200, 320 to 400 and 520
to 560 um, where each band's cells gather towards the arbiters. The vertical overflow sits just below the bands (y 80
to 100 um, x 280 to 440 um), where the entries turn down to the arbiters, among the hold buffers of the input
buffers' registers. Nets of buffers, the input buffers' own nets and ``entry_flit`` make most of it. The next
floorplan must spread the input buffers along their bands and give the entries a wider descent, and fewer hold
buffers would help as much: most of the 5,466 sit on the input buffers' flit registers and scan inputs.

Detailed route of run 12
------------------------

The detailed route was bounded to passes 0 to 3 (``DETAILED_ROUTE_END_ITERATION = 3``), to reach a first GDS however
dirty. The congestion handed on from the global route did not resolve: the violations stayed near 90,000, and pass 3
had reached 30% in 18 minutes with 89,439 when this was recorded.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 0
     - 98,666
   * - 1
     - 87,940
   * - 2
     - 91,464
   * - 3
     - not finished at this record

Hold margin trial (run 14)
--------------------------

Run 14 repeats run 12 in a separate work area with a hold margin of 5 ps in place of 15 (``HOLD_SLACK_MARGIN`` on the
command line, the committed setting unchanged), and was taken to a trial global route of four iterations. Hold
repair after the tree inserted 2,877 buffers instead of 5,466, and the overflow after four iterations fell from
24,371 to 10,002, most of it vertical, below the bands.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (margin 15 ps)
     - run 14 (margin 5 ps)
   * - hold buffers after the tree
     - 5,466
     - 2,877
   * - setup and hold after the tree, placement parasitics
     - -77.2 and +13.6 ps
     - -103.8 and +4.1 ps
   * - overflow after 4 iterations, horizontal and vertical
     - 13,422 and 10,949
     - 7,154 and 2,848
   * - setup and hold on the global routes
     - -514.3 and -116.6 ps (8 iterations)
     - -451.7 and -128.2 ps (4 iterations)

The hold buffers of the input buffers' registers are thus a large share of the congestion, and the next top run
should take the smaller margin, with hold read flat across the hierarchy to see what margin the slices' views need.
