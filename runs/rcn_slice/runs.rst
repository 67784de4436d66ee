rcn_slice runs
==============

Slack is that of placement (``3_place``), at the slow corner (SS, 0.63 V, 100 C) in the ``func`` mode with
placement parasitics and an ideal clock; hold is at the fast corner. Overflow is the trial global route of
``report_stage.tcl`` up to run 8 and the flow's global route from run 9, with the number of congestion
iterations in brackets. Runs 9 to 11 went further, as ``routing.rst`` records. Figures that rest on the
typical-only macro views are estimates.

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
   * - 9
     - 6b29400
     - as run 8, macro clocks at the register tree's median, clock gates split by location, taken to detailed
       routing
     - -2.6
     - not read
     - not read
     - 0 (27) at global route
     - not read
     - cut off in detailed routing; -399 ps on the global routes (see ``routing.rst``)
   * - 10
     - 6b29400
     - as run 9, one clock buffer for each SRAM
     - -3.3
     - -0.003
     - not read
     - 0 (27) at global route
     - 45,011 after the tree
     - repeated run 9's global route exactly, stopped there
   * - 11
     - 6b29400
     - tag macros in the north band, signal wire estimate x 1.25, timing repair on the global routes
     - -10.3
     - -0.079
     - +9.8 after global route
     - 0 (5) at global route
     - 47,727 after global route
     - taken to detailed routing (see ``routing.rst``)
   * - 12
     - 5941962
     - as run 11, port match as its own kept module, fence fix
     - +26.3
     - 0
     - not read
     - 0 at global route
     - not read
     - skid entry's clock gates at -89.6 ps on the global routes; stopped in detailed routing (see ``routing.rst``)
   * - 13
     - 0c3da0d
     - as run 12
     - +20.3
     - 0
     - +2.2
     - 0 at global route
     - 48,527 routed
     - sign-off +7.6 ps setup after the threshold-voltage ECO, but 629 of 635 pins moved
   * - 14
     - 0c3da0d
     - as run 13, pins of run 11
     - +27.4
     - 0
     - +7.6
     - 0 at global route
     - 46,824 routed
     - the slice's layout (variant vt): sign-off -7.3 ps setup and -0.4 ps hold (see ``routing.rst``)
   * - 15
     - 0c3da0d
     - as run 14, ingress budgets 640 and -50 ps
     - +23.3
     - not read
     - -39.9 (repaired after the tree)
     - 0 at global route
     - 48,231 routed (vtb); 48,242 (vtr)
     - vtb: sign-off -3.6 ps setup on 3 endpoints, hold met; the slice's layout is vtr, the reserve ECO on vtb:
       SIGNOFF PASS, setup +4.7 ps, hold +5.6 ps, stage M +57.1 ps (see ``eco.rst``)
