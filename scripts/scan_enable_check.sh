#!/usr/bin/env bash
# Scan-enable and reset rest check
# The shift and capture constraints give the scan-enable register four FCLK periods, because botley_clock
# changes it only inside a rotation in which every group rests, and give RST_N four FCLK periods to the group
# registers, because every group rests on the first four edges after a release. This unit test asserts that no
# group pulses within 40 ns of a change, that no change falls inside a pulse, and that no group pulses in reset
# or on the first four edges after RST_N rises.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

command -v iverilog >/dev/null || { echo "FAIL iverilog not found"; exit 1; }

# Run the test on a source tree, print its result line
run() {
  local rtl=$1
  local seed=$2
  iverilog -g2012 -o "$work/sim" "$root/tests/scan_enable/botley_clock_tb.sv" "$root/tests/scan_enable/kit_cells.sv" \
    "$rtl/botley_clock.sv" "$root/rtl/botley_clock_gate.sv" "$root/rtl/botley_sync.sv" 2> "$work/compile.log" \
    || { cat "$work/compile.log"; echo "FAIL compile"; return 1; }
  vvp -n "$work/sim" "+seed=$seed" > "$work/run.log" || true
  cat "$work/run.log"
  grep -q "^PASS scan-enable rest" "$work/run.log"
}

if [ "${1:-}" = "--selftest" ]; then
  for patch in no_rest no_reset_rest; do
    echo "self-test: the check must fail with $(head -1 "$root/tests/cases/scan_enable/$patch.patch" | sed 's/^deliberate test bug: //')"
    rm -rf "$work/broken"
    mkdir -p "$work/broken/rtl"
    cp "$root/rtl/botley_clock.sv" "$work/broken/rtl/"
    (cd "$work/broken" && tail -n +2 "$root/tests/cases/scan_enable/$patch.patch" | patch -s -p1)
    if run "$work/broken/rtl" 1 > "$work/selftest.log"; then
      echo "FAIL self-test: the broken clock unit of $patch passed"
      exit 1
    fi
    echo "PASS self-test: the broken clock unit of $patch failed as it must ($(grep -c "^FAIL" "$work/selftest.log") errors)"
  done
  exit 0
fi

status=0
for seed in 1 2 3; do
  echo "seed $seed"
  run "$root/rtl" "$seed" || status=1
done
exit $status
