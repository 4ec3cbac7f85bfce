#!/usr/bin/env bash
# Botley reset skew check
# Runs the testbench's reset and record cases with an SRAM model that takes the enables 8 ns earlier than
# the address and data, as if RST_N reached the enable registers last, so that an SRAM input cleared
# between edges writes a wrong row. --selftest runs it with tests/cases/reset_skew/async_reset.patch,
# which gives the allocator and reset synchronizer asynchronous resets again and must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${RESET_SKEW_OUT:-build/reset_skew}
mode=design
[ "${1:-}" = "--selftest" ] && mode=selftest

fail() {
  echo "reset_skew: FAIL: $*"
  exit 1
}

# Check the tools and inputs
command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
for file in tests/reset_skew/sram_skew.sv tests/reset_skew/kit_pads.sv tests/scan_enable/kit_cells.sv \
            tests/cases/reset_skew/async_reset.patch; do
  [ -f "$file" ] || fail "$file is missing"
done

# Choose the design sources
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "$mode" = selftest ]; then
  out=$out-selftest
  command -v patch > /dev/null || fail "patch is not on PATH"
  rm -rf "$out"
  mkdir -p "$out/case"
  cp -r rtl "$out/case/"
  (cd "$out/case" && tail -n +2 "$root/tests/cases/reset_skew/async_reset.patch" | patch -s -p1) \
    || fail "tests/cases/reset_skew/async_reset.patch does not apply"
  for k in "${!design[@]}"; do
    design[$k]=$out/case/${design[$k]}
  done
fi

# Build the testbench
[ "$mode" = selftest ] || rm -rf "$out"
mkdir -p "$out"
rm -rf "$out/obj"
echo "reset_skew: building the testbench ($mode)"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module botley_tb \
  -Mdir "$out/obj" -j 4 -o botley_skew \
  tests/scan_enable/kit_cells.sv tests/reset_skew/kit_pads.sv tests/reset_skew/sram_skew.sv \
  "${design[@]}" "${bench[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator build"; }

# Run the cases
status=0
for test in records resets; do
  log=$out/$test.log
  timeout 300 "$out/obj/botley_skew" "+test=$test" +period_ns=10 > "$log" 2>&1 || true
  if [ "$(grep -c '^BENCH FAIL' "$log")" -eq 0 ] && [ "$(grep -E -v '^(- |\[[0-9]+\] %|%)' "$log" | grep -c .)" -gt 0 ] \
     && grep -E -v '^- ' "$log" | tail -1 | grep -q '^BENCH PASS$'; then
    echo "reset_skew: $test passed"
  else
    grep -m 3 '^BENCH FAIL' "$log" | cut -c1-240 || true
    echo "reset_skew: $test failed ($log)"
    status=1
  fi
done

if [ "$mode" = selftest ]; then
  [ $status -ne 0 ] || fail "self-test: the asynchronous resets passed"
  echo "reset_skew: PASS self-test: the asynchronous resets failed as they must"
  exit 0
fi
[ $status -eq 0 ] || fail "a case failed with skewed SRAM inputs"
echo "reset_skew: PASS"
