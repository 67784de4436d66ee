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
     - not finished, stopped with the session

The route was then run again from the same global route with passes 0 and 1 only (``DETAILED_ROUTE_END_ITERATION =
1``), since pass 2 had not reduced the count, and taken through fill, the final report and the GDS merge. It gave the
same counts (98,666 and 87,940), and the router's report lists shorts, end-of-line and cut spacing as the main kinds.
The flow's final report reads a worst setup slack of -599.9 ps (-102.2 ns in all) and a worst hold slack of -131.9 ps
on its own extraction. Its sign-off run is described below.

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

Input bands as bit-sliced selects (runs 15 to 17)
-------------------------------------------------

In run 12 every one of the sixteen entries (265 bits) travelled from its input band to both arbiters in the middle of
the strip. From run 15 on, each arbiter's select within one column of two slices is a unit of its own
(``rcn_egress_column``), kept through synthesis and fenced into that column's band with the two input buffers, so a
band sends one flit to each arbiter. The placed top of run 15 (top RTL 6964845) met -29.4 ps at the slow corner
(the offer register's path to the far columns' copies), and a trial global route of five iterations on the placed
design left 11 overflow, with a demand of 2.37 million tracks against run 12's 3.86 million after the tree.

After the tree, hold repair inserted 8,533 buffers: 3,250 on scan inputs and 1,975 on the south slices' flush inputs.
Every scan input that needed one lay between registers of different leaf clock nets. Run 16 repeats run 15 from its
placement with the chains reordered by leaf after the tree (``flow/common/scan_restitch.tcl``): the clock changes
along the four chains fell from 6,433 to 975, and hold repair inserted 4,004 buffers (292 on scan inputs).

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - run 15
     - run 16
   * - setup and hold after the tree, placement parasitics
     - -61.2 and +2.1 ps
     - -61.5 and +2.0 ps
   * - hold buffers
     - 8,533
     - 4,004
   * - global-route overflow after 8 and 30 iterations
     - 2,038 and 131
     - not read and 34
   * - setup and hold on the global routes (30 iterations)
     - -903.0 and -431.6 ps
     - -315.3 and -342.1 ps
   * - setup TNS on the global routes
     - -112.5 ns
     - -42.5 ns

The overflow left after eight iterations sat at the bands' inner ends (x 320 to 400 um, y 100 to 130 um), on the
horizontal layers. On run 16's routes, 873 column_flit, 819 entry_flit and 370 selected_flit nets crossed that window
on M2, M4 and M6: the arbiters' joins of the four columns had gathered there, between the bands, and the columns'
flits ran along the bands to meet them. The global router's further iterations cleared the overflow with detours,
which cost the timing shown above. The worst hold paths on the routes ended on input-buffer flops behind a clock gate
whose output net carried 45.7 fF on the routes, against a placed span under 50 um (an ICGx1, 282 ps), and the worst slews (up to 2.0 ns) were on
the north slices' flush inputs, which the step had not repaired.

Repair on the global routes (run 17)
------------------------------------

Run 17 repeats run 16's global route (30 iterations) and then repairs slew, capacitance and timing on the routes in
the top's own step, routing the changed nets again incrementally (``flow/rcn_top/global_route.tcl``). Repair of the
design inserted 380 buffers on 265 nets with slew misses, and timing repair then resized 164 cells and found 256 hold
endpoints.

.. list-table::
   :header-rows: 1

   * - figure, global routes, slow corner (hold at the fast corner)
     - before repair
     - after repair
   * - worst setup slack
     - -315.3 ps
     - -56.4 ps
   * - setup TNS
     - -42.5 ns
     - -1.1 ns
   * - worst hold slack
     - -342.1 ps
     - -46.1 ps (ingress valid ports into the north slices)

Its detailed route runs passes 0 to 3 on ten threads. Pass 0 left 24,469 violations.

The slice's views
-----------------

Up to run 17 the slice's timing views were written with the top's cell set, LVT and RVT, so the slice's 4,379 SLVT
cells had no Liberty and every path through one was missing from the views. They had setup and hold arcs on 14
inputs only, and ``egress_valid`` had no arc at all, which sign-off read as an asynchronous input into the input
buffers (its crossings check on run 12). ``flow/rcn_top/slice_views.tcl`` now reads the SLVT libraries as well and
stops when a cell in use has no Liberty. The new views have 949 arcs against 342, and the setup arc of
``ingress_valid`` grows by 221 ps at the slow corner. Runs 12 to 17 were built on the old views; their sign-off and
final reports read the new ones.

Joins below the bands (run 18)
------------------------------

Run 18 (top RTL 3ad2a62) keeps each arbiter's join of the four columns (``rcn_egress_join``) as a unit and moves it
below the bands after global placement (``flow/rcn_top/join_place.tcl``). A placement region for it had stopped the
legalization of clock buffers after the tree (DPL-0036): no other cell may stand in a region. The run uses the new
slice views.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, hold at the fast corner)
     - run 16
     - run 18
   * - setup and hold after the tree, placement parasitics
     - -61.5 and +2.0 ps (old views)
     - -176.8 and -34.9 ps (new views)
   * - hold buffers
     - 4,004
     - 4,790
   * - global-route overflow
     - 34 after 30 iterations (31 min)
     - 0 after the first pass (33 s)
   * - setup and hold on the global routes, before repair
     - -315.3 and -342.1 ps
     - -160.9 and -25.6 ps
   * - setup and hold on the global routes, after repair
     - not repaired
     - -159.4 and -30.5 ps (-41.5 ns in all)

With the joins below the bands the global route needs no congestion iteration, and its timing is that of the tree.
The worst setup and hold paths are now the ingress ports into the slices, which the old views did not time. On
ingress6_addr[6], the port's budget of 500 ps counts from the top's mean clock arrival (1,014.5 ps on the global
routes), while the slice's pin is clocked at 584.2 ps, and the slice's view asks 190 ps of setup there. The H-tree to
the slices is faster on the global routes than on the tree step's estimate (647 ps), so the slices' registers now
stand about 90 ps ahead of the top's mean arrival at the slow corner, while the same ports miss hold by up to 30.5 ps
at the fast corner. The alignment of the two trees must be made on routed parasitics, and the ingress budgets of the
top and the slice checked against each other.

Detailed route and GDS of run 18
--------------------------------

Run 17's detailed route was stopped in pass 1 (10,798 violations at 70%) to leave memory to run 18, whose route ran
passes 0 to 3 in 65 minutes on eight threads (peak 20.6 GB). Fill, the final report and the GDS merge followed.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
   * - 0
     - 21,557
   * - 1
     - 4,950
   * - 2
     - 3,839
   * - 3
     - 381 (150 end-of-line keep-out, 99 metal spacing, 75 end-of-line spacing, 36 shorts, 19 rechecks, 2 cut
       spacing)

Further passes on the routed database (``flow/rcn_top/route_continue.tcl``) were first stopped early to leave the
machine to the sign-off run, and then run again on a copy of the route: their pass 0 took 20 minutes on ten threads
and left 362 violations, and pass 1 still counted 362 at 60%, so it was stopped. The violations left do not yield to
more passes. Many lie at the north edge, where the ingress pins meet the VDD straps on M6 and M7, and at the joins
below the bands (sign-off's routing items in ``runs/rcn_top/signoff.txt``); they call for changes in the pin
placement and the join's spread rather than for more routing.

The flow's final report, on its own extraction, reads a worst setup slack of -249.8 ps (-55.2 ns in all) and a worst
hold slack of -58.8 ps at the slow corner, with a design area of 230,020 um² (68% of the core, slices included). On
the extracted wires the slices' H-tree is much faster than the tree step estimated: slice 5's clock pin is reached at
458 ps, against 647 ps estimated at the tree and 584 ps on the global routes, while the top's mean register arrival,
from which the port budgets count, stands at 922 ps. The slices therefore launch and capture about 125 ps ahead of
the top's registers. The worst setup path is ingress5_addr[1] into slice 5 (-249.8 ps), and the worst hold path is
slice 3's egress_data[223] into its input buffer (-58.8 ps, slow corner). The tree step estimates the clock wires on
M5 (``set_wire_rc -clock``), while the router takes the H-tree's long nets to the upper layers; the H-tree and the
top's root delay must be balanced on the layers the H-tree is routed on.

Sign-off and own checks of run 18
---------------------------------

The full ``signoff run`` of run 18 (eight threads, 70 minutes, ``runs/rcn_top/signoff.txt``) ends in SIGNOFF FAIL
with 21 checks passing. The slice's complete views let the crossings check pass: ``egress_valid`` is now a clocked
output. The failing checks and the project's own scripts read the same causes.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack (sign-off)
     - setup -213.3 ps at SS (488 endpoints), hold -58.8 ps
     - the slices' early clock against the ingress ports and the flush outputs
   * - flat timing (own)
     - setup -185.1 ps, hold -97.9 ps (slow) and -63.6 ps (fast)
     - the same paths, read through each slice copy's netlist and parasitics
   * - clock tree (own)
     - insertion 1,090.1 ps, skew 283.3 ps (slow)
     - the slice_timeout registers in the row gap, at y 297 um
   * - clocks (sign-off)
     - port-register skew 100.5 ps against 55.6
     - the input buffers' slice_ready registers, 100 ps after the mean
   * - routing, LVS, DRC (sign-off)
     - 381 router violations, 27 shorts, M4 and M7 spacing
     - at the joins, the bands' inner ends and the ingress pins beside the north edge's VDD straps
   * - IR (sign-off, and the own split)
     - 5.28% and 5.31% at the slices' supply terminals; 5.93% with the slice's own
     - not yet examined; the top's own cells drop 1.09% and 1.21%
   * - electrical (sign-off)
     - 284 slew misses at SS, three scan-out ports without a buffer
     - worst at a join input (457.7 ps) and a repeater (454.4 ps), not yet read further; the chain stitch's port
       buffer rule
   * - scan shift (own)
     - 36 chains, 54,524 scan flops, SCAN PASS
     -
   * - change-order reserves (own)
     - arbiters +3.5 ps against 60, stage M +7.1 ps against 40
     -

Run 19: clock estimate, ingress buffers, pins clear of the straps, denser grid
-----------------------------------------------------------------------------

Run 19 (top RTL 3ad2a62, flow of commits 896a8f9 and 4227b81) takes up the causes that run 18's sign-off named. The
slice views are written from the slice's threshold-voltage ECO (variant ``vt``) after routing. The flow itself timed
the slices with the views of slice run 11's ``base``, which differ only inside the slices' input paths.

- Run 18's extraction gave the H-tree's long isolated nets 0.07 to 0.10 fF/um and the top's own tree nets 0.16,
  against M5's 0.17 in the estimate. The clock wires are now estimated at 0.0193 kohm and 0.12 fF per um
  (``CLOCK_WIRE_RC``). That estimate put the top's median register where the extraction had it, and the slices
  41 ps (slow) and 26 ps (fast) later, so the root delay keeps the slices that much later in the estimate
  (``SLICE_CLOCK_ESTIMATE_OFFSET``).
- The south row's 1,216 ingress port buffers are moved below their ports after global placement
  (``flow/rcn_top/ingress_buffers.tcl``), so the port's BUFx4 drives only the buffer.
- After the grid is built, 216 of the north edge's 1,252 M7 pins move to free tracks clear of the supply straps
  (``flow/rcn_top/pin_straps.tcl``).
- M7 straps every 10.8 um instead of 21.6, and M6 straps 0.576 um wide instead of 0.288. An own static analysis of
  the floorplan with the slices' power alone (52.2 mW each, fed over the M7 straps like sign-off) read 5.27% on
  run 18's grid and 3.85% on this one.
- The 48 slice_timeout registers move into the strip with the reset control, and every top scan chain end gets a
  port buffer. Repair keeps 15% of slew and capacitance margin.

Input bands of 28 um with the joins below 82 um were tried first. The tree step's legalization then found no site
for 30 join repeaters and clock buffers (DPL-0036), so the bands stayed at 24 um. In the global-route step, the
incremental router's edge usage wrapped to 65535 about 200 moves into the timing repair (GRT-0229). The step now
repairs timing on the routes as they stand and then routes the whole top again
(``RCN_GRT_TIMING_INCREMENTAL = 0``), which took 19 minutes for the repair and 30 s for the new route.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, hold at the fast corner)
     - run 18
     - run 19
   * - placed setup
     - not read
     - -24.4 ps
   * - after the tree, placement parasitics
     - -176.8 and -34.9 ps, 4,790 hold buffers
     - -126.8 and -39.2 ps, 4,053 hold buffers
   * - global-route overflow
     - 0 after the first pass
     - 0 after the first pass, and 0 after the route that follows the repair
   * - on the global routes, before repair
     - -160.9 and -25.6 ps
     - -156.1 and -47.3 ps (-26.5 ns)
   * - on the global routes, after repair
     - -159.4 and -30.5 ps (-41.5 ns), 228 hold buffers
     - -71.2 and -54.0 ps (-10.1 ns), 1,105 hold buffers
   * - detailed route, violations after each pass
     - 21,557, 4,950, 3,839, 381 (stopped after pass 3)
     - 20,189, 4,591, 3,322, 171, 19, 3, 0 (67 minutes on eight threads, 21.1 GB)
   * - flow's final report (its own extraction)
     - -249.8 ps (-55.2 ns), hold -58.8 ps
     - -149.7 ps (-28.7 ns), hold -71.1 ps

The detailed route now ends clean in pass 6. With the pins clear of the straps, the north edge's markers are gone,
and the passes after pass 3 cleared the rest. The worst setup path is still an ingress port into a south slice
(ingress4_addr[15] into slice 4). Its input buffer now stands below the port, but it drives the 60.5 fF of the wire
across the north row alone, with a slew of 384 ps at the slice pin and 125 ps of wire delay. The slice's pin is
clocked at 455 ps on the extracted wires against 569 ps estimated at the tree step, while the port's budget counts
from the top's mean register arrival of 869 ps. The slices therefore still run about 130 ps ahead of the top's
registers at the slow corner, and the calibrated estimate has not closed that gap.

An own analysis on sign-off's extraction of run 19 (``find_timing_paths`` per endpoint, both corners) shows what a
later slice clock would do. Setup into the slices (541 endpoints, worst -149.7 ps) would need the slices about
150 ps later, hold out of the slices (1,043 endpoints, worst -71.1 ps) about 75 ps later, and setup out of the
slices (worst +45.3 ps) allows about 45 ps. Hold into the slices at the fast corner has only 14.1 ps to spare.
No single clock offset closes all four, so hold out of the slices needs hold buffers that are placed on
extraction-quality parasitics, and the ingress wires across the north row need a repeater or a stronger buffer.
The tree step's repair saw the slices later than they are at the fast corner, so it left these hold paths
unrepaired.

Sign-off of run 19
------------------

The full ``signoff run`` of run 19 (eight threads, 70 minutes, ``runs/rcn_top/signoff.txt``) ends in SIGNOFF FAIL
with 21 checks passing. Routing, DRC and LVS fail only because their pending rows no longer fail: the router's
checker finds no marker, the deck's judged rules are clean on the windows it ran, and LVS traces no short. Those
rows and the scan-out port buffer row are removed.

.. list-table::
   :header-rows: 1

   * - check
     - run 18
     - run 19
   * - routing, LVS, DRC
     - 381 router violations, 27 shorts, M4 and M7 spacing
     - clean
   * - setup, SS
     - -213.3 ps, 488 endpoints, -38.3 ns
     - -156.8 ps, 729 endpoints, -31.6 ns (ingress4_addr[15] into slice 4)
   * - setup, TT
     - -12.5 ps, 9 endpoints
     - met
   * - hold, SS, TT and FF
     - -58.8, -42.0 and -39.5 ps
     - -71.1, -46.8 and -42.9 ps (slice 4's flush outputs into its input buffer)
   * - port-register clock skew, SS
     - 100.5 ps, 273 of 786 registers over 55.6
     - 63.0 ps, 40 of 788 over
   * - clock slew, TT
     - 198.3 ps at a spare flop, 2 pins
     - 166.4 ps at a spare flop, 6 pins
   * - slew, SS
     - 284 pins over 320 ps
     - 123 pins, most of them the ingress buffers below the north edge
   * - static IR drop at the slices' terminals
     - 5.28% and 5.31%
     - 3.85% and 3.98% (limit 1.5%)
   * - levels
     - open (slice run OPEN)
     - open (slice run on variant vt OPEN)

The ingress buffers that now stand at the ports cut the port's own wire but drive the whole wire across the north
row, and their output slews of up to 431 ps are most of the slew misses. After this run the flow gives each of
them a BUFx16f (``INGRESS_BUFFER_CELL``); no run has used that yet, and on run 19 itself they need a larger cell or
a repeater in the row gap on the routed database.

A scratch trial on run 19's routed database with sign-off's parasitics (``SS.spef`` and ``FF.spef``, both corners
loaded, nothing written) repeats sign-off's figures (setup -156.9 ps, hold -71.1 ps on 1,118 endpoints) and then
runs ``repair_timing -hold`` with a margin of 5 ps, which leaves no hold endpoint failing (worst +5.0 ps) and setup
unchanged. Its last line reports 71 hold buffers and 2 resized cells, but that line counts only the final pass of
the repair; the ECO stage that followed (``eco.rst``) inserted 1,356 buffers in all for the same endpoints.


Runs 20 to 23: slice views of slice run 15, and two trials of the arbiter's mask
--------------------------------------------------------------------------------

Run 20 is run 19's flow with the timing views of slice run 15 (``base/4_cts.odb``, ingress budgets of 640 and
-50 ps), built again from the committed files (``scripts/rebuild.sh``, eight threads). It was placed at -22.8 ps
(TNS -0.21 ns); after the tree the hook's repair left -32.6 ps and hold -1.7 ps with 1,255 hold buffers (run 19:
-126.8 and -39.2 ps, 4,053); on the global routes the repair took 31 minutes, from -90.0 ps (hold -36.3 ps) to
-95.6 ps (TNS -0.58 ns) with 21 buffers and 2 hold buffers. Its detailed route had left 20,575 violations after
pass 0 and stood at 4,587 in pass 1, at about 21 GB beside a slice route, when its machine was replaced; the run
has no routed database.

The arbiter's reserve for change order 2 read -20.0 ps after extraction on run 19 (``make margins``), on a path
from an offer register through the round robin's mask ``~((offer_slice << 1) - 1)`` into the far column's offer
copies. Two changes to the mask were tried on the same flow and views:

.. list-table::
   :header-rows: 1

   * - run, top RTL
     - change
     - placed, worst arbiter register
     - placed, worst overall
     - outcome
   * - 21, 6345fd3
     - each mask bit an OR of the offer bits below it
     - -34.9 ps (the OR mapped as a chain through all eight slices, 380 ps of the 1,080 ps path)
     - -34.9 ps
     - stopped in the global route for the next change
   * - 22, 76d67ab
     - the mask in a register loaded with the offer, from the grant bits below each slice
     - -41.7 ps (an input band's valid register through the grant into column 3, about 580 ps of it in wires and
       repeaters)
     - -103.1 ps (``egress0_ready`` into the input bands' ``entry_older``)
     - -174.8 ps after the tree; the global-route repair stopped with GRT-0228 (edge usage wrapped)

Neither gained at placement, so the arbiter went back to the RTL of 0c3da0d (commit 9d5c30e), and run 23 repeats
run 20. What limits the reserve is distance: the grant is computed in the middle of the strip from the bound bits
of all eight input bands and drives the offer copies of columns placed in those bands, up to about 270 um away on
either side.

Run 23, on the RTL of 0c3da0d, repeated run 20's placement and tree exactly (-22.8 ps placed; -32.6 and -1.7 ps
after the tree, 1,255 hold buffers). Its global-route repair ended at -49.8 ps and hold -27.7 ps (from -111.9 and
-36.1 ps before it), where run 20's had ended at -95.6 ps. Its detailed route was paused for about 80 minutes to
give the slice's boundary ECO route the memory, and stood in pass 2 after 20,510 and 4,346 violations when this
was written; its final report, its ECO rounds with the views of slice run 15 vtb, and its sign-off are still to run.

Run 24: M6 straps beside the slices' supply terminals
-----------------------------------------------------

The top's drop at the slices had stayed near 3.9% against its 1.5% share, whatever the straps' width or M7 pitch
(run 19). Sign-off's drop analysis feeds each slice's current in at one terminal: the middle of the slice's supply
pins' extent, 80.95 um (VDD) or 80.76 um (VSS) from its west edge and 83.16 um from its south edge. The own
estimate (``make top-grid-estimate``: OpenROAD's ``analyze_power_grid`` on the floorplan, the slices' power alone,
fed over the M7 supply pins, with the sheet and via resistances that sign-off's analysis applies) repeats sign-off's
figure on run 23's floorplan (3.87%) and places the worst node at those terminals, the south row's (3.7 to 3.9%)
worse than the north row's (2.1 to 2.4%). With M6 every 10.8 um, the north row's VDD terminals lay 1.3 um from a
VDD strap and the south row's 4.1 um: the rows are 178.2 um apart, 16.5 pitches. Trials of the grid on run 23's
floorplan (the rest of the grid as before):

.. list-table::
   :header-rows: 1

   * - M6 straps
     - VDD
     - VSS
   * - 0.576 um every 10.8 um (runs 19 to 23)
     - 3.87%
     - 3.99% (run 19 sign-off)
   * - the same, shifted to the south row's terminals
     - 3.92% (north row now off)
     - 4.02%
   * - 0.288 um every 5.4 um, VDD 0.14 um and VSS 0.53 um off
     - 1.25%
     - 1.68%
   * - 0.288 um every 5.4 um, VDD 0.34 um and VSS 0.72 um off
     - 1.56%
     - 1.83%
   * - 0.576 um every 5.4 um, VDD on the terminals, VSS 0.67 um off
     - 0.87%
     - 1.44%
   * - 0.576 um every 5.4 um, VDD 0.34 um and VSS 1.01 um off
     - 0.93%
     - 1.70%
   * - 0.576 um every 5.4 um, VDD 0.67 um and VSS 1.34 um off
     - 1.46%
     - 1.91%
   * - 0.576 um every 5.4 um, VSS on the terminals, VDD 0.67 um off
     - 1.57%
     - 0.83%
   * - 0.576 um every 5.4 um, both 0.336 um off (run 24)
     - 1.02%
     - 0.90%

The distances are each net's strap centre from its terminal, read from the trial databases. At 5.4 um both rows
line up (33 pitches apart). Run 24 takes the last line (``flow/rcn_top/pdn.tcl``, commit
6c5b734); the global router's M6 capacity falls from 4.03 to 3.43 million, of which the top used 3.75% in run 23.
Everything else is run 23's flow and RTL (0c3da0d) with the views of slice run 15 ``base/4_cts``.

Placement and the tree came out as in run 23 (placed -22.8 ps; after the tree -32.6 ps and hold -1.7 ps with 1,255
hold buffers; the slices' trunk reaches their pins at 594 to 597 ps before padding, estimate). The global route
has no overflow (M6 4.60%, M7 8.60% used); before repair it read -105.6 ps and hold -31.5 ps, the setup repair
reached -48.3 ps, and the 770 hold buffers that followed left -102.4 ps and hold -23.5 ps (run 23: -49.8 and
-27.7 ps). The detailed route's four passes left 20,455, 4,104, 3,377 and 145 violations (1 h 40 min, 8 threads,
beside the slice's reserve ECO, peak 21.3 GB): 68 end-of-line keep-outs, 30 shorts, 22 spacing and 25 others, most
of them in the strip around the middle channel's mouth (x 300 to 400 um, y 50 to 100 um), for the first ECO
round's route to finish. The flow's final report: setup -77.8 ps (TNS -1.65 ns), hold -45.7 ps (a slice 5 flush
output into its input buffer), slew 114.8 ps over the 320 ps limit.

Sign-off's drop analysis on run 24 as routed (``signoff run signoff/rcn_top.toml -D variant=base --only ir``, with
slice ``vtr`` at its own run's 52.65 mW): VDD 1.03% (7.2 mV) and VSS 0.90% (6.32 mV), both at slice 7's terminals,
against the top's 1.5% (run 19 eco2: 3.87% and 3.99%). With the slice's own 0.65% and 0.62%, the rails drop 1.68%
and 1.53% in all against 3% (``scripts/ir_split.py``, ``runs/rcn_top/ir_split.txt``), whose check that the top counts
each slice at its own run's power needs the top's full run.

The own clock script on run 24 as routed (``scripts/clock_tree.tcl`` on sign-off's extraction of ``base``, with the
slice ``vtr`` clock reports added at each slice): insertion 928.7 ps and skew 238.5 ps at the slow corner, 624.5 and
187.6 ps at the fast one, the latest sink a top flop of the reset control (``g_slice[7].slice_q``) behind the root
delay that matches the top's flops to the slices' registers (against 600 and 100 ps). The slices' trunk alone takes
565 ps to their pins, about twelve BUFx24 stages on M5 every 80 um at some 48 ps each, and the slice's own tree
363 ps more. Meeting 600 ps needs a trunk of about 240 ps to the farthest slice: fewer, longer stages on the upper
layers with a wide rule, and a slice tree without the delay stages at its register root. Neither is in run 24.
