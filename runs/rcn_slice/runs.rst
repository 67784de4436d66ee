rcn_slice runs
==============

Every run was taken through placement (``3_place``). Slack is at the slow corner (SS, 0.63 V, 100 C) in the
``func`` mode with placement parasitics and an ideal clock; hold is at the fast corner. Overflow is the trial
global route of ``report_stage.tcl``, with the number of congestion iterations in brackets. No run was routed,
so there is no DRC count yet. Figures that rest on the typical-only macro views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - flow
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - cells
     - outcome
   * - 1
     - working tree of 17:24
     - hierarchical synthesis, LVT and RVT, no setup repair after placement
     - -975
     - -4519
     - 9.4
     - not run
     - 43,862
     - RTL paths of 25 to 30 levels reported to the RTL
   * - 2
     - as run 1
     - as run 1, setup repair after placement
     - -466
     - -1898
     - 4.7
     - not run
     - 43,357
     - repair kept
   * - 3
     - as run 1
     - as run 2, flat synthesis
     - -172
     - -464
     - 2.2
     - not run
     - 41,772
     - flat synthesis kept
   * - 4
     - 7052503
     - as run 3
     - -258
     - -778
     - 2.5
     - 108,833 (50)
     - 43,298
     - congested, M3 at 80%
   * - 5
     - 7052503
     - as run 4, LVT, RVT and SLVT (21.9% SLVT)
     - -66
     - -26
     - 1.6
     - 8,232 (5)
     - 41,774
     - SLVT kept
   * - 6
     - 7052503
     - as run 4, PLACE_DENSITY 0.45
     - stopped
     -
     -
     - not run
     -
     - placer overflow 2,173 against 2,554, repair at -390 ps when stopped
   * - 7
     - 7052503
     - as run 4, 35% utilization
     - stopped
     -
     -
     - not run
     -
     - repair at -372 ps when stopped
   * - 8
     - 2751c1f
     - as run 5 (10.5% SLVT)
     - -23.7
     - -0.38
     - 1.2
     - 7,010 (5)
     - 38,601
     - current
