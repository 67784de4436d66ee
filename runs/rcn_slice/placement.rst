rcn_slice through placement
===========================

The slice was taken through synthesis, floorplan and placement on RTL commit 2751c1f (run 8 of the run table).
The placed worst setup slack at the slow corner is -23.7 ps against the -56 ps allowed at this stage, with 24
failing endpoints, all on one input port path. Timing includes the scan flops, the clock gates, 5% OCV (10% on
the macros) and 30 ps of setup uncertainty; the clock is still ideal. The layout is in ``place.png``.

Outline
-------

``flow/common/outline.py`` derives the outline from the synthesized netlist. Flops are counted at the area of
their scan twins, and the synthesis buffers that the floorplan removes are left out.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis (without buffers)
     - 32,011, 4,400 um2, plus 422 um2 for scan
   * - macros
     - 4 fakeram7_64x256 and 3 fakeregfile_64x64, 6,927 um2
   * - core
     - 162.00 x 162.00 um, at (2.16, 2.16)
   * - die
     - 166.32 x 166.32 um
   * - utilization at floorplan
     - 44.8% (cells and macros over the core)
   * - utilization after placement
     - 48% (with 6,241 buffers from repair)

Cells after placement
---------------------

.. list-table::
   :header-rows: 1

   * - kind
     - count
   * - logic
     - 24,028
   * - buffers
     - 6,241
   * - inverters
     - 2,174
   * - scan flops (SDFH)
     - 5,785, on four chains of 1,446 or 1,447
   * - clock gates
     - 23
   * - spare cells
     - 350, plus 35 tie cells
   * - tap cells
     - 2,988
   * - macros
     - 7

Threshold voltages: 31.5% LVT, 58.0% RVT, 10.5% SLVT (limit 28%).

Runs that decided the flow
--------------------------

The first placement (run 1) missed by 975 ps. The worst paths started at ``u_allocator/finish_valid`` and
went through 25 to 30 levels across the allocator, hot table and sweeper before a select or enable that fans
out to 256 to 1,200 flops or macro pins. Each such signal became a buffer tree of 500 to 850 ps. These paths
were reported to the RTL, which has since registered the hot-entry write select one cycle ahead, once per
lane (aa5165f, a76af72, 2751c1f).

The stock placement stage repairs only slew, capacitance and fanout, so ``place_repair.tcl`` runs setup repair
before detailed placement (run 2). Synthesis with module boundaries kept could not restructure the control
paths that cross units, and flat synthesis gained 294 ps on the same RTL (run 3).

On commit 7052503 the placement was also congested (run 4)::

    M3              733700        586785           79.98%             4 / 29 / 73458
    Total          2394640       1453976           60.72%            39 / 47 / 108833

Allowing SLVT cells (run 5) took the worst slack from -258 to -66 ps and the trial route's M3 use to 61%,
because the buffer trees and the upsized gates shrank. A lower placement density (run 6) and a 35% core
(run 7) both made timing worse and were stopped.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - setup repair after placement (run 1 to 2)
     - -975 ps
     - -466 ps
   * - flat synthesis (run 2 to 3)
     - -466 ps
     - -172 ps
   * - SLVT allowed (run 4 to 5)
     - -258 ps, M3 at 80%
     - -66 ps, M3 at 61%
   * - RTL 7052503 to 2751c1f (run 5 to 8)
     - -66 ps
     - -23.7 ps

Current timing
--------------

The only failing group is ``ingress_addr`` (600 ps outside the slice) to
``u_hot_table.g_select[*].merge_q[0..2]``: nine levels and six buffers, because the port address is compared
before its first flop and the result feeds eight per-lane copies. ``place_worst_path.txt`` has the path. Setup
repair in the placement stage brought it from -264 to -26 ps.

Register to register, the worst stage M path (into ``u_hot_table.g_entry[*].data_q``) has +3.7 ps, which is
36 ps short of the 40 ps that stage M must keep. The next register paths end at bank ``wd_in`` (+4.9 ps).
Outputs have more than 200 ps to spare. Hold at the fast corner is +1.2 ps before the clock tree.

Congestion
----------

The trial global route (five congestion iterations, M2 to M5) leaves 7,010 overflows, most on M3
(``place_congestion.txt``)::

    M3              714620        403168           56.42%             1 /  8 / 3771
    Total          2328993       1007333           43.25%            11 / 15 / 7010

The cells crowd the centre column between the banks. The registers of every wide unit are spread over the whole
core rather than grouped by unit, which fits each data bit meeting four bank pins spread over the height of the
banks. Whether this routes on M2 to
M5 is the main open question of the layout.

Checks
------

``scripts/check_floorplan.py`` passes on the placed database (61 items, ``check_floorplan.txt``) and fails on the
committed bad case in ``tests/cases/check_floorplan`` (18 items, ``check_floorplan_bad.txt``), for example::

    FAIL settings:MAX_ROUTING_LAYER: M7 (target M5)
    FAIL macros:orientation:g_bank\[0\].u_bank/u_ram: R0 (target MY)
    FAIL pins:sides: ingress north, the rest south; wrong: ['ingress_valid (south)']

The early sign-off run on the placed database passes its lock, placement, sdc, constrained and exceptions checks
(``early.txt``).

Run times
---------

On 8 cores: synthesis 1 min 40 s, floorplan 1 min 45 s, placement 9 min 55 s (global placement 4 min 29 s,
repair 2 min 24 s, detailed placement 1 min 41 s), 16 minutes in all with the report. The trial route with the
default 50 congestion iterations took 52 minutes on run 4.

Not run
-------

Clock tree, routing and everything after them were not run. Hold was not repaired, and the shift mode was timed
only by the early sign-off run. The figures rest on the macros' typical views and are estimates.
