#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p build
passed=0
failed=0
failures=()

# one step, judged by its exit code
step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  mkdir -p build/ci
  local start=$SECONDS
  echo "=== ${name}: $*"
  if "$@" >"${log}" 2>&1; then
    passed=$((passed + 1))
    echo "--- ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name} FAILED in $((SECONDS - start)) s"
  fi
  tail -n 25 "${log}"
}

# signoff prints its verdict last; OPEN and PARTIAL exit 0
step lock            signoff lock
step top_function    signoff run signoff/medora_pbm.toml --only lock,design,bench -j 8 --out build/ci/so_top_function
step slice_function  signoff run signoff/pbm_slice.toml --only lock,design,bench -j 8 --out build/ci/so_slice_function

for entry in "${failures[@]}"; do
  echo "failed: ${entry}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
