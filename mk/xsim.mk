# ----------------------------------------------------------------------------
# xsim.mk  Reset check, scan flush and clamp simulation at gate level
# ----------------------------------------------------------------------------

XSIM_DIR      ?= build/xsim
XSIM_PYTHON   ?= python3
XSIM_SCRIPTS  := scripts/xsim
XSIM_MODELS   := $(XSIM_DIR)/lib/asap7_models.v
XSIM_SHIFT    := $(XSIM_DIR)/lib/asap7_shift_models.v
XSIM_KNOWN    := $(XSIM_DIR)/lib/asap7_known_models.v
XSIM_REGFILE  := rtl/models/fakeregfile_128x64.sv
XSIM_OPENROAD  = openroad -exit -no_splash -no_init -threads 2 -python

# Netlists and databases of both levels, the flow's results by default
XSIM_SLICE_NETLIST ?= build/flow/pbm_slice/results/1_2_yosys.v
XSIM_TOP_NETLIST   ?= build/flow/medora_pbm/results/1_2_yosys.v
XSIM_SLICE_ODB     ?= build/flow/pbm_slice/results/3_place.odb
XSIM_TOP_ODB       ?= build/flow/medora_pbm/results/3_place.odb

XCHECK_CYCLES ?= 32
XCHECK_WINDOW ?= 16
XCHECK_ARGS    = --models $(XSIM_MODELS) --models $(XSIM_REGFILE) --payload scripts/xsim/payload.txt \
                 --cycles $(XCHECK_CYCLES) --window $(XCHECK_WINDOW)
# A loaded machine, such as CI with both lanes running, doubles the flush,
# and the top's six chains took 676 s of simulation on a shared machine.
FLUSH_ARGS     = --models $(XSIM_SHIFT) --models $(XSIM_REGFILE) --timeout 2400

.PHONY: xcheck xcheck-slice xcheck-top xcheck-fails
.PHONY: scan-flush scan-flush-slice scan-flush-top scan-flush-fails
.PHONY: clamp-sim clamp-sim-fails

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

$(XSIM_MODELS): $(XSIM_SCRIPTS)/cell_library.py
	$(XSIM_PYTHON) $< --out $@

$(XSIM_SHIFT): $(XSIM_SCRIPTS)/cell_library.py
	$(XSIM_PYTHON) $< --plain-scan-flops --out $@

$(XSIM_KNOWN): $(XSIM_SCRIPTS)/cell_library.py
	$(XSIM_PYTHON) $< --known-start --out $@

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------

# Both levels run even when the first fails.
xcheck:
	@status=0; \
	$(MAKE) --no-print-directory xcheck-slice || status=1; \
	$(MAKE) --no-print-directory xcheck-top || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL xcheck"; fi; \
	exit $$status

xcheck-slice: $(XSIM_MODELS)
	$(XSIM_PYTHON) $(XSIM_SCRIPTS)/xcheck.py --netlist $(XSIM_SLICE_NETLIST) --top pbm_slice \
	  --design designs/pbm_slice.json $(XCHECK_ARGS) --work $(XSIM_DIR)/xcheck_pbm_slice

# The four slices are instances of one module, so one netlist serves them.
xcheck-top: $(XSIM_MODELS)
	$(XSIM_PYTHON) $(XSIM_SCRIPTS)/xcheck.py --netlist $(XSIM_TOP_NETLIST) --top medora_pbm \
	  --link $(XSIM_SLICE_NETLIST) --design designs/medora_pbm.json --hold evt_pwr_good=1 \
	  $(XCHECK_ARGS) --work $(XSIM_DIR)/xcheck_medora_pbm

# The bad case leaves the credit flop's data input unknown.
xcheck-fails: $(XSIM_MODELS)
	@mkdir -p $(XSIM_DIR)/xcheck_bad
	@status=0; \
	$(XSIM_PYTHON) $(XSIM_SCRIPTS)/xcheck.py --netlist $(XSIM_SLICE_NETLIST) --top pbm_slice \
	  --design designs/pbm_slice.json $(XCHECK_ARGS) --case tests/cases/xsim_unknown_credit.txt \
	  --work $(XSIM_DIR)/xcheck_bad > $(XSIM_DIR)/xcheck_bad/check.log 2>&1 || status=$$?; \
	cat $(XSIM_DIR)/xcheck_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^UNKNOWN deq_credit:' $(XSIM_DIR)/xcheck_bad/check.log; then \
	  echo "xcheck-fails: the bad case fails as it must"; \
	else \
	  echo "FAIL xcheck-fails: the bad case was not refused (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

scan-flush: scan-flush-slice

# The chains are traced in the database, which also gives the netlist that
# is simulated.
scan-flush-slice: $(XSIM_SHIFT)
	@mkdir -p $(XSIM_DIR)/flush_pbm_slice
	$(XSIM_OPENROAD) $(XSIM_SCRIPTS)/scan_chains.py --odb $(XSIM_SLICE_ODB) \
	  --chains $(XSIM_DIR)/flush_pbm_slice/chains.json --verilog $(XSIM_DIR)/flush_pbm_slice/placed.v
	$(XSIM_PYTHON) $(XSIM_SCRIPTS)/scan_flush.py --netlist $(XSIM_DIR)/flush_pbm_slice/placed.v \
	  --chains $(XSIM_DIR)/flush_pbm_slice/chains.json --design designs/pbm_slice.json \
	  $(FLUSH_ARGS) --work $(XSIM_DIR)/flush_pbm_slice

# The slice chains run inside each slice instance, so the slice's trace and
# netlist come first.
scan-flush-top: scan-flush-slice
	@mkdir -p $(XSIM_DIR)/flush_medora_pbm
	$(XSIM_OPENROAD) $(XSIM_SCRIPTS)/scan_chains.py --odb $(XSIM_TOP_ODB) \
	  --block pbm_slice=$(XSIM_DIR)/flush_pbm_slice/chains.json \
	  --chains $(XSIM_DIR)/flush_medora_pbm/chains.json --verilog $(XSIM_DIR)/flush_medora_pbm/placed.v
	$(XSIM_PYTHON) $(XSIM_SCRIPTS)/scan_flush.py --netlist $(XSIM_DIR)/flush_medora_pbm/placed.v \
	  --chains $(XSIM_DIR)/flush_medora_pbm/chains.json --design designs/medora_pbm.json \
	  --link $(XSIM_DIR)/flush_pbm_slice/placed.v --hold evt_pwr_good=1 \
	  $(FLUSH_ARGS) --work $(XSIM_DIR)/flush_medora_pbm

# Two bad cases on the slice, run side by side: a link left open, which must
# show unknown bits, and a flop bypassed, which must show the pattern coming
# out one flop early.
XSIM_FLUSH_CASES = xsim_scan_open_link:first.unknown.bit xsim_scan_bypassed_flop:the.pattern.comes.out.through

scan-flush-fails: $(XSIM_SHIFT)
	@mkdir -p $(XSIM_DIR)/flush_bad
	@rm -f $(XSIM_DIR)/flush_bad/*.status $(XSIM_DIR)/flush_bad/*.log
	$(XSIM_OPENROAD) $(XSIM_SCRIPTS)/scan_chains.py --odb $(XSIM_SLICE_ODB) \
	  --chains $(XSIM_DIR)/flush_bad/chains.json --verilog $(XSIM_DIR)/flush_bad/placed.v
	@for entry in $(XSIM_FLUSH_CASES); do \
	  name=$${entry%%:*}; \
	  ( status=0; \
	    $(XSIM_PYTHON) $(XSIM_SCRIPTS)/scan_flush.py --netlist $(XSIM_DIR)/flush_bad/placed.v \
	      --chains $(XSIM_DIR)/flush_bad/chains.json --design designs/pbm_slice.json $(FLUSH_ARGS) \
	      --case tests/cases/$$name.txt --work $(XSIM_DIR)/flush_bad/$$name \
	      > $(XSIM_DIR)/flush_bad/$$name.log 2>&1 || status=$$?; \
	    echo $$status > $(XSIM_DIR)/flush_bad/$$name.status ) & \
	done; \
	wait
	@status=0; \
	for entry in $(XSIM_FLUSH_CASES); do \
	  name=$${entry%%:*}; line=$${entry##*:}; \
	  result=$$(cat $(XSIM_DIR)/flush_bad/$$name.status 2>/dev/null || echo none); \
	  cat $(XSIM_DIR)/flush_bad/$$name.log; \
	  if [ "$$result" = 1 ] && grep -qE "^  $$line" $(XSIM_DIR)/flush_bad/$$name.log; then \
	    echo "scan-flush-fails: $$name fails as it must"; \
	  else \
	    echo "FAIL scan-flush-fails: $$name was not refused (exit $$result)"; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clamp simulation
# ----------------------------------------------------------------------------

# The three runs go side by side, one thread each.
CLAMP_DROP   ?= 2400
CLAMP_OFF    ?= 800
CLAMP_AFTER  ?= 300
CLAMP_ARGS    = --netlist $(XSIM_TOP_NETLIST) --link $(XSIM_SLICE_NETLIST) --top medora_pbm \
                --models $(XSIM_KNOWN) --models $(XSIM_REGFILE)

clamp-sim: $(XSIM_KNOWN)
	$(XSIM_PYTHON) $(XSIM_SCRIPTS)/clamp_sim.py $(CLAMP_ARGS) \
	  --drop $(CLAMP_DROP) --off $(CLAMP_OFF) --after $(CLAMP_AFTER) --work $(XSIM_DIR)/clamp

# The bad case holds the restore-valid clamp open. The unannounced run must
# then report egress-stage flops unknown while the rail is off. It drops the
# rail early, before eviction starts, to keep the run short.
clamp-sim-fails: $(XSIM_KNOWN)
	@mkdir -p $(XSIM_DIR)/clamp_bad
	@status=0; \
	$(XSIM_PYTHON) $(XSIM_SCRIPTS)/clamp_sim.py $(CLAMP_ARGS) --case tests/cases/clamp_bypassed.txt \
	  --run unannounced --drop 300 --off 100 --after 50 --work $(XSIM_DIR)/clamp_bad \
	  > $(XSIM_DIR)/clamp_bad/check.log 2>&1 || status=$$?; \
	cat $(XSIM_DIR)/clamp_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q 'first seen in rail_off' $(XSIM_DIR)/clamp_bad/check.log && \
	   grep -qE '^ +[0-9]+  u_egress_stage/egr_valid' $(XSIM_DIR)/clamp_bad/check.log; then \
	  echo "clamp-sim-fails: the bad case fails as it must"; \
	else \
	  echo "FAIL clamp-sim-fails: the bad case was not refused (exit $$status)"; exit 1; \
	fi
