# checks of the project's own, on the final layouts and the sign-off runs
CHECKS ?= $(BUILD)/checks
TOP_BASE ?= $(BUILD)/flow/rcn_top/results/asap7/rcn_top/base
SLICE_VIEWS_DIR ?= $(BUILD)/flow/rcn_top/slice
# the slice's layout under judgement, the closing ECO's second round on slice run 17's base
SLICE_SIGNED_ODB ?= $(BUILD)/flow/rcn_slice/results/asap7/rcn_slice/close2/6_final.odb
SLICE_CLOCK_ODB ?= $(SLICE_SIGNED_ODB)
# the top's layout under judgement, the second round of its closing ECO
TOP_SIGNED_ODB ?= $(BUILD)/flow/rcn_top/results/asap7/rcn_top/close2/6_final.odb
TOP_CLOCK_ODB ?= $(TOP_SIGNED_ODB)
# sign-off's own extraction; set both empty to estimate from placement, as after the tree
SLICE_SPEF_DIR ?= $(BUILD)/signoff/rcn_slice/parasitics
TOP_SPEF_DIR ?= $(BUILD)/signoff/rcn_top/parasitics

.PHONY: checks clock-tree clock-tree-selftest cell-stats cell-stats-selftest ir-split ir-split-selftest \
	flat-timing flat-timing-trial flat-timing-selftest flat-timing-parasitics-selftest

checks: clock-tree cell-stats ir-split flat-timing margins

# insertion, skew and clock slew per corner and mode; the top adds each slice's own insertion
clock-tree:
	mkdir -p $(CHECKS)/clock
	status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  spef=$$(test $$corner = slow && echo SS || echo FF).spef; \
	  slice=$(CHECKS)/clock/rcn_slice_$${corner}_$$mode; \
	  top=$(CHECKS)/clock/rcn_top_$${corner}_$$mode; \
	  env $(if $(SLICE_SPEF_DIR),CLOCK_SPEF=$(SLICE_SPEF_DIR)/$$spef) CLOCK_ODB=$(SLICE_CLOCK_ODB) \
	    CLOCK_SDC=flow/rcn_slice/rcn_slice_$$mode.sdc CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_REPORT=$$slice.txt \
	    openroad -no_init -exit scripts/clock_tree.tcl > $$slice.log 2>&1 || status=1; \
	  env $(if $(TOP_SPEF_DIR),CLOCK_SPEF=$(TOP_SPEF_DIR)/$$spef) CLOCK_ODB=$(TOP_CLOCK_ODB) \
	    CLOCK_SDC=flow/rcn_top/rcn_top_$$mode.sdc CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_REPORT=$$top.txt \
	    CLOCK_LIBS=$(SLICE_VIEWS_DIR)/rcn_slice_$$corner.lib CLOCK_BLOCKS=rcn_slice=$$slice.txt \
	    openroad -no_init -exit scripts/clock_tree.tcl > $$top.log 2>&1 || status=1; \
	  for run in $$slice $$top; do grep -H "^FAIL\|^result" $$run.txt 2>/dev/null || tail -n 2 $$run.log; done; \
	done; done; \
	exit $$status

# an insertion limit of 1 ps must fail
clock-tree-selftest:
	mkdir -p $(CHECKS)/clock
	! env $(if $(SLICE_SPEF_DIR),CLOCK_SPEF=$(SLICE_SPEF_DIR)/SS.spef) CLOCK_ODB=$(SLICE_CLOCK_ODB) \
	  CLOCK_SDC=flow/rcn_slice/rcn_slice_func.sdc CLOCK_CORNER=slow CLOCK_MODE=func CLOCK_MAX_INSERTION_PS=1 \
	  CLOCK_REPORT=$(CHECKS)/clock/selftest.txt openroad -no_init -exit scripts/clock_tree.tcl > $(CHECKS)/clock/selftest.log 2>&1
	grep -q "^FAIL insertion/clk" $(CHECKS)/clock/selftest.txt

# SLVT share of each level and of the whole die, utilization, counts by Vt and kind
cell-stats:
	mkdir -p $(CHECKS)/cells
	openroad -python -no_init -exit scripts/cell_stats.py --odb $(SLICE_SIGNED_ODB) \
	  --report $(CHECKS)/cells/rcn_slice.txt
	openroad -python -no_init -exit scripts/cell_stats.py --odb $(TOP_SIGNED_ODB) \
	  --report $(CHECKS)/cells/rcn_top.txt --block rcn_slice=$(CHECKS)/cells/rcn_slice.txt

# the slice has SLVT cells, so a limit of 0% must fail
cell-stats-selftest:
	mkdir -p $(CHECKS)/cells
	! openroad -python -no_init -exit scripts/cell_stats.py --odb $(SLICE_LATEST_ODB) --max-slvt-pct 0 \
	  > $(CHECKS)/cells/selftest.txt 2>&1
	grep -q '^FAIL slvt' $(CHECKS)/cells/selftest.txt

# IR drop of each level within its share of the rail budget
ir-split:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/ir_split.py --slice $(BUILD)/signoff/rcn_slice/report.json \
	  --top $(BUILD)/signoff/rcn_top/report.json --report $(CHECKS)/ir_split.txt

ir-split-selftest:
	$(PYTHON) scripts/ir_split.py --slice tests/cases/ir_split/slice.json --top tests/cases/ir_split/top.json
	! $(PYTHON) scripts/ir_split.py --slice tests/cases/ir_split/slice.json --top tests/cases/ir_split/top_over.json

# flat timing across the hierarchy on sign-off's netlists and parasitics, one corner a session
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/rcn_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/rcn_slice/layout/final.v

flat-timing:
	mkdir -p $(CHECKS)/flat
	status=0; \
	for corner in slow fast; do for mode in func shift; do \
	  spef=$$(test $$corner = slow && echo SS || echo FF).spef; \
	  run=$(CHECKS)/flat/$${corner}_$$mode; \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/$$spef FLAT_SLICE_SPEF=$(SLICE_SPEF_DIR)/$$spef \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$$run.txt \
	    sta -no_init -exit scripts/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	  grep -H "^FAIL\|^PASS\|^result" $$run.txt 2>/dev/null || tail -n 2 $$run.log; \
	done; done; \
	exit $$status

# a trial without parasitics on netlists of the latest databases, slow corner and func mode only
TOP_LATEST_ODB = $(lastword $(wildcard $(TOP_BASE)/3_place.odb $(TOP_BASE)/4_cts.odb $(TOP_BASE)/6_final.odb $(TOP_SIGNED_ODB)))

flat-timing-trial:
	mkdir -p $(CHECKS)/flat
	NETLIST_ODB=$(SLICE_LATEST_ODB) NETLIST_OUT=$(CHECKS)/flat/rcn_slice.v openroad -no_init -exit scripts/write_netlist.tcl
	NETLIST_ODB=$(TOP_LATEST_ODB) NETLIST_OUT=$(CHECKS)/flat/rcn_top.v openroad -no_init -exit scripts/write_netlist.tcl
	FLAT_NO_SPEF=1 FLAT_TOP_NETLIST=$(CHECKS)/flat/rcn_top.v FLAT_SLICE_NETLIST=$(CHECKS)/flat/rcn_slice.v \
	  FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$(CHECKS)/flat/trial_slow_func.txt \
	  sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat/trial_slow_func.log 2>&1; \
	  status=$$?; grep -H "^FAIL\|^PASS\|^result" $(CHECKS)/flat/trial_slow_func.txt; exit $$status

# without parasitics the check must refuse
flat-timing-selftest:
	! FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECKS)/flat/missing.spef FLAT_SLICE_SPEF=$(CHECKS)/flat/missing.spef \
	  FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$(CHECKS)/flat/selftest.txt sta -no_init -exit scripts/flat_timing.tcl

# the same check on a top SPEF without its first net's parasitics must fail on the parasitics line
flat-timing-parasitics-selftest:
	mkdir -p $(CHECKS)/flat
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(TOP_SPEF_DIR)/SS.spef > $(CHECKS)/flat/cut_net.spef
	! FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECKS)/flat/cut_net.spef FLAT_SLICE_SPEF=$(SLICE_SPEF_DIR)/SS.spef \
	  FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORT=$(CHECKS)/flat/cut_net.txt sta -no_init -exit scripts/flat_timing.tcl
	grep -q '^FAIL parasitics' $(CHECKS)/flat/cut_net.txt

# scan shift through all 36 chains of the top, each slice bound to the netlist its abstract came from
TOP_SLICE_DIR = $(BUILD)/flow/rcn_top/slice
TOP_SLICE_ODB = $(lastword $(wildcard $(TOP_SLICE_DIR)/3_place.odb $(TOP_SLICE_DIR)/4_cts.odb $(TOP_SLICE_DIR)/6_final.odb))
SCAN_TOP_ARGS = --top rcn_top --chains 36 --clocks clk reg_clk --high rst_n reg_rst_n

.PHONY: scan-shift-top scan-shift-top-selftest

$(BUILD)/scan/rcn_top.v: $(TOP_LATEST_ODB)
	mkdir -p $(BUILD)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl

$(BUILD)/scan/rcn_top_slice.v: $(TOP_SLICE_ODB)
	mkdir -p $(BUILD)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl

scan-shift-top: $(BUILD)/scan/rcn_top.v $(BUILD)/scan/rcn_top_slice.v
	$(PYTHON) scripts/scan_shift.py $(SCAN_TOP_ARGS) --out $(BUILD)/scan/top $^

scan-shift-top-selftest: $(BUILD)/scan/rcn_top.v $(BUILD)/scan/rcn_top_slice.v
	sed '0,/\.SI(\([^)]*\))/s//.SI(1'"'"'b0)/' $< > $(BUILD)/scan/rcn_top_cut.v
	if $(PYTHON) scripts/scan_shift.py $(SCAN_TOP_ARGS) --out $(BUILD)/scan/top_cut \
	  $(BUILD)/scan/rcn_top_cut.v $(BUILD)/scan/rcn_top_slice.v > $(BUILD)/scan/top_cut.log; then exit 1; fi
	grep -q '^chain [0-9]*: open after' $(BUILD)/scan/top_cut.log

# setup reserves for the change orders: stage M keeps 40 ps and the arbiters 60 ps, register to register
MARGIN_SLICE_NETLIST ?= $(FLAT_SLICE_NETLIST)
MARGIN_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)

.PHONY: margins margins-selftest

margins:
	mkdir -p $(CHECKS)/margins
	status=0; \
	GROUP_FROM=registers GROUP_TOP=rcn_slice GROUP_NETLISTS=$(MARGIN_SLICE_NETLIST) GROUP_SPEF=$(SLICE_SPEF_DIR)/SS.spef \
	  GROUP_SDC=flow/rcn_slice/rcn_slice_func.sdc GROUP_REPORT=$(CHECKS)/margins/rcn_slice.txt \
	  GROUP_ENDPOINTS='stage_m u_hot_table*/D 40' \
	  sta -no_init -exit scripts/group_slack.tcl > $(CHECKS)/margins/rcn_slice.log 2>&1 || status=1; \
	GROUP_FROM=registers GROUP_TOP=rcn_top GROUP_NETLISTS=$(MARGIN_TOP_NETLIST) GROUP_LIBS=$(SLICE_VIEWS_DIR)/rcn_slice_slow.lib \
	  GROUP_SPEF=$(TOP_SPEF_DIR)/SS.spef GROUP_SDC=flow/rcn_top/rcn_top_func.sdc GROUP_REPORT=$(CHECKS)/margins/rcn_top.txt \
	  GROUP_ENDPOINTS='arbiters g_egress*u_arbiter*/D 60' \
	  sta -no_init -exit scripts/group_slack.tcl > $(CHECKS)/margins/rcn_top.log 2>&1 || status=1; \
	grep -H "^FAIL\|^PASS\|^result" $(CHECKS)/margins/rcn_slice.txt $(CHECKS)/margins/rcn_top.txt; \
	exit $$status

# a reserve no path can keep must fail
margins-selftest:
	mkdir -p $(CHECKS)/margins
	! GROUP_FROM=registers GROUP_TOP=rcn_slice GROUP_NETLISTS=$(MARGIN_SLICE_NETLIST) GROUP_SPEF=$(SLICE_SPEF_DIR)/SS.spef \
	  GROUP_SDC=flow/rcn_slice/rcn_slice_func.sdc GROUP_REPORT=$(CHECKS)/margins/selftest.txt \
	  GROUP_ENDPOINTS='stage_m u_hot_table*/D 2000' \
	  sta -no_init -exit scripts/group_slack.tcl > $(CHECKS)/margins/selftest.log 2>&1
	grep -q '^FAIL stage_m' $(CHECKS)/margins/selftest.txt
