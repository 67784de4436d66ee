include = "signoff/rcn_slice.limits.toml"
design = "designs/rcn_slice.json"

# the layout under judgement: close2, the second round of the closing ECO on slice run 16's routed base
# (-D variant=close or base for the earlier layouts, vtr for run 15's signed-off layout)
[vars]
variant = "close2"

[files]
synth = "build/flow/rcn_slice/results/asap7/rcn_slice/base/1_2_yosys.v"
odb = "build/flow/rcn_slice/results/asap7/rcn_slice/$variant/6_final.odb"
gds = "build/flow/rcn_slice/results/asap7/rcn_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rcn_slice/rcn_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcn_slice/rcn_slice_shift.sdc"]

# slice port budgets, flop to flop across the boundary with the top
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

[[allow]]
what = "unread_input"
names = ["ingress_opcode[3]"]
reason = "the spare opcode bit is ignored in the base design and stored as 0; the first change order reads it"

[[allow]]
what = "constant_output"
names = ["egress_opcode[3]"]
reason = "stage M clears the spare opcode bit in the base design, so the slice sends it as 0; the first change order uses it"
