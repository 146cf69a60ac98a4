#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p build/ci
rm -f build/ci/*.status

# One step, judged by its exit code; its log and status go to build/ci.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/${name}.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"build/ci/${name}.status"
  else
    echo "FAIL $((SECONDS - start))" >"build/ci/${name}.status"
  fi
}

# Function lane: testbench and mutants through signoff. Its verdict is OPEN
# (exit 0) when every failure stands in the pending lists.
function_lane() {
  step lock           signoff lock
  step top_function   signoff run signoff/medora_pbm.toml --only lock,design,bench,mutants,coverage -j 6 --out build/ci/so_top_function
  step slice_function signoff run signoff/pbm_slice.toml --only lock,design,bench,coverage -j 6 --out build/ci/so_slice_function
}

# Flow lane: the slice through placement with its checks, the refusal of a
# top QUEUES apart from the package, then the top's synthesis, early
# sign-off of both levels, and the gate-level reset check and scan flush
# with their bad cases.
flow_lane() {
  step slice_flow        make ci-flow
  step slice_flow_bad    make ci-flow-fails
  step slice_floorplan   make check-floorplan
  step slice_floorplan_bad make check-floorplan-fails
  step slice_early       signoff run signoff/pbm_slice.toml --early build/flow/pbm_slice/results/3_place.odb -j 4 --out build/ci/so_slice_early
  step queues_mismatch   make bench-queues-mismatch
  step top_synth         make top-netlist
  step top_early         signoff run signoff/medora_pbm.toml --early build/flow/medora_pbm/results/1_2_yosys.v -j 4 --out build/ci/so_top_early
  step xcheck            make xcheck
  step xcheck_bad        make xcheck-fails
  step scan_flush        make scan-flush
  step scan_flush_bad    make scan-flush-fails
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait "$function_pid" "$flow_pid"

passed=0
failed=0
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  read -r verdict seconds <"$status"
  echo "=== ${name}: ${verdict} in ${seconds} s"
  tail -n 12 "build/ci/${name}.log"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
