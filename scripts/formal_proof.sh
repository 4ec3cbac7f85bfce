#!/usr/bin/env bash
# Botley formal proofs

set -euo pipefail

cd "$(dirname "$0")/.."

usage="formal_proof: use post_limit or read_data, then --selftest or --out DIR"
[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }
proof=$1
shift
case "$proof" in
  post_limit)
    files="post_limit.sby post_limit.sv kit_cells.sv"
    bad_patch=tests/cases/post_limit/reserve_four.patch
    assertion='assert (!u_core.u_allocator.blocked);'
    expected="a write blocked at POST_LIMIT with a reserve of four words"
    reach_goal="the end of the post region"
    claim="no write is blocked at POST_LIMIT in functional mode"
    ;;
  read_data)
    files="read_data.sby read_data.sv kit_cells.sv free_constant.v reset_length.v"
    bad_patch=tests/cases/read_data/early_acknowledge.patch
    assertion='assert (source != SOURCE_WRITE'
    expected="read data loaded before the memory read of its request is back"
    reach_goal="a load of read data fetched after a write"
    claim="the SCK side loads only read data that its own request left"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

mode=check
out=build/$proof
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest)
      mode=selftest
      shift
      ;;
    --out)
      [ $# -ge 2 ] || { echo "formal_proof: --out needs a folder" >&2; exit 2; }
      out="$2"
      shift 2
      ;;
    *)
      echo "formal_proof: unknown option $1 (use --selftest or --out DIR)" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "formal_proof $proof: FAIL: $*" >&2
  exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 patch; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Copy the sources, patched for the self-test
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
for file in $files; do
  cp "tests/formal/$file" "$out/"
done
if [ "$mode" = selftest ]; then
  (cd "$out" && tail -n +2 "$OLDPWD/$bad_patch" | patch -s -p1) || fail "$bad_patch does not apply"
fi

# Run one task and print its verdict
run_task() {
  local task=$1
  local start
  start=$(date +%s)
  echo "formal_proof $proof: task $task"
  (cd "$out" && sby -f "$proof.sby" "$task" > "$task.log" 2>&1) || true
  grep -E 'summary: (successful|engine|counterexample|  failed|  reached)|Proved output' "$out/$task.log" \
    | sed 's/^SBY [0-9:]* //' || true
  echo "formal_proof $proof: task $task ended in $(( $(date +%s) - start )) s"
  grep -q 'DONE (PASS' "$out/$task.log"
}

if [ "$mode" = selftest ]; then
  echo "self-test: the search must find $expected"
  if run_task search; then
    fail "self-test: the search passed on $bad_patch"
  fi
  grep -q 'DONE (FAIL' "$out/search.log" || fail "self-test: the search ended without a verdict (see $out/search.log)"
  line=$(grep -nF "$assertion" "tests/formal/$proof.sv" | cut -d: -f1)
  [ -n "$line" ] || fail "self-test: no assertion '$assertion' in tests/formal/$proof.sv"
  grep -q "failed assertion .* at $proof.sv:$line\." "$out/search.log" \
    || fail "self-test: the failing assertion is not the one at line $line"
  echo "PASS self-test: $expected was found as it must be"
  exit 0
fi

run_task prove || fail "the proof did not pass (see $out/prove.log)"
run_task reach || fail "$reach_goal was not reached (see $out/reach.log)"
echo "PASS $proof proof: $claim"
