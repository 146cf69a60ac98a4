# ----------------------------------------------------------------------------
# flow.mk  Implementation flow of the slice and its checks
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 6

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4, the one flop without a scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SLICE_BUILD = build/flow/pbm_slice
SLICE_FLOW  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/pbm_slice/config.mk \
              WORK_HOME=$(SLICE_BUILD) \
              RESULTS_DIR=$(SLICE_BUILD)/results \
              LOG_DIR=$(SLICE_BUILD)/logs \
              REPORTS_DIR=$(SLICE_BUILD)/reports \
              OBJECTS_DIR=$(SLICE_BUILD)/objects \
              NUM_CORES=$(FLOW_THREADS) \
              DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: slice-synth slice-place

slice-synth:
	$(SLICE_FLOW) synth

slice-place:
	$(SLICE_FLOW) place

# Any stage of the flow on its own, such as slice-step-do-3_3_place_gp to
# rerun global placement from the database before it.
slice-step-%:
	$(SLICE_FLOW) $*

# ECO on the routed database (flow/pbm_slice/eco.tcl). The router's own
# database is kept as 5_2_route_noeco.odb the first time, so that the ECO
# always starts from it. eco.tcl writes the edited database,
# 5_2_route_eco_unrouted.odb, and the router then runs on it in a session of
# its own (eco_route.tcl, slice-eco-route, also runnable alone); fill, the
# final report and the GDS follow from its 5_2_route.odb. eco_route.tcl
# reads its own log, 5_2_route_eco_route.log, for the pin of a DRT-1231
# stop. ECO_ROUTE_ITERATIONS = 0 stops after the edits.
ECO_SETUP_PASSES ?= 3
ECO_TNS_PERCENT  ?= 1
ECO_ROUTE_ITERATIONS ?= 10

.PHONY: slice-eco slice-eco-route slice-route-finish
slice-eco:
	@test -f $(SLICE_BUILD)/results/5_2_route_noeco.odb || \
	  cp $(SLICE_BUILD)/results/5_2_route.odb $(SLICE_BUILD)/results/5_2_route_noeco.odb
	ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_TNS_PERCENT=$(ECO_TNS_PERCENT) \
	  $(SLICE_FLOW) run RUN_SCRIPT=flow/pbm_slice/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	if [ "$(ECO_ROUTE_ITERATIONS)" -gt 0 ]; then $(MAKE) --no-print-directory slice-eco-route; fi

slice-eco-route:
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	  $(SLICE_FLOW) run RUN_SCRIPT=flow/pbm_slice/eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco_route

# Threshold-voltage ECO on the routed database (flow/common/eco_vt.tcl):
# setup repair by swaps between the R, L and SL twins of a cell only, which
# keep the routed wires valid, so no router runs. It starts from
# 5_2_route_noeco.odb, like slice-eco, and writes 5_2_route.odb. On the
# fifth build, the worst 1% of the violating endpoints with one pass each
# took 186 seconds and 1,165 swaps (runs/slice_route.rst, section 12.3).
ECO_VT_PASSES      ?= 1
ECO_VT_TNS_PERCENT ?= 1

.PHONY: slice-eco-vt
slice-eco-vt:
	@test -f $(SLICE_BUILD)/results/5_2_route_noeco.odb || \
	  cp $(SLICE_BUILD)/results/5_2_route.odb $(SLICE_BUILD)/results/5_2_route_noeco.odb
	ECO_SETUP_PASSES=$(ECO_VT_PASSES) ECO_TNS_PERCENT=$(ECO_VT_TNS_PERCENT) \
	  $(SLICE_FLOW) run RUN_SCRIPT=flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_route_eco_vt

# Fill, the final report and the GDS from the router's (or the ECO's)
# 5_2_route.odb, without make's date checks on earlier stages.
slice-route-finish:
	$(SLICE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# ----------------------------------------------------------------------------
# CI: the slice through placement; the constraint checks read the globally
# placed database, the floorplan check the legalized one
# ----------------------------------------------------------------------------

SLICE_CI_CHECKS = ci_floorplan ci_pbm_slice_func ci_pbm_slice_shift

.PHONY: ci-flow
ci-flow:
	$(SLICE_FLOW) place
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/ci_floorplan.tcl RUN_LOG_NAME_STEM=ci_floorplan
	CI_SDC=constraints/pbm_slice_func.sdc CI_CHECK_SETUP=1 $(SLICE_FLOW) run \
	  RUN_SCRIPT=flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_pbm_slice_func
	CI_SDC=constraints/pbm_slice_shift.sdc CI_CHECK_SETUP=0 $(SLICE_FLOW) run \
	  RUN_SCRIPT=flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_pbm_slice_shift
	@for check in $(SLICE_CI_CHECKS); do \
	  verdict=$(SLICE_BUILD)/reports/$$check.txt; \
	  if [ ! -f $$verdict ] || [ "$$(tail -n 1 $$verdict)" != PASS ]; then \
	    echo "ci-flow: $$check failed"; cat $$verdict 2>/dev/null; exit 1; \
	  fi; \
	done
	@echo "ci-flow: pass"

# The bad case adds an exception on a port that the slice lacks, which the
# constraint check must refuse.
.PHONY: ci-flow-fails
ci-flow-fails:
	CI_SDC=tests/cases/ci_unmatched.sdc CI_CHECK_SETUP=1 $(SLICE_FLOW) run \
	  RUN_SCRIPT=flow/common/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_unmatched || true
	@verdict=$(SLICE_BUILD)/reports/ci_ci_unmatched.txt; cat $$verdict; \
	if [ "$$(tail -n 1 $$verdict)" = FAIL ] && grep -q 'enq_missing matches nothing' $$verdict; then \
	  echo "ci-flow-fails: the bad case fails as it must"; \
	else \
	  echo "ci-flow-fails: the bad case was not refused"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Floorplan and scan rules of the placed slice
# ----------------------------------------------------------------------------

# The placed database defaults to detailed placement; CI names the global one.
CHECK_FLOORPLAN_PLACED ?= $(SLICE_BUILD)/results/3_place.odb
CHECK_FLOORPLAN = openroad -exit -no_splash -python scripts/check_floorplan.py \
                  --floorplan $(SLICE_BUILD)/results/2_floorplan.odb \
                  --placed $(CHECK_FLOORPLAN_PLACED) \
                  --config flow/pbm_slice/config.mk

.PHONY: check-floorplan check-floorplan-fails
check-floorplan:
	$(CHECK_FLOORPLAN)

# The bad case raises the top routing layer to M7, which the check must refuse.
check-floorplan-fails:
	@mkdir -p build/flow_checks
	@status=0; \
	$(CHECK_FLOORPLAN) --settings tests/cases/check_floorplan_m7.mk > build/flow_checks/check_floorplan_m7.log 2>&1 || status=$$?; \
	cat build/flow_checks/check_floorplan_m7.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL routing layers' build/flow_checks/check_floorplan_m7.log; then \
	  echo "check-floorplan-fails: the bad case fails as it must"; \
	else \
	  echo "check-floorplan-fails: the bad case was not refused (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Early sign-off of the placed slice
# ----------------------------------------------------------------------------

.PHONY: slice-early
slice-early:
	signoff run signoff/pbm_slice.toml --early $(SLICE_BUILD)/results/3_place.odb --out build/so_slice_early -j 4
