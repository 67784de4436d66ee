# build/ is a link to a cache folder on working machines and a plain folder elsewhere
BUILD ?= build
JOBS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all lint model-test bench ci signoff views clean

all: views

-include model/murphi/model.mk
-include flow/flow.mk
-include flow/rcn_top/top.mk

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

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow

# four-state reset simulation of both synthesized netlists, and its check on a run without reset
reset-x:
	scripts/reset_x/run.sh

reset-x-selftest:
	! RESET_X_OUT=$(BUILD)/reset_x_bad scripts/reset_x/run.sh +skip_reset=1
