rcn_top runs
============

Every run was taken through placement (``3_place``). Slack is at the slow corner (SS, 0.63 V, 100 C) in the
``func`` mode with placement parasitics and an ideal clock; hold is at the fast corner. The slice is timed by
its abstract, written from the slice's placed database with an ideal clock, so every figure that crosses a
slice pin is an estimate. Overflow is the trial global route of ``congestion.tcl`` with five congestion
iterations. No run was routed, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - slice view
     - flow
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - cells
     - outcome
   * - 1
     - 988aa09
     - stand-in, 170.64 um
     - strip 60 um, density 0.50
     - -798
     - -1477
     - not read
     - not run
     - 58,124
     - reset fan-out and arbiter select reported to the RTL
   * - 2
     - 859b2a6
     - slice 3_place of 18:14
     - as run 1
     - -425
     - -117
     - -71,087
     - not run
     - 48,905
     - hold figure came from a scan_en multicycle across clocks, fixed in the SDC
   * - 3
     - 0bba627
     - as run 2
     - as run 1
     - -391
     - -63.3
     - -6.9
     - 605,771
     - 50,415
     - congested in the middle of the strip
   * - A
     - 0bba627
     - as run 2
     - density 0.35
     - -471
     - -64.5
     - -5.8
     - 723,180
     - 52,667
     - worse, dropped
   * - B
     - 0bba627
     - as run 2
     - strip 90 um
     - -407
     - -61.3
     - -3.6
     - 228,978
     - 49,175
     - taken
   * - F
     - 0bba627
     - as run 2
     - strip 90 um, density 0.65
     - not read
     - not read
     - not read
     - 307,335
     - not read
     - worse, dropped
   * - D
     - 0bba627
     - as run 2
     - strip 120 um
     - -427
     - -60.7
     - -9.3
     - 143,827
     - 49,081
     - kept in reserve
   * - 4
     - 0bba627
     - slice 3_place of 20:39
     - strip 90 um
     - -316
     - -0.75
     - -7.7
     - not run
     - 47,225
     - only scan ports fail
   * - 5
     - 0bba627
     - as run 4
     - as run 4, setup repair before detailed placement
     - -166
     - -0.24
     - -7.7
     - see placement.rst
     - 47,209
     - current
   * - G
     - 0bba627
     - as run 4
     - as run 5, egress pins at twice the pitch
     - -51
     - -0.13
     - -8.2
     - 220,502
     - 48,748
     - more overflow, dropped; the slack gain was on scan ports that move with every run
   * - H
     - 0bba627
     - as run 4
     - as run 5, channels held to 30% density
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - detailed placement failed (DPL-0036) on repair buffers, dropped
   * - 6
     - 6b29400
     - slice 3_place of slice run 10
     - as run 5, the slice's new floorplan
     - -98.6
     - -0.10
     - not read
     - not run
     - not read
     - an input entry's select floated out of its band, dropped (see ``clock.rst``)
   * - 7
     - 6b29400
     - as run 6
     - input buffer kept whole and fenced with its select
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - placement diverged in its routability pass (GPL-0305), dropped
   * - 8
     - 6b29400
     - as run 6
     - as run 7, routability pass off
     - -113.7
     - -0.81
     - not read
     - not run
     - not read
     - repeaters over the slices legalized up to 84 um away
   * - 9
     - 6b29400
     - slice 4_cts of slice run 11
     - as run 8
     - -64.9
     - -0.19
     - not read
     - not run
     - not read
     - taken to the clock tree as run 10
