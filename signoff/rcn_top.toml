include = "signoff/rcn_top.limits.toml"
design = "designs/rcn_top.json"
patience = 4

[files]
synth = "build/flow/rcn_top/results/asap7/rcn_top/base/1_2_yosys.v"
odb = "build/flow/rcn_top/results/asap7/rcn_top/base/6_final.odb"
gds = "build/flow/rcn_top/results/asap7/rcn_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rcn_top/rcn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcn_top/rcn_top_shift.sdc"]

# the slice's abstract is written from its own database, one corner a session
[[macro]]
name = "rcn_slice"
lef = "build/flow/rcn_top/slice/rcn_slice.lef"
gds = "build/flow/rcn_slice/results/asap7/rcn_slice/base/6_final.gds"
lib = { slow = "build/flow/rcn_top/slice/rcn_slice_slow.lib", typical = "build/flow/rcn_top/slice/rcn_slice_typ.lib", fast = "build/flow/rcn_top/slice/rcn_slice_fast.lib" }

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
