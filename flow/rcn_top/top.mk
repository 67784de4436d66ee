RCN_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 4
# search-and-repair passes after the flow's detailed route (passes 0 to this number), none when empty
TOP_ROUTE_CONTINUE_PASSES ?=

TOP_WORK ?= $(RCN_ROOT)/build/flow/rcn_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/rcn_top/base
SLICE_VIEWS ?= $(TOP_WORK)/slice
TOP_EARLY ?= $(RCN_ROOT)/build/h_top_flow/early

# the slice's abstract comes from a copy of its latest database, placed at least
SLICE_DATABASE ?= $(lastword $(wildcard $(RCN_ROOT)/build/flow/rcn_slice/results/asap7/rcn_slice/base/3_place.odb \
                                        $(RCN_ROOT)/build/flow/rcn_slice/results/asap7/rcn_slice/base/4_cts.odb \
                                        $(RCN_ROOT)/build/flow/rcn_slice/results/asap7/rcn_slice/vt/6_final.odb \
                                        $(RCN_ROOT)/build/flow/rcn_slice/results/asap7/rcn_slice/vtb/6_final.odb \
                                        $(RCN_ROOT)/build/flow/rcn_slice/results/asap7/rcn_slice/vtr/6_final.odb))

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line
# DFFHQx4 has no scan twin, so synthesis must not use it
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RCN_ROOT)/flow/rcn_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	SLICE_VIEWS=$(SLICE_VIEWS) \
	NUM_CORES=$(TOP_CORES) \
	'DONT_USE_CELLS=$(TOP_DONT_USE)'

.PHONY: top-grid-estimate top-eco top-eco2 top-eco3 top-eco4 top-regds top-slice-views top-synth top-floorplan top-place top-cts top-route top-route-continue top-final top-report-place top-congestion top-image top-final-image top-early top-clean top-close top-close2

# slice abstract, one corner a session
# A placed slice's clock wires are estimated as the slice's own flow does, on M5, not with the top's trunk values.
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
top-slice-views:
	@test -n "$(SLICE_DATABASE)" || { echo "top-slice-views: the slice has no placed database yet"; exit 1; }
	mkdir -p $(SLICE_VIEWS)
	rm -f $(SLICE_VIEWS)/*.odb $(SLICE_VIEWS)/*.spef
	cp $(SLICE_DATABASE) $(SLICE_VIEWS)/$(notdir $(SLICE_DATABASE))
	if [ -f $(basename $(SLICE_DATABASE)).spef ]; then cp $(basename $(SLICE_DATABASE)).spef $(SLICE_VIEWS)/; fi
	for corner in slow fast typ; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/slice_views.tcl CLOCK_WIRE_RC= \
			RUN_LOG_NAME_STEM=0_slice_views_$$corner VIEW_CORNER=$$corner \
			SLICE_DATABASE=$(SLICE_VIEWS)/$(notdir $(SLICE_DATABASE)) || exit 1; \
	done

# stages
top-synth:
	@test -f $(SLICE_VIEWS)/rcn_slice.lef || { echo "top-synth: no slice abstract, run make top-slice-views"; exit 1; }
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

# the global route is the top's own step, since the flow's stops on congestion left for the detailed router
top-route: top-cts
	@if [ ! -f $(TOP_RESULTS)/5_1_grt.odb ] || [ $(TOP_RESULTS)/4_cts.odb -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
		$(TOP_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt; \
	fi
	@if [ ! -f $(TOP_RESULTS)/5_2_route.odb ] || [ $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/5_2_route.odb ]; then \
		$(TOP_ORFS) do-5_2_route; \
		if [ -n "$(TOP_ROUTE_CONTINUE_PASSES)" ]; then $(MAKE) -f $(RCN_ROOT)/flow/rcn_top/top.mk top-route-continue; fi; \
	fi
	$(TOP_ORFS) route

# further search-and-repair passes on the routed database, before fill
top-route-continue:
	$(TOP_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/route_continue.tcl RUN_LOG_NAME_STEM=5_2_route_continue \
		RCN_ROUTE_CONTINUE_PASSES=$(TOP_ROUTE_CONTINUE_PASSES)

top-final: top-route
	$(TOP_ORFS) finish
	ECO_DATABASE=$(TOP_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# timing and electrical ECO on the routed top, timed on sign-off's own extraction of base at three corners
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/rcn_top/$(TOP_ECO_VARIANT)
# the top's layout under judgement, the closing ECO on top run 26's routed base
TOP_SIGNED = $(TOP_WORK)/results/asap7/rcn_top/close2
TOP_BASE_SPEF = $(RCN_ROOT)/build/signoff/rcn_top_base_spef
TOP_ECO_ARGS = ECO_CLOCK_SLEW=50 ECO_PORT_SKEW=45 ECO_SLEW_TARGET=305 ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 \
	DETAILED_ROUTE_END_ITERATION=20 'CORNERS=slow typ fast' \
	'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rcn_slice_typ.lib'

top-eco: top-final
	@if [ -f $(TOP_ECO_RESULTS)/6_final.gds ] && [ $(TOP_ECO_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/6_final.odb ] \
		&& [ $(TOP_ECO_RESULTS)/6_final.gds -nt $(RCN_ROOT)/flow/rcn_top/eco_timing.tcl ]; then \
		echo "top-eco: $(TOP_ECO_RESULTS) is newer than base and the ECO script"; exit 0; fi; \
	if [ ! -f $(TOP_BASE_SPEF)/parasitics/SS.spef ] || [ $(TOP_RESULTS)/6_final.odb -nt $(TOP_BASE_SPEF)/parasitics/SS.spef ]; then \
		cd $(RCN_ROOT) && signoff run signoff/rcn_top.toml -D variant=base --only parasitics --out $(TOP_BASE_SPEF) || exit 1; \
	fi; \
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(TOP_RESULTS) ECO_SPEF_DIR=$(TOP_BASE_SPEF)/parasitics $(TOP_ECO_ARGS) || exit 1; \
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds || exit 1; \
	ECO_DATABASE=$(TOP_ECO_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# a second round of the same stage on eco, timed on sign-off's extraction of eco
TOP_ECO2_VARIANT ?= eco2
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/rcn_top/$(TOP_ECO2_VARIANT)
TOP_ECO_SPEF = $(RCN_ROOT)/build/signoff/rcn_top_eco_spef
# the second round also gives nets that sizing left over the slew target a repeater, and moves any flop's
# clock pin that is far from its leaf buffer
TOP_ECO2_ARGS = $(TOP_ECO_ARGS) ECO_REPEATER_CELL=BUFx12f_ASAP7_75t_R ECO_CLOCK_SCOPE=all ECO_CLOCK_MATCH=10

top-eco2: top-eco
	@if [ -f $(TOP_ECO2_RESULTS)/6_final.gds ] && [ $(TOP_ECO2_RESULTS)/6_final.gds -nt $(TOP_ECO_RESULTS)/6_final.odb ] \
		&& [ $(TOP_ECO2_RESULTS)/6_final.gds -nt $(RCN_ROOT)/flow/rcn_top/eco_timing.tcl ]; then \
		echo "top-eco2: $(TOP_ECO2_RESULTS) is newer than eco and the ECO script"; exit 0; fi; \
	if [ ! -f $(TOP_ECO_SPEF)/parasitics/SS.spef ] || [ $(TOP_ECO_RESULTS)/6_final.odb -nt $(TOP_ECO_SPEF)/parasitics/SS.spef ]; then \
		cd $(RCN_ROOT) && signoff run signoff/rcn_top.toml -D variant=$(TOP_ECO_VARIANT) --only parasitics --out $(TOP_ECO_SPEF) || exit 1; \
	fi; \
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO2_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(TOP_ECO_RESULTS) ECO_SPEF_DIR=$(TOP_ECO_SPEF)/parasitics $(TOP_ECO2_ARGS) || exit 1; \
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO2_VARIANT) do-6_report do-gds || exit 1; \
	ECO_DATABASE=$(TOP_ECO2_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# a third round on eco2 for the arbiters' reserve and the last failing paths: timed on sign-off's extraction of
# eco2 (the top's own wires are those of eco2) with the slice views in $(SLICE_VIEWS) (slice vtr). Arbiter paths
# under their reserve and failing paths move to SLVT (which the top's own cell set leaves out, so the three steps
# load it), setup is repaired, arbiter registers still under the reserve get a later clock of their own, clock
# pins far from their leaf buffer get a buffer halfway to it, and hold
# is repaired (flow/rcn_top/eco_boundary.tcl). The top's root delay stays as built: removing three of its buffers
# served slice vtb's ingress budgets, which slice vtr's views no longer need.
TOP_ECO3_VARIANT ?= eco3
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/rcn_top/$(TOP_ECO3_VARIANT)
TOP_ECO2_SPEF = $(RCN_ROOT)/build/signoff/rcn_top_eco2_spef
TOP_ECO3_VT = 'ASAP7_USE_VT=LVT RVT SLVT'
TOP_ECO3_ARGS = ECO_ARBITER_RESERVE=65 ECO_SETUP_MARGIN=5 \
	ECO_SPLIT_SLEW=150 'ECO_LATE_CLOCK_CELL=BUFx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L' ECO_LATE_CLOCK_GUARD=15 \
	ECO_FAR_CLOCK_SLEW=60 ECO_FAR_CLOCK_CELL=BUFx6f_ASAP7_75t_R ECO_FAR_CLOCK_ROOM=10 ECO_FAR_CLOCK_DELAY=20 \
	ECO_HOLD_MARGIN=5 ECO_VT_ROUNDS=6 DETAILED_ROUTE_END_ITERATION=20 'CORNERS=slow typ fast' \
	'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rcn_slice_typ.lib'

top-eco3: top-eco2
	@if [ -f $(TOP_ECO3_RESULTS)/6_final.gds ] && [ $(TOP_ECO3_RESULTS)/6_final.gds -nt $(TOP_ECO2_RESULTS)/6_final.odb ] \
		&& [ $(TOP_ECO3_RESULTS)/6_final.gds -nt $(RCN_ROOT)/flow/rcn_top/eco_boundary.tcl ] \
		&& [ $(TOP_ECO3_RESULTS)/6_final.gds -nt $(SLICE_VIEWS)/rcn_slice_slow.lib ]; then \
		echo "top-eco3: $(TOP_ECO3_RESULTS) is newer than eco2, the ECO script and the slice views"; exit 0; fi; \
	if [ ! -f $(TOP_ECO2_SPEF)/parasitics/SS.spef ] || [ $(TOP_ECO2_RESULTS)/6_final.odb -nt $(TOP_ECO2_SPEF)/parasitics/SS.spef ]; then \
		rm -rf $(TOP_ECO2_SPEF); \
		cd $(RCN_ROOT) && signoff run signoff/rcn_top.toml -D variant=$(TOP_ECO2_VARIANT) --only parasitics --out $(TOP_ECO2_SPEF) || exit 1; \
	fi; \
	$(TOP_ORFS) $(TOP_ECO3_VT) FLOW_VARIANT=$(TOP_ECO3_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/eco_boundary.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(TOP_ECO2_RESULTS) ECO_SPEF_DIR=$(TOP_ECO2_SPEF)/parasitics $(TOP_ECO3_ARGS) || exit 1; \
	$(TOP_ORFS) $(TOP_ECO3_VT) FLOW_VARIANT=$(TOP_ECO3_VARIANT) do-6_report do-gds || exit 1; \
	ECO_DATABASE=$(TOP_ECO3_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# a fourth round on eco3, timed on sign-off's extraction of eco3 (the full sign-off run's, in
# build/signoff/rcn_top_eco3_spef): the third round's split nets had no wire load in its timer, and one input
# buffer's clock-gate enables (an AND3x1 behind the split) read -41.5 ps once extracted. This round splits nothing
# (ECO_SPLIT_SLEW far above any slew), moves failing paths to SLVT with a setup margin of 10 ps, sizes, tries the
# far clock pins again and repairs hold.
TOP_ECO4_VARIANT ?= eco4
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/rcn_top/$(TOP_ECO4_VARIANT)
TOP_ECO3_SPEF = $(RCN_ROOT)/build/signoff/rcn_top_eco3_spef
TOP_ECO4_ARGS = ECO_ARBITER_RESERVE=65 ECO_SETUP_MARGIN=10 ECO_SPLIT_SLEW=100000 \
	'ECO_LATE_CLOCK_CELL=BUFx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L' ECO_LATE_CLOCK_GUARD=15 \
	ECO_FAR_CLOCK_SLEW=60 ECO_FAR_CLOCK_CELL=BUFx6f_ASAP7_75t_R ECO_FAR_CLOCK_ROOM=10 ECO_FAR_CLOCK_DELAY=20 \
	ECO_HOLD_MARGIN=5 ECO_VT_ROUNDS=6 DETAILED_ROUTE_END_ITERATION=20 'CORNERS=slow typ fast' \
	'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rcn_slice_typ.lib'

top-eco4: top-eco3
	@if [ -f $(TOP_ECO4_RESULTS)/6_final.gds ] && [ $(TOP_ECO4_RESULTS)/6_final.gds -nt $(TOP_ECO3_RESULTS)/6_final.odb ] \
		&& [ $(TOP_ECO4_RESULTS)/6_final.gds -nt $(RCN_ROOT)/flow/rcn_top/eco_boundary.tcl ] \
		&& [ $(TOP_ECO4_RESULTS)/6_final.gds -nt $(SLICE_VIEWS)/rcn_slice_slow.lib ]; then \
		echo "top-eco4: $(TOP_ECO4_RESULTS) is newer than eco3, the ECO script and the slice views"; exit 0; fi; \
	if [ ! -f $(TOP_ECO3_SPEF)/parasitics/SS.spef ] || [ $(TOP_ECO3_RESULTS)/6_final.odb -nt $(TOP_ECO3_SPEF)/parasitics/SS.spef ]; then \
		rm -rf $(TOP_ECO3_SPEF); \
		cd $(RCN_ROOT) && signoff run signoff/rcn_top.toml -D variant=$(TOP_ECO3_VARIANT) --only parasitics --out $(TOP_ECO3_SPEF) || exit 1; \
	fi; \
	$(TOP_ORFS) $(TOP_ECO3_VT) FLOW_VARIANT=$(TOP_ECO4_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/eco_boundary.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(TOP_ECO3_RESULTS) ECO_SPEF_DIR=$(TOP_ECO3_SPEF)/parasitics $(TOP_ECO4_ARGS) || exit 1; \
	$(TOP_ORFS) $(TOP_ECO3_VT) FLOW_VARIANT=$(TOP_ECO4_VARIANT) do-6_report do-gds || exit 1; \
	ECO_DATABASE=$(TOP_ECO4_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# the signed-off top's GDS merged again with the slice's current GDS, for a slice laid out again with the same
# abstract (die, pins and blockages); the top's own layout is unchanged
# (eco3 and eco4 hold SLVT cells, whose layouts the merge needs)
top-regds:
	$(TOP_ORFS) $(TOP_ECO3_VT) FLOW_VARIANT=$(notdir $(TOP_SIGNED)) do-gds

# rerun one stage or step from the saved database before it, e.g. top-redo-3_3_place_gp
top-redo-%:
	$(TOP_ORFS) do-$*

# reports and checks
top-report-place: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/report_place.tcl RUN_LOG_NAME_STEM=3_9_report

top-congestion: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/congestion.tcl RUN_LOG_NAME_STEM=3_9_congestion \
		CONGESTION_ITERATIONS=5

top-image: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/place_image.tcl RUN_LOG_NAME_STEM=3_9_image
	mkdir -p $(RCN_ROOT)/runs/rcn_top
	SHAPES=$(TOP_WORK)/objects/asap7/rcn_top/base/3_place_shapes.txt IMAGE_FILE=$(RCN_ROOT)/runs/rcn_top/place.png \
		klayout -zz -r $(RCN_ROOT)/flow/rcn_top/place_image.py

top-final-image:
	@test -f $(TOP_SIGNED)/6_final.odb || { echo "top-final-image: the top has no signed-off database"; exit 1; }
	$(TOP_ORFS) FLOW_VARIANT=$(notdir $(TOP_SIGNED)) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/save_image.tcl \
		RUN_LOG_NAME_STEM=6_9_image IMAGE_STAGE=6_final IMAGE_FILE=$(TOP_WORK)/reports/asap7/rcn_top/$(notdir $(TOP_SIGNED))/6_final.png
	convert $(TOP_WORK)/reports/asap7/rcn_top/$(notdir $(TOP_SIGNED))/6_final.png -resize 800x -colors 16 $(RCN_ROOT)/runs/rcn_top/final.png

top-early: top-place
	cd $(RCN_ROOT) && signoff run signoff/rcn_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_EARLY)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# own estimate of the grid's drop at the slices' terminals on the floorplan (flow/rcn_top/grid_estimate.tcl),
# at the slice's own sign-off power (run 15 vtb: 52.44 mW)
TOP_GRID_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
TOP_GRID_SLICE_MW ?= 52.44
top-grid-estimate:
	mkdir -p $(TOP_WORK)/reports/asap7/rcn_top/base
	for net in VDD VSS; do \
		GRID_ODB=$(TOP_GRID_ODB) GRID_NET=$$net GRID_SLICE_MW=$(TOP_GRID_SLICE_MW) \
		GRID_OUT=$(TOP_WORK)/reports/asap7/rcn_top/base/grid_estimate_$$net \
		openroad -no_init -exit $(RCN_ROOT)/flow/rcn_top/grid_estimate.tcl \
			> $(TOP_WORK)/reports/asap7/rcn_top/base/grid_estimate_$$net.log 2>&1 || exit 1; \
		grep -q "Percentage drop" $(TOP_WORK)/reports/asap7/rcn_top/base/grid_estimate_$$net.log || exit 1; \
		grep -H "Percentage drop" $(TOP_WORK)/reports/asap7/rcn_top/base/grid_estimate_$$net.log; \
	done

# The closing ECO of top run 26, timed on sign-off's extraction of base with the views of the slice's judged
# layout: far clock pins move to a nearer leaf, drivers of nets over the slew target are sized up or get a
# repeater, hold buffers on failing setup paths step down to shorter delay cells (the egress ready paths into the
# input buffers crossed a 138 ps HB4 cell), then setup by sizing and hold (flow/rcn_top/eco_timing.tcl).
TOP_CLOSE_VARIANT ?= close
TOP_CLOSE_RESULTS = $(TOP_WORK)/results/asap7/rcn_top/$(TOP_CLOSE_VARIANT)
# Leaves with clock pins over 60 ps at SS are split, against sign-off's 60 ps at TT: on run 26 one strip-1 leaf
# read 180 ps behind its long wire.
TOP_CLOSE_ARGS = $(TOP_ECO2_ARGS) ECO_HOLD_STEP_DOWN=1 ECO_LEAF_SPLIT_SLEW=60

top-close:
	@if [ ! -f $(TOP_BASE_SPEF)/parasitics/SS.spef ] || [ $(TOP_RESULTS)/6_final.odb -nt $(TOP_BASE_SPEF)/parasitics/SS.spef ]; then \
		cd $(RCN_ROOT) && signoff run signoff/rcn_top.toml -D variant=base --only parasitics --out $(TOP_BASE_SPEF) || exit 1; \
	fi
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOSE_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(TOP_RESULTS) ECO_SPEF_DIR=$(TOP_BASE_SPEF)/parasitics $(TOP_CLOSE_ARGS)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOSE_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(TOP_CLOSE_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl

# A second round of the closing ECO on close, timed on sign-off's extraction of close, in which the first round's
# new cells and repeaters have their wires.
TOP_CLOSE2_VARIANT ?= close2
TOP_CLOSE2_RESULTS = $(TOP_WORK)/results/asap7/rcn_top/$(TOP_CLOSE2_VARIANT)
TOP_CLOSE_SPEF = $(RCN_ROOT)/build/signoff/rcn_top_close_spef
TOP_CLOSE2_ARGS = $(TOP_CLOSE_ARGS) ECO_LEAF_MOVE=20

top-close2:
	@if [ ! -f $(TOP_CLOSE_SPEF)/parasitics/SS.spef ] || [ $(TOP_CLOSE_RESULTS)/6_final.odb -nt $(TOP_CLOSE_SPEF)/parasitics/SS.spef ]; then \
		cd $(RCN_ROOT) && signoff run signoff/rcn_top.toml -D variant=$(TOP_CLOSE_VARIANT) --only parasitics --out $(TOP_CLOSE_SPEF) || exit 1; \
	fi
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOSE2_VARIANT) run RUN_SCRIPT=$(RCN_ROOT)/flow/rcn_top/eco_timing.tcl \
		RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE_DIR=$(TOP_CLOSE_RESULTS) ECO_SPEF_DIR=$(TOP_CLOSE_SPEF)/parasitics $(TOP_CLOSE2_ARGS)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOSE2_VARIANT) do-6_report do-gds
	ECO_DATABASE=$(TOP_CLOSE2_RESULTS)/6_final.odb openroad -no_init -exit $(RCN_ROOT)/flow/common/eco_supply.tcl
