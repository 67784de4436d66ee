rcn_slice timing ECO
====================

The routed slice of run 11 (variant ``base``) failed sign-off on setup at the slow corner and on clock slew at
the typical corner. The timing ECO stage changes that database in place, routes the changed nets again and
writes the variant ``eco`` beside it (``results/asap7/rcn_slice/eco``). It is run by ``make slice-eco`` (from
``flow/flow.mk``), which runs ``flow/rcn_slice/eco_timing.tcl`` through the ORFS makefile, then the flow's
final report, GDS merge and supply join on the result. Sign-off judges it with
``signoff run signoff/rcn_slice.toml -D variant=eco``. Slack is in mode ``func``, setup at SS and hold at FF,
with 5% OCV (10% on the macros) and 30 ps of setup and 8 ps of hold uncertainty.

Cause
-----

Setup failed on these endpoints in sign-off's run of ``base``:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst ps
     - from
   * - ``g_bank[*].u_bank.u_ram/wd_in``
     - 115
     - -72.9
     - ``u_allocator.l_addr[0]``
   * - ``u_tag_store.g_macro[*].u_ram.u_ram/wdata_in``
     - 22
     - -51.7
     - ``u_allocator.l_addr[0]``
   * - ``u_hot_table.g_select[*].merge_q[*]``
     - 31
     - -49.0
     - ``ingress_addr[6]``
   * - ``u_ingress.u_skid_gate.u_icg*/ENA``
     - 12
     - -29.6
     - ``ingress_mask[6]``
   * - ``u_hot_table.held_equal``, ``live_equal``
     - 2
     - -1.0
     - ``ingress_addr``

The allocator's address compare fans out through a tree of placement buffers to the write data of all four
banks and the tag macros. Near each bank the path passes three hold buffers (``BUFx2``), one of which drove
17 fF at a slew of 139 ps, and the bank is clocked 24 ps ahead of the register that launches the path. Hold at
``wd_in[88]`` had 84 ps to spare at FF. The hot table and clock gate paths start at input ports with their
600 ps budget and pass four levels of ``OR4``/``OR5`` in the address compare.

The 12 clock pins over the slew limit sit on three leaf nets of gated clocks (``u_allocator.g_fill[0]`` and
``g_fill[3]``, ``u_flush_queue.g_slot[2]``). Each leaf buffer (``BUFx24``) drives seven to nine registers, and
one or a few of them lie far from the rest: the worst, ``u_allocator.g_fill[3].data_q[253]``, is 38 um north
of its leaf buffer, and the other eight are 14 to 20 um south of it.

Fix
---

The stage reads ``base/6_final.odb`` with both corners' libraries and sign-off's extracted parasitics
(``SS.spef`` for the slow corner, ``FF.spef`` for the fast one). Without them, the flow's own extraction
``base/6_final.spef`` serves both corners. The SDC is read after the parasitics, because its port budgets
count from the register whose clock arrival is nearest the mean, and the timer then matched sign-off's
figures before any change (-72.9 ps, 182 endpoints, hold +4.0 ps). The steps are:

#. Every clock leaf with a pin over 50 ps is split: its loads are parted in two groups by location, and the
   group farther from the leaf buffer moves to a copy of that buffer on the same parent net.
#. ``repair_timing -setup`` with sizing and threshold-voltage swaps only, to a margin of 10 ps.
#. Hold buffers on the paths still under that margin are removed where the fast corner's hold slack after
   them exceeds 5 ps plus twice their delay. None were left on such paths after sizing, so none went.
#. Buffered nets on those paths whose wire delay to a load exceeds 8 ps are split like the clock leaves.
   The resizer's own buffering needs its estimated parasitics, and it refuses them mixed with a SPEF
   (EST-0104), so it cannot serve here.
#. Sizing again, then ``repair_timing -hold`` to a margin of 5 ps.
#. ``detailed_placement`` with every unchanged cell LOCKED, so that only new and resized cells move.
#. The wires of every net whose pins changed or whose cells moved are destroyed, and so is the scan enable
   net that DRT-1231 named (see below), then ``global_route -end_incremental``, ``detailed_route`` with a
   violation report after every pass, fill cells and ``global_connect``.

The stage writes ``6_0_eco_grt.odb`` ahead of detailed routing and ``6_1_fill.odb`` with base's SDC after it, and the flow's ``do-6_report do-gds`` and
``flow/common/eco_supply.tcl`` make ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` from it.

Results
-------

The stage ran as ``make -o slice-final slice-eco RCN_CORES=4`` (``-o`` keeps make from running
``slice-final`` again, whose supply join rewrites ``base/6_final.odb``). The figures after the ECO are the
stage's own, on sign-off's parasitics before routing: the nets that the ECO adds have no wire load there,
and the split nets keep their old extracted wire. Sign-off has not judged the variant ``eco``, because its
detailed route did not end (see below).

.. list-table::
   :header-rows: 1

   * - item
     - base, sign-off
     - base, ECO session
     - ECO, before routing
   * - setup WNS at SS
     - -72.9 ps
     - -72.9 ps
     - -37.5 ps
   * - failing setup endpoints
     - 182 of 13,364
     - 182
     - 23
   * - setup TNS
     - -3.90 ns
     - -3.94 ns
     - -0.34 ns
   * - hold at FF
     - +4.0 ps
     - +4.0 ps
     - +5.1 ps
   * - clock pins over 60 ps at TT
     - 12 of 5,826 (92.1 ps)
     - not read
     - not read
   * - clock leaves split
     - none
     - none
     - 6, with 18 of 56 loads moved
   * - buffered nets split
     - none
     - none
     - 11
   * - sizing moves
     - none
     - none
     - 182 (168 up, 14 to a faster Vt)
   * - hold buffers added, removed
     - none
     - none
     - 11, 0
   * - nets routed again
     - none
     - none
     - 338 changed and 1 named (fifth run)

The 23 endpoints left are the hot table's merge registers from ``ingress_addr`` (worst -37.5 ps) and the
skid buffer's clock gate enables from ``ingress_mask``. Sizing closed the bank and tag macro paths without
removing a hold buffer.

Detailed routing
----------------

Every run below is identical up to the nets whose wires are destroyed, and reaches the same figures before
routing. The router's passes are numbered from one here (its log counts from zero).

.. list-table::
   :header-rows: 1

   * - run
     - script
     - nets routed again
     - violations at 30% of pass 1
     - after pass 1
     - end
   * - 1 and 2
     - uncommitted
     - 338
     - not kept
     - not kept
     - DRT-1231, 27 and 30 minutes in
   * - 3
     - ``0def6f0``
     - 2,098 (338 and 1,760 beside them, clock nets included)
     - 4,173
     - 12,206
     - stopped in pass 2
   * - 4
     - ``974ae9d``
     - 1,971 (338 and 1,633 beside them)
     - 3,916
     - not reached
     - stopped in pass 1
   * - 5
     - ``202e5f6``
     - 339 (338 and ``net11926``)
     - 1,252
     - 3,664
     - killed for memory 17 minutes into pass 2, at 3,202 violations

The fourth run's first pass reported 3,916 violations at 30% against the third run's 4,173, so leaving out
the clock nets changed little, and it was stopped there, 11 minutes into the pass. The fifth run routes only the
nets whose pins changed or moved, and ``net11926``, which drives the scan enable pin that stopped the first
two runs (``u_hot_table.g_entry[2].addr_q[30]/SE``). DRT-1231 did not occur in its first pass, which took 42 minutes
with 4 threads and left 3,664 violations against the third run's 12,206:

.. list-table::
   :header-rows: 1

   * - violation after pass 1
     - run 3
     - run 5
   * - short, all layers
     - 4,336
     - 968
   * - end-of-line keep-out, all layers
     - 3,091
     - 549
   * - metal spacing on M1
     - 499
     - 510
   * - metal spacing on M2
     - 1,334
     - 1,097
   * - metal spacing on M3 to M5
     - 720
     - 217
   * - cut spacing on V3 and V4
     - 339
     - 100
   * - end-of-line spacing, all layers
     - 606
     - 110
   * - marked for recheck, all layers
     - 1,281
     - 113
   * - all
     - 12,206
     - 3,664

Shorts and keep-out violations fell with the number of nets, but the spacing violations on M1 and M2 did
not. No wire is routed on M1 (0 um in both runs), so those lie between pins and the vias that reach them,
most likely where resized and new cells now stand beside unchanged wiring.

The router's pass costs about the same whatever the ECO. On ``base/6_final.odb`` with the wires of only 3
nets destroyed, the first pass reached 10% in 3 minutes 40 seconds with 3 threads, against 2 minutes 31
seconds for the fifth run with 4, and in 3 minutes 53 seconds when the guides of every routed net had also
been removed. Both tests were stopped at 10%. Base itself needed 8 passes and 1 hour 49 minutes with 8 threads, the first
three taking 20 to 32 minutes each, so an ECO route with 4 threads that leaves thousands of violations
after its first pass needs well over two hours.

Report lines
------------

From ``logs/asap7/rcn_slice/eco/6_0_eco.log`` of the third run:

.. code-block:: text

   as routed
   worst slack max -72.9
   worst slack min 4.0
   tns max -3942.5
   setup endpoints failing: 182 hold endpoints failing: 0
   [INFO FLW-0960] clknet_1_1__leaf_u_allocator.g_fill\[3\].u_gate.gated_clk_split13: 1 of 9 loads moved to clkbuf_eco_2 at (95.8, 158.1) um
   [INFO RSZ-0051] Resized 172 instances: 158 up, 0 up match, 0 down, 14 VT
   [INFO FLW-0962] hold buffers on failing setup paths: 0, removed 0
   [INFO FLW-0960] net18: 2 of 3 loads moved to split_eco_5 at (84.9, 111.4) um
   [INFO RSZ-0032] Inserted 11 hold buffers.
   hold repaired
   worst slack max -37.5
   worst slack min 5.1
   tns max -335.3
   setup endpoints failing: 23 hold endpoints failing: 0
   [INFO FLW-0963] cells changed or added: 148, nets to route again: 338
   [INFO FLW-0964] nets of 856 cells beside the changed ones routed again: 1760
   [INFO DRT-0199]   Number of violations = 12206.

The fourth and fifth runs print the same lines up to ``FLW-0963``. The fifth goes on:

.. code-block:: text

   [INFO FLW-0964] net11926 of u_hot_table.g_entry\[2\].addr_q\[30\]$_DFF_P_/SE routed again
       Completing 30% with 1252 violations.
       Completing 60% with 2158 violations.
       Completing 100% with 3551 violations.
       elapsed time = 00:41:50, memory = 18136.06 (MB).
   [INFO DRT-0199]   Number of violations = 3664.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      510   1097      0     99      0     77      0     41
   Short                0    310     23    386      4    193      9     43

Failures and open items
-----------------------

* Sign-off has not judged the ECO, and no run reached ``6_final``. The kernel killed the fifth run's router
  (19.6 GB) for lack of memory 17 minutes into its second pass, soon after the top's detailed route (20 GB,
  8 threads) had started beside it. The second pass had then reported 3,202 violations at 30%. No violation
  report was written, and the session had no time left for another run. The ECO route must not share the
  machine's 47 GB with the top's. The runs of ``slack``, ``clocks``, ``drc``, ``lvs`` and ``routing`` on
  ``-D variant=eco``, and ``make clock-tree`` on the ECO database, are still to be done. The clock slew fix
  is therefore unproven: the stage reads slew on the old extracted wires, which still run to the registers
  that moved.
* About 1,600 spacing violations on M1 and M2 remained after the first pass with 339 nets as with 2,098.
  Where they lie, and whether they come from the legalized cells, has not been read. A run with
  ``DETAILED_ROUTE_END_ITERATION=1`` ends after pass 1 and writes its report.
* The third run's neighbour rule destroyed the wires of 145 of the 1,345 clock nets, trunks among them
  (``clknet_0_clk_regs``, ``clknet_2_2_0_clk_regs``). The fifth run keeps the wires of every clock net
  whose pins did not change or move.
* The first two runs stopped in detailed routing, 27 and 30 minutes in, with DRT-1231 on
  ``u_hot_table.g_entry[2].addr_q[30]/SE``. That pin's net (``net11926``) was untouched, but ``place10185``
  beside it had been resized from ``BUFx6f`` to ``BUFx16f`` and moved up a row. ``pin_access`` after the ECO
  found no pin without an access point. The stage now routes that net again by name. A DRT-1231 on another
  pin would need the same.
* The first of those runs repaired hold to the flow's 15 ps margin and added 261 hold buffers, most for
  endpoints between +4 and +15 ps that sign-off passes. The stage uses 5 ps.
* One run crashed with signal 11 in the long-net step and passed unchanged when run again.
* The hot table's merge registers (up to -37.5 ps) and the skid clock gate enables are not closed. Their
  paths start at input ports, so useful skew is bounded by sign-off's port skew limit (55.6 ps from the mean
  arrival, where these registers already sit 25 to 50 ps late). Their logic is four levels of ``OR4`` and
  ``OR5`` in the address compare, which sizing cannot shorten.
* An estimate on the global routes read -53.8 ps where the SPEF read -72.9 ps, and +72.8 ps with a hold of
  -32 ps when it was made after the SPEF had been read, so the resizer's buffering was not used. The same
  estimate on the database ahead of detailed routing gave clock edges up to 83 ps earlier than on ``base``
  for unchanged paths, so it cannot stand in for sign-off on the ECO either.
* The project's clock check still reads 99.3 ps of skew on ``base``, from ``u_allocator.g_wb[3].data_q[249]``
  (295.5 ps) to the tag macros (388 to 395 ps). Their leaf buffers hang on ``clknet_2_2_0_clk_regs``, which
  runs 80 um from its driver. The ECO does not change them, since an earlier tag macro clock costs the tag
  write paths the same amount.
* Antennas, equivalence and gate-level simulation of the ECO netlist were not run.

Threshold-voltage ECO (variant vt)
----------------------------------

The platform's RVT, LVT and SLVT cells have the same layout apart from their implant layers, so a cell that
changes flavour keeps every wire. ``flow/rcn_slice/eco_vt.tcl`` (``make -o slice-final slice-vt``) reads
``base/6_final.odb`` with sign-off's extraction of it (``SS.spef`` and ``FF.spef`` from
``signoff run -D variant=base --only parasitics``), takes the worst path of every endpoint within 5 ps of failing
setup at the slow corner, and swaps each data-path cell on it to SLVT, hold buffers excepted. A swap that leaves a
hold path through the cell's fanout under 5 ps at the fast corner is taken back. The variant then gets the flow's
final report and GDS, with no routing.

.. list-table::
   :header-rows: 1

   * - figure (stage's own timing on sign-off's parasitics)
     - base
     - after the ECO
   * - worst setup slack
     - -72.9 ps
     - -49.9 ps
   * - setup TNS
     - -3,942.5 ps
     - -1,191.1 ps
   * - worst hold slack
     - +4.0 ps
     - +4.0 ps
   * - SLVT cells
     - 4,379 of 47,692
     - 4,972 (10.4%)

The first round swapped 588 cells on 216 paths, and two more rounds only 5; none was taken back for hold. Sign-off
of the variant (``runs/rcn_slice/signoff.txt``) reads setup -49.3 ps on 40 endpoints (-1.17 ns), all from ingress
ports through the hot table's address compare, whose cells were SLVT already, and hold +3.8 ps. The clock slew at
the typical corner (92.1 ps on 12 pins) is unchanged, since it needs new wires on three leaf nets. The variant
``vt`` is now the slice's signed-off layout, from which the top's views and GDS are taken.

Clock-slew ECO on ``vt`` (stopped)
----------------------------------

``make -o slice-vt -o slice-final slice-clock-eco RCN_CORES=4`` runs the same stage with ``ECO_STEPS=clock`` on
``vt``: only the clock leaves with a pin over 50 ps at the slow corner are split, then hold is repaired, timed on
sign-off's extraction of ``vt``. It split six leaves (18 of 56 loads moved to six new leaf buffers, among them the
three gated leaves of ``u_allocator.g_fill`` and ``u_flush_queue.g_slot[2]`` that fail at the typical corner),
added 7 hold buffers (hold +5.1 ps after, setup -49.3 ps unchanged), and left 14 cells changed and 20 nets to route
again. Its detailed route was stopped 30% into the first pass, at 613 violations and 18.2 GB, to keep memory for
the top's ECO route beside it; the variant ``vtc`` has no routed database, and ``vt`` stays the slice's layout.

Boundary ECO on ``vt`` (variant vtb, slice run 15)
--------------------------------------------------

``flow/rcn_slice/eco_boundary.tcl`` (``make -o slice-final -o slice-vt slice-boundary``) reads ``vt/6_final.odb``
of slice run 15 with sign-off's extraction of it at the slow and fast corners and the flow's constraints, with
the ingress budgets of 640 ps (maximum) and -50 ps (minimum). Its steps, in order:

1. Register-to-register paths into the hot table under 45 ps (stage M's reserve of 40 ps and 5 ps for the
   extraction of the ECO's wires), and every other path under 10 ps, move to SLVT; a swap that leaves a hold
   path through the cell's fanout under 5 ps is taken back.
2. The hot table's merge registers still under 10 ps move behind a clock buffer of their own on their leaf,
   tried from the slowest of ``BUFx2_ASAP7_75t_R``, ``BUFx3_ASAP7_75t_L`` and ``BUFx4_ASAP7_75t_SL``, so long
   as their outputs keep 45 ps, their inputs 5 ps of hold, and their clock arrives no later than the slice's
   latest flop (341.3 ps at the slow corner); a register that misses any of these goes back to its leaf.
3. Where a hold buffer drives both loads that need its delay and loads on a path under 10 ps of setup, the
   latter move to a copy of the buffer behind it; then setup is repaired by sizing and threshold voltage, hold
   against the port budgets, and the hold buffers are looked at again.
4. Only new and resized cells are legalized, every net whose pins changed, or that reaches a moved cell, is
   routed again, and so is the scan enable net of ``u_flush_queue.head[162]``, on which the router stopped with
   DRT-1231 in the first run of this stage on slice run 14.

.. list-table::
   :header-rows: 1

   * - step (the stage's own timing on sign-off's parasitics of ``vt``)
     - worst setup
     - failing endpoints
     - worst hold
   * - as routed (``vt``)
     - -31.6 ps
     - 32
     - +5.9 ps
   * - SLVT, three rounds: 40, 6 and 4 cells, none taken back (6,202 of 48,215 cells, 12.9%)
     - -31.3 ps
     - 32
     - +5.9 ps
   * - later clocks: 27 of 32 merge registers behind 12 buffers (9 ``BUFx2_R``, 3 ``BUFx3_L``)
     - -9.0 ps
     - 16
     - +5.9 ps
   * - 4 loads moved ahead of hold buffers, then sizing (45 cells, 14 pin swaps)
     - -0.1 ps
     - 1
     - +5.9 ps
   * - hold repair
     - -0.1 ps
     - 1
     - +5.9 ps (no hold violation found)

The remaining endpoint is ``u_hot_table.g_select[7].merge_q[1]`` (-0.07 ps), whose buffer it shares with one
other merge register. A dry run of the same stage with ``BUFx2_ASAP7_75t_R`` alone moved 20 registers and ended
at -12.9 ps on 7 endpoints: the registers that went back were those whose room was under the buffer's delay, all
of them limited by the latest flop's arrival, hence the faster buffers tried after it. The ECO added 16 cells,
resized or moved 15, swapped 65 to a twin, and left 73 nets to route again.

The first detailed route of this stage on slice run 15 stopped 40% into its first pass with DRT-1231 on the scan
enable pin of ``u_flush_queue.head[98]``, a net it had not touched, as the run on slice run 14 had on
``head[162]``'s. The stage now routes again, besides both named nets, the nets on the ``SE`` and ``SI`` pins of
every cell within 0.6 um of a moved or added cell (``ECO_NEIGHBOUR_PINS``, ``ECO_NEIGHBOUR_DISTANCE``): 133 pins,
160 nets to route in all instead of 73.

Its detailed route (12 threads, partly beside the top's detailed route, which was paused for most of it) took
about 97 minutes and seven passes: 3,651, 1,701, 1,677, 61, 24, 24 and 0 violations, at up to 21.7 GB. Routing
the scan enable nets near the moved cells costs most of that: the stopped first attempt on run 15, with 73 nets
to route, had 1,202 violations 30% into its first pass. The flow's final report, on its own extraction, reads -3.0 ps (TNS
-4.9 ps) and no hold miss.

On sign-off's extraction of ``vtb`` (``signoff run --only parasitics,slack``, then the full run): setup -3.6 ps at
the slow corner on 3 of 13,364 endpoints (-6.3 ps in all), ``ingress_opcode[0]`` through the port match into
``u_hot_table.g_select[0].merge_q[2]``, on the ingress budget of 640 ps; hold is met at every corner (worst
+0.7 ps), so the fast-corner hold row of run 14 is gone. Own checks on the same parasitics: stage M keeps +28.0 ps
register to register against its 40 ps reserve (``scripts/group_slack.tcl``, 1,424 endpoints; run 14 vt: +23.8 ps),
the worst path now leaving a merge register that the ECO clocks later (``g_select[3].merge_q[2]`` into the
entries' data bit 118); the clock tree with the macros' clock pins has an insertion of 360.0 ps and a skew of
67.6 ps at the slow corner, 234.5 and 59.9 ps at the fast one, in both modes (``scripts/clock_tree.tcl``; run 14
vt: 93.7 ps slow, against 80); 6,204 of 48,231 cells are SLVT (12.86%, ``scripts/cell_stats.py``).

Reserve ECO on ``vtb`` (variant vtr, slice run 15)
--------------------------------------------------

``make -o slice-final -o slice-vt -o slice-boundary slice-reserve`` runs ``flow/rcn_slice/eco_boundary.tcl`` a
second time, on ``vtb/6_final.odb`` with sign-off's extraction of ``vtb``, in which the first round's clock buffers
and hold buffers have their wires. On ``vtb`` the cells of the failing ingress paths were all SLVT but the
registers: the threshold-voltage rounds looked cells up by name, and the database finds no cell whose hierarchical
name holds a bus index, so every register on those paths, the merge registers among them, had stayed at LVT. The
round now finds every cell through the timer (``ECO_VT_REGISTERS = 1``). Its other settings: stage M's reserve
50 ps (``ECO_STAGE_M_RESERVE``), 15 ps more room asked at a moved register's outputs, since a new clock net has
no wire load until extraction (``ECO_LATE_CLOCK_GUARD``; on ``vtb`` the registers moved with 45 ps of room kept
28 ps after extraction), and a moved register's clock up to 72 ps after the slice's earliest clock arrival
(``ECO_LATE_CLOCK_SKEW``), inside the 80 ps skew target, instead of no later than its latest flop.

.. list-table::
   :header-rows: 1

   * - step (the stage's own timing on sign-off's parasitics of ``vtb``)
     - worst setup
     - failing endpoints
     - worst hold
   * - as routed (``vtb``)
     - -3.7 ps
     - 3
     - +0.7 ps
   * - SLVT, one round: 131 cells, registers among them, none taken back (6,335 of 48,231 cells, 13.1%)
     - +1.5 ps
     - 0
     - -0.2 ps
   * - later clocks: 5 merge registers behind 4 new buffers (1 ``BUFx2_R``, 3 ``BUFx3_L``), up to 364.4 ps
       (earliest arrival 292.4 ps, latest flop 354.5 ps)
     - +2.6 ps
     - 0
     - -5.1 ps
   * - sizing, then hold repair
     - +2.6 ps
     - 0
     - +5.6 ps

The ECO added 11 cells and swapped 131 to a twin; 54 nets were routed again, 43 of them for the ``SE`` and ``SI``
pins near moved cells. The detailed route (6 threads, beside the top's run 24) took 2 h 34 min and eight
passes: 3,436, 1,054, 934, 65, 26, 15, 15 and 0 violations, at up to 21.2 GB. The flow's final report reads
+4.4 ps.

On sign-off's extraction of ``vtr`` (``signoff run --only parasitics,slack``, then the full run,
``runs/rcn_slice/signoff.txt``): setup +4.7 ps and hold +5.6 ps, and the full run says SIGNOFF PASS with 27
checks passed (power 52.66 mW, the fast-corner hold and slow-corner setup both met). Own checks on the same
parasitics: stage M keeps +57.1 ps register to register against its 40 ps reserve (``scripts/group_slack.tcl``,
1,424 endpoints; ``vtb`` +28.0 ps), the worst path from ``g_select[6].merge_q[0]`` into the entries' data; the
clock tree with the macros' clock pins has an insertion of 363.3 ps and a skew of 70.9 ps at the slow corner,
233.9 and 59.4 ps at the fast one, in both modes (``scripts/clock_tree.tcl``, against 600 and 80 ps); 6,335 of
48,242 cells are SLVT (13.13%, ``scripts/cell_stats.py``); the scan shift through all four chains passes (5,792
flops, ``make scan-shift-slice``).
