# Tupelo-RCN

Tupelo-RCN is a reduction combining network for same-address atomic reductions, placed between the SM-side network
and L2 of a datacenter GPU. Eight slices each take one ingress port from nine SMs and merge requests to the same
32-byte sector in a combining buffer of 64 sets by 4 ways, with a flop-held table of four hot entries and eight
32-bit lane ALUs for back-to-back requests. Merged sectors leave on eviction, timeout or fence. The top steers them
to two egress ports by an address hash, merges same-sector flushes that meet at an egress, and holds a register
port on its own clock. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, as a hardened slice
(`rcn_slice`, four `fakeram7_64x256` banks and three `fakeregfile_64x64` tag macros) placed eight times in the top
(`rcn_top`), 56 macros in all.

![routed slice](runs/rcn_slice/final.png)

The routed slice of run 11: banks 0 and 1 on the west edge and 2 and 3 on the east edge with their pins facing
the centre, the three tag macros in a row in the north band, and the standard cells with their fill between them.

## State

The design is not signed off. The slice is routed to GDS with no router violation. Its full `signoff run` on the
databases of slice run 11, with the testbench of commit e075331, ends in SIGNOFF OPEN: 25 checks pass, and slack and
clocks fail only on items of the pending list (`runs/rcn_slice/signoff.txt`). A timing ECO stage for the slice (`make
-o slice-final slice-eco`, `runs/rcn_slice/eco.rst`) closes most of its setup misses before routing but has not yet
routed cleanly.

The top (run 18) is routed to GDS. Each arbiter's select within a column of two slices is placed in that column's
input band, and the joins of the columns below the bands, so the global route has no overflow after its first pass.
The detailed route, bounded to passes 0 to 3, leaves 381 violations (36 of them shorts). The slice's timing views
were found to lack every path through its SLVT cells and are now complete (949 arcs against 342); with them the
ingress ports into the slices are timed, and on the extracted top they miss setup by up to 249.8 ps, because the
slices' H-tree is about 190 ps faster on its routed upper-layer wires than the tree step estimated. The top's full
`signoff run` on run 18 ends in SIGNOFF FAIL: 21 checks pass (among them crossings, equivalence, gate-level
simulation, grid, power and the constraint checks), and routing, DRC, LVS, IR drop, slack, clocks and electrical
fail on listed items (`runs/rcn_top/signoff.txt`); levels is open while the slice's own run is.

The slice's RTL is frozen at commit 6b29400, with a slice die of 165.888 x 166.320 um (27,590 um²). The top's RTL
changed twice after that, for the global-route congestion of top runs 12 and 16 (`runs/rcn_top/route.rst`): the
arbiters' column selects (commit 6964845) and joins (3ad2a62) became units of their own. The top's RTL is ready to
freeze at 3ad2a62, with a top die of 718.956 x 474.930 um (341,455 um²), both derived in `doc/spec.rst`. CI runs
coverage, and every later RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| slice setup, slow corner, extracted | 0 ps | -72.9 ps, 182 of 13,364 endpoints, -3.9 ns in all (worst into bank 1's write data) | slice sign-off run 11 |
| slice hold, all corners | 0 ps | +4.0 ps (fast corner) | as above |
| slice clock latency and skew | 600 ps, 80 ps | sign-off: 295 ps insertion and 70 ps skew among registers (slow); own script with the macros' clock pins: 394.8 ps and 99.3 ps (84.2 ps fast) | as above, and `scripts/clock_tree.tcl` |
| slice clock slew | 60 ps | 92.1 ps at the typical corner, 12 of 5,826 pins | as above |
| slice DRC, LVS, equivalence, crossings, grid | clean | clean (0 router violations, 0 DRC) | as above |
| slice gate-level simulation | every run | 22 of 22 on both netlists | slice sign-off run with the testbench of e075331 |
| slice static IR drop | 1.5% (its share of 3%) | 0.65% | slice sign-off run 11 |
| slice power, workload | none | 52.2 mW, of which 40.3 mW in the macros | as above |
| stage M reserve for change order 1 | 40 ps | +7.1 ps register to register after extraction | `make margins` on slice run 11 |
| arbiter reserve for change order 2 | 60 ps | +3.5 ps register to register after extraction | `make margins` on top run 18 |
| flat timing across the hierarchy | 0 ps | setup -185.1 ps, hold -97.9 ps (slow) and -63.6 ps (fast), at the slice pins | `make flat-timing` on top run 18 and slice run 11 |
| scan shift, every chain of the routed top | every chain | 36 chains, 54,524 scan flops, SCAN PASS | `make scan-shift-top` on top run 18 |
| SLVT share | at most 28% | slice 9.18% of 47,692 cells | `scripts/cell_stats.py` on the slice's `6_final.odb` |
| slice utilization | 45% at floorplan | 44.8% at floorplan, 51.9% routed | `flow/common/outline.py`, `scripts/cell_stats.py` |
| top placed slack | -56 ps (5% of the period) | -29.4 ps (the offer register into the far columns' copies) | top run 15, `runs/rcn_top/route.rst` |
| top global route | no overflow | 0 after the first pass | top run 18 |
| top detailed route | no violation | 381 after passes 0 to 3 (36 shorts) | top run 18 |
| top setup and hold, extracted | 0 ps | sign-off: -213.3 ps (488 endpoints, -38.3 ns) at SS, the ingress ports into the slices; hold -58.8 ps, the slices' flush outputs | top sign-off run of run 18, `runs/rcn_top/signoff.txt` |
| insertion delay, clock port to any register | 600 ps | about 920 ps at the top's registers; slice pins about 458 ps, slices' registers about 125 ps ahead of the top's (flow's extraction) | top run 18 |
| top static IR drop | 1.5% (its share of 3%) | 5.28% and 5.31% at the slices' lumped supply terminals; 1.09% and 1.21% at the top's own cells | top sign-off run of run 18 |
| accepted requests, workload run | 100% | 100% (`FIGURE accept_pct 100.00`) | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | slice 28 and 19 (its sign-off run at 967e91b); top 28 and 17 (CI's draw with the testbench of 967e91b, 27 and 16 before it; 28 and 17 in the top's sign-off run) | as named |
| coverage | 90% of lines and branches | slice 98.8% and 98.2%, top 99.1% and 98.5% | CI at 3ad2a62 |
| eviction latency without contention | 9 cycles | 9 cycles | testbench run `evict` |
| slice cells | about 26,000 (estimate) | 32,313 logic cells at synthesis, HOT_ENTRIES 4 | slice sign-off run 11 |

Figures that rest on the macros' typical-only timing views are estimates. The slice's figures come from its run 11
(`runs/rcn_slice/routing.rst`), built from the flow of commit 9d6edec and RTL 6b29400, with the spare cells' supply pins
joined by the ECO step of commit 725a223, and judged again with the testbench of e075331 (same figures, gate-level
runs now pass). The top's figures come from its runs 15 and 18 (`runs/rcn_top/route.rst`): run 18 is built from RTL
3ad2a62 and the flow of commits 3ad2a62 to 619b04d, with the complete slice views.

Closed:

- Specification, interface, review table and reference model; Murphi models of the messages and of the slice
  pipeline (`make model`, outside CI).
- Full RTL of both levels and the self-checking top-level testbench; bench, coverage and mutant bars met at both
  levels.
- The slice through clock tree, routing, fill and GDS, and its full sign-off run (SIGNOFF OPEN, only listed items
  fail); its gate-level simulation.
- The top through placement, clock tree, a global route without overflow, a bounded detailed route, fill and GDS
  (run 18), and its full sign-off run (SIGNOFF FAIL, only listed items fail); its gate-level simulation passes on
  both top netlists (22 of 22).
- The slice's timing views with every cell's Liberty (`flow/rcn_top/slice_views.tcl` stops on a cell without one).
- The top's clock-domain crossings and structure checks (listed crossings, unread write-data bits allowed).
- The hand-off views of both levels (`make views`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC), built
  from slice run 11 and top run 18.
- Own checks: reset simulation (`make reset-x`), scan shift through the slice's four chains on its final netlist
  (`make scan-shift-slice`, SCAN PASS) and through the top's 36 chains on the routed top (`make scan-shift-top`,
  SCAN PASS), floorplan and scan targets (`scripts/check_floorplan.py`), cell figures
  (`scripts/cell_stats.py`), change-order reserves (`make margins`), each seen to fail on a bad input.

Open (each is in `signoff/pending` with its figure):

- Slice setup (-72.9 ps), clock slew (92 ps against 60 at the typical corner) and clock skew with the macros'
  clock pins (99.3 ps against 80, own script); the ECO stage that addresses the first two has not routed cleanly.
  The ingress address paths into the hot table (-49.9 ps) need a change in the address compare.
- Stage M keeps 7.1 ps of its 40 ps reserve after extraction.
- The top's clock: its H-tree to the slices is estimated on M5 at the tree step but routed on the upper layers, so
  on the extracted wires the slices run about 125 ps ahead of the top's registers. That costs the ingress ports
  into the slices setup (-249.8 ps) and the slices' flush outputs hold (-58.8 ps). Insertion is about 920 ps
  against 600.
- The top's detailed route (381 violations after four passes); the stage for further passes is written but was
  not run to its end.
- The top's static IR drop at the slices' lumped supply terminals (5.3% against 1.5%), the port registers' clock
  skew (100.5 ps against 55.6), 284 slew misses, three scan-out ports without a buffer, and the router's shorts
  (LVS) and spacing rules (DRC), several at the north edge between the VDD straps and the ingress pins.
- The levels check stays open while the slice's own run is OPEN; that run was repeated at 967e91b with the same
  result (25 checks pass, slack and clocks open).
- Flat timing on top run 18 (setup -185.1 ps and hold -97.9 ps at the slice pins, the same paths as above) and the
  IR split (5.93% in all against 3%).
- The arbiters' change-order reserve: +3.5 ps after extraction against 60 ps.
- A fence waits for a stream that keeps missing on one set (the testbench's stream pattern 5; no test checks the
  fence there yet), and four streams in one set on all eight slices at once stall (the bench runs that pattern on
  half the slices).
- Change orders 1 and 2.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS counts
as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model tests, function checks with coverage and mutants at both levels, the slice through placement, the floorplan check, early constraint checks, the reset simulation and the self-tests of the own checks |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-final`, `make top-final` | each level to GDS (see `flow/flow.mk`, `flow/rcn_top/top.mk`) |
| `make signoff` | the full sign-off run of both levels on the routed designs |
| `make checks` | the project's own checks on the final layouts: clock tree, cell figures, IR split, flat timing |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make reset-x`, `make scan-shift-slice`, `make scan-shift-top` | the project's own netlist checks |

`build/` holds every result and is rebuilt from the committed files. A clean run of `.ci/run` at commit a00768e,
in a fresh clone with an empty home folder, passed all 13 steps in about 38 minutes while the machine was shared
(function checks with coverage and mutants 9.8 and 9.4 minutes, slice placement 13.2), above the 20-minute aim.
Later commits change only records, the specification's text and this file.
