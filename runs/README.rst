Runs
====

Each level keeps its own records: ``rcn_slice/runs.rst`` (with ``placement.rst``, ``routing.rst`` and report
excerpts) and the files under ``rcn_top`` (``runs.rst``, ``placement.rst``, ``clock.rst``). This table holds the runs
that decided something at either level. Slack is at the slow corner in mode ``func`` and hold at the fast corner,
with placement parasitics and an ideal clock up to placement, and with the stage named otherwise. Slice run 11 and
top runs 12, 18 and 19 were routed in detail and have a count of router violations. All figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - level and run
     - RTL
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - cells
     - decided
   * - slice 1
     - working tree 17:24
     - placement
     - -975
     - -4,519
     - 9.4
     - not run
     - 43,862
     - control paths of 25 to 30 levels, reported to the RTL
   * - slice 3
     - as slice 1
     - placement
     - -172
     - -464
     - 2.2
     - not run
     - 41,772
     - flat synthesis
   * - slice 5
     - 7052503
     - placement
     - -66
     - -26
     - 1.6
     - 8,232
     - 41,774
     - SLVT cells allowed within the 28% limit
   * - slice 8
     - 2751c1f
     - placement
     - -23.7
     - -0.38
     - 1.2
     - 7,010
     - 38,601
     - current slice result, stage M +3.7 ps
   * - top 1
     - 988aa09
     - placement, stand-in slice views
     - -798
     -
     -
     - not run
     - 58,000
     - one reset flop for the whole die and a late arbiter grant, reported to the RTL
   * - top 2
     - 859b2a6
     - placement, slice views from its placement
     - -425
     - -117
     -
     - not run
     - 48,900
     - slice ingress setup of 645 to 672 ps leaves the top too little for the wire across the north row
   * - top 3
     - 7a28e97
     - placement
     - -391
     - -63
     - -6.9
     - not run
     - 50,415
     - reset per load group and registered arbiter offer: arbiters +60.4, registers +21.2, merge -71.2 ps
   * - slice 9
     - 6b29400
     - detailed routing, cut off
     - -399 at global route
     - -125.6
     - not read
     - 0 (27 iterations)
     - not read
     - global route detoured around the tag row; placement parasitics missed it by 370 ps
   * - slice 10
     - 6b29400
     - global route
     - -399.1
     - -125.6
     - -46.6
     - 0 (27 iterations)
     - 45,011
     - repeated run 9; repair_design on the global routes too slow, repair_timing alone fast
   * - slice 11
     - 6b29400
     - GDS and full sign-off run
     - -72.9 (sign-off, extracted)
     - -3.9
     - +4.0
     - 0 (5 iterations), 0 DRC
     - 47,727
     - tag row in the north band, scaled wire estimate, repair on the global routes
   * - top 9
     - 6b29400
     - placement
     - -64.9
     - -0.19
     - not read
     - not run
     - not read
     - input buffer kept whole and fenced, routability pass off
   * - top 10
     - 6b29400
     - global route, not cleared
     - -508.6 after the tree
     - -20.8
     - not repaired
     - 539 after 25 iterations, not cleared
     - not read
     - slices on their own clock trunk; about 1 ns of insertion, tree skewed by 280 ps
   * - top 11
     - 6b29400
     - clock tree, stopped
     - -644 after the tree
     - not read
     - -139 after 13,475 hold buffers
     - not run
     - not read
     - strip 120 um; slices padded 660 to 816 ps apart, so the padding was replaced by an H-tree
   * - top 12
     - 6b29400
     - see ``rcn_top/route.rst``
     - -3.8 placed, -77.2 after the tree
     - -1.66 after the tree
     - +13.6 after 5,466 hold buffers
     - 19,801 after 10 iterations
     - not read
     - slices on an H-tree (pins 646.5 to 648.9 ps), top's flops balanced at both corners
   * - top 13
     - 6b29400
     - placement, failed
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - input bands of 40 um; legalization failed twice (DPL-0036), dropped
   * - top 14
     - 6b29400
     - trial global route
     - -103.8 after the tree
     - -2.21 after the tree
     - +4.1 after 2,877 hold buffers
     - 10,002 after 4 iterations (run 12: 24,371)
     - not read
     - hold margin 5 ps in place of 15: half the hold buffers and far less vertical overflow
   * - top 12, finished
     - 6b29400
     - GDS (passes 0 and 1), final report
     - -599.9 (flow's extraction)
     - -102.2
     - -131.9
     - 12,413; 87,940 router violations
     - not read
     - congestion handed to the router does not clear; the GDS is kept only as a first pass
   * - top 15
     - 6964845
     - global route
     - -29.4 placed; -903.0 on the global routes
     - -112.5 on the global routes
     - +2.1 after 8,533 hold buffers; -431.6 on the global routes
     - 131 after 30 iterations (2,038 after 8)
     - 44,190 placed
     - columns' selects in the input bands; the global router's detours cost the timing
   * - top 16
     - 6964845
     - global route (its route was stopped after pass 0)
     - -61.5 after the tree; -315.3 on the global routes
     - -42.5 on the global routes
     - +2.0 after 4,004 hold buffers; -342.1 on the global routes
     - 34 after 30 iterations
     - not read
     - scan chains reordered by leaf clock: hold buffers on scan inputs 3,250 to 292
   * - top 17
     - 6964845
     - detailed route, stopped in pass 1 for memory
     - -56.4 on the repaired global routes
     - -1.1 on the repaired global routes
     - -46.1 on the repaired global routes
     - 34; 24,469 router violations after pass 0
     - not read
     - repair on the global routes, in the top's own step
   * - top 18
     - 3ad2a62
     - GDS and full sign-off run (SIGNOFF FAIL, 21 checks pass)
     - -176.8 after the tree; -159.4 on the repaired global routes; -213.3 at sign-off (new slice views)
     - -41.5 on the repaired global routes; -38.3 at sign-off
     - -58.8 at sign-off (slow corner)
     - 0, first pass; 381 router violations after 4 passes
     - 53,056
     - joins below the bands clear the global route; ingress ports into the slices now timed
   * - slice 11, variant vt
     - 6b29400
     - threshold-voltage ECO on the routed slice, full sign-off run (SIGNOFF OPEN, 25 checks pass)
     - -49.3 at sign-off (base: -72.9)
     - -1.17 at sign-off (base: -3.9)
     - +3.8 at sign-off
     - 0 DRC, no new wires
     - 47,692 (4,972 SLVT)
     - 593 cells on failing setup paths to SLVT; the rest start at ingress ports
   * - top 19
     - 3ad2a62
     - GDS and full sign-off run (SIGNOFF FAIL, 21 checks pass; routing, DRC and LVS clean)
     - -24.4 placed; -126.8 after the tree; -71.2 on the repaired global routes; -156.8 at sign-off
     - -10.1 on the repaired global routes; -31.6 at sign-off
     - -71.1 at sign-off (slow corner)
     - 0, first pass; 0 router violations after 7 passes
     - 54,848
     - pins clear of the straps route clean; the slices still run about 130 ps ahead of the top's registers
   * - top 19, variant eco
     - 3ad2a62
     - timing ECO on the routed run 19, GDS and full sign-off run (SIGNOFF OPEN, 24 checks pass)
     - -155.5 on the ECO's timer; -150.3 at sign-off
     - -24.4 at sign-off
     - -11.7 at sign-off (fast corner)
     - 0 router violations after 5 passes
     - 56,205
     - hold, slew, port skew and spare clocks repaired on the routed top; the ingress address compare inside the slice sets setup
   * - top 19, variant eco2
     - 3ad2a62
     - second ECO round on eco, GDS and full sign-off run (SIGNOFF OPEN, 24 checks pass)
     - -150.2 on the ECO's timer; -150.3 at sign-off
     - -23.3 at sign-off
     - -3.9 at sign-off (slow corner)
     - 0 router violations after 4 passes
     - 56,366
     - repeaters and matched clock leaves take slew to 24 pins and hold to one endpoint; now the top's signed-off layout
   * - slice 12
     - 5941962
     - global route, stopped in detailed routing
     - +26.3 placed; -89.6 on the global routes (own timing)
     - not read
     - not read
     - 0
     - not read
     - the port's match is no longer worst; the skid entry's clock gates wait for the port's decode
   * - slice 13, variant vt
     - 0c3da0d
     - GDS and full sign-off run (SIGNOFF FAIL only on two pending rows with no miss left under them)
     - +7.6 at sign-off
     - 0
     - +4.7 at sign-off
     - 0 router violations after 8 passes
     - 48,527
     - the new RTL meets timing, but the pin placer moved 629 of 635 pins
   * - slice 14, variant vt
     - 0c3da0d
     - GDS and full sign-off run (SIGNOFF OPEN, 26 checks pass)
     - -7.3 at sign-off
     - -0.02 at sign-off
     - -0.4 at sign-off (fast corner)
     - 0 router violations after 10 passes
     - 46,824 (5,785 SLVT)
     - pins of run 11; the slice's layout, with the same abstract as run 11
   * - top 19, variant eco2 with slice 14
     - 0c3da0d
     - GDS merged with slice run 14, full sign-off run (SIGNOFF OPEN, 24 checks pass)
     - -90.3 at sign-off
     - -6.95 at sign-off
     - -46.5 at sign-off (slow corner)
     - 0 router violations, DRC and LVS clean
     - 56,366
     - the faster slice lifts the ingress setup by 60 ps; its faster outputs need the ECO's hold buffers sized again
   * - slice 15
     - 0c3da0d
     - GDS, then the threshold-voltage ECO (variant vt)
     - +23.3 placed; -19.2 on the repaired global routes; -75.6 final report; -27.2 after vt (final report)
     - -7.64 final report; -0.39 after vt
     - -15.6 after the tree, repaired to +9.5 on the global routes
     - 0 router violations after 8 passes
     - 48,215 (6,152 SLVT after vt)
     - ingress budgets of 640 and -50 ps; built twice with the same figures
   * - top 20
     - 0c3da0d
     - detailed route, pass 1 (machine replaced)
     - -22.8 placed; -32.6 after the tree; -95.6 on the repaired global routes
     - -0.21 placed; -0.58 on the global routes
     - -1.7 after the tree
     - 20,575 after pass 0
     - not read
     - slice run 15's views; 1,255 hold buffers after the tree instead of 4,053
   * - top 21
     - 6345fd3
     - global route (stopped)
     - -34.9 placed (an arbiter path)
     - not read
     - not read
     - not run
     - 46,382
     - the mask as an OR of offer bits maps as a chain: no gain
   * - top 22
     - 76d67ab
     - global route (GRT-0228 in repair)
     - -103.1 placed; -174.8 after the tree
     - -0.77 placed
     - -2.3 after the tree
     - stopped
     - not read
     - the registered mask moves the arbiter's worst path to the input bands' wires; RTL reverted
   * - slice 15, variant vtb
     - 0c3da0d
     - boundary ECO on vt, GDS and full sign-off run (SIGNOFF OPEN, 26 checks pass)
     - -3.6 at sign-off (3 endpoints)
     - -0.006 at sign-off
     - +0.7 at sign-off
     - 0 router violations after 7 passes
     - 48,231 (6,204 SLVT)
     - later clocks on 27 merge registers; hold met; stage M keeps +28.0 ps of 40
   * - top 23
     - 0c3da0d
     - detailed route (stopped)
     - -22.8 placed; -32.6 after the tree; -49.8 on the repaired global routes
     - not read
     - -27.7 on the repaired global routes
     - 20,510 and 4,346 after passes 0 and 1
     - not read
     - run 20 again: the same placement and tree; its global-route repair ended elsewhere (-49.8 against -95.6 ps).
       Restarted from its global route on a later day and stopped in pass 0 for run 24, whose grid it lacks
   * - top 24, variants base and eco
     - 0c3da0d
     - detailed route (145 violations left after 4 passes), then the first ECO round with slice vtr's views, routed
       clean, GDS
     - -22.8 placed; -102.4 on the repaired global routes; -77.8 routed (flow); eco -50.5 (flow)
     - -1.65 routed; eco -0.25 (flow)
     - -45.7 routed; eco -17.4 (flow)
     - 0 overflow; eco 0 router violations after 8 passes
     - not read
     - M6 straps every 5.4 um beside the slices' supply terminals: sign-off drop 1.03% and 0.90% (was 3.87% and 3.99%)
   * - top 24, variants eco2 and eco3
     - 0c3da0d
     - second and third ECO rounds with slice vtr's views, each routed clean, GDS and full sign-off run of eco3
       (SIGNOFF FAIL, 26 checks pass; slack and clocks fail, electrical open)
     - eco2 -51.1 (flow); eco3 -41.5 at sign-off (8 endpoints)
     - eco3 -0.14 at sign-off
     - eco3 +1.3 at sign-off, met at every corner
     - 0 router violations after 5 (eco2) and 6 (eco3) passes
     - 52,307 (136 SLVT)
     - SLVT, sizing and a split enable net take egress0_ready's paths; the arbiters keep +83.8 ps of 60; halfway
       clock buffers fix 8 of 10 clock-slew pins but put four fence requests outside the port-register skew
   * - top 24, variant eco4
     - 0c3da0d
     - fourth ECO round on eco3's extraction, routed clean, GDS and full sign-off run (26 checks pass; setup and
       hold met; clocks and slew open)
     - +12.7 at sign-off
     - 0
     - +5.0 at sign-off
     - 0 router violations after 4 passes
     - 52,313 (194 SLVT)
     - no split nets, so the stage's timer saw every wire: 49 cells to SLVT and 13 resized meet setup; now the top's
       judged layout
   * - slice 15, variant vtr
     - 0c3da0d
     - reserve ECO on vtb, GDS and full sign-off run: SIGNOFF PASS, 27 checks
     - +4.7 at sign-off
     - 0
     - +5.6 at sign-off
     - 0 router violations after 8 passes
     - 48,242 (6,335 SLVT)
     - registers on the failing paths to SLVT, later clocks up to 72 ps after the earliest arrival; stage M keeps
       +57.1 ps of 40
   * - slice 16, variant close2
     - 0c3da0d
     - the designed clock tree from run 15's placement, two closing rounds, full sign-off run
     - -8.9 at sign-off
     - 0
     - +3.5 at sign-off
     - 0 router violations
     - not read
     - the ingress split (C6) left 2 endpoints; clock slew at TT met after the second round
   * - top 25, variant base with slice 16 close
     - 0c3da0d
     - the designed trunk from run 24's placement, GDS and full sign-off run
     - -51.5 at sign-off
     - 0
     - -17.6 at sign-off
     - 0 router violations
     - not read
     - 25 checks passed; setup, hold, clock slew and slew failed, no closing round
   * - slice 17, variant close2
     - 72d3b6f
     - the busy-slice timeout repair laid out afresh with run 16's flow, two closing rounds, full sign-off run
     - +1.0 at sign-off
     - 0
     - +6.8 at sign-off
     - 0 router violations
     - 45,361 (5,833 SLVT)
     - every check passes (``rcn_slice/run17.rst``)
   * - top 26, variant close with slice 17 close2
     - 72d3b6f
     - placed on views of a pre-repair slice, one closing round, full sign-off run
     - -15.0 at sign-off
     - 0
     - passes at sign-off
     - 0 router violations
     - not read
     - 25 checks passed; setup, clock slew and slew failed (``rcn_top/run26.rst``)
   * - top 27, variant close with slice 17 close2
     - 72d3b6f
     - rebuilt from committed files, one closing round, full sign-off run
     - -4.5 at sign-off
     - 0
     - +5.4 at sign-off
     - 0 router violations
     - not read
     - 26 checks passed; setup, clock slew and slew open (``rcn_top/run27.rst``)

Top runs 4 and 5 are recorded in ``rcn_top/runs.rst``. Run 5 (top RTL 0bba627, 90 um strip, setup repair before
detailed placement) meets every functional path, with a worst slack of -166 ps on three scan ports, hold -7.7 ps and
a trial global route overflow of 141,677.

Top run 3 is read from its report step (``3_9_report``): the ingress paths into the south-row slices set the worst
slack, and the merge stage's loop through the lane ALU is the worst path inside the top. Hold at the fast corner is
not repaired before the clock tree.
