#!/usr/bin/env bash
# Botley CI steps
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0

# Run one step and count it
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== step: $name"
  if "$@"; then
    echo "=== step: $name passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "=== step: $name FAILED in $(( $(date +%s) - start )) s"
    failed=$((failed + 1))
  fi
}

# Run signoff and require a verdict other than FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ "$status" -eq 0 ]
}

mkdir -p build/ci
step "signoff function" signoff_step build/ci/function.log run signoff/botley.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff-ci-function
step "scan-enable rest" scripts/scan_enable_check.sh
step "scan-enable rest self-test" scripts/scan_enable_check.sh --selftest
step "reset skew" scripts/reset_skew_check.sh
step "reset skew self-test" scripts/reset_skew_check.sh --selftest
step "four-state simulation" scripts/four_state_sim.sh
step "four-state simulation self-test" scripts/four_state_sim.sh --selftest
step "post-limit proof" scripts/formal_proof.sh post_limit
step "post-limit proof self-test" scripts/formal_proof.sh post_limit --selftest --out build/post_limit_selftest
step "fill on bad layouts" make test-fill
step "flow through global placement" make ci-place
step "CI checks on bad cases" make test-ci-checks
step "signoff early" signoff_step build/ci/early.log run signoff/botley.toml \
  --early build/flow/gplace.odb --out build/signoff-ci-early
step "floorplan check on bad cases" make test-check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
