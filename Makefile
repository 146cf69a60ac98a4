# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of medora-pbm
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
JOBS         ?= 8

.PHONY: help ci lock sim clean

help:
	@echo "ci             checks run on every landing (lock, design, bench, mutants, slice placement, early sign-off)"
	@echo "sim            testbench runs on the RTL through signoff"
	@echo "bench          testbench runs built directly with Verilator"
	@echo "bench-fails    bench on RTL patched to break eviction eligibility, must fail"
	@echo "bench-credit-fails  bench on RTL patched to break the credit return, must fail"
	@echo "bench-mutant-fails  bench on RTL patched with faults of the directed checks, must fail"
	@echo "bench-queues32 bench built with 32 queues per slice, one packet on every queue of slice 0"
	@echo "bench-queues-mismatch  top linted with QUEUES=32 against the package's 24, must not elaborate"
	@echo "model          Murphi models of the queue protocol (needs rumur)"
	@echo "slice-place    slice synthesis through placement"
	@echo "top-place      top synthesis through placement (needs the slice's views)"
	@echo "ir-floorplan   floorplan-stage IR runs of both levels"
	@echo "xcheck         four-state reset check of both netlists (xcheck-fails: its bad case)"
	@echo "scan-flush     shift simulation through the slice's chains (scan-flush-fails: its bad cases)"
	@echo "clamp-sim      four-state simulation of the top with the region dropped and on (clamp-sim-fails: its bad case)"
	@echo "flat-timing    the top with its slices flat, every mode and corner (flat-timing-fails: its bad case)"
	@echo "levels-check   SLVT share, slice utilization, clock arrival and IR across the levels (levels-check-fails: its bad case)"
	@echo "signoff        both levels to GDS from a clean checkout, signoff run on each, own checks on the final netlists"

include $(sort $(wildcard mk/*.mk))

lock:
	signoff lock

sim:
	signoff run signoff/medora_pbm.toml --only design,bench -j $(JOBS) --out build/signoff/sim_top

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*
