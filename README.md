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

The design is not signed off. The slice is routed to GDS with no router violation, and a threshold-voltage ECO on
its routed database (variant `vt`, `make -o slice-final slice-vt`, `runs/rcn_slice/eco.rst`) moved 593 cells of its
failing setup paths to SLVT without new wires. Its full `signoff run` on that variant, with the RTL and testbench of
commit ccfe4a3, ends in SIGNOFF OPEN: 25 checks pass, and slack and clocks fail only on items of the pending list
(`runs/rcn_slice/signoff.txt`).

The top (run 19) is routed to GDS with no router violation, and two rounds of a timing ECO on its routed database
(variants `eco` and `eco2`, `make -o top-final top-eco top-eco2`, `runs/rcn_top/eco.rst`), each timed on sign-off's own
extraction at three corners, cut the hold misses at the slice interface from -71.1 ps on about 1,000 endpoints to
-3.9 ps on one (1,480 buffers), the slew misses at SS from 123 to 24 and the clock pins over the slew limit from six to
one, brought the port registers' clock skew to within 1.3 ps of its limit, and routed the changed nets again with no
violation. The full `signoff run` of `eco2` ends in SIGNOFF OPEN: 24 checks pass, and slack, electrical, IR drop,
clocks and levels fail only on items of the pending list (`runs/rcn_top/signoff.txt`; `eco` was OPEN too, run 19
itself SIGNOFF FAIL). Setup at the ingress ports into the slices (-150.3 ps) waits for the slice's
address compare.

The slice's RTL was frozen at commit 6b29400, with a slice die of 165.888 x 166.320 um (27,590 um²). It changed
after that for two reasons of record: the fence-interlock test failed (the sweeper's wait at an interlocked set now
counts toward its claim on stage M in a fence sweep), and the slice's sign-off setup report put all 40 failing
endpoints on the ingress address compare into the hot table (the port's match is now one AND-OR after the compares,
`rtl/slice/rcn_port_match.sv`); the global route of the first layout of that RTL then put the skid entry's clock
gates worst (-89.6 ps estimated), whose enable waited for the port's mask and opcode decode, so the skid entry now
loads on every accepted request while stage M holds its own. The die stays the same (`flow/common/outline.py` gives the same outline). The top's RTL
changed twice after that, for the global-route congestion of top runs 12 and 16 (`runs/rcn_top/route.rst`): the
arbiters' column selects (commit 6964845) and joins (3ad2a62) became units of their own. The top's RTL is ready to
freeze at 3ad2a62, with a top die of 718.956 x 474.930 um (341,455 um²), both derived in `doc/spec.rst`. CI runs
coverage, and every later RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| slice setup, slow corner, extracted | 0 ps | -49.3 ps, 40 of 13,364 endpoints, -1.17 ns in all (ingress address into the hot table) | slice sign-off on variant vt |
| slice hold, all corners | 0 ps | +3.8 ps (fast corner) | as above |
| slice clock latency and skew | 600 ps, 80 ps | own script with the macros' clock pins: insertion 394.8 ps, skew 101.9 ps (slow; 260.1 and 84.2 ps fast) | slice sign-off on variant vt, and `scripts/clock_tree.tcl` |
| slice clock slew | 60 ps | 92.1 ps at the typical corner, 12 of 5,826 pins | as above |
| slice DRC, LVS, equivalence, crossings, grid | clean | clean (0 router violations, 0 DRC) | as above |
| slice gate-level simulation | every run | 22 of 22 on both netlists | as above |
| slice static IR drop | 1.5% (its share of 3%) | 0.65% | as above |
| slice power, workload | none | 52.2 mW, of which 40.3 mW in the macros | as above |
| stage M reserve for change order 1 | 40 ps | +7.1 ps register to register after extraction | `make margins` on slice variant vt |
| arbiter reserve for change order 2 | 60 ps | -14.5 ps register to register after extraction (run 19: -28.1) | `make margins` on variant eco2 |
| flat timing across the hierarchy | 0 ps | func: setup -154.8 ps, hold -81.9 ps (slow) and -49.3 ps (fast), estimates (20,984 drivers without parasitics); shift passes | `make flat-timing` on variant eco2 and slice variant vt |
| scan shift, every chain of the routed top | every chain | 36 chains, 54,524 scan flops, SCAN PASS | `make scan-shift-top` on variant eco (not run on eco2) |
| SLVT share | at most 28% | die 9.08% of 437,902 cells; slice 10.4% of 47,692; top 0% of 56,366 | `make cell-stats` on slice variant vt and variant eco2 |
| slice utilization | 45% at floorplan | 44.8% at floorplan, 51.9% routed | `flow/common/outline.py`, `scripts/cell_stats.py` |
| top placed slack | -56 ps (5% of the period) | -24.4 ps | top run 19, `runs/rcn_top/route.rst` |
| top global route | no overflow | 0 after the first pass, and after the route that follows repair | top run 19 |
| top detailed route | no violation | 0 after seven passes, and 0 after five and four passes on each ECO round's nets; sign-off's routing, DRC and LVS clean | top run 19, variants eco and eco2 and their sign-off runs |
| top setup and hold, extracted | 0 ps | setup -150.3 ps (388 endpoints, -23.3 ns) at SS, the ingress ports into the slices; hold -3.9 ps at SS and -0.05 ps at FF on one endpoint each, TT passes (run 19: -156.8 and -71.1 ps) | top sign-off of variant eco2, `runs/rcn_top/signoff.txt` |
| top slew, all corners | 320 ps | 24 pins over at SS (7 at TT, 3 at FF), worst 417.2 ps (run 19: 123, 434.5 ps) | as above |
| top clock: port-register skew, clock slew at TT | 55.6 ps, 60 ps | 56.9 ps (7 of 788 over); 77.5 ps on 1 of 8,227 clock pins | as above |
| insertion delay and skew, clock port to any register | 600 ps, 100 ps | 938.5 ps and 186.2 ps at the slow corner (631.4 and 135.3 ps fast); the earliest sink is a spare flop that the ECO moved to a leaf clocked earlier (run 19: 936.9 and 132.0 ps) | `make clock-tree` on variant eco2 |
| top static IR drop | 1.5% (its share of 3%) | 3.85% and 3.98% at the slices' supply terminals (run 18: 5.28% and 5.31%) | top sign-off of variant eco2 (as run 19) |
| accepted requests, workload run | 100% | 100% (`FIGURE accept_pct 100.00`) | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | slice 28 and 19, top 28 and 17 | the sign-off runs of slice variant vt and top variant eco2 |
| coverage | 90% of lines and branches | slice 98.8% and 98.2%, top 99.1% and 98.5% | CI at 3ad2a62 |
| eviction latency without contention | 9 cycles | 9 cycles | testbench run `evict` |
| slice cells | about 26,000 (estimate) | 32,313 logic cells at synthesis, HOT_ENTRIES 4 | slice sign-off run 11 |

Figures that rest on the macros' typical-only timing views are estimates. The slice's figures come from its run 11
(`runs/rcn_slice/routing.rst`), built from the flow of commit 9d6edec and RTL 6b29400, with the spare cells' supply pins
joined by the ECO step of commit 725a223 and the threshold-voltage ECO of commit 5e2075b (variant `vt`), judged with
the RTL and testbench of ccfe4a3. The top's figures come from its run 19 (`runs/rcn_top/route.rst`), built from RTL
3ad2a62 and the flow of commits 896a8f9 and 4227b81, with slice views written from variant `vt`, and the two rounds of
its timing ECO, commits 60f82cc and 5b795d5 (variants `eco` and `eco2`, `runs/rcn_top/eco.rst`), judged with the RTL
and testbench of ccfe4a3.

Closed:

- Specification, interface, review table and reference model; Murphi models of the messages and of the slice
  pipeline (`make model`, outside CI).
- Full RTL of both levels and the self-checking top-level testbench; bench, coverage and mutant bars met at both
  levels.
- The slice through clock tree, routing, fill and GDS, its threshold-voltage ECO, and its full sign-off run (SIGNOFF
  OPEN, only listed items fail); its gate-level simulation.
- The top through placement, clock tree, a global route without overflow, a detailed route with no violation, fill
  and GDS (run 19), two rounds of a timing ECO on the routed database (variant `eco2`), and its full sign-off run
  (SIGNOFF OPEN, only listed items fail; routing, DRC and LVS clean); its gate-level simulation passes on both top netlists (22 of 22).
- The slice's timing views with every cell's Liberty (`flow/rcn_top/slice_views.tcl` stops on a cell without one).
- The top's clock-domain crossings and structure checks (listed crossings, unread write-data bits allowed).
- The hand-off views of both levels (`make views`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC), built
  from slice variant `vt` and top variant `eco2`.
- Own checks: reset simulation (`make reset-x`), scan shift through the slice's four chains on its final netlist
  (`make scan-shift-slice`, SCAN PASS) and through the top's 36 chains on the routed top (`make scan-shift-top`,
  SCAN PASS), floorplan and scan targets (`scripts/check_floorplan.py`), cell figures
  (`scripts/cell_stats.py`), change-order reserves (`make margins`), each seen to fail on a bad input.

Open (each is in `signoff/pending` with its figure):

- Slice setup (-49.3 ps on 40 ingress address paths into the hot table, already in SLVT, which need a change in the
  address compare), clock slew (92 ps against 60 at the typical corner, which needs new wires on three leaf nets; the ECO that
  splits them, `make slice-clock-eco`, was stopped in its detailed route)
  and clock skew with the macros' clock pins (own script).
- Stage M keeps 7.1 ps of its 40 ps reserve after extraction.
- The top's setup at the ingress ports into the slices (-150.3 ps at SS): the slice's own address compare needs
  49 ps more than its 600 ps port budget leaves, so the RTL change that the slice calls for closes most of it; the
  arbiters' offer registers are among the 388 endpoints too. The ECO's residual hold (-3.9 ps on one endpoint at
  SS), 24 slew misses at SS (an ingress buffer and arbiter nets), the port registers' clock skew (56.9 ps against
  55.6) and one flop's clock slew (77.5 ps, 94 um from its leaf buffer).
- The top's clock insertion (938.5 ps against 600) and skew (186.2 ps against 100; the ECO moved spare flops to a
  leaf clocked earlier, run 19 was 132.0 ps), own script.
- The top's static IR drop at the slices' supply terminals (3.85% and 3.98% against 1.5%; the IR split 4.5% and 4.6%
  in all against 3%). Trials on run 19's floorplan show the top's straps change it little (`signoff/pending`).
- The levels check stays open while the slice's own run is OPEN.
- Flat timing across the hierarchy: setup -154.8 ps, and hold -81.9 ps (slow) and -49.3 ps (fast), mostly at the
  slices' flush outputs, where sign-off's timing with the slice's views reads -3.9 and -0.05 ps. The flat run finds
  no parasitics for 20,984 drivers (top names that hold a '/'), so its figures are estimates until that is mended.
- The arbiters' change-order reserve against 60 ps (-14.5 ps).
- Four streams in one set on all eight slices at once stall (the bench runs that pattern on half the slices).
- The RTL changes of this commit range (the fence fix and the ingress port match, below) are not yet in the
  signed-off layouts of either level; the slice is being laid out again.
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
| `make fence-interlock` | the fence test under interlocking traffic (also in the sign-off bench list as `+test=fence_interlock`); `FENCE_TRAFFIC=hits` runs its control |
| `make -o slice-final slice-vt` | the slice's threshold-voltage ECO on its routed database (variant `vt`) |
| `make -o top-final top-eco top-eco2` | the top's timing ECO on its routed database, two rounds (variants `eco`, `eco2`) |

`build/` holds every result and is rebuilt from the committed files. A clean run of `.ci/run` at commit dc9b3d7,
in a fresh clone with an empty home folder, passed all 13 steps in 33 minutes, above the 20-minute aim. Later
commits change only this file.
