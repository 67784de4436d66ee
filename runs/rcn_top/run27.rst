rcn_top run 27: the top rebuilt from committed files, with two closing rounds
==========================================================================

Run 27 lays out the top again from an empty build folder (RTL 72d3b6f, ``scripts/rebuild.sh``): placement and
tree timed with the views of the repaired slice's tree step (slice run 17 base ``4_cts``), the closing rounds and
sign-off with the views of its judged layout (slice run 17 ``close2``, whose rebuild gave the same sign-off figures
as before). Unlike run 26, every view comes from the repaired slice.

.. list-table::
   :header-rows: 1

   * - step
     - setup ps
     - hold ps
     - notes
   * - tree (flow, both corners)
     - -41.7
     - +5.0
     - run 26: -78.2 and +3.2
   * - global route, first repair
     - -31.9
     - -17.1
     - 0 overflow; 716 hold buffers; timing repaired on the routes, then a full reroute
   * - global route, second repair
     - -35.6
     - -18.5
     - 54 more hold buffers; the reroute moved slack again
   * - detailed route
     -
     -
     - 1 h 20 min at 8 threads, 0 violations
   * - sign-off extraction of base
     - -38.6 (22 endpoints)
     - -25.5 (FF)
     - read by the closing round
   * - ``close``, sign-off
     - -4.5 (4 endpoints)
     - +5.4 (FF)
     - SIGNOFF OPEN; clock slew at TT 96.5 ps on 7 pins, slew on 26 pins at SS

Global route first stopped inside its setup repair with GRT-0228 (edge usage 65533 against 3300): the incremental
router's usage wrapped, as in run 19. The step now repairs timing on the routes as they stand and routes the whole
top again afterwards (``RCN_GRT_TIMING_INCREMENTAL = 0``), in two passes. The second pass did not improve on the
first, since each full route moves the long nets' slack by some 20 ps, so detailed routing started from -35.6 ps of
setup and -18.5 ps of hold on the global routes. The hold misses were all slice egress outputs into the input
buffers' flit registers, behind a strip-1 leaf whose wire alone took 99 ps at FF.

Cause of the clock slew
-----------------------

The strip-1 tree's level-4 leaves stand far from their registers. The leaf of run 26's 180 ps pins reads::

   clknet_4_12__leaf_clk_strip1_regs driver clkbuf_4_12__f_clk_strip1_regs BUFx24_ASAP7_75t_SL at 471.7 86.7
      sink spare_34_9 at 408.1 118.3  (and four more spare flops in that row)
      sink g_egress[1].u_merge.run[0] at 374.6 86.9
      sink g_egress[1].u_output.pending[7] at 374.2 87.8

One buffer drives spare flops and egress registers 65 to 97 um to its west. The closing round's new step 0
(``ECO_LEAF_SPLIT_SLEW``) split the four leaves over 60 ps at SS, each far group onto a copy among its loads.
Sign-off of ``close`` then read 96.5 ps at TT on the 7 registers still on the first buffer, 86 um away. The second
round (``close2``, ``ECO_LEAF_MOVE``) moves that buffer to the centre of its loads.

Closing rounds
--------------

``close`` (``make -f flow/rcn_top/top.mk top-close``) split the four leaves, sized 35 drivers of nets over 305 ps,
gave 80 of the 83 nets left over a repeater, repaired setup by sizing (-38.6 to +2.4 ps on its timer) and hold (to -0.2 ps at FF,
1 endpoint left): 137 cells added, 39 resized, 178 nets routed again, 0 violations. Its script was edited while
the round ran, so the run stopped after writing ``6_1_fill.odb``, before its two SDC copies, and the rest of the
target (the SDC copies, ``do-6_report do-gds``, the supply join) was run by hand with the target's arguments.

Its full sign-off run (``signoff run signoff/rcn_top.toml --record``, close2's views and GDS) gives SIGNOFF OPEN:
26 checks pass, DRC, LVS, hold, levels, power (446.85 mW) and IR drop among them. Three miss:

.. code-block:: text

   slack setup/func/SS fail -0.004549 ns (at least 0), egress1_ready to g_input[4].u_input/slice_ready$_SDFF_PN0_/D; 4 of 19336 endpoints miss
   clocks slew/func/TT fail 96.512 ps (at most 60), g_egress[1].u_merge.run[0]$_SDFFE_PN0P_/CLK; 7 of 8228 pins over
   electrical slew/func/SS fail 26 pins over; worst g_egress[0].u_arbiter.u_join/_054_/C 0.3643 ns (at most 0.32), wire7691/A 0.3548 ns

``close2`` (``make -f flow/rcn_top/top.mk top-close2``), timed on sign-off's extraction of ``close``, moved the
leaf buffer 86 um, gave 8 more long nets a repeater and sized 2 drivers; its timer read +2.7 ps of setup and
+5.4 ps of hold at FF. Its first run stopped with ODB-0440, because its repeater names were those of ``close``;
they are now numbered after an earlier round's.

Its full sign-off run (``signoff run signoff/rcn_top.toml --record``, variant ``close2``) met clock slew at TT on
every pin, so the pending row for it is removed. Setup came out worse than the round's timer said: -17.7 ps on 4
endpoints, the same ``egress1_ready`` paths into the input buffers' ``slice_ready`` and ``entry_older`` registers
(g_input 0 and 4), against -4.5 ps on ``close``. The input reference (the port registers' mean clock arrival) moved
by under 1 ps; why the path lost 13 ps between the rounds, with the round's own timer reading +2.7 ps, was not
traced.

.. code-block:: text

   slack setup/func/SS: egress1_ready to g_input[0].u_input/slice_ready$_SDFF_PN0_/D, -0.0177 ns
