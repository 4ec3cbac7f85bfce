#!/usr/bin/env bash
# Botley static IR drop under the shift and workload loads

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=build/flow/final.odb
out=build/ir_drop
spef=""
activity=build/signoff/botley/activity/activity.tcl
loads=()
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1; shift ;;
    --load) loads+=("$2"); shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --spef) spef="$2"; shift 2 ;;
    --activity) activity="$2"; shift 2 ;;
    -*) echo "ir_drop: unknown option $1 (use [--load shift|workload]... [--selftest] [--out DIR] [--spef FILE]" \
          "[--activity FILE] [DATABASE])" >&2; exit 2 ;;
    *) database="$1"; shift ;;
  esac
done
[ ${#loads[@]} -gt 0 ] || loads=(shift workload)

fail() {
  echo "FAIL ir_drop: $*"
  exit 1
}

# Every scan flip-flop toggles with probability 0.5 at each shift of its group, and each
# group shifts once in 40 ns.
density=$(python3 -c 'print(0.5 / 40.0)')
# Drop is linear in current: 2% at 1.25 times the load (the design plan, section Power).
limit_pct=2.0
scale=1.25

for tool in openroad python3 timeout convert; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$database" ] || fail "database $database is missing"
[ -z "$spef" ] || [ -f "$spef" ] || fail "parasitics $spef are missing"
database=$(realpath "$database")
[ -z "$spef" ] || spef=$(realpath "$spef")
[ ! -f "$activity" ] || activity=$(realpath "$activity")
mkdir -p "$out"
out=$(cd "$out" && pwd)
echo "ir_drop: database $database, typical corner, work folder $out"

# Run one load into its folder, with a bad case if one is given. Exit status 0 passes,
# 1 is a drop over the limit and 2 a run or report that failed.
run_load() {
  local load=$1 folder=$2 case_file=${3:-} status=0 start
  mkdir -p "$folder"
  rm -f "$folder"/ir.log "$folder"/summary.txt "$folder"/drop_map.png
  echo "step: $load load${case_file:+ with $case_file}"
  start=$(date +%s)
  LOAD=$load DATABASE="$database" OUT="$folder" SHIFT_DENSITY="$density" SPEF="$spef" ACTIVITY="$activity" \
    CASE="$case_file" timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/ir_drop.tcl \
    > "$folder/ir.log" 2>&1 || status=$?
  grep -E '^(parasitics|activity|case|sram|load|source|FAIL|\[ERROR)' "$folder/ir.log" || true
  echo "step: $load analysis done in $(( $(date +%s) - start )) s with status $status"
  if [ $status != 0 ]; then
    grep -q '^FAIL' "$folder/ir.log" || tail -20 "$folder/ir.log"
    echo "FAIL $load run: OpenROAD stopped with status $status"
    return 2
  fi
  status=0
  python3 scripts/ir_drop.py "$folder" "$load" --scale $scale --limit $limit_pct || status=$?
  [ $status -le 2 ] || status=2
  return $status
}

# Each kept bad case names its load and the failure that it must cause. Its load must not
# fail that way on the database itself, or the case shows nothing.
if [ $selftest = 1 ]; then
  cases=(tests/cases/ir_drop/*.tcl)
  [ -f "${cases[0]}" ] || fail "no bad case in tests/cases/ir_drop"
  declare -A clean
  for case_file in "${cases[@]}"; do
    name=$(basename "$case_file" .tcl)
    load=$(sed -n 's/^# load: //p' "$case_file")
    expected=$(sed -n 's/^# fails: //p' "$case_file")
    [ -n "$load" ] && [ -n "$expected" ] || fail "case $name names no load or failure"
    echo "case: $name, $load load, expected to fail $expected"
    if [ -z "${clean[$load]:-}" ]; then
      run_load "$load" "$out/$load" > "$out/$load.out" 2>&1 || true
      clean[$load]=1
    fi
    ! grep -q "^FAIL $expected" "$out/$load.out" || fail "case $name: the database itself fails $expected"
    if run_load "$load" "$out/case_$name" "$root/$case_file" > "$out/case_$name.out" 2>&1; then
      fail "case $name passed but must fail"
    fi
    grep '^FAIL' "$out/case_$name.out"
    grep -q "^FAIL $expected" "$out/case_$name.out" || fail "case $name did not fail $expected"
  done
  echo "PASS self-test: every bad case failed at its check"
  exit 0
fi

failed=""
for load in "${loads[@]}"; do
  status=0
  run_load "$load" "$out/$load" || status=$?
  [ $status = 0 ] || failed="$failed $load"
done
[ -z "$failed" ] || fail "the drop is over the limit or the analysis failed for:$failed"
echo "PASS ir_drop: both rails within ${limit_pct}% at ${scale} times each load (${loads[*]})"
