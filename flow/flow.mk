RCN_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
RCN_CORES ?= 8

SLICE_WORK ?= $(RCN_ROOT)/build/flow/rcn_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/rcn_slice/base
# the slice's layout under judgement: the closing ECO's second round (close2) on slice run 16's base
SLICE_VARIANT ?= close2
SLICE_SIGNED := $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_VARIANT)
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/rcn_slice/base
SLICE_OUTLINE := $(SLICE_WORK)/outline.mk

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line
# DFFHQx4 has no scan twin, so synthesis must not use it
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RCN_ROOT)/flow/rcn_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) \
	NUM_CORES=$(RCN_CORES) \
	'DONT_USE_CELLS=$(SLICE_DONT_USE)'

.PHONY: slice-synth slice-outline slice-floorplan slice-place slice-cts slice-route slice-final slice-close slice-close2 slice-eco slice-vt slice-clock-eco slice-boundary slice-reserve
.PHONY: slice-report-place slice-check slice-check-bad slice-early slice-image slice-final-image slice-clean

# stages
slice-synth:
	$(SLICE_ORFS) synth

slice-outline: slice-synth
	@if [ ! -f $(SLICE_OUTLINE) ] || [ $(SLICE_RESULTS)/1_synth.odb -nt $(SLICE_OUTLINE) ]; then \
		$(SLICE_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/common/outline.py \
			RUN_LOG_NAME_STEM=1_9_outline OUTLINE_FILE=$(SLICE_OUTLINE); \
	fi

slice-floorplan: slice-outline
	@if [ -f $(SLICE_RESULTS)/2_1_floorplan.odb ] && [ $(SLICE_OUTLINE) -nt $(SLICE_RESULTS)/2_1_floorplan.odb ]; then \
		$(SLICE_ORFS) clean_floorplan; \
	fi
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	$(SLICE_ORFS) place

slice-cts: slice-place
	$(SLICE_ORFS) cts

slice-route: slice-cts
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish
	ECO_DATABASE=$(SLICE_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# The closing ECO of the routed slice, timed on sign-off's extraction of base: far clock pins of a spread gate
# group get a leaf of their own, failing and stage M paths go to SLVT, merge registers still short of setup get a
# later clock within the latest register's arrival, hold buffers leave setup branches, and hold is repaired against
# the port budgets. Only the changed nets are routed again. Its first run stopped with DRT-1231 on a flush queue
# slot's scan input beside a new hold buffer; scan pins within 2 um of a changed cell are now routed again.
SLICE_CLOSE_VARIANT ?= close
SLICE_CLOSE_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_CLOSE_VARIANT)
# The margins cover the new nets, which have no wire load until sign-off extracts them again: with 10 and 5 ps,
# close read -7.0 ps of setup and -9.3 ps of hold after extraction.
SLICE_CLOSE_ARGS = ECO_CLOCK_SLEW=50 ECO_CLOCK_GATE_CELL=ICGx4_ASAP7_75t_SL ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=12 \
	ECO_STAGE_M_RESERVE=50 ECO_VT_ROUNDS=6 \
	ECO_VT_REGISTERS=1 ECO_LATE_CLOCK_GUARD=15 'ECO_LATE_CLOCK_CELL=BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL' \
	'ECO_NEIGHBOUR_PINS=SE SI' ECO_NEIGHBOUR_DISTANCE=2.0 DETAILED_ROUTE_END_ITERATION=20

slice-close: slice-final
	@if [ ! -f $(SLICE_BASE_SPEF)/parasitics/SS.spef ] || [ $(SLICE_RESULTS)/6_final.odb -nt $(SLICE_BASE_SPEF)/parasitics/SS.spef ]; then \
		rm -rf $(SLICE_BASE_SPEF); \
		cd $(RCN_ROOT) && signoff run signoff/rcn_slice.toml -D variant=base --only parasitics --out $(SLICE_BASE_SPEF) || exit 1; \
	fi
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_CLOSE_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_slice/eco_boundary.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(SLICE_RESULTS) ECO_SPEF_DIR=$(SLICE_BASE_SPEF)/parasitics $(SLICE_CLOSE_ARGS)
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_CLOSE_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(SLICE_CLOSE_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# A second round of the closing ECO on close, timed on sign-off's extraction of close, in which the first round's
# split clock leaves and new hold buffers have their wires. Close read setup -4.7 ps on 3 paths from egress_ready
# into the head queue's clock gates (behind hold buffers for the port's 20 ps) and 73.1 ps of clock slew at TT on 2
# far registers of a split group; this round splits leaves over 45 ps at SS and repairs the rest.
SLICE_CLOSE2_VARIANT ?= close2
SLICE_CLOSE2_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_CLOSE2_VARIANT)
SLICE_CLOSE_SPEF = $(RCN_ROOT)/build/signoff/rcn_slice_close_spef
# Its first run on run 17 stopped with DRT-1231 on a hot-table flop's scan enable beside a new cell, so scan pins
# within 4 um of a changed cell are routed again.
SLICE_CLOSE2_ARGS = $(filter-out ECO_CLOCK_SLEW=% ECO_NEIGHBOUR_DISTANCE=%,$(SLICE_CLOSE_ARGS)) ECO_CLOCK_SLEW=45 ECO_HOLD_MARGIN=10 \
	ECO_NEIGHBOUR_DISTANCE=4.0

slice-close2: slice-close
	@if [ ! -f $(SLICE_CLOSE_SPEF)/parasitics/SS.spef ] || [ $(SLICE_CLOSE_RESULTS)/6_final.odb -nt $(SLICE_CLOSE_SPEF)/parasitics/SS.spef ]; then \
		rm -rf $(SLICE_CLOSE_SPEF); \
		cd $(RCN_ROOT) && signoff run signoff/rcn_slice.toml -D variant=$(SLICE_CLOSE_VARIANT) --only parasitics --out $(SLICE_CLOSE_SPEF) || exit 1; \
	fi
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_CLOSE2_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_slice/eco_boundary.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(SLICE_CLOSE_RESULTS) ECO_SPEF_DIR=$(SLICE_CLOSE_SPEF)/parasitics $(SLICE_CLOSE2_ARGS)
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_CLOSE2_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(SLICE_CLOSE2_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# timing ECO on the routed slice, written as a variant of its own beside base
SLICE_ECO_VARIANT ?= eco
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_SPEF ?= $(RCN_ROOT)/build/signoff/rcn_slice/parasitics
# clock pins above 50 ps get a leaf of their own, against sign-off's 60 ps at the typical corner
SLICE_ECO_ARGS = ECO_CLOCK_SLEW=50 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_WIRE_DELAY=8

slice-eco: slice-final
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_slice/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(SLICE_RESULTS) ECO_SPEF_DIR=$(SLICE_ECO_SPEF) $(SLICE_ECO_ARGS)
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(SLICE_ECO_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# threshold-voltage ECO on the routed slice: no new wires, so its own variant needs only the final report and GDS
SLICE_VT_VARIANT ?= vt
SLICE_VT_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_VT_VARIANT)
SLICE_VT_ARGS = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_VT_ROUNDS=6

# the ECO times base on sign-off's own extraction of it
SLICE_BASE_SPEF = $(RCN_ROOT)/build/signoff/rcn_slice_base_spef

slice-vt: slice-final
	@if [ ! -f $(SLICE_BASE_SPEF)/parasitics/SS.spef ] || [ $(SLICE_RESULTS)/6_final.odb -nt $(SLICE_BASE_SPEF)/parasitics/SS.spef ]; then \
		signoff run $(RCN_ROOT)/signoff/rcn_slice.toml -D variant=base --only parasitics --out $(SLICE_BASE_SPEF); \
	fi
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_VT_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_slice/eco_vt.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_vt ECO_SOURCE_DIR=$(SLICE_RESULTS) ECO_SPEF_DIR=$(SLICE_BASE_SPEF)/parasitics $(SLICE_VT_ARGS)
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_VT_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(SLICE_VT_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# clock-slew ECO on the threshold-voltage variant: the clock leaves over the target are split, then hold is
# repaired, timed on sign-off's extraction of vt; only the changed nets are routed again
SLICE_CLOCK_ECO_VARIANT ?= vtc
SLICE_CLOCK_ECO_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_CLOCK_ECO_VARIANT)
SLICE_VT_SPEF = $(RCN_ROOT)/build/signoff/rcn_slice_vt_spef
SLICE_CLOCK_ECO_ARGS = ECO_STEPS=clock ECO_CLOCK_SLEW=50 ECO_HOLD_MARGIN=5 DETAILED_ROUTE_END_ITERATION=20

slice-clock-eco: slice-vt
	@if [ ! -f $(SLICE_VT_SPEF)/parasitics/SS.spef ] || [ $(SLICE_VT_RESULTS)/6_final.odb -nt $(SLICE_VT_SPEF)/parasitics/SS.spef ]; then \
		cd $(RCN_ROOT) && signoff run signoff/rcn_slice.toml -D variant=vt --only parasitics --out $(SLICE_VT_SPEF) || exit 1; \
	fi
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_CLOCK_ECO_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_slice/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(SLICE_VT_RESULTS) ECO_SPEF_DIR=$(SLICE_VT_SPEF)/parasitics $(SLICE_CLOCK_ECO_ARGS)
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_CLOCK_ECO_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(SLICE_CLOCK_ECO_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# boundary and reserve ECO on the threshold-voltage variant, timed on sign-off's extraction of vt: stage M's
# paths under its reserve and other failing paths go to SLVT, the merge registers still short of setup get a
# later clock from a buffer of their own, hold buffers leave the setup paths' branches, and
# hold is repaired against the port budgets; only the changed nets are routed again
SLICE_BOUNDARY_VARIANT ?= vtb
SLICE_BOUNDARY_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_BOUNDARY_VARIANT)
SLICE_BOUNDARY_ARGS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_STAGE_M_RESERVE=45 ECO_VT_ROUNDS=6 \
	'ECO_LATE_CLOCK_CELL=BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL' \
	'ECO_NEIGHBOUR_PINS=SE SI' ECO_NEIGHBOUR_DISTANCE=0.6 DETAILED_ROUTE_END_ITERATION=20

slice-boundary: slice-vt
	@if [ ! -f $(SLICE_VT_SPEF)/parasitics/SS.spef ] || [ $(SLICE_VT_RESULTS)/6_final.odb -nt $(SLICE_VT_SPEF)/parasitics/SS.spef ]; then \
		rm -rf $(SLICE_VT_SPEF); \
		cd $(RCN_ROOT) && signoff run signoff/rcn_slice.toml -D variant=vt --only parasitics --out $(SLICE_VT_SPEF) || exit 1; \
	fi
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_BOUNDARY_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_slice/eco_boundary.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(SLICE_VT_RESULTS) ECO_SPEF_DIR=$(SLICE_VT_SPEF)/parasitics $(SLICE_BOUNDARY_ARGS)
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_BOUNDARY_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(SLICE_BOUNDARY_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# reserve ECO, a second round of the boundary ECO on vtb, timed on sign-off's extraction of vtb (in which the
# first round's new clock nets and hold buffers have their wires): stage M's paths under the reserve go to SLVT,
# registers among them (which vtb's swap missed), the merge registers still short of setup get a later clock
# with ECO_LATE_CLOCK_GUARD more room asked at their outputs and up to ECO_LATE_CLOCK_SKEW after the earliest
# clock arrival (the slice's skew target is 80 ps), and setup and hold are repaired as in vtb
SLICE_RESERVE_VARIANT ?= vtr
SLICE_RESERVE_RESULTS = $(SLICE_WORK)/results/asap7/rcn_slice/$(SLICE_RESERVE_VARIANT)
SLICE_VTB_SPEF = $(RCN_ROOT)/build/signoff/rcn_slice_vtb_spef
SLICE_RESERVE_ARGS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_STAGE_M_RESERVE=50 ECO_VT_ROUNDS=6 ECO_VT_REGISTERS=1 \
	ECO_LATE_CLOCK_GUARD=15 ECO_LATE_CLOCK_SKEW=72 \
	'ECO_LATE_CLOCK_CELL=BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL' \
	'ECO_NEIGHBOUR_PINS=SE SI' ECO_NEIGHBOUR_DISTANCE=0.6 DETAILED_ROUTE_END_ITERATION=20

slice-reserve: slice-boundary
	@if [ ! -f $(SLICE_VTB_SPEF)/parasitics/SS.spef ] || [ $(SLICE_BOUNDARY_RESULTS)/6_final.odb -nt $(SLICE_VTB_SPEF)/parasitics/SS.spef ]; then \
		rm -rf $(SLICE_VTB_SPEF); \
		cd $(RCN_ROOT) && signoff run signoff/rcn_slice.toml -D variant=vtb --only parasitics --out $(SLICE_VTB_SPEF) || exit 1; \
	fi
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_RESERVE_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_slice/eco_boundary.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(SLICE_BOUNDARY_RESULTS) ECO_SPEF_DIR=$(SLICE_VTB_SPEF)/parasitics $(SLICE_RESERVE_ARGS)
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_RESERVE_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(SLICE_RESERVE_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# rerun one stage or step from the saved database before it, e.g. slice-redo-place or slice-redo-3_3_place_gp
slice-redo-%:
	$(SLICE_ORFS) do-$*

# reports and checks
slice-report-place: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/common/report_stage.tcl \
		RUN_LOG_NAME_STEM=3_9_report REPORT_STAGE=3_place

slice-check: slice-place
	openroad -python -no_init -exit $(RCN_ROOT)/scripts/check_floorplan.py \
		--odb $(SLICE_RESULTS)/3_place.odb --config $(RCN_ROOT)/flow/rcn_slice/config.mk

# the committed bad case must fail the check
slice-check-bad:
	! openroad -python -no_init -exit $(RCN_ROOT)/scripts/check_floorplan.py \
		--def $(RCN_ROOT)/tests/cases/check_floorplan/bad_orientation.def \
		--config $(RCN_ROOT)/tests/cases/check_floorplan/bad_settings.mk

slice-early: slice-place
	cd $(RCN_ROOT) && signoff run signoff/rcn_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(RCN_ROOT)/build/h_slice_flow/early

slice-image: slice-place
	$(SLICE_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/common/save_image.tcl \
		RUN_LOG_NAME_STEM=3_9_image IMAGE_STAGE=3_place IMAGE_FILE=$(SLICE_REPORTS)/3_place.png
	convert $(SLICE_REPORTS)/3_place.png -resize 640x -colors 16 $(RCN_ROOT)/runs/rcn_slice/place.png

slice-final-image:
	@test -f $(SLICE_SIGNED)/6_final.odb || { echo "slice-final-image: the slice has no signed-off database"; exit 1; }
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/common/save_image.tcl \
		RUN_LOG_NAME_STEM=6_9_image IMAGE_STAGE=6_final IMAGE_FILE=$(SLICE_WORK)/reports/asap7/rcn_slice/$(SLICE_VARIANT)/6_final.png
	convert $(SLICE_WORK)/reports/asap7/rcn_slice/$(SLICE_VARIANT)/6_final.png -resize 640x -colors 16 $(RCN_ROOT)/runs/rcn_slice/final.png

slice-clean:
	rm -rf $(SLICE_WORK)
