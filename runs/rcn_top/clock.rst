rcn_top placement and clock tree
================================

Runs 6 to 10 took the top from the new slice floorplan through its clock tree. Slack is at the slow corner in mode
``func`` and hold at the fast corner. The slice is timed by its abstract, written from the slice's database of
run 11 after its clock tree (``4_cts``), with clock latency estimated on placement parasitics. Figures are
estimates.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS ps
     - TNS ns
     - outcome
   * - 6
     - input buffer flattened (as before)
     - -98.6
     - -0.10
     - an input entry's flit reached the arbiter through 11 repeaters, because its entry select floated to the
       arbiter outside the fenced band
   * - 7
     - input buffer kept whole (``SYNTH_KEEP_MODULES``) and fenced with its select
     - stopped
     -
     - the routability pass inflated the cells by 167% and diverged after 18 minutes (GPL-0305)
   * - 8
     - as run 7, routability pass off
     - -113.7
     - -0.81
     - legalization moved repeaters up to 84 um, out of the slices' area into the channels
   * - 9
     - as run 8, slice views of slice run 11
     - -64.9
     - -0.19
     - taken to the clock tree

``place.png`` shows run 9: the input buffers (blue) in their bands under the columns, the arbiters and merges (red,
orange and green) in the middle of the strip, the register block (brown) at its west end, and repeaters up the
middle channel.

Clock tree
----------

The stock tree builder puts the slices' clock pins on its macro tree together with the 393 clock gates (the 49
gates of the RTL, split by location), as an H-tree rooted at the middle of the die, over the slices. The path to
slice 4, the nearest to the clock port, ran from the port to the middle of the die, up over slice 5 to the
channel between the rows and back down.

.. list-table::
   :header-rows: 1

   * - trial
     - slice pins ps
     - top flops ps
     - setup skew ps
     - outcome
   * - stock tree
     - 620 to 700
     - 1,164
     - 470
     - hold repair at -1,109 ps on the register port's inputs when stopped
   * - macro clusters of 16 within 50 um
     - 622
     - 1,149
     - 529
     - no better, dropped
   * - slices on their own trunk (run 10)
     - 619 to 763
     - median 995
     - 566
     - taken

The trunk (``flow/rcn_top/slice_clock.tcl``) alone reached the slice pins at 205 to 678 ps. The slices were then
padded towards the latest one, and the top's tree, whose flops came at a median of about 650 ps, was delayed by 13
buffers at its root to meet the latest slice pin plus the view's insertion delay (242 ps). Every register is
therefore about 1 ns from the clock port, against the 600 ps limit.

The worst hold paths show the remaining skew inside the top's own tree: at the fast corner its gated flops are
clocked at about 555 ps and its plain flops at the west end of the strip at about 830 ps.

.. code-block:: text

   Startpoint: scan_in[34] (input port clocked by clk)
   Endpoint: u_reset_control.core_pipe_rst_n$_DFF_P_
     555.7 ^ g_input[3].u_input/g_entry[0].flit_q[166]$_DFF_P_/CLK   (mean arrival of the port budget)
     832.3 ^ u_reset_control.core_pipe_rst_n$_DFF_P_/CLK
    -286.7   slack (VIOLATED)

Hold repair after the tree inserted 13,748 buffers and stopped at the buffer limit (RSZ-0060). The top's flow
therefore repairs setup only (``REPAIR_HOLD = 0``) and leaves hold to the sign-off report. A tree that balances
the gated and plain flops, and reaches the slices early enough for 600 ps, is the top's next clock work.

Global route of run 10
----------------------

After the tree, with setup repaired on placement parasitics, the top's worst setup slack was -508.6 ps (total
-20.8 ns) and its worst hold slack -323.7 ps. Global routing did not clear its overflow. The overflow sat at the
mouth of the middle channel, between columns 1 and 2 (x 350 to 370 um) and from the input bands up into the
channel (y 60 to 110 um), where the flush buses of all eight slices turn towards the arbiters.

.. list-table::
   :header-rows: 1

   * - congestion iteration
     - overflowed edges
     - total overflow
   * - 5
     - 5,524
     - 16,083
   * - 10
     - 625
     - 1,167
   * - 15
     - 577
     - 916
   * - 20
     - 513
     - 1,341
   * - 25
     - 388
     - 539
   * - 10 of a second round, the clock nets' rules dropped
     - 491
     - 894
   * - 20 of the second round
     - 443
     - 863

The run was stopped in the second round's 23rd iteration. The top was not routed in detail, so it has no GDS and no full sign-off run. The next floorplan of the strip must
give the buses more room where they meet, for example by placing the arbiters and merges on both sides of the middle
channel rather than at its mouth.
