# build/ is a link to a cache folder on working machines and a plain folder elsewhere
BUILD ?= build
RCN_ROOT := $(CURDIR)
export RCN_ROOT
JOBS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all lint model-test bench ci signoff views clean

all: views

-include model/murphi/model.mk
-include flow/flow.mk
-include flow/rcn_top/top.mk
-include flow/views.mk
-include scripts/checks.mk
-include scripts/fence_interlock.mk
-include eco/eco.mk
-include scripts/clock_trial/trial.mk
-include scripts/mutant_proofs.mk
-include scripts/hot_entries.mk

# rtl lint
RTL_FILES = rtl/common/rcn_pkg.sv $(filter-out rtl/common/rcn_pkg.sv,$(wildcard rtl/common/*.sv)) \
            $(wildcard rtl/macros/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module rcn_top \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_FILES)

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

# function checks at both levels
bench:
	$(SIGNOFF) run signoff/rcn_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench_rcn_slice
	$(SIGNOFF) run signoff/rcn_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_rcn_top

# Every judged layout is rebuilt from the committed files, both levels are signed off (the top reads the slice's
# own run) and the project's own checks run on the same layouts. Each step runs, and any failure fails the target.
signoff:
	scripts/rebuild.sh
	status=0; \
	$(SIGNOFF) run signoff/rcn_slice.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/rcn_top.toml -j $(JOBS) || status=1; \
	$(MAKE) -k checks scan-shift-slice scan-shift-top reset-x || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow

# four-state reset simulation of both synthesized netlists, and its check on a run without reset
reset-x:
	scripts/reset_x/run.sh

reset-x-selftest:
	! RESET_X_OUT=$(BUILD)/reset_x_bad scripts/reset_x/run.sh +skip_reset=1

# continuous integration: function checks, the slice through placement, early constraint checks
ci:
	scripts/ci.sh

# scan shift through every chain of the slice's judged layout, or of its latest database before there is one,
# and the same with one chain cut
SLICE_BASE = $(BUILD)/flow/rcn_slice/results/asap7/rcn_slice/base
SLICE_LATEST_ODB = $(lastword $(wildcard $(SLICE_BASE)/3_place.odb $(SLICE_BASE)/6_final.odb $(SLICE_SIGNED_ODB)))

$(BUILD)/scan/rcn_slice.v: $(SLICE_LATEST_ODB)
	mkdir -p $(BUILD)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl

scan-shift-slice: $(BUILD)/scan/rcn_slice.v
	$(PYTHON) scripts/scan_shift.py --top rcn_slice --chains 4 --cycles 1800 --out $(BUILD)/scan/slice $<

scan-shift-selftest: $(BUILD)/scan/rcn_slice.v
	sed '0,/\.SI(\([^)]*\))/s//.SI(1'"'"'b0)/' $< > $(BUILD)/scan/rcn_slice_cut.v
	! $(PYTHON) scripts/scan_shift.py --top rcn_slice --chains 4 --cycles 1800 --out $(BUILD)/scan/slice_cut \
	  $(BUILD)/scan/rcn_slice_cut.v
