include = "signoff/rcn_top.limits.toml"
design = "designs/rcn_top.json"
patience = 4

# the layout under judgement: top run 27's second closing round (close2), timed with the views of the slice's
# judged layout (close2 of slice run 17)
[vars]
variant = "close2"
# the slice's layout and the folder of the views written from it
slice = "close2"
views = "slice"

[files]
synth = "build/flow/rcn_top/results/asap7/rcn_top/base/1_2_yosys.v"
odb = "build/flow/rcn_top/results/asap7/rcn_top/$variant/6_final.odb"
gds = "build/flow/rcn_top/results/asap7/rcn_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rcn_top/rcn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcn_top/rcn_top_shift.sdc"]

# the slice's abstract is written from its own database, one corner a session
[[macro]]
name = "rcn_slice"
lef = "build/flow/rcn_top/$views/rcn_slice.lef"
gds = "build/flow/rcn_slice/results/asap7/rcn_slice/$slice/6_final.gds"
lib = { slow = "build/flow/rcn_top/$views/rcn_slice_slow.lib", typical = "build/flow/rcn_top/$views/rcn_slice_typ.lib", fast = "build/flow/rcn_top/$views/rcn_slice_fast.lib" }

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

# clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_q", "u_registers.core_ack"]
reason = "request and acknowledge of the register handshake, each through a two-stage rcn_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.core_sync_first", "u_reset_control.core_sync_rst_n"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_control.reg_sync_first", "u_reset_control.reg_domain_rst_n"]
reason = "register-port reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_sync_rst_n"]
reason = "the synchronized core reset also reaches the register side's core-up synchronizer"

# The port's address and data come from outside with no clock of the design, so the qualified scheme cannot
# trace them to the request synchronizer; the hold rule is tested in the testbench's register runs.
[[crossing]]
scheme = "other"
from = ["reg_addr", "reg_write", "reg_wdata"]
to = ["u_registers.address_q", "u_registers.write_q", "u_registers.write_data_q"]
reason = "held by the requester until reg_ack, and captured only on start, which follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_hold"]
to = ["u_registers.reg_rdata"]
reason = "written before core_ack rises and captured only after the acknowledge synchronizer has passed it"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "only the timeout register is writable, so reg_wdata bits 6 to 31 are not read"
