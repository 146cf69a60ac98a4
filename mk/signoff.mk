# ----------------------------------------------------------------------------
# signoff.mk  Both levels from a clean checkout to GDS, then sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 4

.PHONY: signoff slice-gds top-gds signoff-slice signoff-top signoff-checks

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

slice-gds:
	$(SLICE_FLOW) finish

# The top reads the slice's abstract and timing views from its final
# database, one corner per session.
top-gds: slice-gds
	$(MAKE) --no-print-directory slice-views SLICE_VIEW_ODB=$(SLICE_BUILD)/results/6_final.odb
	$(TOP_FLOW) finish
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

signoff-checks: top-gds
	$(MAKE) --no-print-directory xcheck scan-flush-top clamp-sim $(FINAL_CHECK_ARGS)
	$(MAKE) --no-print-directory xcheck-fails scan-flush-fails clamp-sim-fails $(FINAL_CHECK_ARGS)

# Every step runs even when an earlier level fails sign-off, so that every
# open item is known; the target fails if any step did.
signoff:
	@status=0; \
	for step in signoff-slice signoff-top signoff-checks; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status
