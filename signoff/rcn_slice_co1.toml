include = "signoff/rcn_slice.limits.toml"
design = "eco/rcn_slice_co1.json"

# change order 1 as a functional ECO on the slice layout that the top is judged with ($base), judged against the
# synthesized netlist of the patched RTL
[vars]
variant = "co1"
base = "close2"

[files]
synth = "build/flow/rcn_slice/results/asap7/rcn_slice/co1_synth/1_2_yosys.v"
odb = "build/flow/rcn_slice/results/asap7/rcn_slice/$variant/6_final.odb"
gds = "build/flow/rcn_slice/results/asap7/rcn_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rcn_slice/rcn_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcn_slice/rcn_slice_shift.sdc"]

# slice port budgets, as for the base layout, flop to flop across the boundary with the top
# the ingress inputs: 640 ps for the top's route across the north row, and -50 ps of hold for the top's shorter
# root (doc/spec.rst, slice port budgets)
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [-0.05, 0.64]
output_ns = [-0.02, 0.6]

# 20 ps of hold at the egress and control ports, for the views' difference from flat timing
[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [-0.02, 0.55]
output_ns = [-0.02, 0.55]

[[timing.port]]
name = ["fence_*", "cfg_*", "rst_n", "stat_*"]
modes = ["func"]
input_ns = [-0.02, 0.5]
output_ns = [-0.02, 0.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [-1.8, 45.0]
output_pct = [-1.8, 45.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [-0.2, 45.0]
output_pct = [-0.2, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [-0.2, 45.0]
output_pct = [-0.2, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by location in the flow, after synthesis"

# the ECO's own bar: at most 2% of the 45,361 standard cells of slice run 17 close2 (907) are added or moved, split
# between the two
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_moved"
max = 107

# Only the logic may change, and cells may move within the bar above, so placement is not kept. The new
# registers are the clock tree's only new sinks: each joins the existing leaf of its neighbours with the same
# gating.
[frozen]
start = "build/flow/rcn_slice/results/asap7/rcn_slice/$base/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_allocator.lookup_pass$_SDFF_PN0_",
  "u_flush_queue.egress_spare$_DFF_P_",
  "u_hot_table.flush_now_release$_SDFF_PN0_",
  "u_ingress.head[267]$_DFF_P_",
  "u_ingress.skid[267]$_DFF_P_",
  "spare_*",
]
reason = "the five registers that change order 1 adds (the pass flag of stage L, the spare bit of the egress register, stage M's release flag, and bit 3 of the head and skid opcodes) are new sinks on existing clock leaves, and a spare flop that the patch takes for one of them leaves the clock tree under its spare name"
