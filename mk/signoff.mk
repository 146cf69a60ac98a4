# ----------------------------------------------------------------------------
# signoff.mk  Both levels from a clean checkout to GDS, then sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4

.PHONY: signoff slice-gds top-gds signoff-slice signoff-top signoff-checks

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The slice routes; its routed database then takes the threshold-voltage ECO
# (slice-eco-vt, on by default: on the fifth build it took sign-off's setup
# at SS from -0.375 to -0.312 ns with no new lvs item, runs/slice_route.rst,
# section 12.3), or with SLICE_ECO = 1 the full ECO (slice-eco) instead,
# whose router did not fit this machine's 47 GB (section 12.2). Fill, the
# final report and the GDS then follow.
SLICE_ECO    ?= 0
SLICE_ECO_VT ?= 1
slice-gds:
	$(SLICE_FLOW) $(SLICE_BUILD)/results/5_2_route.odb
	if [ "$(SLICE_ECO)" = 1 ]; then $(MAKE) --no-print-directory slice-eco; \
	elif [ "$(SLICE_ECO_VT)" = 1 ]; then $(MAKE) --no-print-directory slice-eco-vt; fi
	$(MAKE) --no-print-directory slice-route-finish

# The top is placed, its tree built and globally routed on views of the
# slice's clock-tree database (views_cts), so that it can run beside the
# slice's router: make -j2 slice-gds top-grt-early. The router, the
# threshold-voltage ECO (TOP_ECO_VT = 1), the final report and sign-off read
# the views of the slice's final database. Each view is written in a session
# of its own.
TOP_ECO_VT     ?= 1
TOP_EARLY_VIEWS = $(SLICE_BUILD)/views_cts

.PHONY: top-grt-early
top-grt-early:
	$(SLICE_FLOW) $(SLICE_BUILD)/results/4_cts.odb
	if [ ! -s $(TOP_EARLY_VIEWS)/pbm_slice_fast.lib ] || \
	   [ $(SLICE_BUILD)/results/4_cts.odb -nt $(TOP_EARLY_VIEWS)/pbm_slice_fast.lib ]; then \
	  $(MAKE) --no-print-directory -j4 slice-views SLICE_VIEW_ODB=$(SLICE_BUILD)/results/4_cts.odb \
	    SLICE_VIEW_DIR=$(TOP_EARLY_VIEWS); \
	fi
	$(TOP_FLOW) SLICE_VIEWS=$(TOP_EARLY_VIEWS) SLICE_OBS_OUTLINE=1 $(TOP_BUILD)/results/5_1_grt.odb

top-gds: slice-gds top-grt-early
	$(MAKE) --no-print-directory -j4 slice-views SLICE_VIEW_ODB=$(SLICE_BUILD)/results/6_final.odb
	$(TOP_FLOW) SLICE_VIEWS=$(TOP_EARLY_VIEWS) $(TOP_BUILD)/results/5_2_route.odb
	if [ "$(TOP_ECO_VT)" = 1 ]; then $(MAKE) --no-print-directory top-eco-vt; fi
	$(MAKE) --no-print-directory top-route-finish
	$(MAKE) --no-print-directory bumps

# ----------------------------------------------------------------------------
# Sign-off of each level, then the project's own checks on the final netlists
# ----------------------------------------------------------------------------

signoff-slice: slice-gds
	signoff run signoff/pbm_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/pbm_slice_full

signoff-top: top-gds
	signoff run signoff/medora_pbm.toml -j $(SIGNOFF_JOBS) --out build/signoff/medora_pbm_full

FINAL_CHECK_ARGS = XSIM_SLICE_NETLIST=$(SLICE_BUILD)/results/6_final.v \
                   XSIM_TOP_NETLIST=$(TOP_BUILD)/results/6_final.v \
                   XSIM_SLICE_ODB=$(SLICE_BUILD)/results/6_final.odb \
                   XSIM_TOP_ODB=$(TOP_BUILD)/results/6_final.odb

# Flat timing and the level figures read the sign-off runs of both levels,
# and levels-check takes its clock arrivals from flat-timing. Every step runs
# even when an earlier one fails, so that every open item is known.
SIGNOFF_CHECKS = "xcheck scan-flush-top clamp-sim" flat-timing levels-check \
                 "xcheck-fails scan-flush-fails clamp-sim-fails flat-timing-fails levels-check-fails"

signoff-checks: top-gds
	@status=0; \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(FINAL_CHECK_ARGS) || { echo "signoff-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status

# Every step runs even when an earlier level fails sign-off, so that every
# open item is known; the target fails if any step did.
signoff:
	@status=0; \
	for step in signoff-slice signoff-top signoff-checks; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status
