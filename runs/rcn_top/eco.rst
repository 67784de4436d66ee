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
50.7 ps over the limit. Its full sign-off run (without ``--record``) passed 23 checks and stayed open on setup
(-57.7 ps on 16 endpoints, the same ``egress0_ready`` paths), hold (-4.5 ps at FF on one scan input), slew (38
pins at SS) and clock slew (10 pins at TT, 115.2 ps); its LVS and DRC failed on the GDS merged with slice ``vtb``
and passed on the GDS merged again with ``vtr``.

Own checks on ``eco`` with slice ``vtr`` (sign-off's netlists and extraction of both levels): the arbiter reserve
reads -1.1 ps (``make margins``). Of the 1,560 arbiter endpoints, 45 are under 60 ps, all of them offer copies in
the columns (or one offer register), whose own outputs into the winner registers keep 250 to 450 ps; the worst
runs from an offer register through the round robin's grant into column 2, with a ``BUFx2`` driving 35.6 fF at 237
ps of slew on its last stretch. Flat timing (``make flat-timing``, ``flat_timing.txt``): setup -95.2 ps at the slow
corner on ``egress0_ready`` into the egress output's clock gates, then the ingress ports into the slices' ingress
head registers (-68.5 ps, ``ingress4_data[236]``); hold -2.0 ps at the slow corner (slice 5's flush output into its
input buffer) and -11.6 ps at the fast corner (the slice timeout registers into slice 4); shift passes at the slow
corner (hold +85.0 ps at the slice pins).

Run 24, second round (variant ``eco2``)
--------------------------------------

``make -o top-final -o top-eco top-eco2`` (8 threads), timed on sign-off's extraction of ``eco`` (copied from its
full sign-off run) with the views of slice ``vtr``. As routed the stage's timer read setup -58.4 ps (16 endpoints)
and hold -6.3 ps at the fast corner. It moved 13 clock pins (four counter clock gates of the register block, the reset
synchronizer, three egress clock gates among them) to nearer leaves clocked within 10 ps of their own, which left
hold at -20.1 ps until repair; sized 2 of 17 nets over 305 ps of slew and gave the other 15 a ``BUFx12f`` repeater
each; and repaired hold to +16.4, +8.7 and +5.0 ps at the slow, typical and fast corners. Setup stayed at -65.8 ps
(14 endpoints) in the stage's timer, whose new nets have no wire load: ``egress0_ready`` into the egress output's 25
clock-gate enables, which one ``BUFx16f`` drives, is left for the third round. It added 90 cells and resized 13;
wires were destroyed on 112 nets, and the detailed route took 49 minutes and five passes (899, 41, 23, 10 and 0
violations, peak 24.7 GB). The flow's final report reads setup -51.1 ps (TNS -0.26 ns) and hold -4.4 ps.


Run 24, third round (variant ``eco3``)
-------------------------------------

``make -o top-final -o top-eco -o top-eco2 top-eco3`` (8 threads), timed on sign-off's extraction of ``eco2``
(``signoff run -D variant=eco2 --only parasitics``) with the views of slice ``vtr``
(``flow/rcn_top/eco_boundary.tcl``). The top's root delay stays as built this time: the removal of three of its
buffers had been written for slice ``vtb``'s ingress budgets, and on ``eco`` with ``vtr``'s views hold and the
ingress ports already passed. Two steps are new: arbiter registers still under the reserve after sizing get a later
clock from a buffer of their own (the slice's merge-register step), and register and clock-gate clock pins over 60
ps of slew get a buffer halfway between their leaf buffer and them. The second step is judged before the edit, on
the extracted wire's delay, since the edited clock nets have no wire load in the stage's timer until sign-off
extracts them again: in a dry run on ``eco`` that judged it after the edit, a fence request's capture clock read 45
ps early and its setup -38.9 ps.

.. list-table::
   :header-rows: 1

   * - step (the stage's own timer)
     - worst setup
     - setup endpoints failing
     - worst hold
   * - as routed
     - -55.9 ps
     - 18
     - +1.6 ps
   * - 139 cells to SLVT on 51 arbiter paths under 65 ps and 22 failing paths, 4 taken back for hold
     - -20.5 ps
     - 2
     - +1.6 ps
   * - two buffered nets split by location: ``g_egress[0].u_merge.advance`` (13 of 25 clock-gate enables to a copy
       of its buffer) and ``net11109`` (8 of 18)
     - +5.1 ps
     - 0
     - +1.6 ps
   * - setup sizing (nothing left to size); arbiter register paths +83.4 ps against the 65 ps asked, so no
       arbiter register needed a later clock
     - +5.1 ps
     - 0
     - +1.6 ps
   * - 13 clock pins behind eight new ``BUFx6f`` buffers (four fence requests, the first stage of the core reset
       synchronizer, a reset-control flop, two offer copies, five egress and arbiter clock gates); 8 left for want
       of room (the synchronizer's second stage, hold 13.2 ps; fence request 0, setup 10.0 ps; four offer registers
       and fence requests 3 and 4, hold 14 to 23 ps)
     - +1.3 ps
     - 0
     - -14.9 ps (unextracted clock nets)
   * - hold repair
     - +1.3 ps
     - 0
     - +5.1 ps

The stage added 17 cells, moved or resized 2 and swapped 138 to their SLVT twins; 22 nets were routed again. The
detailed route took 47 minutes and six passes (1,161, 47, 22, 5, 5 and 0 violations, peak 25.2 GB). The stage then
stopped on its last two lines, the copies of the SDC files: a comment at the head of the script had been edited
while the run was reading it, and the run read the rest of the file at a shifted offset. The routed database had
been written by then; the two copies, the report and GDS steps and the supply check were run by hand with the
arguments of ``top-eco3``. The flow's final report reads setup -41.5 ps (TNS -0.14 ns) on an input buffer's clock
gate and hold -6.2 ps.

The full sign-off run of ``eco3`` with ``--record`` (``signoff.txt``, 63 minutes) passes 26 checks, LVS, DRC,
routing, IR drop (1.03% and 0.90%), power (445.9 mW), gate-level simulation and mutants among them. Hold passes at
every corner (worst +1.3 ps). It fails on:

- setup: -41.5 ps on 8 endpoints (TNS -0.14 ns), slice 1's ``egress_valid`` into the clock-gate enables of input
  buffer 1's first entry. The path ends through an ``AND3x1`` at 249 ps of slew that drives 15.6 fF: the
  ``net11109`` split had moved 8 of its 18 loads to a new buffer whose net the stage's timer saw without a wire load,
  so it read +5.1 ps there;
- clocks: four fence-request registers (``slice_fence_req[1]``, ``[2]``, ``[5]``, ``[6]``) sit 63.9 ps from the port
  registers' mean arrival at the slow corner, against 55.6 (TT and FF pass), and two clock pins stay over 60 ps of
  slew at TT (134.8 ps at ``slice_fence_req[0]``, which was left for want of room). An own timing run on the same
  extraction puts the four moved fence requests 45 to 50 ps after the two that stayed on their leaf: the halfway
  buffers clocked them much later than the stage's estimate (a buffer of 20 ps less half the wire's delay, 1 to 11
  ps), which left out the new wire from the leaf to the buffer;
- slew (open): 15 pins at SS, none at TT or FF (``eco``: 38, 15 and 13).

Own checks on ``eco3``: arbiter reserve +83.8 ps against 60 and stage M +57.1 ps against 40 (``margins.txt``);
scan shift through all 36 chains passes; SLVT 0.26% of the top's 52,307 cells and 11.60% of the die's 438,243; clock
insertion 964.5 ps and skew 311.5 ps at the slow corner (639.7 and 209.3 ps fast), both at
``u_reset_control.g_slice[7].slice_q``, which the third round moved behind a buffer of its own (run 24 as routed:
928.7 and 238.5 ps); flat timing setup -69.4 ps (the ingress ports into the slices' head registers) and hold -3.5 ps
at the slow corner, -6.7 ps at the fast corner (slice timeout registers into slice 5) (``flat_timing.txt``).

Run 24, fourth round (variant ``eco4``)
--------------------------------------

``make -o top-final -o top-eco -o top-eco2 -o top-eco3 top-eco4`` (8 threads), the same stage on ``eco3``, timed
on the full sign-off run's extraction of ``eco3``, with a setup margin of 10 ps and no net split, so that every net
that the stage's timer judges has its extracted wire load. As routed it read -41.5 ps on 8 endpoints, as sign-off
did. 49 cells on 28 failing paths moved to SLVT, and sizing (4 cells up, 9 to another threshold voltage) took setup
to +11.2 ps; the arbiter register paths read +83.8 ps, so again no register needed a later clock. The far-clock step
gave the reset synchronizer's second stage a buffer of its own and left fence request 0 (input setup 12.4 ps); five
hold buffers took hold to +5.0 ps. The stage added 6 cells, moved or resized 3 and swapped 59; the detailed route
took 58 minutes and four passes (597, 41, 20 and 0 violations, peak 25.3 GB). The flow's final report reads setup
0.00 ps.

The full sign-off run of ``eco4`` with ``--record`` (``signoff.txt``, 62 minutes) meets setup and hold at every
corner and mode (setup +12.7 ps at SS, hold +5.0 ps at FF) and passes 26 checks, LVS and DRC among them; its slack
check failed only on ``eco3``'s pending setup row, removed since. Clocks stay open on the four fence requests outside
the port-register skew (64.0 ps against 55.6) and one clock-slew pin at TT (134.8 ps, fence request 0); slew stays
open on the same 15 pins at SS. Own checks on ``eco4``: arbiter reserve +84.0 ps, stage M +57.1 ps; scan shift
through all 36 chains passes; SLVT 0.37% of 52,313 cells and 11.61% of the die; clock insertion 964.4 ps and skew
311.4 ps at the slow corner; flat timing setup -69.1 ps, hold -3.4 and -6.7 ps. ``eco4`` is now the layout that
the top's sign-off judges (``signoff/rcn_top.toml``, ``TOP_SIGNED``).
