# Tupelo-RCN

Tupelo-RCN is a reduction combining network for same-address atomic reductions, placed between the SM-side network
and L2 of a datacenter GPU. Eight slices each take one ingress port from nine SMs and merge requests to the same
32-byte sector in a combining buffer of 64 sets by 4 ways, with a flop-held table of four hot entries and eight
32-bit lane ALUs for back-to-back requests. Merged sectors leave on eviction, timeout or fence. The top steers them
to two egress ports by an address hash, merges same-sector flushes that meet at an egress, and holds a register
port on its own clock. The block is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, as a hardened slice
(`rcn_slice`, four `fakeram7_64x256` banks and three `fakeregfile_64x64` tag macros) placed eight times in the top
(`rcn_top`), 56 macros in all.

![placed slice](runs/rcn_slice/place.png)

The placed slice on RTL commit 2751c1f: banks on the west and east edges with their pins facing the centre, the tag
macros in a row in the north band, ingress registers along the north edge and the flush queue along the south edge.

## State

The design is not signed off. Both levels are synthesized and placed at full size; clock tree, routing, GDS and
the full sign-off run have not been made yet. The RTL is not frozen.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner | 1.111 ns, at most 56 ps short after placement | slice WNS -23.7 ps after placement, ideal clock | runs/rcn_slice/runs.rst, run 8, RTL 2751c1f |
| top, slow corner | as above | WNS -166 ps after placement, on three scan ports only; every functional path met (merge +8.9 ps, arbiters +45.1 ps against the 60 ps reserve) | runs/rcn_top/runs.rst, run 5, top RTL 0bba627 |
| slice setup margin of stage M | 40 ps | +3.7 ps after placement | as above |
| accepted requests, workload run | 100% | 100% (`FIGURE accept_pct 100.00`) | `signoff --only bench`, commit 2b015ce |
| eviction latency without contention | 9 cycles | 9 cycles (8 before the registered arbiter offer) | testbench run `evict` |
| slice cells | about 26,000 (estimate) | 35,859 at synthesis, HOT_ENTRIES 4 | doc/spec.rst, commit bdd8672 |
| top cells (own logic) | about 16,000 (estimate) | about 24,000 at synthesis | Yosys count at commit 0bba627 |
| slice utilization at floorplan | 45% | 44.8% | runs/rcn_slice/check_floorplan.txt |
| SLVT share | at most 28% | slice 10.5% after placement | runs/rcn_slice/place_summary.txt |
| insertion delay, skew, IR drop, DRC, LVS | see doc/spec.rst | not measured | no clock tree or routing yet |

Figures that rest on the macros' typical-only timing views are estimates.

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`),
  integration notes and the Python reference model (`model/rcn_model.py`).
- Murphi models of the fence and flush messages and of the slice pipeline as built (`make model`, outside CI; see
  `doc/models.rst` for what each leaves out).
- Full RTL of both levels and the self-checking top-level testbench with eleven runs; `signoff run --only
  design,bench` passes at both levels.
- Both levels through placement on floorplans built from the data flow, with scan chains stitched by location,
  spare cells and both modes' constraints.
- Own checks: four-state reset simulation (`make reset-x`), scan shift through every chain (`make
  scan-shift-slice`), floorplan and scan targets (`scripts/check_floorplan.py`), each seen to fail on a bad input.

Open:

- Timing closure at the top (scan chain ends far from their ports, about 600 um, and scan inputs crossing the die),
  the arbiters' 60 ps reserve, the top's congestion (trial global route overflow 141,677 in the middle of the strip,
  strip raised from 60 to 90 um), and the 40 ps stage M margin in the slice.
- Four streams in one set on all eight slices at once stall; the testbench runs that pattern on half the slices
  (listed in `signoff/pending`).
- Mutant score: listed in `signoff/pending` while survivors remain.
- Clock trees, routing, GDS, the hand-off views (`make views` does not exist yet) and the full sign-off run of both
  levels, with insertion delay, skew, IR drop and flat timing.
- Change orders 1 and 2.

## Use

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS counts
as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`): model tests, function checks with mutants at both levels, the slice through placement, the floorplan check, early constraint checks and the reset simulation |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `make top-place` | each level through placement (see `flow/flow.mk`, `flow/rcn_top/top.mk`) |
| `make model` | the Murphi models (needs the Debian package `rumur`) |
| `make reset-x`, `make scan-shift-slice` | the project's own netlist checks |

`build/` holds every result and is rebuilt from the committed files. A clean run of `make ci` at commit 6774303
passed all 11 steps in about 38 minutes (mutants 21, slice placement 10), above the 20-minute aim.

Figures in this file come from the commits and runs named in the table; the README was last updated at the commit
that follows 63dded5. Commits after 6774303 touch only the top's floorplan and placement settings, records and this
file; the top's synthesis and early check were run again on 63dded5 and pass.
