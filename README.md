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

The routed slice of run 16 after its closing ECO (variant `close2`): banks 0 and 1 on the west edge and 2 and 3 on
the east edge with their pins facing the centre, the three tag macros in a row in the north band, and the standard
cells with their fill between them. The top's picture, with its standard cells and clock nets over the slices'
outlines, is `runs/rcn_top/final.png`.

## State

The design is not signed off. The RTL of both levels is frozen at 0c3da0d with the outlines of `doc/spec.rst`
(slice 165.888 x 166.320 um, top 718.956 x 474.930 um); the locked limits carry them as die-area goals.

Both levels were laid out again on a designed clock (`doc/spec.rst`, Clock; `runs/clock_plan.rst`). A trunk of SLVT
BUFx24 stages every 187 um on M6 and M7 runs from the southwest clock port to the centre of the slice array and as an
H-tree to a leaf under each slice pin; the top's own registers hang on two strip taps beside the trunk's south
levels, and every clock gate in both levels drives one leaf buffer among its registers, so that the slice's tree has
no root delay stages. The trunk was built alone first and extracted with sign-off's rules (330 ps at SS, 251 ps at
FF, `make clock-trial`), and the plan was reviewed; the review's twelve findings and their fixes are in
`doc/design_review.rst` (C1 to C12).

- Slice run 16 restarts from run 15's placement (pins of run 11) with the new tree, the stage M reserve and the hold
  margins repaired into the flow, and routed in 38 minutes with no violation. Its closing ECO (`make -o slice-final
  slice-close`, variant `close`, `runs/rcn_slice/run16.rst`) split the clock leaves of spread gate groups, moved
  failing paths to SLVT, clocked merge registers later within the latest register and repaired hold; it missed
  setup by 4.7 ps on 3 paths and clock slew on 2 pins, so a second round (`slice-close2`, variant `close2`) was
  needed, against the aim of one. Sign-off of `close2` passes every check but one, clock slew at TT among them:
  setup misses by 8.9 ps on 2 ingress paths into stage M's merge registers (the ingress split, review finding C6).
- Top run 25 restarts from run 24's placement with the slice's views of run 16, the new trunk and strip taps, and the
  eco3 lessons in the flow (SLVT allowed, the arbiters' reserve as extra setup uncertainty, 20 ps more hold at the
  input buffers' registers). The tree step met the slices' registers by structure: both strip halves within 7 ps of
  the slices' median, no trim stage (the east tap moved one level up the trunk). Its global route had no overflow,
  and its detailed route ended with no violation. Its sign-off run with `close`'s views and GDS (`signoff run
  signoff/rcn_top.toml`, `build/signoff/rcn_top_r25`) passes LVS, IR drop, equivalence, RTL, gate-level simulation,
  bench, coverage, power, grid, routing, DRC, mutants and port skew; it fails setup by 51.5 ps (20 endpoints,
  `egress0_ready` into the input buffers' valid registers), hold by 17.6 ps at FF (8 scan paths into the arbiters'
  offer copies), clock slew at TT on 44 pins (111.5 ps) and slew on 105 pins at SS (input-buffer entries on long
  repeater wires, as in run 24). No closing ECO round has run on the top, and it was not judged again with
  `close2`, whose boundary differs from `close` only by the second round's cells.
- The project's clock script reads the top's insertion at 679.7 ps and its skew at 139.8 ps at SS (run 24 eco4:
  964.4 and 311.4 ps), against 600 and 100: in the full top the trunk reaches the slice pins at 373 to 399 ps with
  the derate (the isolated trial: 347 ps with it), and the routed slice tree takes 218 to 281 ps (estimate at the
  tree step: 227). The slice's own skew is 62.6 ps against 80.

Top run 24 with its four ECO rounds (variant `eco4`) and slice run 15 (`vtr`, SIGNOFF PASS) are kept as records
(`runs/rcn_top/eco.rst`, `runs/rcn_slice/eco.rst`).

| target | limit | measured | source |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | not signed off: setup -8.9 ps on 2 ingress endpoints; every other check passes, clock slew at TT, hold, LVS, DRC, equivalence and the bench among them | slice run 16 `close2`, `build/signoff/rcn_slice_close2` and `rcn_slice_close2_clocks` |
| slice hold, all corners | 0 ps | met | as above |
| slice clock insertion and skew within the slice | 600 ps, 80 ps | 282.9 ps and 64.6 ps at SS with the derate (run 15 vtr: 363.3 and 70.9) | `make clock-tree` on sign-off's extraction of `close2` |
| top sign-off | SIGNOFF PASS | not signed off (SIGNOFF FAIL, 25 checks passed, DRC and LVS among them): setup -51.5 ps, hold -17.6 ps, clock slew on 44 pins at TT, slew on 105 pins at SS | top run 25 base with `close`'s views, `runs/rcn_top/signoff.txt` |
| insertion delay, clock port to any register | 600 ps | 679.7 ps at SS (run 24 eco4: 964.4) | `make clock-tree` on top run 25 and slice `close` |
| skew across levels | 100 ps | 139.8 ps at SS (run 24 eco4: 311.4) | as above |
| top global route, detailed route | no overflow, no violation | 0 and 0 | top run 25 |
| top clock slew at TT, port-register skew | 60 ps, 55.6 ps | 111.5 ps on 44 of 8,227 clock pins (far registers of the top's own leaves); port skew passes | top run 25 sign-off |
| flat timing across the hierarchy | 0 ps | func setup -62.6 ps at SS (ingress into slice 4's merge registers; `egress_ready` into the head queue's clock gates); hold at the slice pins +91.0 ps (SS) and +43.9 ps (FF), -17.6 ps inside the top at FF; shift at SS passes (run 24 eco4 with vtr: setup -69.1, hold -3.4 and -6.7 ps at the slice pins) | `make flat-timing` on top run 25 and slice `close` |
| top IR drop | 1.5% | passes (sign-off `ir`) | top run 25 sign-off |
| accepted requests, workload run | 100% | 100% (`FIGURE accept_pct 100.00`) | `signoff --only bench` |
| four streams in one set on all eight slices | the egress bound | 100% (`FIGURE one_set_accept_pct`), at exactly the two egress ports' capacity | bench run `stream`, `doc/spec.rst` Throughput |
| mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 (survivor 13 killed by `evict`); the six remaining survivors of both levels proved equivalent by unbounded proofs | `make mutant-proofs`, `runs/mutant_proofs.rst` |
| HOT_ENTRIES | named streams at one request a cycle | 4 meets them; 2 and 3 miss (workload 36.1% at 2; stream pattern 1 at 0.337 a cycle at 3) | `make hot-entries`, `runs/rcn_slice/hot_entries.rst` |
| CI time | 20 minutes | 1170 s beside other jobs (was 2194 s with the same steps one after another) | `.ci/run` in a fresh clone |
| eviction latency without contention | 9 cycles | 9 cycles | testbench run `evict` |

Figures that rest on the macros' typical-only timing views are estimates. The figures come from RTL 0c3da0d with
the flow of commit cd301b5 (slice run 16 `close2`, top run 25 judged with slice `close`), except where a row names
another run.

Closed:

- Specification, interface, review tables (first review, amended pipeline, clock plan) and reference model; Murphi
  models of the messages and the slice pipeline (`make model`, outside CI).
- Full RTL of both levels and the self-checking top-level testbench; bench, coverage and mutant bars met at both
  levels; one-set streams on all eight slices; HOT_ENTRIES measured at 2, 3 and 4; the mutant survivors proved or
  killed.
- The clock plan: the trunk trial, the review, and both levels laid out on it (slice run 16 with its closing ECO,
  top run 25 to GDS with no router violation and no global-route overflow).
- The change orders' RTL, model, constraint and testbench patches (`eco/`, `make eco-rtl`): 23 of 23 runs pass on the
  patched RTL, and each new run fails on the base.
- CI with its steps side by side.
- Pin orders from the databases (`make pin-orders`, `doc/pins/`).

Open (each is in `signoff/pending` with its figure):

- The slice's sign-off on run 16 `close2`: 2 setup endpoints (-8.9 ps) on the ingress split (C6). Two closing rounds
  were needed where the aim was one.
- The top's sign-off on run 25: setup, hold, clock slew and slew (above). No closing ECO round has run on run 25.
- Insertion (679.7 ps) and skew across levels (139.8 ps), first attempt on the designed clock: the trunk in the full
  top is 52 ps slower than the isolated trial, and the routed slice tree 54 ps slower than its estimate.
- Flat timing on top run 25 with slice `close`: setup -62.6 ps at SS on the ingress paths into the south row's merge
  registers (the ingress split of review finding C6) and on `egress_ready` into the head queue's clock gates; the hold
  margins at the slice ports now hold flat (+43.9 ps at FF).
- The change orders' physical ECOs: change order 1's script on slice `vtr` is being written (`eco/co1_slice_eco.tcl`);
  change order 2's and the hand-off of both revisions are not started; release 1.0 is not run.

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
| `make -o slice-final slice-close` | the slice's closing ECO on its routed database (variant `close`); `slice-close2` is a second round on `close` |
| `make clock-trial` | the slices' clock trunk alone on the top's floorplan, routed and extracted with sign-off's rules |
| `make eco-rtl` | the change orders' patches (`eco/`) applied to a copy of the RTL, model, constraints and testbench; `eco-lint`, `eco-model-test`, `eco-cells` check it |
| `make mutant-proofs`, `make hot-entries` | the mutant survivors' equivalence proofs; the bench at HOT_ENTRIES 2, 3 and 4 |
| `make pin-orders` | each level's pin order from its signed-off database into `doc/pins` |
| `make top-grid-estimate` | own estimate of the top grid's drop at the slices' supply terminals on the floorplan, with the slices' power alone (OpenROAD's `analyze_power_grid`; not a sign-off check) |
| `scripts/rebuild.sh` | every layout rebuilt in dependency order (slice and its closing ECO, top, the top's slice views); `REBUILD_FROM` and `REBUILD_TO` pick steps |
| `make slice-vt`, `slice-boundary`, `slice-reserve`, `top-eco` to `top-eco4` | the ECO rounds of slice run 15 and top run 24, kept as the record of those layouts |

`build/` holds every result and is rebuilt from the committed files. Top run 25 started from top run 24's
placement, which was timed with slice run 15's views, so a fresh build places the top afresh and does not repeat
run 25 exactly. CI ran all 13 steps in 1170 s in a fresh clone with an empty home folder, beside other
place-and-route jobs; `.ci/run` was not run on the last commit of this session.

