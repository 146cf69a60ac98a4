# ----------------------------------------------------------------------------
# views.mk  Slice abstract and timing views for the top
# ----------------------------------------------------------------------------

SLICE_VIEW_ODB  ?= build/flow/pbm_slice/results/3_place.odb
SLICE_VIEW_SDC  ?= constraints/pbm_slice_func.sdc
SLICE_VIEW_DIR  ?= build/flow/pbm_slice/views
VIEW_THREADS    ?= 4
SLICE_VIEW_FILES = pbm_slice.lef pbm_slice_slow.lib pbm_slice_fast.lib pbm_slice_typical.lib

SLICE_VIEW_RUN = $(SLICE_FLOW) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=flow/pbm_slice/views.tcl \
                 VIEW_ODB=$(abspath $(SLICE_VIEW_ODB)) VIEW_SDC=$(SLICE_VIEW_SDC) VIEW_DIR=$(SLICE_VIEW_DIR)

.PHONY: slice-views FORCE

# Each view is written in a session of its own; make -j4 writes them side by
# side.
slice-views: $(addprefix slice-view-,abstract slow fast typical)
	@for view in $(SLICE_VIEW_FILES); do \
	  test -s $(SLICE_VIEW_DIR)/$$view || { echo "slice-views: $$view was not written"; exit 1; }; \
	done
	@grep -A4 '^ *PIN VDD$$' $(SLICE_VIEW_DIR)/pbm_slice.lef | grep -q 'LAYER M6' || \
	  { echo "slice-views: the abstract has no VDD pin on M6"; exit 1; }
	@echo "slice-views: $(SLICE_VIEW_DIR)"

slice-view-%: FORCE
	@test -f $(SLICE_VIEW_ODB) || { echo "slice-views: $(SLICE_VIEW_ODB) is missing"; exit 1; }
	rm -f $(SLICE_VIEW_DIR)/$(if $(filter abstract,$*),pbm_slice.lef,pbm_slice_$*.lib)
	$(SLICE_VIEW_RUN) VIEW=$* RUN_LOG_NAME_STEM=$(notdir $(SLICE_VIEW_DIR))_$*

FORCE:
