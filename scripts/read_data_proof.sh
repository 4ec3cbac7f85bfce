#!/usr/bin/env bash
# Botley read data proof

set -euo pipefail

cd "$(dirname "$0")/.."

mode=check
out=build/read_data
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest)
      mode=selftest
      shift
      ;;
    --out)
      [ $# -ge 2 ] || { echo "read_data_proof: --out needs a folder" >&2; exit 2; }
      out="$2"
      shift 2
      ;;
    *)
      echo "read_data_proof: unknown option $1 (use --selftest or --out DIR)" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "read_data_proof: FAIL: $*" >&2
  exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 patch; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Copy the sources, patched for the self-test
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
cp tests/formal/read_data.sby tests/formal/read_data.sv tests/formal/kit_cells.sv tests/formal/free_constant.v "$out/"
if [ "$mode" = selftest ]; then
  (cd "$out" && tail -n +2 "$OLDPWD/tests/cases/read_data/early_acknowledge.patch" | patch -s -p1) \
    || fail "tests/cases/read_data/early_acknowledge.patch does not apply"
fi

# Run one task and print its verdict
run_task() {
  local task=$1
  local start
  start=$(date +%s)
  echo "read_data_proof: task $task"
  (cd "$out" && sby -f read_data.sby "$task" > "$task.log" 2>&1) || true
  grep -E 'summary: (successful|engine|counterexample|  failed|  reached)|Proved output' "$out/$task.log" \
    | sed 's/^SBY [0-9:]* //' || true
  echo "read_data_proof: task $task ended in $(( $(date +%s) - start )) s"
  grep -q 'DONE (PASS' "$out/$task.log"
}

if [ "$mode" = selftest ]; then
  echo "self-test: the search must find read data loaded before the memory read of its request is back"
  if run_task search; then
    fail "self-test: the search passed with the early acknowledge"
  fi
  grep -q 'DONE (FAIL' "$out/search.log" || fail "self-test: the search ended without a verdict (see $out/search.log)"
  line=$(grep -n 'assert (source != SOURCE_WRITE' tests/formal/read_data.sv | cut -d: -f1)
  grep -q "failed assertion .* at read_data.sv:$line\." "$out/search.log" \
    || fail "self-test: the failing assertion is not the owner of the read data (line $line)"
  echo "PASS self-test: a load of read data from another request was found as it must be"
  exit 0
fi

run_task prove || fail "the proof did not pass (see $out/prove.log)"
run_task reach || fail "a load of read data fetched after a write was not reached (see $out/reach.log)"
echo "PASS read data proof: the SCK side loads only read data that its own request left"
