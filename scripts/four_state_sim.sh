#!/usr/bin/env bash
# Botley four-state power-up simulation

set -euo pipefail

cd "$(dirname "$0")/.."

mode=rtl
netlist=""
out=build/four_state
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      [ $# -ge 2 ] || { echo "four_state_sim: --netlist needs a file" >&2; exit 2; }
      mode=netlist
      netlist="$2"
      shift 2
      ;;
    --selftest)
      mode=selftest
      shift
      ;;
    --out)
      [ $# -ge 2 ] || { echo "four_state_sim: --out needs a folder" >&2; exit 2; }
      out="$2"
      shift 2
      ;;
    *)
      echo "four_state_sim: unknown option $1 (use --netlist FILE, --selftest or --out DIR)" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "four_state_sim: FAIL: $*" >&2
  exit 1
}

# Check the tools and the kit models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
# Icarus 12 keeps the register block in its hold-off after reset on this RTL, so require 13 or later
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "$(command -v iverilog) is Icarus '$version', 13 or later is needed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "kit model $file is missing"
done
bench=tests/four_state/botley_four_state_tb.sv
broken=tests/cases/four_state/botley_irq_without_reset.sv
[ -f "$bench" ] || fail "$bench is missing"

# Choose the design sources
rtl_files() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
}
case "$mode" in
  rtl)
    mapfile -t design < <(rtl_files)
    ;;
  netlist)
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
    design=("$netlist")
    ;;
  selftest)
    [ -f "$broken" ] || fail "$broken is missing"
    mapfile -t design < <(rtl_files | grep -v '^rtl/botley\.sv$')
    design+=("$broken")
    ;;
esac
[ "${#design[@]}" -gt 0 ] || fail "no design files"
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "design file $file is missing"
done

mkdir -p "$out"
log="$out/$mode.log"
image="$out/$mode.vvp"
echo "four_state_sim: $mode run, ${#design[@]} design files, kit models from $kit"

# Give the netlist's flip-flops and latches 100 ps from clock to output. The kit's models
# have zero delays, and behind a clock tree of buffers a zero-delay simulation lets a
# register on a later branch take the new value of one on an earlier branch (a netlist with
# a balanced SCK tree read MASK as b479c3a5 for 5a3cc3a5).
specify_flag=()
if [ "$mode" = netlist ]; then
  mkdir -p "$out"
  delayed="$out/sg13g2_stdcell_q_delay.v"
  sed -E '/(CLK|GATE|GATE_N) => \(Q(_N)? :/s/= \(0\.0,0\.0\)/= (0.1,0.1)/' "${models[0]}" > "$delayed"
  changed=$(grep -cE '(CLK|GATE|GATE_N) => \(Q(_N)? : D\)\) = \(0\.1,0\.1\)' "$delayed" || true)
  [ "$changed" -gt 0 ] || fail "no clock-to-output path found to delay in ${models[0]}"
  echo "four_state_sim: $changed clock-to-output paths set to 100 ps in $delayed"
  models[0]="$delayed"
  specify_flag=(-gspecify)
fi

# Compile with the functional SRAM model. Icarus reports the kit's ifnone timing paths and some constant
# selects as unsupported; neither changes a zero-delay simulation, so those lines are only counted.
echo "four_state_sim: compiling with iverilog -g2012"
rm -f "$image"
if ! iverilog -g2012 "${specify_flag[@]}" -DFUNCTIONAL -s botley_four_state_tb -o "$image" "${models[@]}" "${design[@]}" "$bench" \
    > "$out/$mode.compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path\|constant selects in always_' "$out/$mode.compile.log" | head -20 >&2
  fail "iverilog failed, see $out/$mode.compile.log"
fi
[ -f "$image" ] || fail "iverilog wrote no image"
echo "four_state_sim: compiled ($(grep -c 'sorry:' "$out/$mode.compile.log" || true) unsupported-construct notes)"

# Simulate
echo "four_state_sim: simulating"
status=0
timeout 600 vvp -n "$image" > "$log" 2>&1 || status=$?
grep -v '^VCD' "$log" | sed 's/^/  /' | head -40
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL):' "$log" | tail -1 || true)
# The FCLK domain enters reset two FCLK edges after RST_N falls, so assertions on the unknown state before
# then are counted apart and only those after the release are judged.
grep -q 'RST_N high' "$log" || fail "no reset release line in $log"
early=$(sed '/RST_N high/,$d' "$log" | grep -c -E '^ERROR|\$error|Assertion' || true)
errors=$(sed -n '/RST_N high/,$p' "$log" | grep -c -E '^ERROR|\$error|Assertion' || true)
echo "four_state_sim: $early assertion messages before the reset had acted, not judged"

# Judge
if [ "$mode" = selftest ]; then
  [ "$status" -eq 0 ] || fail "self-test simulation ended with status $status"
  case "$verdict" in
    "FOUR-STATE FAIL:"*) ;;
    *) fail "self-test: the broken case was not caught ($verdict)" ;;
  esac
  grep -q -E '^FOUR-STATE FAIL at .* IRQ x' "$log" || fail "self-test: no failure names IRQ at X"
  echo "four_state_sim: self-test PASS, the IRQ register without reset was caught"
  exit 0
fi
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $log"
[ "$errors" -eq 0 ] || fail "$errors assertion errors, see $log"
case "$verdict" in
  "FOUR-STATE PASS:"*) echo "four_state_sim: PASS ($mode): ${verdict#FOUR-STATE PASS: }" ;;
  "") fail "no verdict line in $log" ;;
  *) fail "$verdict" ;;
esac
