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

The routed slice of run 15 with its three ECOs (variant `vtr`): banks 0 and 1 on the west edge and 2 and 3 on the east edge with their pins facing
the centre, the three tag macros in a row in the north band, and the standard cells with their fill between them.

## State

The design is not signed off: the slice is, the top is not. The slice's RTL changed twice for reasons of record
(below), and the slice was laid out again. Run 15 keeps the pins of run 11, to whose abstract the top is routed,
with ingress budgets of 640 ps (maximum) and -50 ps (minimum), and is routed to GDS with no router violation. Its
threshold-voltage ECO (variant `vt`) moved 927 cells to SLVT; its boundary ECO (variant `vtb`) moved 50 more and gave
27 of the 32 merge registers of stage M a later clock from buffers of their own; its reserve ECO (variant `vtr`,
`make -o slice-final -o slice-vt -o slice-boundary slice-reserve`) moved 131 cells to SLVT, the registers on the
failing paths among them, which the boundary round had missed, and clocked five merge registers later, within the
slice's skew target. Each ECO routed its changed nets again without a violation. The full `signoff run` of `vtr`
says **SIGNOFF PASS** with 27 checks passed (`runs/rcn_slice/signoff.txt`, `runs/rcn_slice/eco.rst`): setup +4.7 ps,
hold +5.6 ps. Run 15 up to `vtb` was built twice from the committed files with the same figures at every step.

The top is run 24 (`runs/rcn_top/route.rst`), laid out again on the RTL of 0c3da0d with a grid whose M6 straps pass
beside the slices' supply terminals, and four rounds of its timing ECO on the routed database (variants `eco` to
`eco4`; `make -o top-final top-eco4`, `runs/rcn_top/eco.rst`), timed with the views of slice `vtr` and merged with
its GDS. The full `signoff run` of `eco4` with `--record` (`runs/rcn_top/signoff.txt`) passes slack at every corner
and mode (setup +12.7 ps, hold +5.0 ps) and 26 other checks, LVS, DRC, IR drop (1.03% and 0.90%), routing, power,
gate-level simulation and mutants among them (its slack check failed only on the pending setup row of `eco3`, which
nothing failed under any more; the row is gone, and `--only slack` is in the same file). It stays open on clocks
(four fence-request registers 8.4 ps outside the port-register skew at the slow corner, and one clock pin over the
clock slew limit at TT) and on slew (15 pins at SS), each under a pending row. The arbiters keep +84.0 ps of their
60 ps reserve.

The slice's RTL was frozen at commit 6b29400, with a slice die of 165.888 x 166.320 um (27,590 um²). It changed
after that for reasons of record: the fence-interlock test failed, so the sweeper's wait at an interlocked set now
counts toward its claim on stage M in a fence sweep (5941962); the slice's sign-off setup report put all 40 failing
endpoints on the ingress address compare into the hot table, so the port's match is one AND-OR after its compares in
the kept module `rtl/slice/rcn_port_match.sv` (5941962); and the global route of that RTL's first layout put the skid
entry's clock gates worst (-89.6 ps estimated), since their enable waited for the port's mask and opcode decode, so
the skid entry now loads on every accepted request while stage M holds its own (0c3da0d). The die stays the same.
The top's RTL changed twice after the freeze, for the global-route congestion of top runs 12 and 16
(`runs/rcn_top/route.rst`): the arbiters' column selects (commit 6964845) and joins (3ad2a62) became units of their
own. The RTL of both levels is ready to freeze at 0c3da0d, with a slice die of 27,590 um² and a top die of 718.956 x
474.930 um (341,455 um²), both derived in `doc/spec.rst`. CI runs coverage, and every later RTL change needs a
reason from a report, a review finding or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff run signoff/rcn_slice.toml` on slice run 15, variant vtr |
| slice setup, slow corner, extracted | 0 ps | +4.7 ps (vtb: -3.6 ps on 3 ingress paths into stage M's merge registers) | as above |
| slice hold, all corners | 0 ps | met, worst +5.6 ps at the fast corner (vtb +0.7 ps) | as above |
| slice clock latency and skew | 600 ps, 80 ps | sign-off clocks check passes; own script with the macros' clock pins: insertion 363.3 ps, skew 70.9 ps (slow), 233.9 and 59.4 ps (fast), both modes | as above, and `scripts/clock_tree.tcl` on sign-off's parasitics of vtr |
| slice clock slew | 60 ps | sign-off clocks check passes | as above |
| slice DRC, LVS, equivalence, crossings, grid | clean | clean (0 router violations, 0 DRC) | as above |
| slice gate-level simulation | every run | 24 of 24 | as above |
| slice static IR drop | 1.5% (its share of 3%) | 0.65% | as above |
| slice power, workload | none | 52.7 mW (estimate: typical-only macro views) | as above |
| stage M reserve for change order 1 | 40 ps | +57.1 ps register to register after extraction (vtb +28.0) | `scripts/group_slack.tcl` (as `make margins` runs it) on slice run 15 vtr |
| arbiter reserve for change order 2 | 60 ps | +84.0 ps register to register after extraction (eco3: +83.8; eco: -1.1; run 19 eco2: -20.0) | `make margins` on top run 24 eco4 with slice vtr's views, `runs/rcn_top/margins.txt` |
| flat timing across the hierarchy | 0 ps | func: setup -69.1 ps (the ingress ports into the slices' ingress head registers) and hold -3.4 ps at the slow corner, hold -6.7 ps at the fast corner (the slice timeout registers into slice 5); shift: hold +20.2 ps at the slow corner, -6.7 ps at the fast corner (the same paths); every driver with a load annotated (run 19 eco2 with slice run 14: -139.5, -64.5 and -30.3 ps) | `make flat-timing` on top run 24 eco4 and slice run 15 vtr, `runs/rcn_top/flat_timing.txt` |
| scan shift, every chain | every chain | slice: 4 chains, 5,792 flops, SCAN PASS (run 15 vtr); top: 36 chains, 54,524 flops, SCAN PASS (run 24 eco4) | `make scan-shift-slice`, `make scan-shift-top` |
| SLVT share | at most 28% | slice 13.13% of 48,242 (run 15 vtr); top 0.37% of 52,313 (run 24 eco4); die 11.61% of 438,249 cells | `scripts/cell_stats.py` (`make cell-stats`) |
| slice utilization | 45% at floorplan | 44.7% at floorplan, 51.5% routed | `flow/common/outline.py`, `scripts/cell_stats.py` |
| top placed slack | -56 ps (5% of the period) | -22.8 ps | top run 24, `runs/rcn_top/route.rst` |
| top global route | no overflow | 0 | top run 24 |
| top detailed route | no violation | 145 left after run 24's four passes; 0 after each of the four ECO rounds (8, 5, 6 and 4 passes); sign-off's LVS and DRC clean | top run 24, variants eco to eco4, and the sign-off run of eco4 |
| top setup and hold, extracted | 0 ps | met at every corner and mode: setup +12.7 ps at SS, hold +5.0 ps at FF (eco3: -41.5 and +1.3 ps; eco: -57.7 and -4.5 ps; run 19 eco2: -90.3 and -46.5 ps) | top sign-off of run 24 eco4 with slice vtr's views, `runs/rcn_top/signoff.txt` |
| top slew, all corners | 320 ps | 15 pins over at SS, none at TT or FF, worst 370.7 ps (eco: 38 at SS, 15 at TT, 13 at FF) | as above |
| top clock: port-register skew, clock slew at TT | 55.6 ps, 60 ps | port skew 64.0 ps at SS on 4 of 788 port registers (the fence requests that the third round put behind clock buffers of their own; TT and FF pass); clock slew 134.8 ps on 1 of 8,227 clock pins (eco: port skew passed, 47.9 ps; clock slew 115.2 ps on 10 pins) | as above |
| insertion delay and skew, clock port to any register | 600 ps, 100 ps | 964.4 ps and 311.4 ps at the slow corner (639.7 and 209.2 ps fast), both at a reset-control flop that the third round put behind a clock buffer of its own; the slices' trunk takes 565 ps and the slice's tree 363 ps (run 24 as routed: 928.7 and 238.5 ps) | `make clock-tree` on top run 24 eco4, with slice vtr |
| top static IR drop | 1.5% (its share of 3%) | 1.03% (VDD) and 0.90% (VSS) at slice 7's supply terminals (run 19 eco2: 3.87% and 3.99%); 1.68% and 1.53% with the slice's own drop (run 24 eco), against 3%, each slice at its own run's 52.65 mW | top sign-off of run 24 eco4 with slice vtr; `scripts/ir_split.py` on eco |
| accepted requests, workload run | 100% | 100% (`FIGURE accept_pct 100.00`) | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | slice 93.3% and 100% of control (run 15 vtr sign-off), top 28 of 30 and 17 of 20 (run 24 eco4 sign-off; the survivors argued equivalent, not proved) | the sign-off runs of slice run 15 vtr and top run 24 eco4 |
| coverage | 90% of lines and branches | slice 98.8% and 98.3%, top 99.1% and 98.5% | the same runs |
| eviction latency without contention | 9 cycles | 9 cycles | testbench run `evict` |
| slice cells | about 26,000 (estimate) | 32,034 logic cells at synthesis, HOT_ENTRIES 4 | slice sign-off of run 14 |

Figures that rest on the macros' typical-only timing views are estimates. The slice's figures come from its run 15
(`runs/rcn_slice/routing.rst`, `runs/rcn_slice/eco.rst`), built from RTL 0c3da0d and the flow of commit aaa2bf9 with
the threshold-voltage, boundary and reserve ECOs (variant `vtr`), judged with the testbench of 4cd4753; the README's
own-check figures for the slice were read on sign-off's parasitics of that layout. The top's figures come from its run 24 (`runs/rcn_top/route.rst`), built from RTL 0c3da0d and the
flow of commits 6c5b734 to 8e7f221 with the views of slice run 15 `base/4_cts`, and three rounds of its timing ECO
(variants `eco` to `eco4`, the last two with the flow of commits 689c369 and be78c77, `runs/rcn_top/eco.rst`) timed with the
views of slice `vtr`, merged with `vtr`'s GDS and judged with its views and the testbench of 4cd4753, except where a
row names another variant or run 19 eco2 (built from RTL 3ad2a62 with its two ECO rounds, and judged with slice run
14's views).

Closed:

- Specification, interface, review table and reference model; Murphi models of the messages and of the slice
  pipeline (`make model`, outside CI), rerun after the fence fix.
- Full RTL of both levels and the self-checking top-level testbench (12 runs, the fence-interlock run among them);
  bench, coverage and mutant bars met at both levels.
- The slice (run 15) through clock tree, routing, fill and GDS with the pins of run 11, its threshold-voltage,
  boundary and reserve ECOs, and its full sign-off run: SIGNOFF PASS (variant `vtr`); its gate-level simulation
  (24 of 24); its clock skew with the macros' clock pins within 80 ps; stage M's reserve for change order 1.
- The top through placement, clock tree, a global route without overflow, detailed routing, fill and GDS (run 24),
  four rounds of its timing ECO (variants `eco` to `eco4`, each routed with no violation), its GDS merged with slice
  `vtr`, and its full sign-off run with `vtr`'s views: setup and hold at every corner and mode, LVS, DRC, routing, IR
  drop within its 1.5% share, power, gate-level simulation.
- The change-order reserves after extraction: stage M +57.1 ps of 40 (slice vtr) and the arbiters +84.0 ps of 60
  (top eco4), `make margins`.
- The slice's timing views with every cell's Liberty (`flow/rcn_top/slice_views.tcl` stops on a cell without one).
- The top's clock-domain crossings and structure checks (listed crossings, unread write-data bits allowed).
- The hand-off views of both levels (`make views`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC), built
  from slice run 14 variant `vt` and top variant `eco2`.
- Own checks: reset simulation (`make reset-x`), scan shift through the slice's four chains and through the top's
  36 chains (`make scan-shift-slice`, `make scan-shift-top`), floorplan and scan targets
  (`scripts/check_floorplan.py`), cell figures (`scripts/cell_stats.py`), change-order reserves (`make margins`) and
  flat timing with every loaded driver annotated (`make flat-timing`), each seen to fail on a bad input.

Open (each is in `signoff/pending` with its figure):

- The top's clocks on `eco4`: four fence-request registers 64.0 ps from the port registers' mean at the slow corner
  (limit 55.6), since the third round's clock buffers halfway to their leaf clocked them 40 to 50 ps later than its
  estimate of 1 to 11 ps; and clock slew on one pin at TT (134.8 ps at fence request 0, whose input setup left no
  room for a buffer). Slew on 15 pins at SS (input-buffer entries on long repeater wires). The top is therefore not
  signed off.
- The top's clock insertion (964.4 ps against 600) and skew (311.4 ps against 100) on `eco4`, own script: the
  slices' trunk takes 565 ps to their pins and the slice's own tree 363 ps more (`runs/rcn_top/route.rst`), and the
  third round's halfway buffers added 36 ps at a reset-control flop. The top's registers are clocked up to 200 ps
  after the slices' own registers at the slow corner, which costs the ingress ports setup and gives the flush
  outputs hold. A trunk of about 240 ps on the upper layers and a slice tree without its root delay stages need a
  new top run and a new slice layout.
- Flat timing across the hierarchy on top `eco4` with slice `vtr`: setup -69.1 ps (the ingress ports into the
  slices' ingress head registers) and hold -3.4 ps (slow) and -6.7 ps (fast) at slice 5's flush output and timeout
  inputs, where the view-based sign-off passes. The slice's timing views differ from flat timing at the slice's
  ports (one late arc a pin, checks without the slice's own OCV), so the view-based sign-off is not the last word at
  the slice boundary.
- Four streams in one set on all eight slices at once stall (the bench runs that pattern on half the slices).
- Five top mutant survivors and two slice survivors are argued equivalent from the RTL and the mutated netlists, not
  proved.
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
| `make -o slice-final -o slice-vt slice-boundary` | the slice's boundary ECO on `vt` (variant `vtb`): SLVT for stage M's reserve, later clocks for the merge registers, hold buffers off the setup branches |
| `make -o slice-final -o slice-vt -o slice-boundary slice-reserve` | the same stage again on `vtb`, timed on sign-off's extraction of `vtb`, registers included in the SLVT rounds (variant `vtr`, the layout that the slice's sign-off judges); routed at 6 threads |
| `make top-grid-estimate` | own estimate of the top grid's drop at the slices' supply terminals on the floorplan, with the slices' power alone (OpenROAD's `analyze_power_grid`; not a sign-off check) |
| `scripts/rebuild.sh` | every layout rebuilt in dependency order (slice, top base, slice ECOs, top ECO rounds); `REBUILD_FROM` and `REBUILD_TO` pick steps |
| `make -o top-final top-eco top-eco2` | the top's timing ECO on its routed database, two rounds (variants `eco`, `eco2`) |
| `make -o top-final -o top-eco -o top-eco2 top-eco3` | the third ECO round on `eco2` (variant `eco3`): SLVT and sizing on failing and arbiter paths, split enable nets, buffers for far clock pins |
| `make top-regds` | the signed-off top's GDS merged again with the slice's current GDS, for a slice with the same abstract |
| `make -o top-final -o top-eco -o top-eco2 -o top-eco3 top-eco4` | the fourth round on `eco3`, timed on sign-off's extraction of `eco3`, without splits (variant `eco4`, the layout that the top's sign-off judges) |

`build/` holds every result and is rebuilt from the committed files. A fresh build lays the top out against the
slice views of its own time, so it does not repeat the shortcut above (top run 19's layout judged with slice run 14),
only the flow. A clean run of `.ci/run` at commit 4cd4753, in a fresh clone with an empty home folder, passed all 13
steps in 46 minutes at low priority beside a detailed route, above the 20-minute aim. Later commits change records,
pending rows and this file.
