# change orders 1 and 2, applied as patches to a copy of the frozen RTL, the model and the constraints
BUILD ?= build
PYTHON ?= python3
ECO_SRC = $(BUILD)/eco/src
ECO_CELLS = $(BUILD)/eco/cells
ECO_PATCHES = eco/co1_slice.patch eco/co2_top.patch eco/co_model.patch eco/co_sdc.patch
ECO_TB_PATCH = eco/co_tb.patch
ECO_CONSTRAINTS = $(wildcard flow/rcn_slice/*.sdc flow/rcn_top/*.sdc)

# the RTL as listed by make lint, and the synthesis lists of the two levels
ECO_RTL_FILES = rtl/common/rcn_pkg.sv $(filter-out rtl/common/rcn_pkg.sv,$(wildcard rtl/common/*.sv)) \
                $(wildcard rtl/macros/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
ECO_SLICE_FILES = rtl/common/rcn_pkg.sv $(filter-out rtl/common/rcn_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  $(sort $(wildcard rtl/slice/*.sv))
ECO_TOP_FILES = $(ECO_SLICE_FILES) $(sort $(wildcard rtl/top/*.sv))

.PHONY: eco-rtl eco-lint eco-model-test eco-cells

# A hunk that needs fuzz or an offset fails too, because the base files are frozen. The testbench is copied from the
# working tree and is not frozen, so its patch may apply at an offset, which is shown, but never with fuzz.
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl model tb $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	cp --parents $(ECO_CONSTRAINTS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	  if grep -q 'offset\|fuzz' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; fi; \
	  echo "$$patch applied"; \
	done
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$(ECO_TB_PATCH) \
	  > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; echo "$(ECO_TB_PATCH) does not apply"; exit 1; }
	if grep -q 'fuzz' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; echo "$(ECO_TB_PATCH) does not apply cleanly"; exit 1; fi
	if grep -q 'offset' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; fi
	echo "$(ECO_TB_PATCH) applied"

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

# change order 1 on the slice layout that the top is judged with (ECO_BASE_DIR, $(SLICE_VARIANT) by default),
# timed on sign-off's extraction of that layout: the patched RTL is synthesized with the slice's own settings, the changed cones are copied into
# the routed database, and only the changed nets are routed again (variant co1)
ECO_BASE_DIR ?= $(SLICE_SIGNED)
ECO_SPEF_DIR ?= $(RCN_ROOT)/build/signoff/rcn_slice/parasitics
CO1_SYNTH_VARIANT = co1_synth
CO1_GUIDE_VARIANT = co1_guide
CO1_VARIANT = co1
CO1_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(CO1_VARIANT)
CO1_OBJECTS = $(SLICE_WORK)/objects/asap7/rcn_slice/$(CO1_VARIANT)
CO1_PATCH_ARGS ?= --rectify-seconds 0
CO1_ARGS = ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_SCRIPTS=$(RCN_ROOT)/eco \
	ECO_SYNTH_NETLIST=$(SLICE_WORK)/results/asap7/rcn_slice/$(CO1_SYNTH_VARIANT)/1_2_yosys.v \
	ECO_GUIDE_NETLIST=$(SLICE_WORK)/results/asap7/rcn_slice/$(CO1_GUIDE_VARIANT)/1_2_yosys.v \
	ECO_WORK_DIR=$(CO1_OBJECTS)/patch ECO_PREFIX=co1 ECO_SUBSTITUTION_CELLS=80 ECO_SPARE_REACH=8 ECO_ATTEMPTS=10 'ECO_PATCH_ARGS=$(CO1_PATCH_ARGS)' \
	ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=5 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
CO1_ROUTE_ARGS = -droute_end_iter 30 -verbose 1 \
	-output_drc $(SLICE_WORK)/reports/asap7/rcn_slice/$(CO1_VARIANT)/6_0_eco_drc.rpt

.PHONY: eco-slice-synth eco-slice-guide eco-slice-patch eco-slice-route eco-slice eco-slice-timing

eco-slice-synth: eco-rtl
	$(SLICE_ORFS) FLOW_VARIANT=$(CO1_SYNTH_VARIANT) RCN_RTL=$(abspath $(ECO_SRC))/rtl synth

# The same RTL again with the changed modules' named control signals kept, which gives the patch the nets of
# the new signals to cut in at. Sign-off still judges against co1_synth.
CO1_GUIDE_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(CO1_GUIDE_VARIANT)

eco-slice-guide: eco-slice-synth
	mkdir -p $(CO1_GUIDE_RESULTS)
	$(PYTHON) eco/co1_guide.py $(SLICE_WORK)/results/asap7/rcn_slice/$(CO1_SYNTH_VARIANT)/1_1_yosys_canonicalize.rtlil \
		$(CO1_GUIDE_RESULTS)/1_1_yosys_canonicalize.rtlil
	$(SLICE_ORFS) FLOW_VARIANT=$(CO1_GUIDE_VARIANT) RCN_RTL=$(abspath $(ECO_SRC))/rtl do-yosys

eco-slice-patch: eco-slice-guide
	$(SLICE_ORFS) FLOW_VARIANT=$(CO1_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/eco/co1_slice_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco $(CO1_ARGS)

# the router works on a copy in which every other net is special, so it leaves them as they are
eco-slice-route: eco-slice-patch
	mkdir -p $(SLICE_WORK)/reports/asap7/rcn_slice/$(CO1_VARIANT) $(SLICE_WORK)/logs/asap7/rcn_slice/$(CO1_VARIANT)
	openroad -threads $(RCN_CORES) -python -no_init -exit $(RCN_ROOT)/eco/eco_route.py \
		--odb $(CO1_RESULTS)/6_0_eco_grt.odb --nets $(CO1_OBJECTS)/patch/nets.txt \
		--out $(CO1_RESULTS)/6_0_eco_route.odb --layers M2-M5 --threads $(RCN_CORES) \
		--route-args "$(CO1_ROUTE_ARGS)" \
		> $(SLICE_WORK)/logs/asap7/rcn_slice/$(CO1_VARIANT)/6_0_eco_route.log 2>&1

eco-slice: eco-slice-route
	$(SLICE_ORFS) FLOW_VARIANT=$(CO1_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/eco/co1_slice_finish.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_finish ECO_WORK_DIR=$(CO1_OBJECTS)/patch
	$(SLICE_ORFS) FLOW_VARIANT=$(CO1_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(CO1_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# a second round on co1 itself, timed on sign-off's extraction of it: the same repair and routing with no patch
CO1_SPEF_OUT ?= $(RCN_ROOT)/build/signoff/rcn_slice_co1_spef

eco-slice-timing:
	cd $(RCN_ROOT) && signoff run signoff/rcn_slice_co1.toml --only parasitics --out $(CO1_SPEF_OUT)
	cp $(CO1_RESULTS)/6_final.odb $(CO1_RESULTS)/6_0_eco_first.odb
	$(SLICE_ORFS) FLOW_VARIANT=$(CO1_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/eco/co1_slice_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_timing $(CO1_ARGS) ECO_PATCH=0 ECO_BASE_DIR=$(CO1_RESULTS) \
		ECO_SPEF_DIR=$(CO1_SPEF_OUT)/parasitics
	$(MAKE) -o eco-rtl -o eco-slice-synth -o eco-slice-patch eco-slice
