#!/usr/bin/env bash
# Botley post-limit proof

set -euo pipefail

cd "$(dirname "$0")/.."

mode=check
out=build/post_limit
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest)
      mode=selftest
      shift
      ;;
    --out)
      [ $# -ge 2 ] || { echo "post_limit_proof: --out needs a folder" >&2; exit 2; }
      out="$2"
      shift 2
      ;;
    *)
      echo "post_limit_proof: unknown option $1 (use --selftest or --out DIR)" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "post_limit_proof: FAIL: $*" >&2
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 patch; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Copy the sources, patched for the self-test
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
cp tests/formal/post_limit.sby tests/formal/post_limit.sv tests/formal/kit_cells.sv "$out/"
if [ "$mode" = selftest ]; then
  (cd "$out" && tail -n +2 "$OLDPWD/tests/cases/post_limit/reserve_four.patch" | patch -s -p1) \
    || fail "tests/cases/post_limit/reserve_four.patch does not apply"
fi

# Run one task and print its verdict
run_task() {
  local task=$1
  local start
  start=$(date +%s)
  echo "post_limit_proof: task $task"
  (cd "$out" && sby -f post_limit.sby "$task" > "$task.log" 2>&1) || true
  grep -E 'summary: (successful|engine|counterexample|  failed|  reached)' "$out/$task.log" | sed 's/^SBY [0-9:]* //' || true
  echo "post_limit_proof: task $task ended in $(( $(date +%s) - start )) s"
  grep -q 'DONE (PASS' "$out/$task.log"
}

if [ "$mode" = selftest ]; then
  echo "self-test: the search must find a write blocked at POST_LIMIT with a reserve of four words"
  if run_task search; then
    fail "self-test: the search passed with the short reserve"
  fi
  grep -q 'DONE (FAIL' "$out/search.log" || fail "self-test: the search ended without a verdict (see $out/search.log)"
  grep -q 'failed assertion .* at post_limit.sv:' "$out/search.log" || fail "self-test: no harness assertion failed"
  line=$(grep -n 'assert (!u_core.u_allocator.blocked);' tests/formal/post_limit.sv | cut -d: -f1)
  grep -q "failed assertion .* at post_limit.sv:$line\." "$out/search.log" \
    || fail "self-test: the failing assertion is not the blocked write (line $line)"
  echo "PASS self-test: a write at POST_LIMIT was found as it must be"
  exit 0
fi

run_task prove || fail "the proof did not pass (see $out/prove.log)"
run_task reach || fail "the end of the post region was not reached (see $out/reach.log)"
echo "PASS post-limit proof: no write is blocked at POST_LIMIT in functional mode"
