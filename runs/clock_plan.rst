Clock plan: trunk trial, slice run 16 and top run 25 trees
==========================================================

Top run 24 with slice run 15 reached the slice registers 928.7 ps after the clock port at SS (964.4 ps after its
fourth ECO round), against 600. The slices' trunk took 565 ps to their pins through about twelve BUFx24 stages on
M5, the slice's own tree 363 ps more, four of its stages being delay buffers at the root of the ungated tree, and
the top's tree was padded at its root to meet the slices. The plan in ``doc/spec.rst`` (Clock) replaces all three.

Trunk trial
-----------

The trunk was built alone on top run 24's floorplan (all cells but the taps removed), routed, and extracted with
sign-off's OpenRCX rules and cut resistances, then timed with slice run 15's views and BUFx4 driving the port
(``make clock-trial``, ``scripts/clock_trial``). Arrivals at the eight slice pins:

.. list-table::
   :header-rows: 1

   * - trial
     - SS ps
     - FF ps
     - spread ps
     - pin slew SS ps
   * - t1: LVT every 140 um, level buffer driving two pins, no port buffer
     - 344 to 347
     - 254 to 258
     - 3
     - 80 to 91
   * - t5: LVT every 187 um, leaf under each pin
     - 375 to 377
     - 266 to 268
     - 2
     - 21
   * - t6: SLVT every 187 um, leaf under each pin, double spacing and width (built, with double spacing only)
     - 328 to 330
     - 250 to 252
     - 2
     - 21
   * - t7: as t6 without any rule
     - 325 to 328
     - 246 to 248
     - 3
     - 21
   * - t3: LVT, triple width and spacing
     - 355 to 356
     - 259 to 260
     - 1
     -

Per trunk stage of 187 um the extraction gives about 50 ps, of which about 20 ps is the buffer. The trunk's wires
extract at 13.4 ohm/um and 0.097 fF/um whatever their rule, so a wider wire buys nothing on an isolated net, and
the spacing rule is kept only against the signal wires that the full top puts beside it. The flow's placement
estimate with the platform's clock values put the pins at 423 ps (SS) and 335 ps (FF); with 0.0134 kohm/um and
0.097 fF/um it reads 336 and 256, within 5 ps of the extraction, and the top's flow now uses these values. The
committed script reproduced t6 exactly (330.4 and 251.5 ps). The estimate of a 240 ps trunk did not hold: about
330 ps at SS is what BUFx24 stages reach over the 924 um from the port to slice 3's pin.

Slice tree
----------

Trials on slice run 15's placement, measured on the placement estimate at SS without derate:

.. list-table::
   :header-rows: 1

   * - tree
     - registers ps
     - worst clock-pin slew ps
     - clock buffers
   * - clock gates driving their registers directly (ICGx3), builder on the root net alone
     - 157 to 264
     - 255
     - 146
   * - each gate with a BUFx12f leaf, LVT tree
     - 220 to 262
     - 94
     - 445
   * - each gate with a BUFx12f leaf, SLVT tree and gates (built with BUFx16f)
     - 180 to 216
     - 91
     - 432

Slice run 16 restarts from run 15's placement (pins of run 11) with the last tree. Its tree step placed 300 gate
copies with a leaf each and two delay buffers at the ungated tree's root, and the SRAMs on ungated leaves at the
registers' median (238.5 ps in the flow, with the derate and BUFx4 on the port). After the step's repair: setup
-77.4 ps (-32.4 ps outside the 45 ps reserve of stage M's registers), hold +3.0 ps, 413 hold buffers (run 15: 785).
At global route: setup -44.7 ps on bank 2's write data behind hold buffers, hold +26.9 ps, TNS -248.6 ps.

Top tree
--------

Top run 25 restarts from run 24's placement with the slice views of run 16 after its tree. The trunk step built 20
buffers (three trunk stages of 186.6 um) and moved the top's sinks to the west and east strip taps. The tree
builder took the strip taps' nets and ``reg_clk`` alone, with the gate copies and their leaves, without its latency
balancing and wire repair (both would have buffered the fixed trunk, RSZ-3006).

The first tree gave ``reg_clk`` no tree (the builder had only the strip taps), and its medians counted the
``reg_clk`` registers. The second tree, after the clock plan's review, took ``reg_clk``, limited gate groups to
30 um and leaves to 40 um, and trimmed each strip half alone:

::

    [INFO FLW-0737] clock groups: plain flops' median 502.4 ps slow, 329.4 ps fast, gated 553.1 and 356.6 ps,
      2 stages of 22.1 and 13.3 ps in front of 2 plain entries, 6.5 ps left
    [INFO FLW-0740] clock trunk: slice pins 352.4 ps slow and 232.6 ps fast, slices' registers at 552.4 and 358.6,
      strip 0 registers' median 559.2 and 356.0, 0 stages at its tap, 6.9 ps left
    [INFO FLW-0742] clock trunk: strip 1 registers' median 580.9 ps slow against 552.4, tap moved to
      slice_clk_branch1_net0
    [INFO FLW-0740] clock trunk: ... strip 1 registers' median 549.0 and 361.0, 0 stages at its tap, 3.3 ps left

The top's registers met the slices' registers by structure: the east half, one level deeper with the smaller
groups, moved its tap one level up the trunk, and neither half needed a trim stage. The slices' registers are the
slice pins plus the slice's median register insertion with sign-off's derates (205 ps slow, 131 ps fast from run
16's tree), given to the flow as ``SLICE_CLOCK_INSERTION``, because the view's clock-tree paths end at the gates
and registers on port paths, which sit a stage earlier (124 to 146 ps at SS in run 16's view after its tree).

The 20 ps hold margin at the input buffers' registers took 6,532 hold buffers at the tree step (764 without it).
The global route had no overflow. After its repair the flow read setup -10.3 ps (with the arbiters' 65 ps reserve
as uncertainty), hold -4.0 ps and TNS -28.9 ps, and the detailed route was started with ten passes.

Top run 25 routed
-----------------

The detailed route took 118 minutes at 8 threads and ended with no violation: 23,395, 5,654, 4,260, 281, 43, 2, 2 and 0 after its
passes. The flow's final report read setup -32.2 ps and TNS -279.7 ps. Sign-off with slice ``close``'s views and GDS
(``build/signoff/rcn_top_r25``)::

    FAIL  slack   setup/func/SS: -0.051549 ns, egress0_ready to g_input[5].u_input/valid[0]; 20 of 19338 endpoints
                  hold/func/FF: -0.01762 ns, g_egress[1].u_arbiter.winner_flit[198]/QN to ...offer_copy[31]/SI; 8 endpoints
    FAIL  clocks  slew/func/TT: 111.48 ps (at most 60), g_egress[0].u_arbiter.granted/CLK; 44 of 8227 pins over
    PASS  lvs, ir, equiv, rtl, gatesim, bench, coverage, power, grid, routing, mutants, crossings, sdc

The project's clock script on sign-off's extraction of run 25 and slice ``close`` reads 679.7 ps of insertion and
139.8 ps of skew at SS against 600 and 100 (run 24 eco4: 964.4 and 311.4). The trunk reaches the slice pins at
373.5 to 398.9 ps with the derate, 26 to 52 ps after the isolated trial's 347 ps with it: the full top puts signal
wires beside the trunk, and the east strip tap, moved up to the branch net, loads the branch that feeds slices 2,
3, 6 and 7 (379 to 399 ps, against 373 to 383 ps for the west half). The top's registers span 539.9 to 672.1 ps
(median 592.9 ps), and the slices' registers 592 to 680 ps.

.. list-table::
   :header-rows: 1

   * - figure, SS with the derate
     - plan
     - run 25 with slice close
   * - trunk, port to slice pins
     - 347
     - 373.5 to 398.9
   * - slice tree, pin to registers and SRAMs
     - 227
     - 218.2 to 280.8
   * - insertion, clock port to any register
     - 573
     - 679.7
   * - skew across levels
     - 63
     - 139.8

Flat timing (``make flat-timing`` on both sign-off netlists and extractions) reads func setup -62.6 ps at SS on the
ingress paths into slice 4's merge registers and on ``egress_ready`` into slice 1's head-queue clock gates, hold at
the slice pins +91.0 ps (SS) and +43.9 ps (FF), and hold -17.6 ps at FF inside the top on the arbiters' scan paths;
shift at SS passes.
