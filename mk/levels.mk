# ----------------------------------------------------------------------------
# levels.mk  Flat timing and figures across the two levels
# ----------------------------------------------------------------------------

LEVELS_DIR      ?= build/levels
LEVELS_PYTHON   ?= python3
LEVELS_THREADS  ?= 2
LEVELS_OPENROAD  = openroad -exit -no_splash -no_init -threads 1 -python

# Final netlists of both levels and the parasitics that sign-off extracted,
# one CORNER.spef a corner
FLAT_SLICE_NETLIST    ?= build/flow/pbm_slice/results/6_final.v
FLAT_TOP_NETLIST      ?= build/flow/medora_pbm/results/6_final.v
FLAT_SLICE_PARASITICS ?= build/signoff/pbm_slice_full/parasitics
FLAT_TOP_PARASITICS   ?= build/signoff/medora_pbm_full/parasitics
FLAT_INSTANCES        ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_CORNERS          ?= SS TT FF
FLAT_MODES            ?=

FLAT_ARGS = --config signoff/medora_pbm.toml \
            --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
            --top-parasitics $(FLAT_TOP_PARASITICS) --slice-parasitics $(FLAT_SLICE_PARASITICS) \
            --instances "$(FLAT_INSTANCES)" --threads $(LEVELS_THREADS)

# Databases and IR reports of both levels
LEVELS_SLICE_FLOORPLAN ?= build/flow/pbm_slice/results/2_floorplan.odb
LEVELS_SLICE_ODB       ?= build/flow/pbm_slice/results/6_final.odb
LEVELS_TOP_ODB         ?= build/flow/medora_pbm/results/6_final.odb
LEVELS_SLICE_IR        ?= build/signoff/pbm_slice_full/ir
LEVELS_TOP_IR          ?= build/signoff/medora_pbm_full/ir

# Arrivals of all registers of both levels within 120 ps (section 7.1 of the
# specification)
LEVELS_SKEW_MAX_NS ?= 0.120

LEVELS_ARGS = --slice-floorplan $(LEVELS_SLICE_FLOORPLAN) \
              --slice-odb $(LEVELS_SLICE_ODB) --top-odb $(LEVELS_TOP_ODB) \
              --arrivals $(LEVELS_DIR)/flat --corners "$(FLAT_CORNERS)" \
              --ir-dir pbm_slice=$(LEVELS_SLICE_IR) --ir-dir medora_pbm=$(LEVELS_TOP_IR) \
              --limits pbm_slice=signoff/pbm_slice.limits.toml \
              --limits medora_pbm=signoff/medora_pbm.limits.toml \
              --skew-max-ns "$(LEVELS_SKEW_MAX_NS)"

.PHONY: flat-timing flat-timing-fails levels-check levels-check-fails

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One sta session for each mode and corner, in turn, each with every
# library of its corner and about 8 GB.
flat-timing:
	$(LEVELS_PYTHON) scripts/levels/flat_timing.py $(FLAT_ARGS) \
	  --corners "$(FLAT_CORNERS)" --modes "$(FLAT_MODES)" \
	  --work $(LEVELS_DIR)/flat

# The bad case reads the parasitics of u_slice3 at an instance that the top
# does not have. The session must stop before timing and name the path.
flat-timing-fails:
	@mkdir -p $(LEVELS_DIR)/flat_bad
	@status=0; \
	$(LEVELS_PYTHON) scripts/levels/flat_timing.py $(FLAT_ARGS) --corners SS --modes func \
	  --case tests/cases/flat_spef_no_instance.txt --work $(LEVELS_DIR)/flat_bad \
	  > $(LEVELS_DIR)/flat_bad/check.log 2>&1 || status=$$?; \
	cat $(LEVELS_DIR)/flat_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q 'SPEF path u_slice4 names no instance' $(LEVELS_DIR)/flat_bad/check.log; then \
	  echo "flat-timing-fails: the bad case fails as it must"; \
	else \
	  echo "FAIL flat-timing-fails: the bad case was not refused (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Threshold share, utilization, clock arrival and IR by level
# ----------------------------------------------------------------------------

# The clock arrivals come from the functional mode of flat-timing.
levels-check:
	$(LEVELS_OPENROAD) scripts/levels/levels.py $(LEVELS_ARGS)

# The bad case is the slice's VDD report cut off before its IR section.
levels-check-fails:
	@mkdir -p $(LEVELS_DIR)/levels_bad
	@status=0; \
	$(LEVELS_OPENROAD) scripts/levels/levels.py $(LEVELS_ARGS) \
	  --ir pbm_slice:VDD=tests/cases/levels_ir_cut.log \
	  > $(LEVELS_DIR)/levels_bad/check.log 2>&1 || status=$$?; \
	cat $(LEVELS_DIR)/levels_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL tests/cases/levels_ir_cut.log has no IR report section' \
	   $(LEVELS_DIR)/levels_bad/check.log; then \
	  echo "levels-check-fails: the bad case fails as it must"; \
	else \
	  echo "FAIL levels-check-fails: the bad case was not refused (exit $$status)"; exit 1; \
	fi
