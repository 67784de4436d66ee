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

The design is not signed off. The slice is routed to GDS with no router violation and has had a full `signoff run`
(SIGNOFF FAIL on slack, clocks and gatesim, all now listed). The top is placed and has its clock tree, but its global
route did not clear its overflow in the middle of the strip, so it has no GDS and no full sign-off run.

The RTL is ready to freeze at commit 6b29400, its last change, with a slice die of 165.888 x 166.320 um (27,590 um²)
and a top die of 718.956 x 444.960 um (319,907 um²), derived in `doc/spec.rst`. CI runs coverage from now on, and
every later RTL change needs a reason from a report, a review finding or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| slice setup, slow corner, extracted | 0 ps | -72.9 ps, 182 of 13,364 endpoints, -3.9 ns in all (worst into bank 1's write data) | slice sign-off run, flow commit in the text below |
| slice hold, all corners | 0 ps | +4.0 ps (fast corner) | as above |
| slice clock latency and skew | 600 ps, 80 ps | sign-off: 295 ps insertion and 70 ps skew among registers (slow); own script with the macros' clock pins: 394.8 ps and 99.3 ps (84.2 ps fast) | as above, and `scripts/clock_tree.tcl` |
| slice clock slew | 60 ps | 92.1 ps at the typical corner, 12 of 5,826 pins | as above |
| slice DRC, LVS, equivalence, crossings, grid | clean | clean (0 router violations, 0 DRC) | as above |
| slice static IR drop | 1.5% (its share of 3%) | 0.65% | as above |
| slice power, workload | none | 52.2 mW, of which 40.3 mW in the macros | as above |
| SLVT share | at most 28% | slice 9.18% of 47,692 cells | `scripts/cell_stats.py` on the slice's `6_final.odb` |
| slice utilization | 45% at floorplan | 44.8% at floorplan, 51.9% routed | `flow/common/outline.py`, `scripts/cell_stats.py` |
| top setup after the clock tree | 0 ps | -508.6 ps, -20.8 ns in all, placement parasitics | `runs/rcn_top/clock.rst`, run 10 |
| insertion delay, top pin to any register | 600 ps | about 1,000 ps (top flops' median 995 ps, slices' pins 619 to 763 ps) | as above |
| top global route | no overflow | not cleared: 539 overflow after 25 iterations and 863 after 20 more with the clock nets' rules dropped (stopped), at the mouth of the middle channel | `runs/rcn_top/clock.rst` |
| accepted requests, workload run | 100% | 100% (`FIGURE accept_pct 100.00`) | `signoff --only bench` |
| mutants | 26 of 30, 14 of 20 in control | slice 27 and 19, top 28 and 16 | `signoff --only mutants` at both levels |
| coverage | 90% of lines and branches | slice run 98.8% and 98.2% | slice sign-off run |
| eviction latency without contention | 9 cycles | 9 cycles | testbench run `evict` |
| slice cells | about 26,000 (estimate) | 32,313 logic cells at synthesis, HOT_ENTRIES 4 | slice sign-off run |

Figures that rest on the macros' typical-only timing views are estimates. The slice's figures come from its run 11
(`runs/rcn_slice/routing.rst`), built from the flow of commit 9d6edec and RTL 6b29400, with the spare cells' supply pins
joined by the ECO step of commit 725a223 and the testbench of that commit. The top's figures come from its run 10
(`runs/rcn_top/clock.rst`), on the flow of commit 3f6093c.

Closed:

- Specification, interface, review table and reference model; Murphi models of the messages and of the slice
  pipeline (`make model`, outside CI).
- Full RTL of both levels and the self-checking top-level testbench; bench, coverage and mutant bars met at both
  levels.
- The slice through clock tree, routing, fill and GDS, and its full sign-off run.
- Own checks: reset simulation (`make reset-x`), scan shift through the slice's four chains on its final netlist
  (`make scan-shift-slice`, SCAN PASS), floorplan and scan targets (`scripts/check_floorplan.py`), cell figures
  (`scripts/cell_stats.py`), each seen to fail on a bad input.

Open (each is in `signoff/pending` with its figure):

- Slice setup (-72.9 ps), clock slew (92 ps against 60 at the typical corner) and clock skew with the macros'
  clock pins (99.3 ps against 80, own script). The sign-off figures are recorded in `runs/signoff.csv`.
- Slice gate-level simulation: six runs report a fence acknowledged before one of its sectors reached L2 from every
  start state, and from two start states egress valid is still high at the fourth `clk` edge of the power-on reset,
  which the interface forbids after the third. The RTL and equivalence pass; the cause is not traced.
- The top's clock tree (about 1 ns of insertion against 600 ps, and about 280 ps between its gated and plain flops
  at the fast corner), its hold (not repaired by the flow while the tree is skewed) and its global route overflow.
  Without a routed top there is no top GDS, sign-off run, flat timing, IR split or top scan shift on final data.
- The slice's timing views for the top were written from its routed database only after the top's clock tree was
  built from views of the slice's clock-tree database (insertion 242 ps against 338 ps routed).
- The hand-off views (`make views`) have not been built, since they need both levels routed.
- Four streams in one set on all eight slices at once stall; the testbench runs that pattern on half the slices.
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

`build/` holds every result and is rebuilt from the committed files. A clean run of `.ci/run` at commit 9b78f6a
passed all 13 steps in 31 minutes (function checks with coverage and mutants 8 and 8.5 minutes, slice placement 10),
above the 20-minute aim. Later commits change only this file.
