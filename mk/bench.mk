# ----------------------------------------------------------------------------
# bench.mk  Top-level testbench runs and reference-model check
# ----------------------------------------------------------------------------

BENCH_DIR     ?= build/bench
BENCH_BIN     := $(BENCH_DIR)/obj/medora_pbm_tb
BENCH_THREADS ?= 2
BENCH_PERIOD  := 1.176
BENCH_PYTHON  ?= python3
BENCH_VFLAGS  ?=

# Flip-flops and memories start at random values, as on silicon and in the
# gate-level runs, drawn from the run's seed.
BENCH_START   := +verilator+rand+reset+2

BENCH_RTL_DIR ?= rtl
BENCH_RTL     := $(sort $(wildcard $(BENCH_RTL_DIR)/common/*.sv)) $(sort $(wildcard $(BENCH_RTL_DIR)/slice/*.sv)) \
                 $(sort $(wildcard $(BENCH_RTL_DIR)/top/*.sv)) $(BENCH_RTL_DIR)/models/fakeregfile_128x64.sv
BENCH_TB      := $(sort $(wildcard tb/*.sv))
BENCH_INC     := $(sort $(wildcard tb/*.svh))

# The kit's single-port macro models OR each write into the old word, so the
# quick build uses copies under build/ with plain writes.
BENCH_KIT     := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_MACROS  := fakeram_256x64 fakeram7_256x32 fakeram7_2048x39
BENCH_MACRO_FILES := $(patsubst %,$(BENCH_DIR)/models/%.v,$(BENCH_MACROS))

# kit cells that the RTL instantiates (clock gates, clamps)
BENCH_CELLS   := $(addprefix $(BENCH_KIT)/stdcell/asap7sc7p5t_, \
                   SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)

# the runs listed for sign-off in designs/medora_pbm.json
BENCH_RUNS    := $(shell $(BENCH_PYTHON) -c 'import json; \
                   print(" ".join(r.replace(" ", ",") for r in json.load(open("designs/medora_pbm.json"))["bench"]["plusargs"]))')

.PHONY: bench bench-build bench-fails check-model bench-gate-fails bench-credit-fails bench-mutant-fails

bench-build: $(BENCH_BIN)

$(BENCH_DIR)/models/%.v: $(BENCH_KIT)/%.v
	mkdir -p $(BENCH_DIR)/models
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_INC) $(BENCH_MACRO_FILES)
	@mkdir -p $(BENCH_DIR)
	@echo "verilator build of medora_pbm_tb, log in $(BENCH_DIR)/build.log"
	@verilator --binary --timing -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --x-initial unique $(BENCH_VFLAGS) \
	  --top-module medora_pbm_tb -Itb --Mdir $(BENCH_DIR)/obj -o medora_pbm_tb \
	  $(BENCH_CELLS) $(BENCH_MACRO_FILES) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and no line reports a
# failure. An empty run list is a failure too.
bench: $(BENCH_BIN)
	@test -n "$(BENCH_RUNS)" || { echo "FAIL no runs listed in designs/medora_pbm.json"; exit 1; }
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  seed=$$(echo $$run | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(BENCH_DIR)/run.$$(echo $$run | sed 's/^+//; s/,+/,/g').log; \
	  timeout 120 $(BENCH_BIN) $$args $(BENCH_START) +verilator+seed+$${seed:-1} +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args ($$log)"; status=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$status

# The transcript of every run is replayed through the reference model, and
# the model's own cases must be judged as their names say.
check-model: $(BENCH_BIN)
	@$(MAKE) --no-print-directory bench || echo "some bench runs failed, their transcripts are checked as they stand"
	@status=0; \
	ls $(BENCH_DIR)/run.test=*.log > /dev/null 2>&1 || { echo "FAIL no transcripts"; exit 1; }; \
	ls tests/cases/*.trace > /dev/null 2>&1 || { echo "FAIL no model cases"; exit 1; }; \
	for log in $(BENCH_DIR)/run.test=*.log; do \
	  $(BENCH_PYTHON) model/check_trace.py $$log || status=1; \
	done; \
	for case in tests/cases/*.trace; do \
	  if $(BENCH_PYTHON) model/check_trace.py $$case > $(BENCH_DIR)/case.out 2>&1; then result=pass; else result=fail; fi; \
	  case $$(basename $$case) in \
	    bad_*) expected=fail ;; \
	    *)     expected=pass ;; \
	  esac; \
	  if [ $$result = $$expected ]; then \
	    echo "CASE $$(basename $$case) $$result as expected"; \
	  else \
	    echo "CASE $$(basename $$case) $$result, expected $$expected"; cat $(BENCH_DIR)/case.out; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad case of the eligibility check
# ----------------------------------------------------------------------------

# The patch lets a queue count as quiet while a request for it waits in the
# slice, so the slice may evict the middle of a packet that is still owed.
# The bench is built on a patched copy of the RTL, and the workload must fail
# on the eligibility check in at least one of the seeds.
BENCH_BAD_DIR   := $(BENCH_DIR)/bad_eligibility
BENCH_BAD_PATCH := tests/cases/bad_eligibility_waiting.patch
BENCH_BAD_SEEDS ?= 1 2 3

$(BENCH_BAD_DIR)/rtl.stamp: $(BENCH_RTL) $(BENCH_BAD_PATCH)
	rm -rf $(BENCH_BAD_DIR)/rtl
	mkdir -p $(BENCH_BAD_DIR)
	cp -rp rtl $(BENCH_BAD_DIR)/rtl
	patch -s -d $(BENCH_BAD_DIR) -p1 < $(BENCH_BAD_PATCH)
	touch $@

bench-fails: $(BENCH_BAD_DIR)/rtl.stamp
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(BENCH_BAD_DIR) BENCH_RTL_DIR=$(BENCH_BAD_DIR)/rtl
	@caught=0; \
	for seed in $(BENCH_BAD_SEEDS); do \
	  log=$(BENCH_BAD_DIR)/run.workload.$$seed.log; \
	  timeout 120 $(BENCH_BAD_DIR)/obj/medora_pbm_tb +test=workload +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  if grep -q 'evicted a segment starting at packet .* while a request waited' $$log && \
	     [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH FAIL" ]; then \
	    echo "seed $$seed: $$(grep -m 1 'evicted a segment starting at packet' $$log)"; caught=1; \
	  else \
	    echo "seed $$seed: no eligibility failure ($$log)"; \
	  fi; \
	done; \
	if [ $$caught -eq 1 ]; then \
	  echo "bench-fails: the bad case fails as it must"; \
	else \
	  echo "FAIL bench-fails: the bad case was not refused"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock-gate enables
# ----------------------------------------------------------------------------

# Each bad case is built from a copy of the RTL with one enable term removed,
# and its run must stop on the gate's assertion.
BENCH_GATE_CASES := tests/cases/bench_gate_enable.txt

bench-gate-fails: $(BENCH_MACRO_FILES)
	@grep -v '^#' $(BENCH_GATE_CASES) | while IFS='|' read -r name file run expected expression; do \
	  [ -n "$$name" ] || continue; \
	  dir=$(BENCH_DIR)/gate_$$name; \
	  rm -rf $$dir; mkdir -p $$dir/src; \
	  cp -r rtl $$dir/src/; \
	  sed -e "$$expression" $$file > $$dir/src/$$file; \
	  if cmp -s $$file $$dir/src/$$file; then echo "FAIL case $$name: no line of $$file matches"; exit 1; fi; \
	  verilator --binary --timing -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	    --top-module medora_pbm_tb -Itb --Mdir $$dir/obj -o medora_pbm_tb \
	    $(BENCH_CELLS) $(BENCH_MACRO_FILES) $(subst rtl/,$$dir/src/rtl/,$(BENCH_RTL)) $(BENCH_TB) \
	    > $$dir/build.log 2>&1 || { echo "FAIL case $$name: build failed, see $$dir/build.log"; exit 1; }; \
	  timeout 120 $$dir/obj/medora_pbm_tb $$run +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1 || true; \
	  if grep -q 'Assertion failed' $$dir/run.log && grep -qF "$$expected" $$dir/run.log; then \
	    echo "case $$name: caught, $$expected"; \
	  else \
	    echo "FAIL case $$name: not caught, see $$dir/run.log"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Bad cases of the credit check
# ----------------------------------------------------------------------------

# Each patch breaks the credit return in a copy of the RTL, and the run named
# with it must stop on the credit check. at_issue returns a served request's
# credit when its first read issues, ahead of its first beat. empty_late
# returns the credit of an empty answer one cycle late.
BENCH_CREDIT_CASES := at_issue:latency:2 empty_late:credits:12
BENCH_CREDIT_FAIL  := CHECK FAIL cycle [0-9]+: slice [0-9] credit (due by cycle [0-9]+ not returned|at cycle [0-9]+ matches no request)

$(BENCH_DIR)/credit_%/rtl.stamp: tests/cases/bad_credit_%.patch $(BENCH_RTL)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -rp rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $<
	touch $@

bench-credit-fails: $(foreach case,$(BENCH_CREDIT_CASES),$(BENCH_DIR)/credit_$(word 1,$(subst :, ,$(case)))/rtl.stamp)
	@status=0; \
	for entry in $(BENCH_CREDIT_CASES); do \
	  name=$$(echo $$entry | cut -d: -f1); \
	  test=$$(echo $$entry | cut -d: -f2); \
	  seed=$$(echo $$entry | cut -d: -f3); \
	  dir=$(BENCH_DIR)/credit_$$name; \
	  log=$$dir/run.$$test.$$seed.log; \
	  $(MAKE) --no-print-directory bench-build BENCH_DIR=$$dir BENCH_RTL_DIR=$$dir/rtl || { echo "FAIL case $$name: build failed"; status=1; continue; }; \
	  timeout 120 $$dir/obj/medora_pbm_tb +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  if grep -qE '$(BENCH_CREDIT_FAIL)' $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH FAIL" ]; then \
	    echo "case $$name: $$(grep -m 1 -E '$(BENCH_CREDIT_FAIL)' $$log)"; \
	  else \
	    echo "FAIL case $$name: the credit check did not stop $$test ($$log)"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-credit-fails: every bad case fails as it must"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# RTL faults for the directed checks
# ----------------------------------------------------------------------------

# Each case applies its patch to a copy of the RTL, and its run must fail
# with the message given for it. A run fails when it does not end in BENCH
# PASS or reports a failure, which includes an RTL assertion that stops it.
BENCH_MUTANT_CASES := tests/cases/bench_mutants.txt
BENCH_MUTANT_NAMES := $(shell grep -v '^\#' $(BENCH_MUTANT_CASES) | cut -d'|' -f1)

$(BENCH_DIR)/mutant_%/rtl.stamp: tests/cases/bad_%.patch $(BENCH_RTL)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -rp rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $<
	touch $@

bench-mutant-fails: $(foreach name,$(BENCH_MUTANT_NAMES),$(BENCH_DIR)/mutant_$(name)/rtl.stamp)
	@test -n "$(BENCH_MUTANT_NAMES)" || { echo "FAIL no cases in $(BENCH_MUTANT_CASES)"; exit 1; }
	@status=0; \
	grep -v '^#' $(BENCH_MUTANT_CASES) | { \
	while IFS='|' read -r name run expected; do \
	  [ -n "$$name" ] || continue; \
	  dir=$(BENCH_DIR)/mutant_$$name; \
	  $(MAKE) --no-print-directory bench-build BENCH_DIR=$$dir BENCH_RTL_DIR=$$dir/rtl < /dev/null || { echo "FAIL case $$name: build failed"; status=1; continue; }; \
	  timeout 120 $$dir/obj/medora_pbm_tb $$run +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1 < /dev/null || true; \
	  if grep -qE "CHECK FAIL cycle [0-9]+: $$expected" $$dir/run.log && \
	     { [ "$$(grep -v '^- ' $$dir/run.log | tail -n 1)" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $$dir/run.log; }; then \
	    echo "case $$name: $$(grep -m 1 -E "CHECK FAIL cycle [0-9]+: $$expected" $$dir/run.log)"; \
	  else \
	    echo "FAIL case $$name: $$run was not stopped as expected ($$dir/run.log)"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-mutant-fails: every case fails as it must"; fi; \
	exit $$status; }

# ----------------------------------------------------------------------------
# Top built with 32 queues per slice
# ----------------------------------------------------------------------------

# The bench may not override a parameter of dut, so the shared queue count
# is raised in a copy of the RTL and the bench's own QUEUES follows it. Every
# queue of slice 0 takes one packet and is requested once.
BENCH_Q32_DIR := $(BENCH_DIR)/queues32
BENCH_Q32_TOP := $(BENCH_Q32_DIR)/rtl/common/pbm_pkg.sv

$(BENCH_Q32_DIR)/rtl.stamp: $(BENCH_RTL)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -rp rtl $(@D)/rtl
	sed -i 's/^\(\s*localparam int QUEUES\s*=\s*\)24\b/\132/' $(BENCH_Q32_TOP)
	grep -qE '^\s*localparam int QUEUES\s*=\s*32\b' $(BENCH_Q32_TOP)
	touch $@

.PHONY: bench-queues32

bench-queues32: $(BENCH_Q32_DIR)/rtl.stamp
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(BENCH_Q32_DIR) BENCH_RTL_DIR=$(BENCH_Q32_DIR)/rtl \
	  BENCH_VFLAGS=-GQUEUES=32
	@log=$(BENCH_Q32_DIR)/run.test=all_queues,seed=1.log; \
	timeout 60 $(BENCH_Q32_DIR)/obj/medora_pbm_tb +test=all_queues +seed=1 $(BENCH_START) +verilator+seed+1 \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	  echo "PASS +test=all_queues with QUEUES=32"; \
	else \
	  grep -m 5 'CHECK FAIL' $$log || true; \
	  echo "FAIL +test=all_queues with QUEUES=32 ($$log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Top built with QUEUES apart from the package
# ----------------------------------------------------------------------------

# The slices take QUEUES from pbm_pkg, so a top whose own QUEUES is set to
# another value must not elaborate. The RTL is linted once as it stands,
# which must pass, and once with the top's QUEUES at 32, which must stop with
# an error naming QUEUES. An elaboration-time $error or $fatal is only a
# warning under -Wno-fatal, so those two warnings are raised to errors.
BENCH_QMIS_DIR   := $(BENCH_DIR)/queues_mismatch
BENCH_QMIS_LINT  := verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR -Werror-USERFATAL \
                    --top-module medora_pbm $(BENCH_CELLS) $(BENCH_MACRO_FILES) $(BENCH_RTL)
BENCH_QMIS_ERROR := ^%Error[-A-Z]*: .*QUEUES

.PHONY: bench-queues-mismatch

bench-queues-mismatch: $(BENCH_MACRO_FILES)
	@mkdir -p $(BENCH_QMIS_DIR)
	@if ! $(BENCH_QMIS_LINT) > $(BENCH_QMIS_DIR)/lint.log 2>&1; then \
	  grep -m 5 '^%Error' $(BENCH_QMIS_DIR)/lint.log || true; \
	  echo "FAIL medora_pbm does not elaborate with its own QUEUES ($(BENCH_QMIS_DIR)/lint.log)"; exit 1; \
	fi
	@if $(BENCH_QMIS_LINT) -GQUEUES=32 > $(BENCH_QMIS_DIR)/lint32.log 2>&1; then \
	  echo "FAIL medora_pbm elaborates with QUEUES=32 while pbm_pkg holds $$(sed -n 's/^\s*localparam int QUEUES\s*=\s*\([0-9]*\).*/\1/p' $(BENCH_RTL_DIR)/common/pbm_pkg.sv) ($(BENCH_QMIS_DIR)/lint32.log)"; exit 1; \
	elif grep -qE '$(BENCH_QMIS_ERROR)' $(BENCH_QMIS_DIR)/lint32.log; then \
	  echo "PASS medora_pbm refused with QUEUES=32: $$(grep -m 1 -E '$(BENCH_QMIS_ERROR)' $(BENCH_QMIS_DIR)/lint32.log)"; \
	else \
	  grep -m 5 '^%Error' $(BENCH_QMIS_DIR)/lint32.log || true; \
	  echo "FAIL medora_pbm with QUEUES=32 stopped without an error naming QUEUES ($(BENCH_QMIS_DIR)/lint32.log)"; exit 1; \
	fi
