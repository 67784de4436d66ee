rcn_top run 26: the repaired RTL laid out once, and its closing round
=====================================================================

Run 26 lays out the top afresh (RTL 72d3b6f with the register handshake repair) with the flow of run 25: the
designed trunk, the strip taps, the arbiters' reserve and the hold reserve at the input buffers. Its placement and
tree were timed with the views of a slice cut after the tree step of a slice run on the RTL before the busy-slice
repair (the same pins and outline), because the repaired slice was not yet placed; the closing round and sign-off
use the views of the repaired slice's judged layout (run 17 ``close2``), and the slice's GDS is close2's.

.. list-table::
   :header-rows: 1

   * - step
     - setup ps
     - hold ps
     - notes
   * - placement
     - -0.7 (3 endpoints, after repair)
     -
     - global placement 3 min 43 s, repair 2 min 55 s
   * - tree (flow, both corners)
     - -78.2
     - +3.2
     - both strip taps moved one level up the trunk and trimmed to within 5 ps of the slices' registers; 10 min
   * - global route (flow)
     - -10.4
     - +3.7
     - 0 overflow, 193 hold buffers
   * - detailed route
     -
     -
     - 1 h 23 min at 8 threads beside the slice's detailed route, 0 violations
   * - sign-off timing of base (close2's views)
     - -58.8 (9 endpoints)
     - passes
     - 113 pins over the slew limit at SS, 31 clock pins over 60 ps at TT
   * - closing round (``close``), sign-off
     - -15.0 (4 endpoints)
     - passes
     - 28 pins over the slew limit at SS; clock slew as below

The nine failing endpoints of base ran from ``egress1_ready`` into the input buffers' ``entry_older`` registers
through a delay cell that hold repair had put on a shared branch::

   1    2.8397    0.0681    0.1385    1.5538 v g_input[5].u_input/hold19093/Y (HB4xp67_ASAP7_75t_R)
                                                 -0.0588   slack (VIOLATED)

Sizing cannot shorten a delay cell, so the closing round (``make -f flow/rcn_top/top.mk top-close``,
``flow/rcn_top/eco_timing.tcl``) steps such cells down to the next shorter one while the worst hold slack through
them stays above 5 ps: 15 steps on 5 cells took its timer from -59.6 to -26.2 ps, and sizing to +0.2 ps, with hold
kept (+0.3 ps at FF). It also sized 29 drivers of nets over 305 ps and gave 70 long nets a repeater. After
extraction, 4 endpoints of the same group miss by up to 15.0 ps, and 28 pins stay over 320 ps at SS, the worst at
the egress join's gates (363.5 ps).

The round's clock step moves a flop to a nearer leaf only where that leaf's arrival matches within 10 ps. The
registers of ``g_egress[1].u_merge`` and ``u_output`` read 181 ps of clock slew at SS on their leaf
(``clknet_4_14__leaf_clk_strip1_regs``, a BUFx24 driving 10 sinks spread over 97 by 33 um), and no leaf matched;
why one leaf of ten sinks has this slew was not traced. Splitting such leaves (the slice's closing step 0) is the
next step.

Not run on this layout: a second closing round, and the hand-off views.
