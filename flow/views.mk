# hand-off views of both levels
VIEWS ?= $(RCN_ROOT)/build/views
VIEW_CORNERS = slow fast typ
SLICE_FINAL = $(SLICE_SIGNED)/6_final
TOP_FINAL = $(TOP_SIGNED)/6_final
PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: views views-slice views-top pin-orders

views: views-slice views-top pin-orders

# pin order of each level from its signed-off database (doc/pins, committed with scripts/pin_order.py)
pin-orders:
	openroad -python -no_init -exit $(RCN_ROOT)/scripts/pin_order.py --odb $(SLICE_FINAL).odb --out $(RCN_ROOT)/doc/pins/rcn_slice.csv
	openroad -python -no_init -exit $(RCN_ROOT)/scripts/pin_order.py --odb $(TOP_FINAL).odb --out $(RCN_ROOT)/doc/pins/rcn_top.csv

# Liberty is written one corner a session. With several corners loaded, every
# view would get the slow corner's clock-to-output and hide hold misses.
views-slice: slice-close2
	mkdir -p $(VIEWS)/rcn_slice
	for corner in $(VIEW_CORNERS); do \
		$(SLICE_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner VIEW_CORNER=$$corner VIEW_NAME=rcn_slice \
			VIEW_DIR=$(VIEWS)/rcn_slice VIEW_DATABASE=$(SLICE_FINAL).odb \
			VIEW_SDC=$(RCN_ROOT)/flow/rcn_top/rcn_slice_view.sdc \
			'VIEW_MACRO_LIBS=$(PLATFORM_LIBS)/fakeram7_64x256.lib $(PLATFORM_LIBS)/fakeregfile_64x64.lib' || exit 1; \
	done
	cp $(SLICE_FINAL).gds $(SLICE_FINAL).v $(SLICE_FINAL).spef $(VIEWS)/rcn_slice/
	cp $(RCN_ROOT)/flow/rcn_slice/rcn_slice_func.sdc $(RCN_ROOT)/flow/rcn_slice/rcn_slice_shift.sdc $(VIEWS)/rcn_slice/

views-top: top-final
	mkdir -p $(VIEWS)/rcn_top
	for corner in $(VIEW_CORNERS); do \
		$(TOP_ORFS) run RUN_SCRIPT=$(RCN_ROOT)/flow/common/write_views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner VIEW_CORNER=$$corner VIEW_NAME=rcn_top \
			VIEW_DIR=$(VIEWS)/rcn_top VIEW_DATABASE=$(TOP_FINAL).odb \
			VIEW_SDC=$(RCN_ROOT)/flow/rcn_top/rcn_top_view.sdc \
			'VIEW_MACRO_LIBS=$(SLICE_VIEWS)/rcn_slice_@CORNER@.lib' || exit 1; \
	done
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef $(VIEWS)/rcn_top/
	cp $(RCN_ROOT)/flow/rcn_top/rcn_top_func.sdc $(RCN_ROOT)/flow/rcn_top/rcn_top_shift.sdc $(VIEWS)/rcn_top/
