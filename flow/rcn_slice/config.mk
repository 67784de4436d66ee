export PLATFORM = asap7
export DESIGN_NAME = rcn_slice
export DESIGN_NICKNAME = rcn_slice

RCN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RCN_FLOW := $(RCN_ROOT)/flow/rcn_slice
export RCN_COMMON := $(RCN_ROOT)/flow/common

# sources
RCN_RTL ?= $(RCN_ROOT)/rtl
export VERILOG_FILES = $(RCN_RTL)/common/rcn_pkg.sv \
                       $(filter-out %/rcn_pkg.sv,$(sort $(wildcard $(RCN_RTL)/common/*.sv))) \
                       $(sort $(wildcard $(RCN_RTL)/slice/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RCN_FLOW)/rcn_slice_func.sdc
export RCN_SDC_FILE = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# SLVT is limited to 28% of cells, which report_stage.tcl checks; on the same RTL it took the placed
# worst slack from -258 to -66 ps with 22% SLVT cells, and the trial route's M3 use from 80 to 61%
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_MAX_PCT = 28
export LAYER_PARASITICS_FILE = $(RCN_COMMON)/set_rc.tcl
# global routes ran 1.5 to 2 times the placed estimate on the worst nets of the first routed slice
export SIGNAL_WIRE_SCALE = 1.25
export CLOCK_WIRE_LAYER = M5

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111
# flat: the worst control paths cross the allocator, hot table and sweeper several times, and kept
# module boundaries left them 270 ps worse after placement repair
export SYNTH_HIERARCHICAL = 0
# except the ingress port's match: kept as its own module, the late port address passes one AND-OR after
# the compares (flat, ABC placed it ahead of six levels of select logic, -49.3 ps in slice run 11 variant vt)
# (read_slang names the module after its instance)
export SYNTH_KEEP_MODULES = rcn_port_match$$rcn_slice.u_hot_table.u_port_match
export ADDER_MAP_FILE =

# floorplan
-include $(WORK_HOME)/outline.mk
# repair without wire parasitics is slow and blind here, so the placed design is repaired instead
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION_TARGET = 45
export OUTLINE_MARGIN = 2.16
export OUTLINE_GRID = 0.432 2.16
export MACRO_PLACEMENT_TCL = $(RCN_FLOW)/macro_place.tcl
export MACRO_PIN_KEEPOUT = 10
export MACRO_SIDE_KEEPOUT = 2
export TAG_NORTH_MARGIN = 10
export MACRO_ROWS_HALO_X = $(MACRO_SIDE_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_SIDE_KEEPOUT)
export PDN_TCL = $(RCN_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(RCN_COMMON)/scan_swap.tcl

# scan
export SCAN_CHAINS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_R

# placement
export PRE_IO_PLACEMENT_TCL = $(RCN_FLOW)/pins.tcl
# the pins of slice run 11, to which the top is routed (scripts/slice_pin_positions.tcl); empty for a new abstract
export SLICE_PIN_POSITIONS ?= $(RCN_FLOW)/pin_positions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RCN_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RCN_COMMON)/spare_cells.tcl
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(RCN_COMMON)/place_repair.tcl
export SPARE_NEAR = u_hot_table*
export STAGE_M_CELLS = u_hot_table*
export SPARE_PCT = 1

# clock tree
export RCN_CLOCK_PORT = clk
export RCN_CLOCK_DETACH = fake*
export PRE_CTS_TCL = $(RCN_COMMON)/pre_cts.tcl
export CLOCK_GATE_SINKS = 24
# each gate drives one leaf buffer, and the tree builder takes the root net alone (doc/spec.rst, Clock)
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
export CLOCK_GATE_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets clk \
                  -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx24_ASAP7_75t_SL
export MACRO_CLOCK_WINDOW = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RCN_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export REPAIR_HOLD = 1
# setup repair after the tree works on the worst fifth of the failing endpoints; a full pass ran past
# ten minutes on the clock-gate enables alone
export TNS_END_PERCENT = 20
# the threshold-voltage ECO moved 927 cells to SLVT after routing, so repair keeps 20 ps in hand
export SETUP_SLACK_MARGIN = 20
export SETUP_UNCERTAINTY = 30
# stage M keeps 40 ps after extraction for change order 1
export RESERVE_REGISTERS = u_hot_table* 45

# routing
# The flow's repair on the global routes starts with repair_design, which legalizes the block after
# every thousand nets and ran past an hour on the slice, so timing alone is repaired there by hook.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RCN_COMMON)/post_grt.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
