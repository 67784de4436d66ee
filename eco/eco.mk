# change orders 1 and 2, applied as patches to a copy of the frozen RTL, the model and the constraints
BUILD ?= build
PYTHON ?= python3
ECO_SRC = $(BUILD)/eco/src
ECO_CELLS = $(BUILD)/eco/cells
ECO_PATCHES = eco/co1_slice.patch eco/co2_top.patch eco/co_model.patch eco/co_sdc.patch
ECO_CONSTRAINTS = $(wildcard flow/rcn_slice/*.sdc flow/rcn_top/*.sdc)

# the RTL as listed by make lint, and the synthesis lists of the two levels
ECO_RTL_FILES = rtl/common/rcn_pkg.sv $(filter-out rtl/common/rcn_pkg.sv,$(wildcard rtl/common/*.sv)) \
                $(wildcard rtl/macros/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
ECO_SLICE_FILES = rtl/common/rcn_pkg.sv $(filter-out rtl/common/rcn_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/slice/*.sv))
ECO_TOP_FILES = $(ECO_SLICE_FILES) $(sort $(wildcard rtl/top/*.sv))

.PHONY: eco-rtl eco-lint eco-model-test eco-cells

# A hunk that needs fuzz or an offset fails too, because the base files are frozen.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	cp --parents $(ECO_CONSTRAINTS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  if grep -q 'offset\|fuzz' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; fi; \
	  echo "$$patch applied"; \
	done

# as make lint, with the cell library's own warnings waived
eco-lint: eco-rtl
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module rcn_top eco/lint.vlt \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(addprefix $(ECO_SRC)/,$(ECO_RTL_FILES))

eco-model-test: eco-rtl
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s model -v

# cells and flops of each module, base against patched, as generic gates and as ASAP7 cells, with the slice a black
# box in the top
eco-cells: eco-rtl
	mkdir -p $(ECO_CELLS)
	for version in base eco; do \
	  root=$(CURDIR); \
	  if [ $$version = eco ]; then root=$(abspath $(ECO_SRC)); fi; \
	  COUNT_TOP=rcn_slice COUNT_BLACKBOXES= COUNT_FILES="$(addprefix $$root/,$(ECO_SLICE_FILES))" \
	    COUNT_GENERIC=$(ECO_CELLS)/rcn_slice_generic_$$version.json COUNT_MAPPED=$(ECO_CELLS)/rcn_slice_$$version.json \
	    yosys -q -l $(ECO_CELLS)/rcn_slice_$$version.log -c eco/cell_count.tcl > /dev/null || exit 1; \
	  COUNT_TOP=rcn_top COUNT_BLACKBOXES=rcn_slice COUNT_FILES="$(addprefix $$root/,$(ECO_TOP_FILES))" \
	    COUNT_GENERIC=$(ECO_CELLS)/rcn_top_generic_$$version.json COUNT_MAPPED=$(ECO_CELLS)/rcn_top_$$version.json \
	    yosys -q -l $(ECO_CELLS)/rcn_top_$$version.log -c eco/cell_count.tcl > /dev/null || exit 1; \
	done
	for level in rcn_slice rcn_top; do \
	  for kind in generic_ ''; do \
	    $(PYTHON) eco/cell_delta.py $(ECO_CELLS)/$${level}_$${kind}base.json $(ECO_CELLS)/$${level}_$${kind}eco.json \
	      > $(ECO_CELLS)/$${level}_$${kind}delta.txt || exit 1; \
	  done; \
	done
	head -n 50 $(ECO_CELLS)/*delta.txt
