rcn_top timing ECO on run 19
============================

Run 19 (variant ``base``, RTL 3ad2a62) was routed with no router violation, but its sign-off run failed on setup
and hold at the slice interface and on slew, and stayed open on the port registers' clock skew and six spare
flops' clock slew (``route.rst``). The ECO stage repairs those on the routed database and writes the variant
``eco`` beside it (``results/asap7/rcn_top/eco``). ``make -o top-final top-eco`` runs
``flow/rcn_top/eco_timing.tcl`` through the ORFS makefile with eight threads, then the flow's final report, the GDS
merge and the supply join. ``signoff/rcn_top.toml`` judges ``eco`` (``-D variant=base`` judges run 19 itself), and the
hand-off views and the own checks read it too.

Method
------

The stage reads ``base/6_final.odb`` with the libraries and sign-off's own extraction of it at three corners
(``SS.spef``, ``TT.spef``, ``FF.spef`` of ``signoff run -D variant=base --only parasitics``), then the SDC, whose port
budgets count from the register nearest the mean clock arrival. Its timer then repeats sign-off's figures before
any change: setup -156.9 ps on 730 endpoints, hold -71.1, -46.8 and -42.9 ps at SS, TT and FF. The steps:

#. Spare flops whose clock pin is over 50 ps move to the nearest leaf buffer of the clock tree. The tree builder
   had hung five of them on leaves up to 130 um away; each now sits 1.5 to 4.3 um from its new buffer.
#. Port registers (the flops that a data input reaches or that reach an output, 800 here) whose clock arrives
   more than 45 ps before their mean get a slower leaf buffer: the RVT flavour first, then one size down, while
   the leaf's pins stay under 50 ps of clock slew. Nine leaf buffers changed (the register port's read-hold
   leaves and the first egress output leaves). Each step changes the load on the buffer above, so the early set
   moved between rounds; after six rounds 3 of 800 were still more than 45 ps early on the stage's own measure.
#. Nets whose cell pins are over 305 ps of slew (5% under the Liberty limit of 320 ps) get the weakest driver of
   the same function and flavour that meets it: 131 of 174 nets. The other 43 are driven by a port, by the
   flow's HB4 hold buffers, or by BUFx24 repeaters whose wire alone sets the slew.
#. Each buffer that drives a failing slice pin takes, of its family's sizes, the one with the best setup slack
   on its net, with the hold slack at every load kept at 5 ps or above its old value: 459 of 617.
#. ``repair_timing -setup`` with sizing and pin swaps (323 cells), then ``repair_timing -hold`` to a margin of
   5 ps at all three corners (1,356 ``BUFx2`` buffers; the resizer's last line counts only its final pass, 71, and
   so did the scratch trial recorded in ``route.rst``).
#. ``detailed_placement`` with every unchanged cell LOCKED, then ``global_route -end_incremental`` and
   ``detailed_route`` (up to 20 passes), fill cells and ``global_connect``. The resizer had already removed the
   wires of the nets that it changed: 4,342 signal nets were without wires before the global route.

Results of the stage
--------------------

Figures on the stage's own timer, with sign-off's parasitics on the unchanged nets; a net that the stage adds
has no wire load there until sign-off extracts it.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS ps
     - setup TNS ns
     - failing setup endpoints
     - hold SS / TT / FF ps
   * - as routed
     - -156.9
     - -31.7
     - 730
     - -71.1 / -46.8 / -42.9
   * - after slew sizing
     - -156.9
     - -31.0
     - 722
     - unchanged
   * - after slice-pin drivers
     - -155.5
     - -27.2
     - 634
     - unchanged
   * - after setup sizing
     - -155.5
     - -23.0
     - 363
     - unchanged
   * - after hold repair
     - -155.5
     - -23.0
     - 363
     - +5.0 / +9.2 / +5.0

Detailed routing passes: 10,455, 942, 461, 9 and 0 violations, 57 minutes with 8 threads (peak 24.9 GB). The
worst setup path is unchanged in kind: ``ingress4_addr[27]`` into slice 4's hot table, where the slice itself
needs the address compare that ``doc/spec.rst`` names (its own run is -49.3 ps on the same paths).

Sign-off of ``eco``
-------------------

``signoff run signoff/rcn_top.toml -j 8 --record`` (83 minutes, ``runs/rcn_top/signoff.txt``): SIGNOFF OPEN, 24
checks pass, and every failing item is on the pending list; routing, DRC and LVS are clean.

.. list-table::
   :header-rows: 1

   * - item
     - run 19
     - eco
   * - setup at SS
     - -156.8 ps, 729 endpoints, -31.6 ns
     - -150.3 ps, 442 endpoints, -24.4 ns
   * - hold at SS, TT, FF
     - -71.1, -46.8, -42.9 ps
     - -10.9, -4.5, -11.7 ps (7, 2 and 27 endpoints)
   * - slew at SS
     - 123 pins, worst 434.5 ps
     - 62 pins, worst 394.0 ps
   * - port-register skew at SS
     - 63.0 ps, 40 of 788 over
     - 56.7 ps, 4 of 788 over (limit 55.6)
   * - clock slew at TT
     - 166.4 ps, 6 pins (spare flops)
     - 130.6 ps, 3 pins (flops far from their leaf)
   * - static IR drop
     - 3.85% and 3.98%
     - 3.85% and 3.98%

The hold left is on flush paths whose new hold buffers were routed a few ps faster than the stage's timer, which
had no wire on its new nets. The three clock pins over 60 ps at TT are flops that the tree builder hung on leaves 86
to 175 um away, which the first round did not touch. The own clock-tree script reads a skew of 186.6 ps at the slow
corner against run 19's 132.0: the earliest sink is ``spare_11_9``, one of the spare flops that the first round moved
to a leaf of the ``clk`` tree that is clocked earlier than their old ``clk_regs`` leaf. The spare flops have no
timing path (their inputs are tied), but the script counts every sink.

Second round, ``eco2``
----------------------

``make -o top-final -o top-eco top-eco2`` runs the stage again on ``eco`` with sign-off's extraction of ``eco``,
``ECO_CLOCK_SCOPE=all``, ``ECO_CLOCK_MATCH=10`` and ``ECO_REPEATER_CELL=BUFx12f_ASAP7_75t_R``. A first attempt without
the arrival match moved ``g_egress[1].u_arbiter.granted`` to a leaf that its timer put 90 ps off the port registers'
mean, and was stopped before routing; with the match, five clock pins moved (86 to 175 um from their leaf before, 2 to
153 um after), three leaf buffers were slowed for port skew, 9 of 47 nets over 305 ps were sized, 37 got a repeater
(9 beside an HB4 hold buffer, 28 halfway along wires of 158 to 185 um after BUFx10 to BUFx16f drivers), 24 slice-pin drivers
and 134 cells for setup were resized (108 of them RVT to LVT), and 124 hold buffers went in. On the stage's timer:
setup -150.2 ps on 341 endpoints (-22.4 ns), hold +5.2, +8.7 and +5.1 ps. Detailed routing of the 409 nets without
wires: 4,104, 204, 78 and 0 violations in 55 minutes (8 threads).

Sign-off of ``eco2``
--------------------

``signoff run signoff/rcn_top.toml -D variant=eco2 -j 8 --record`` (70 minutes, ``runs/rcn_top/signoff.txt``): SIGNOFF
OPEN, 24 checks pass, and every failing item is on the pending list; routing, DRC and LVS are clean. ``eco2`` is now
the top's signed-off layout (``signoff/rcn_top.toml``, the views and the own checks read it).

.. list-table::
   :header-rows: 1

   * - item
     - eco
     - eco2
   * - setup at SS
     - -150.3 ps, 442 endpoints, -24.4 ns
     - -150.3 ps, 388 endpoints, -23.3 ns
   * - hold at SS, TT, FF
     - -10.9, -4.5, -11.7 ps (7, 2, 27 endpoints)
     - -3.9 ps, passes, -0.05 ps (1, 0, 1 endpoints)
   * - slew at SS, TT, FF
     - 62, 25, 18 pins, worst 394.0 ps
     - 24, 7, 3 pins, worst 417.2 ps (an ingress buffer)
   * - port-register skew at SS
     - 56.7 ps, 4 of 788 over
     - 56.9 ps, 7 of 788 over (limit 55.6)
   * - clock slew at TT
     - 130.6 ps, 3 pins
     - 77.5 ps, 1 pin
   * - static IR drop
     - 3.85% and 3.98%
     - 3.85% and 3.98%

Own checks on ``eco2``: clock insertion 938.5 ps and skew 186.2 ps at the slow corner (631.4 and 135.3 ps fast), the
earliest sink still the spare flop that the first round moved; arbiter reserve -14.5 ps (eco: -34.9); SLVT 9.08% of
the die; flat timing setup -154.8 ps and hold -81.9 ps at the slow corner, with the same unannotated drivers as on
``eco``. The scan-shift check ran on ``eco`` (SCAN PASS); the second round adds buffers and moves five clock pins and
leaves the chains as they were, but the check has not run on ``eco2``.

Run 24, first round (variant ``eco``, slice views of ``vtr``)
------------------------------------------------------------

``make -o top-final top-eco`` on run 24 (``route.rst``), after ``make -f flow/rcn_top/top.mk top-slice-views`` wrote
the slice's views from ``vtr/6_final.odb`` one corner a session (its abstract equals the one that run 24 was laid
out with, line for line), timed on sign-off's extraction of ``base`` at three corners:

.. list-table::
   :header-rows: 1

   * - step (the stage's own timer)
     - worst setup
     - setup endpoints failing
     - worst hold SS, TT, FF
   * - as routed
     - -84.9 ps
     - 52
     - -3.7, -5.3, -26.9 ps (34 endpoints)
   * - one spare flop to a leaf 29.5 um away (from 132.3 um); port registers: 800, mean arrival 747.3 ps, 8 more
       than 45 ps early, one leaf buffer to RVT
     - -84.9 ps
     - 52
     - as above
   * - slew: 40 nets over 305 ps, 22 resized, 18 left (ports, hold buffers and long repeater wires)
     - -84.9 ps
     - 52
     - as above
   * - setup repair
     - -57.0 ps
     - 14
     - as above
   * - hold repair
     - -57.0 ps
     - 14
     - +13.9, +8.7, +5.1 ps

The stage added 79 cells and resized 41. Its detailed route took 1 h 19 min and eight passes (1,512, 173, 168, 55,
2, 1, 1 and 0 violations, peak 25.1 GB, 8 threads), and so also cleared the 145 that run 24's own route had left.
The flow's final report reads setup -50.5 ps (TNS -0.25 ns), from ``egress0_ready`` into the clock gate of the first
egress output (``g_egress[0].u_output.u_gate.u_icg_split10``), hold -17.4 ps on a scan input into slice 7 and slew
50.7 ps over the limit. Its sign-off run was started when these records were written.
