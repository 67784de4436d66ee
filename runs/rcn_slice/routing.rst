rcn_slice clock tree and routing
================================

Runs 9 to 11 took the slice from placement through the clock tree and global routing, and run 11 to GDS and a
full sign-off run. Slack is
at the slow corner in mode ``func``, hold at the fast corner, with 5% OCV (10% on the macros), 30 ps of setup
and 8 ps of hold uncertainty. Figures rest on the macros' typical-only views and are estimates.

Run 9 reached detailed routing on RTL 6b29400 and was cut off there when its machine stopped, so nothing of it
survives but its figures. Run 10 repeated it on flow commit d85bee5 and gave the same global-route figures to the
picosecond.

Global route of runs 9 and 10
-----------------------------

The global router needed 27 rip-up iterations to clear its overflow, and the routes came out 605 mm long against
382 mm of placed half-perimeter wire. Its first overflow sat in the band of the bank pins (y 80 to 120 um), where
the three tag macros, placed in a row just north of the centre, blocked M1 to M4 between the banks. The detours
that cleared it doubled the capacitance of many long nets:

.. code-block:: text

   net _21223_ (AND2x6, 8 loads)    wire 48.9 fF placed    76.2 fF on the global routes
   net net10792 (BUFx3, 128 um)     wire 22.3 fF placed    46.3 fF on the global routes
   place9472/A                      slew 1109 ps against a limit of 320

On the global routes the worst slack was -399.1 ps with a total of -125.6 ns, against -28.1 ps after the clock
tree on placement parasitics. The flow's own repair at this step starts with ``repair_design``, which legalized the
whole block several times within its first thousand nets (of 46,546), so it was stopped after five minutes. A trial
of ``repair_timing`` alone on the same routes took the worst slack to -46.8 ps in 326 s.

Fixes in run 11
---------------

* The tag macros stand in the north band above the banks, 10 um below the core's north edge
  (``flow/rcn_slice/macro_place.tcl``).
* The signal wire estimate is scaled by 1.25 (``SIGNAL_WIRE_SCALE``), from the ratio of routed to placed wire
  on the worst nets.
* A hook after global routing (``flow/common/post_grt.tcl``) repairs setup and hold on the global routes, with
  an incremental route of the nets that it touches.

.. list-table::
   :header-rows: 1

   * - step
     - run 10
     - run 11
   * - placement, WNS / TNS
     - -3.3 ps / -0.003 ns
     - -10.3 ps / -0.079 ns
   * - after the tree, WNS / TNS / hold
     - -28.1 ps / -1.34 ns / not read
     - -72.5 ps / -5.67 ns / +13.8 ps
   * - global route, rip-up iterations / wire
     - 27 / 605 mm
     - 5 / 527 mm
   * - global route, WNS / TNS / hold, before repair
     - -399.1 ps / -125.6 ns / -46.6 ps
     - -58.1 ps / -2.25 ns / -22.2 ps
   * - after the hook's repair
     - not run
     - -51.3 ps / -2.01 ns / +9.8 ps, 1,295 hold buffers
   * - overflow
     - 0
     - 0

The worst paths after the hook end in stage M (``u_hot_table.g_select[*].merge_q``), the same paths that set
the placed slack.

Detailed routing and sign-off of run 11
---------------------------------------

Detailed routing took 1 h 52 min on 8 threads (peak 19.9 GB). The first pass left 21,255 violations, mostly
end-of-line keep-outs on M2 and spacing on M3. They fell to 4,187, 3,428, 239 and 19 in the next four passes, and to
0 at the end. The final database has 47,727 cells, of
which 9.18% are SLVT (limit 28%), at 51.9% utilization. After the spare cells' supply pins were joined by the ECO
step (680 pins, no layout change), the full ``signoff run`` gave:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.072883 ns, u_allocator.l_addr[0]$_DFFE_PP_/QN to
                      g_bank[1].u_bank.u_ram/wd_in[88]; 182 of 13364 endpoints miss, by 3.901 ns in all
   FAIL  clocks       slew/func/TT and slew/shift/TT: 92.117 ps (at most 60), 12 of 5826 pins over
   FAIL  gatesim      0 of 22 items passed
   PASS  drc, lvs, equiv, grid, ir, routing, placement, electrical, crossings, coverage, bench, power

Hold passes at every corner (worst +4.0 ps at the fast corner), and the slow-corner clock insertion is 295 ps with
70 ps of skew among the registers. The project's own clock script, which counts the macros' clock pins too, reads
394.8 ps of insertion and 99.3 ps of skew at the slow corner (84.2 ps at the fast corner) against the slice's 80 ps,
from a write-back data register to tag macro 2. The worst setup path runs from stage L's address register into bank
1's write data through three hold buffers, and the bank is clocked 24 ps ahead of the register, since its leaf
buffer hangs one level above the register leaves. The scan shift through the four chains of the final netlist passes
(``make scan-shift-slice``).

The gate-level runs fail from every start state in the fence, sweep, merge, evict, backpressure and resets runs
(a fence acknowledged before one of its sectors reached L2), and from two start states in the others (egress valid
still high at the fourth edge of the power-on reset). The RTL passes every run and equivalence passes, so the cause
lies in the start state or in the simulation of the netlist, and it has not been traced.

Runs 12 to 14: the ingress match and the fence fix
--------------------------------------------------

Slice sign-off of run 11 put all 40 failing setup endpoints on the ingress address compare into the hot table
(-49.3 ps), and the testbench's fence-interlock run failed. Commit 5941962 changed the RTL for both (the port's
match as one AND-OR after its compares, in the kept module ``rcn_port_match``, and the fence sweep's wait at an
interlocked set counted toward the sweeper's claim). The outline came out the same, 165.888 x 166.320 um.

Run 12 (RTL 5941962) placed at +26.3 ps, against -10.3 ps for run 11. Its global routes, timed with the flow's
estimate, put the skid entry's sixteen split clock gates worst:

.. code-block:: text

   u_ingress.u_skid_gate.u_icg_split7/ENA   required 1211.5   arrival 1301.1   slack -89.6
   ingress_mask[6] -> OR4x2 -> OR5x1 -> INVx1 -> ... -> ICGx1 ENA (library setup 61.0 ps)

The enable waited for the decode of the port's mask and opcode ahead of stage M's take. The run was stopped in
detailed routing, and commit 0c3da0d loads the skid entry on every accepted request while stage M holds its own.

Run 13 (RTL 0c3da0d) reached GDS: detailed routing took 79 minutes on 12 threads (peak 21.1 GB), with
22,167, 4,390, 3,489, 242, 13, 7, 7 and 0 violations. The threshold-voltage ECO then moved 1,130 cells on 351
paths to SLVT (12.6% of 48,527 cells), and sign-off passed setup (+7.6 ps), hold (+4.7 ps), clock slew (58.8 ps
against 60) and every other check, failing only on the two pending rows that no longer had a miss under them. Its
pin placer had put 629 of the 635 pins elsewhere, so its abstract no longer fitted the routed top.

Run 14 is run 13 with the pins of run 11 (``flow/rcn_slice/pin_positions.tcl``, written by
``scripts/slice_pin_positions.tcl``), placed again from the pin step on. Its abstract equals run 11's line for
line, so the routed top takes it without change (``make top-regds`` merged the top's GDS again).

.. list-table::
   :header-rows: 1

   * - step
     - run 13 (pins free)
     - run 14 (pins of run 11)
   * - placement, WNS / hold
     - +20.3 / +2.2 ps
     - +27.4 / +7.6 ps
   * - global route after the hook's repair, WNS / TNS
     - -27.5 ps / -0.84 ns
     - -2.6 ps / -0.007 ns
   * - detailed route
     - 79 min, 8 passes to 0
     - 83 min, 10 passes to 0 (peak 21.3 GB)
   * - final report (flow's extraction), WNS / TNS
     - -61.1 ps / -4.60 ns
     - -60.1 ps / -4.21 ns
   * - threshold-voltage ECO
     - 1,130 cells to SLVT, 12.6%
     - 822 cells to SLVT, 12.4%
   * - sign-off setup / hold
     - +7.6 ps / +4.7 ps
     - -7.3 ps (5 endpoints) / -0.4 ps (1 endpoint)

The worst paths after routing run from the sweeper's and stage L's registers into the banks' write data, through
up to five hold buffers that the banks' 50 ps hold time calls for; the threshold-voltage ECO closes them. What it
cannot close in run 14 are five paths from ``ingress_addr`` into the merge selects (-7.3 ps) and one hold check at
the fast corner from ``ingress_data[74]`` into the skid entry (-0.4 ps), since the ECO adds no buffer. The setup
paths are SLVT throughout except a hold buffer that repair put on the port's net ahead of its fanout, where it also
delays the compare:

.. code-block:: text

   ingress_addr[15]                       24.9
   input24/Y         BUFx2_ASAP7_75t_SL   42.1
   hold20589/Y       BUFx2_ASAP7_75t_R    48.0   hold buffer for the head and skid registers' short path
   place11798/Y      BUFx6f_ASAP7_75t_SL  23.5
   u_port_match XNOR2, AND4, AND5, AND5, AO221    183.5
   ... merge_q[3]/D                              slack -7.3 ps

Both are listed in ``signoff/pending``. The hold buffer belongs on the branch to the head and skid registers alone.

Run 15: the ingress budgets of the boundary
-------------------------------------------

Run 15 is run 14 (RTL 0c3da0d, pins of run 11) with the ingress budgets of ``doc/spec.rst``: a maximum input delay
of 640 ps instead of 600, for the top's route across the north row, and a minimum of -50 ps instead of 0, for
the top's shorter root (see the top's ``eco.rst``). Every result was built again from the committed files with
``scripts/rebuild.sh``: the slice on 12 threads, beside the top's own flow on 8.

.. list-table::
   :header-rows: 1

   * - step
     - run 14
     - run 15
   * - placement, WNS / hold (ideal clock)
     - +27.4 / +7.6 ps
     - +23.3 / -39.9 ps (the ingress hold budget, repaired after the tree)
   * - after the tree and the hook's repair, WNS / hold
     - not recorded
     - -42.0 / -15.6 ps, 785 hold buffers
   * - global route after the hook's repair, WNS / TNS / hold
     - -2.6 ps / -0.007 ns / not recorded
     - -19.2 ps / -0.47 ns / +9.5 ps
   * - detailed route
     - 83 min, 10 passes to 0 (peak 21.3 GB)
     - 109 min on 12 threads beside the top's global route, 8 passes to 0: 22,381, 4,805, 3,977, 294, 50, 6, 6,
       0 (peak 21.7 GB)
   * - final report (flow's extraction), WNS / TNS
     - -60.1 ps / -4.21 ns
     - -75.6 ps / -7.64 ns (the sweeper into bank 2's write data)
   * - threshold-voltage ECO (variant ``vt``)
     - 822 cells to SLVT, 12.4%
     - 927 cells to SLVT on 433 and 40 paths, 6,152 of 48,215 (12.8%); the flow's final report -27.2 ps,
       TNS -0.39 ns

Run 15 was built a second time from the same commits on a new machine (``scripts/rebuild.sh``, the slice on 12
threads beside the top's flow): every figure above came out the same, from the tree step's repair (-42.0 and
-15.6 ps, 785 hold buffers) through the detailed route's passes (22,381 to 0 in eight) to the final report
(-75.6 ps, TNS -7.64 ns) and the threshold-voltage ECO (927 cells, 12.8%).
