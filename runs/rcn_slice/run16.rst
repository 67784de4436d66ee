rcn_slice run 16: the designed clock tree
=========================================

Run 16 restarts from run 15's placement (RTL 0c3da0d, the pins of run 11) with the slice tree of the clock plan
(``doc/spec.rst``, Clock; ``runs/clock_plan.rst``): every clock gate copy drives one BUFx16f leaf among its
registers, the tree builder takes the root net alone in SLVT BUFx24, and the SRAMs hang on ungated leaves. The
change-order reserve of stage M is repaired into the flow (45 ps more setup uncertainty on the hot table's
registers), setup repair keeps 20 ps, and the egress and control ports keep 20 ps of hold.

.. list-table::
   :header-rows: 1

   * - step
     - setup ps
     - hold ps
     - notes
   * - tree (flow, both corners, with the reserve)
     - -77.4 (-32.4 outside the reserve)
     - +3.0
     - 300 gate copies with leaves, two delay buffers at the ungated root, 413 hold buffers (run 15: 785)
   * - global route (flow)
     - -61.5
     - +14.0
     - own reading at SS: -44.7 ps on bank 2's write data behind hold buffers
   * - detailed route
     -
     -
     - 38 minutes at 10 threads, 0 violations (run 15: 2 h 8 min)
   * - sign-off timing of base
     - -84.2 (81 endpoints)
     - -7.8 (5, scan inputs at FF)
     - 27 clock pins over 60 ps at TT, worst 108.7 ps, the far registers of spread gate groups

The closing ECO (``make -o slice-final slice-close``, ``flow/rcn_slice/eco_boundary.tcl``) splits the clock leaves
over its slew target, moves failing paths to SLVT, clocks the merge registers still short of setup later within
the latest register's arrival, takes hold buffers off setup branches and repairs hold. Its first two runs:

- With each split leaf's copy among the far registers, the ICGx1 in front of both leaves saw a long wire (149.5 ps
  of slew at the copy's input), and those registers came up to 60 ps late: the slice's skew read 89.4 ps against
  80 (``make clock-tree`` on sign-off's extraction).
- With the copy beside its leaf, the skew met (69.5 ps, insertion 287.9 ps at SS with the derate), but 20 clock pins
  stayed over 60 ps at TT (117.6 ps) behind the long wire to the far half, and the new nets, which the ECO's timer
  sees without wire, left setup at -7.0 ps (2 ingress paths into merge registers) and hold at -9.3 ps (14 scan
  paths at FF) after extraction. LVS, equivalence, electrical, routing and crossings passed on that layout.

The third run keeps the copy among the far registers, makes the gate that feeds both leaves an ICGx4, splits
leaves over 50 ps at SS, and keeps 15 ps of setup and 12 ps of hold for the unextracted nets. Its timer read setup
+2.6 ps and hold +11.6 ps after 11 leaves were split. A second run was stopped by the kernel for memory beside the
top's detailed route and was started again.

The third run's layout (variant ``close``) read setup -4.7 ps on 3 paths from ``egress_ready`` into the head
queue's clock-gate copies, behind hold buffers for the port's 20 ps on the shared input branch, and clock slew of
73.1 ps at TT on 2 far registers; hold passed at every corner, and so did LVS, DRC, equivalence, electrical,
routing, crossings, gate-level simulation, the bench and the mutants. A second round on ``close`` (variant
``close2``, ``make -o slice-final -o slice-close slice-close2``), timed on sign-off's extraction of ``close``, split
11 more leaves over 45 ps at SS and repaired the rest (its timer: setup +1.1 ps, hold +10.1 ps). Its first three
starts stopped on a net without a driver, a spare flop's clock pin without a net, and a copy's name that the first
round had already used.

.. list-table::
   :header-rows: 1

   * - layout
     - setup ps
     - hold ps
     - clock slew at TT
     - insertion and skew (own script, SS)
   * - base
     - -84.2 (81 endpoints)
     - -7.8
     - 27 pins over, 108.7 ps
     - not read
   * - close, first run (copies among the far registers, ICGx1)
     - not read
     - not read
     - not read
     - 307.9 and 89.4 ps
   * - close, second run (copies beside the leaf)
     - -7.0
     - -9.3
     - 20 pins over, 117.6 ps
     - 287.9 and 69.5 ps
   * - close (far copies, ICGx4, 15 and 12 ps margins)
     - -4.7 (3)
     - met
     - 2 pins over, 73.1 ps
     - 280.8 and 62.6 ps
   * - close2
     - -8.9 (2, ingress into merge registers)
     - met
     - met
     - 282.9 and 64.6 ps

The two remaining paths are the ingress split of review finding C6: the merge registers could be clocked later
only up to the slice's latest register, and the top's route takes more of the 1,081 ps than the split gives it.
