export PLATFORM = asap7
export DESIGN_NAME = rcn_top
export DESIGN_NICKNAME = rcn_top

RCN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RCN_FLOW := $(RCN_ROOT)/flow/rcn_top
export RCN_COMMON := $(RCN_ROOT)/flow/common

# sources
export TOP_RTL ?= $(sort $(wildcard $(RCN_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(RCN_ROOT)/rtl/common/rcn_pkg.sv \
                       $(RCN_ROOT)/rtl/common/rcn_lane_alu.sv \
                       $(RCN_ROOT)/rtl/common/rcn_sync.sv \
                       $(RCN_ROOT)/rtl/common/rcn_clock_gate.sv \
                       $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RCN_FLOW)/rcn_top_func.sdc
export RCN_SDC_FILE = $(SDC_FILE)
export RCN_FLOW_DIR = $(RCN_FLOW)

# slice abstract, a black box from synthesis on
export SLICE_VIEWS ?= $(RCN_ROOT)/build/flow/rcn_top/slice
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rcn_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rcn_slice_slow.lib
# the slice's signed-off layout (variant close of slice run 16); signoff/rcn_top.toml names the same GDS
export SLICE_GDS ?= $(RCN_ROOT)/build/flow/rcn_slice/results/asap7/rcn_slice/close2/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
# the slice's SRAMs have abstracts only
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rcn_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rcn_slice_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(RCN_COMMON)/set_rc.tcl
export CLOCK_WIRE_LAYER = M5
# The trunk trial's extraction (sign-off's rules) gave the trunk's M6 and M7 wires 13.4 ohm/um and 0.097 fF/um;
# with these the placement estimate put the slice pins 5 ps later than the extraction at both corners.
export CLOCK_WIRE_RC = 0.0134 0.097
export SLICE_CLOCK_ESTIMATE_OFFSET = 5 5
# median clock insertion of the slice's registers from its pin, slow and fast, with sign-off's 5% derates
# (slice run 16 after the tree, placement estimate: 195 and 138 ps), from the same slice as the views and GDS
export SLICE_CLOCK_INSERTION ?= 205 131

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111
# flattened, the input buffer's entry select floated to the arbiters, and its flit crossed half the
# strip twice (11 repeaters, -98 ps at placement); kept whole, it is fenced with its flops
# slang names each instance's module after its path
# Each egress arbiter's select for one column of slices is kept whole too, and placed in that column's input
# band, so that a band sends one flit to each arbiter instead of its four entries (run 12's global route
# overflowed where the entries converged on the arbiters).
export SYNTH_KEEP_MODULES = $(foreach index,0 1 2 3 4 5 6 7,rcn_top_input$$rcn_top.g_input[$(index)].u_input) \
                            $(foreach egress,0 1,$(foreach column,0 1 2 3,rcn_egress_column$$rcn_top.g_egress[$(egress)].u_arbiter.g_column[$(column)].u_column)) \
                            $(foreach egress,0 1,rcn_egress_join$$rcn_top.g_egress[$(egress)].u_arbiter.u_join)
export ADDER_MAP_FILE =

# floorplan
export SLICE_MARGIN = 10
export SLICE_CHANNEL = 12
export STRIP_HEIGHT = 120
export CORE_INSET = 2.16
export EGRESS_PIN_STEP = 4
export PRE_FLOORPLAN_TCL = $(RCN_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(RCN_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(RCN_FLOW)/pdn.tcl
# north-edge M7 pins off the supply straps, once the grid is built
export POST_PDN_TCL = $(RCN_FLOW)/pin_straps.tcl
export POST_FLOORPLAN_TCL = $(RCN_FLOW)/post_floorplan.tcl
export INPUT_BAND_GAP = 2
export INPUT_BAND_HEIGHT = 24
# top edge of the arbiters' joins of the columns, in um; below the bands, whose bottom is at 94 um
# Bands of 28 um with joins below 82 um left 30 cells of the joins and the clock tree without a legal
# site after the tree (DPL-0036, run 19's first attempt).
export JOIN_TOP = 86

# scan, the top's own chains on scan_in and scan_out bits 32 to 35
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 32
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_PORT_EDGE = west
export SCAN_NOT_LAST = u_registers.request_q* u_registers.core_ack* u_registers.u_*_sync.first_stage*
# after the tree, each chain is reordered so that the registers of one leaf clock net are neighbours
# (flow/common/scan_restitch.tcl): in run 15, 3,250 hold buffers sat on scan inputs between leaves
export SCAN_RESTITCH_BY_CLOCK = 1
# every chain's last register reaches its port through a buffer (run 18: scan_out[33] to [35] had none)
export SCAN_OUT_BUFFER = 1

# placement
export PLACE_DENSITY = 0.50
# the timing-driven pass stops with RSZ-2008 (wire step options empty) once the input buffers are fenced
export GPL_TIMING_DRIVEN = 0
# with the whole input buffer in its band, the routability pass inflated the cells by 167% and diverged
# after 18 minutes (GPL-0305); the top's crowding is over the slices, where inflation cannot help
export GPL_ROUTABILITY_DRIVEN = 0
export POST_RESIZE_TCL = $(RCN_COMMON)/place_repair.tcl
# repeaters on wires over the slices can be 80 um from the nearest row (DPL-0036 with a 40 um input band)
export DETAIL_PLACEMENT_ARGS = -max_displacement {200 200}
export POST_GLOBAL_PLACE_TCL = $(RCN_FLOW)/post_global_place.tcl
# the south row's ingress buffers, moved below their ports, drive the wire across the north row
export INGRESS_BUFFER_CELL = BUFx16f_ASAP7_75t_L
export SPARE_NEAR = g_egress*u_arbiter*
export SPARE_PCT = 1

# clock tree
export RCN_CLOCK_PORT = clk
export RCN_CLOCK_DETACH = fake*
export PRE_CTS_TCL = $(RCN_COMMON)/pre_cts.tcl
export SLICE_CLOCK_TRUNK = $(RCN_FLOW)/slice_clock.tcl
export SLICE_CLOCK_BUFFER = BUFx24_ASAP7_75t_SL
export SLICE_CLOCK_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export SLICE_CLOCK_TRUNK_Y = 100
export SLICE_CLOCK_STEP = 190
export SLICE_CLOCK_NDR = M6 *2 M7 *2
export CLOCK_GATE_SINKS = 24
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
export CLOCK_GATE_BUFFER = BUFx16f_ASAP7_75t_SL
# The builder's repair of the wire from the clock port to its roots would buffer the trunk (RSZ-3006 on its fixed
# nets), and its latency balancing is left out with it: the gated and plain registers are balanced by whole
# stages after it (rcn_balance_gated_flops).
# Leaves span at most 40 um, and gate groups 30 um: wider ones missed the clock-pin slew limit at TT by up to 20 ps
# in run 25's first tree. reg_clk's registers get a tree of their own.
export CTS_ARGS = -sink_clustering_enable -clk_nets {clk_strip0 clk_strip1 reg_clk} \
                  -sink_clustering_max_diameter 40 \
                  -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx24_ASAP7_75t_SL -delay_buffer_derate 0
export CLOCK_GATE_SPAN = 30
export MACRO_CLOCK_WINDOW = 10
export SKIP_CTS_REPAIR_TIMING = 1
# in um, x and y; the default of 500 sites and 100 rows (27 um) stopped legalization after the tree (DPL-0036)
export RCN_MAX_DISPLACEMENT = 200 200
export POST_CTS_TCL = $(RCN_COMMON)/post_cts.tcl
# A margin of 15 ps took 5,466 hold buffers in run 12, most on the input buffers' flit registers and scan inputs
# under the input bands, where the global route overflowed; 5 ps took 2,877 in run 14.
export HOLD_SLACK_MARGIN = 5
export REPAIR_HOLD = 1
export SETUP_SLACK_MARGIN = 0
export SETUP_UNCERTAINTY = 30
# the arbiters keep 60 ps after extraction for change order 2; the third ECO round met it with 65 ps here
export RESERVE_REGISTERS = g_egress*u_arbiter* 65
# the input buffers capture the slices' outputs: flat timing read hold 7 to 45 ps below the views there
export HOLD_UNCERTAINTY = 8
export HOLD_RESERVE_REGISTERS = g_input* 20
# run 18's sign-off read 284 slew misses at the slow corner after detailed routing (worst 458 ps against 320),
# on wires that the router lengthened; repair keeps a margin for them
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export TNS_END_PERCENT = 20

# routing
# The flow's repair on the global routes starts with repair_design, which legalizes the block after
# every thousand nets and ran past an hour on the slice, so timing alone is repaired there by hook.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(RCN_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCN_COMMON)/post_grt.tcl
# Congestion left after the iterations goes to the detailed router, which has the layers' real capacity. Eight
# iterations took 2 h 20 min in run 12 (12,413 overflow left) and under 5 min in run 15 (2,038 left).
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
# The incremental router's edge usage wrapped (GRT-0228, usage 65533) 23 endpoints into the setup repair of the
# build on RTL 72d3b6f, so timing is repaired on the routes as they stand and the top is routed again after.
export RCN_GRT_TIMING_INCREMENTAL ?= 0
export RCN_GRT_TIMING_PASSES ?= 2
# Run 12's violations stayed near 90,000 after pass 1 (87,940, then 91,464 after pass 2), on a global route left
# with 12,413 overflow; it was finished after passes 0 and 1 (DETAILED_ROUTE_END_ITERATION = 1 on the command
# line). With the columns' selects in the input bands and repair on the global routes, run 17 ran passes 0 to 3,
# bounded so that the top reached a GDS and a full sign-off run with its violations listed.
# Run 25's global route had no overflow, so the router runs its passes until the violations are gone (at most 10).
export DETAILED_ROUTE_END_ITERATION = 10
# The kit has no antenna diode cell (GRT-0246), so the flow's antenna repair after the detailed route can insert
# nothing, and each of its rounds would rerun the detailed router over the whole top (about 40 minutes a pass in
# run 12). The global routes' antennas are checked in global_route.tcl.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export FASTROUTE_TCL = $(RCN_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# clock nets that drive buffers (the trunk and the upper levels of the top's tree) stay on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6
