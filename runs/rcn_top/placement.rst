rcn_top through placement
=========================

The top was taken through synthesis, floorplan and placement on RTL commit 0bba627, with the slice timed by
its abstract from the slice's placed database of 20:39 (run 5 of the run table). Every functional path meets
at the slow corner: the worst is +8.9 ps in the merge stage, and the arbiters keep +45.1 ps against the +60 ps
that the change orders need. The worst slack of -166 ps and the TNS of -0.24 ns come from three scan ports.
The clock is still ideal, and the slice's arcs come from its ideal-clock view, so the figures across slice
pins are estimates. The picture in ``place.png`` is now that of run 9 (see ``clock.rst``).

Outline
-------

``flow/rcn_top/outline.tcl`` takes the slice's size from its LEF and places the eight slices in two rows of
four, 10 um from the die edge, with channels of at most 12 um (the columns are kept on a 0.432 um grid of sites
and M5 tracks, so channels round down). A 90 um logic strip runs along the south edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice
     - 166.32 x 166.32 um
   * - die
     - 720.684 x 444.960 um, core inset 2.16 um
   * - slice columns
     - x = 10.368, 188.352, 366.336, 544.320 um
   * - slice rows
     - y = 90.18 (slices 4 to 7) and 268.38 um (slices 0 to 3)
   * - channels
     - 11.664 um between columns, 11.880 um between rows
   * - cells after synthesis
     - 30,801 and 8 slices, 4,751 um2 of standard cells, 8,144 flops, 49 clock gates
   * - cells after placement
     - 47,209 without taps, 7,571 um2 (about 16,000 buffers on long wires and fan-out)

Timing
------

From ``place_summary.txt``, by the unit whose registers capture the path::

    setup slow: worst slack -165.6 ps
    hold fast: worst slack -7.7 ps
      input       4944 registers, worst setup slack 130.5 ps
      arbiter      950 registers, worst setup slack 45.1 ps
      merge        650 registers, worst setup slack 8.9 ps
      output       640 registers, worst setup slack 135.1 ps
      fence         24 registers, worst setup slack 429.4 ps
      registers    911 registers, worst setup slack 64.6 ps

The three failing endpoints are scan ports, which the sign-off limits time in ``func`` at 45% of the period:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack ps
     - cause
   * - ``scan_out[34]``
     - -165.6
     - the chain ends on a slice reset register 600 um from the west edge
   * - ``u_slice_3/scan_in[2]``
     - -58.5
     - ``scan_in[14]`` crosses 620 um from the west edge to the far column
   * - ``u_slice_7/scan_in[2]``
     - -18.8
     - same, for ``scan_in[30]``

The arbiter's worst path (``place_worst_paths.txt``) is the round-robin next offer: 15 levels from the offer
register to its copies.

Congestion
----------

The trial global route overflows in the middle of the strip and over the bottom of slices 5 and 6 on M6, where
the eight input buffers, both arbiters and both merge stages meet, and at the egress pins::

    M2             2840083        876654           30.87%            10 /  1 / 40520
    M4             2729403        754780           27.65%            10 /  1 / 40657
    M6             3597673        522177           14.51%            24 /  1 / 54404
    Total         20950291       4242415           20.25%            50 / 23 / 141677

``place_congestion.txt`` gives the overflow by area. Placement puts all input buffers in the middle, not below
their columns: the select paths pull them there, and the slice-to-buffer wires have room.

Runs that decided the floorplan
-------------------------------

Run 1 (stand-in slice views) missed by 800 ps on the core reset, one flop driving every reset, and on the
arbiter's grant, which fanned out to 4,800 mask gates across the strip. Both went to the RTL, which now has a
reset register per load group and selects the winner from a registered offer (7a28e97), so the arbiter went
from -752 ps to +60 ps. The same run showed that scan_en, which fans out to every scan flop, hid the real paths
when timed at the core period; the flow now gives it nine periods, and sign-off holds it by case analysis.

On 0bba627 the 60 um strip overflowed by 605,771 (run 3). A lower placement density made it worse (run A), a
denser one too (run F), and a taller strip helped (slices of 167.2 x 168.5 um then):

.. list-table::
   :header-rows: 1

   * - strip
     - die height
     - overflow
     - arbiter slack
     - merge slack
   * - 60 um
     - 419.3 um
     - 605,771
     - +60.4 ps
     - -71.2 ps
   * - 90 um
     - 449.3 um
     - 228,978
     - +115.1 ps
     - -12.5 ps
   * - 120 um
     - 479.3 um
     - 143,827
     - +86.6 ps
     - +5.2 ps

The strip is 90 um now. With the slice's newer views and setup repair before detailed placement (runs 4 and
5) the overflow fell to 141,677. The rest needs the select to narrow before it reaches the middle.
Spreading the egress pins to twice the pitch (run G) raised the overflow to 220,502. Holding the channels to 30%
density with partial blockages (run H), to keep them for repeaters and the clock, made detailed placement fail
(DPL-0036) on the repair buffers; the input buffers still reach into the channel between slices 5 and 6.

Run times
---------

On 8 threads: synthesis 1 min, floorplan 1.5 min, placement 10.5 min (global placement 4.8, repair 3.0,
detailed placement 2.7), report 5 min, trial global route 8 min. The slice's views take 40 s.

Not checked
-----------

No clock tree, routing, extraction or DRC yet. The slice's views come from its placed database with an ideal
clock. The trial route used five congestion iterations. Hold is left to the clock tree stage.
