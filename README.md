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

The routed slice of run 17 after its closing ECO (variant `close2`): banks 0 and 1 on the west edge and 2 and 3 on
the east edge with their pins facing the centre, the three tag macros in a row in the north band, and the standard
cells with their fill between them. The top's picture, with its standard cells and clock nets over the slices'
outlines, is `runs/rcn_top/final.png`.

## State

The slice is signed off; the top is not, so the design is not signed off. The RTL of both levels is at 72d3b6f
with the outlines of `doc/spec.rst` (slice 165.888 x 166.320 um, top 718.956 x 474.930 um); the locked limits carry
them as die-area goals. That RTL repairs two faults of the frozen RTL: timeout flushes in a busy slice now have a
bounded wait (write-back slots served in turn, claims on stage M for a waiting slot and an expired hot entry, an
interlock budget for the sweeper; the interface states W, 2,160 cycles at four hot entries), and a core reset no
longer repeats an acknowledged register access. The testbench checks both inside its `timeout` and `resets` runs,
which fail on the frozen RTL.

Both levels were laid out on that RTL with the designed clock (`doc/spec.rst`, Clock; `runs/clock_plan.rst`): a
trunk of SLVT BUFx24 stages from the southwest clock port to a leaf under each slice pin, two strip taps for the
top's own registers, and one leaf buffer for every clock gate in both levels. Both were last rebuilt from the
committed files in an empty build folder (`scripts/rebuild.sh`).

- Slice run 17 (`runs/rcn_slice/run17.rst`) placed and routed with no violation, and its two closing rounds
  (`close`, `close2`) met every check: the full sign-off run of `close2` gives SIGNOFF PASS with 28 checks, setup
  +1.0 ps and hold +6.8 ps. Its rebuild gave the same figures to the last digit.
- Top run 27 (`runs/rcn_top/run27.rst`) is run 26's flow on views of the repaired slice alone. It routed with no
  overflow and no violation. Its first closing round (`close`) split four slow strip-1 clock leaves and repaired
  slew, setup and hold; its full sign-off run passes 26 checks, DRC, LVS, hold, equivalence, gate-level simulation,
  the bench, coverage, mutants, levels, power and IR drop among them, and misses setup by 4.5 ps, clock slew on 7
  pins and slew on 26 pins. The second round (`close2`, `make -f flow/rcn_top/top.mk top-close2`), now the judged
  layout, moved the far leaf buffer to its registers: its full sign-off run meets clock slew on every pin and passes
  DRC and LVS, but misses setup by 17.7 ps on 4 `egress1_ready` endpoints and slew on 27 pins at SS (364.3 ps).

| target | limit | measured | source |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +1.0 ps, hold +6.8 ps, clock slew at TT 47.0 ps, IR drop 0.65%, DRC, LVS, equivalence, bench, coverage and mutants | slice run 17 `close2`, `runs/rcn_slice/signoff.txt` |
| slice clock insertion and skew within the slice | 600 ps, 80 ps | 280.0 ps and 54.4 ps at SS with the derate (run 16 close2: 282.9 and 64.6) | `make clock-tree` on sign-off's extraction of `close2` |
| slice SLVT share, scan shift | 28%, every chain | 12.86% of 45,361 cells; 4 chains, 5,826 flops shift through | `make cell-stats`, `make scan-shift-slice` |
| top sign-off | SIGNOFF PASS | not signed off: setup -17.7 ps on 4 endpoints, slew on 27 pins at SS (close: setup -4.5 ps, clock slew on 7 pins); every other check passes, DRC, LVS, clock slew, hold (+5.4 ps at FF), equivalence and the bench among them | top run 27 `close2`, `runs/rcn_top/signoff.txt` |
| insertion delay, clock port to any register | 600 ps | 674.2 ps at SS, at slice 7's registers (run 26: 680.5) | `make clock-tree` on top run 27 `close` and slice `close2` |
| skew across levels | 100 ps | 118.8 ps at SS (run 26: 117.8) | as above |
| top global route, detailed route | no overflow, no violation | 0 and 0 (the closing round's reroute also 0) | top run 27 |
| top clock slew at TT, port-register skew | 60 ps, 55.6 ps | met on every pin after `close2` moved the far leaf buffer (close: 96.5 ps on 7 of 8,228 pins; run 26: 180.5 ps on 31); port skew passes | top run 27 `close2` sign-off |
| flat timing across the hierarchy | 0 ps | func setup -48.2 ps at SS (`ingress5_addr` into slice 5's write-back address compare registers `head_wb_equal` and `skid_wb_equal`, and `ingress5_data` into its head registers; run 26: -36.8); hold +24.5 ps (SS) and +4.0 ps (FF) inside the top, +100.8 and +43.4 ps at the slice pins; shift at SS passes | `make flat-timing` on top run 27 `close` and slice `close2` |
| top IR drop, the IR split | 1.5%, 3% in all | 1.03% on VDD and 0.90% on VSS at 446.9 mW, each slice at its own run's 52.7 mW; with the slice's 0.65%, 1.68% in all against 3 (the IR split passes) | top run 27 `close` sign-off, `make ir-split` |
| top and die SLVT share, top scan shift | 28%, every chain | 19.50% of the top's 55,402 cells, 13.74% of the die's 418,290; all 36 chains (54,797 flops) shift through on run 27 `close2` | `make cell-stats` on run 27 `close`, `make scan-shift-top` on `close2` |
| four-state reset simulation | no unknown control output | passes | `make reset-x` |
| accepted requests, workload run | 100% | 100% (`FIGURE accept_pct 100.00`) | `signoff --only bench` |
| four streams in one set on all eight slices | the egress bound | 100% (`FIGURE one_set_accept_pct`), at exactly the two egress ports' capacity | bench run `stream`, `doc/spec.rst` Throughput |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 (20 of 20 in control), top 28 of 30 (17 of 20); slice 29 is killed by the bench's `timeout_beside_sweep` check, and the survivors slice 30 and top 2, 19, 91, 100 and 106 are proved equivalent by SBY, three of them under stated assumptions (`runs/mutant_proofs.rst`, `make mutant-proofs`) | sign-off `mutants` |
| HOT_ENTRIES | named streams at one request a cycle | 4 meets them; 2 and 3 miss (workload 36.1% at 2; stream patterns 1 and 4 at 0.350 a cycle at 3), on RTL 72d3b6f | `make hot-entries`, `runs/rcn_slice/hot_entries.rst` |
| CI time | 20 minutes | 1097 s on 621ab4d, 13 of 13 steps passing, alone on the machine (1440 s on 129cffb beside the top's sign-off) | `.ci/run` in a fresh clone with an empty home folder |
| eviction latency without contention | 9 cycles | 9 cycles | testbench run `evict` |

Figures that rest on the macros' typical-only timing views are estimates. The figures come from RTL 72d3b6f with
the flow of commit 836be7a (slice run 17 `close2`, top run 27 `close2` judged with slice `close2`; the own checks on run 27 `close`), except where a
row names another run. Rows that still name top run 26 come from its layout and were not remeasured on run 27.

Closed:

- Specification, interface, review tables (first review, amended pipeline, clock plan) and reference model; Murphi
  models of the messages and the slice pipeline (`make model`, outside CI).
- Full RTL of both levels and the self-checking top-level testbench; bench, coverage and mutant bars met at both
  levels; one-set streams on all eight slices; HOT_ENTRIES measured at 2, 3 and 4.
- The busy-slice timeout and the register access across a core reset, repaired, tested and laid out.
- The mutant survivors of RTL 72d3b6f: one killed by a new bench check, six proved equivalent.
- The slice's sign-off (run 17 `close2`, SIGNOFF PASS) with its own checks (clock tree, SLVT share, scan shift).
- The clock plan: the trunk trial, the review, and both levels laid out on it.
- The change orders' RTL, model, constraint and testbench patches (`eco/`, `make eco-rtl`), now against RTL 72d3b6f.
- CI with its steps side by side; `make signoff` rebuilds every judged layout and runs the project's own checks.

Open (each is in `signoff/pending` with its figure):

- The top's sign-off on run 27 `close2`: setup -17.7 ps on 4 `egress1_ready` endpoints and slew on 27 pins at SS.
  A third round on close2's own extraction is next.
- Insertion (674.2 ps) and skew across levels (118.8 ps) on the designed clock's third layout, against 600 and 100:
  the trunk in the full top and the slices' own trees (280 ps) add up over the limit.
- Flat timing: setup -48.2 ps at SS on the ingress paths into slice 5 (the ingress split, review finding C6).
- The change orders' physical ECOs on the signed-off slice and on the top, the hand-off views of both revisions,
  `doc/integration.rst` and release 1.0. Change order 1's configuration (`signoff/rcn_slice_co1.toml`) starts
  from close2 with the base's port budgets and counts its 2% bar from close2's 45,361 cells; its script has not run
  on close2.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS counts
as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model tests, function checks with coverage and mutants at both levels, the slice through placement, the floorplan check, early constraint checks, the reset simulation and the self-tests of the own checks |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-final`, `make top-final` | each level to GDS (see `flow/flow.mk`, `flow/rcn_top/top.mk`) |
| `make signoff` | every judged layout rebuilt (`scripts/rebuild.sh`), the full sign-off run of both levels, then the project's own checks (clock tree, cell figures and SLVT share, IR split, flat timing, margins, scan shift of both levels, reset simulation) |
| `make checks` | the project's own checks on the final layouts: clock tree, cell figures, IR split, flat timing |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make reset-x`, `make scan-shift-slice`, `make scan-shift-top` | the project's own netlist checks |
| `make fence-interlock` | the fence test under interlocking traffic (also in the sign-off bench list as `+test=fence_interlock`); `FENCE_TRAFFIC=hits` runs its control |
| `make -o slice-final slice-close` | the slice's closing ECO on its routed database (variant `close`); `slice-close2` is a second round on `close` |
| `make -f flow/rcn_top/top.mk top-close` | the top's closing ECO on its routed base (variant `close`) |
| `make clock-trial` | the slices' clock trunk alone on the top's floorplan, routed and extracted with sign-off's rules |
| `make eco-rtl` | the change orders' patches (`eco/`) applied to a copy of the RTL, model, constraints and testbench; `eco-lint`, `eco-model-test`, `eco-cells` check it |
| `make mutant-proofs`, `make hot-entries` | the mutant survivors' equivalence proofs; the bench at HOT_ENTRIES 2, 3 and 4 |
| `make pin-orders` | each level's pin order from its signed-off database into `doc/pins` |
| `make top-grid-estimate` | own estimate of the top grid's drop at the slices' supply terminals on the floorplan, with the slices' power alone (OpenROAD's `analyze_power_grid`; not a sign-off check) |
| `scripts/rebuild.sh` | every layout rebuilt in dependency order (slice and its two closing rounds, top, the top's slice views and closing round); `REBUILD_FROM` and `REBUILD_TO` pick steps |
| `make slice-vt`, `slice-boundary`, `slice-reserve`, `top-eco` to `top-eco4` | the ECO rounds of slice run 15 and top run 24, kept as the record of those layouts; they run on the RTL and flow of commit 2366226 (RTL 0c3da0d), not on the current layouts, and neither CI nor `make signoff` calls them |

`build/` holds every result and is rebuilt from the committed files; top run 27 and slice run 17 were last built so. CI ran all 13 steps
in 1097 s in a fresh clone of 621ab4d with an empty home folder.

