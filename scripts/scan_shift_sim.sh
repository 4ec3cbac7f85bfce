#!/usr/bin/env bash
# Botley scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=build/flow/place.odb
out=build/scan_shift
netlist=""
selftest=0
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1; shift ;;
    --out) out="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    -*) echo "scan_shift_sim: unknown option $1 (use [--selftest] [--out DIR] [--seed N] [--netlist FILE] [DATABASE])" >&2
        exit 2 ;;
    *) database="$1"; shift ;;
  esac
done

fail() {
  echo "FAIL scan_shift_sim: $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - $1 )) s"
}

# tools, kit Liberty and inputs
for tool in openroad verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
for file in "${liberty[@]}" "$database" $netlist; do
  [ -f "$file" ] || fail "$file is missing"
done
database=$(realpath "$database")
threads=2
mkdir -p "$out"
out=$(cd "$out" && pwd)
written=""
if [ -z "$netlist" ]; then
  written="$out/netlist.v"
  netlist=$written
fi
netlist=$(realpath -m "$netlist")
echo "scan_shift_sim: database $database, netlist $netlist, work folder $out"

# trace the chains, and write the netlist if none is given
start=$(date +%s)
echo "step: trace chains${written:+ and write the netlist}"
DATABASE="$database" OUT="$out" NETLIST_OUT="$written" timeout 600 openroad -no_init -no_splash -threads $threads -exit \
  tests/scan_shift/scan_chains.tcl > "$out/chains.log" 2>&1 || { grep -E '^(FAIL|chains|\[ERROR)' "$out/chains.log"; fail "chain trace did not finish"; }
grep '^chains:' "$out/chains.log"
[ "$(grep -c '^chain ' "$out/chains.txt")" = 4 ] || fail "chain table $out/chains.txt does not hold four chains"
echo "step: trace done in $(elapsed $start)"
if [ -f build/reports/scan_chains.txt ]; then
  echo "stitch report of the last placement:"
  sed 's/^/  /' build/reports/scan_chains.txt
fi

# The netlist must be the database's: every traced flip-flop in it, and no other scan flip-flop.
python3 - "$netlist" "$out" << 'EOF' || fail "the netlist $netlist does not hold the database's chains"
import re
import sys

netlist, out = sys.argv[1:3]
# The database escapes brackets in names, the netlist escapes whole names.
found = {name.replace('\\', '') for name in re.findall(r'^\s*sg13g2_sdf\S*\s+(\S+)\s*\(', open(netlist).read(), re.M)}
traced = set()
for group in range(4):
    traced.update(name.replace('\\', '') for name in open(f"{out}/chain{group}.txt").read().split())
missing = sorted(traced - found)
extra = sorted(found - traced)
print(f"netlist: {len(found)} scan flip-flops, {len(traced)} traced in the database, {len(missing)} missing, "
      f"{len(extra)} on no chain")
for name in (missing + extra)[:5]:
    print(f"  {name}")
sys.exit(1 if missing or extra else 0)
EOF

# plusargs from the chain table
args=()
while read -r _ group _ _ _ length _ _ _ inverted; do
  args+=("+length$group=$length" "+inverted$group=$inverted")
done < "$out/chains.txt"

if [ $selftest = 1 ]; then
  echo "step: self-test, break chain 2 in a copy of the netlist"
  python3 tests/cases/scan_shift/swapped_links.py "$netlist" "$out" "$out/netlist_bad.v" || fail "the bad case could not be applied"
  netlist="$out/netlist_bad.v"
fi

# cell models from the kit's Liberty, SRAMs stubbed
python3 tests/scan_shift/liberty_models.py "$netlist" "$out/models.sv" --skip RM_IHPSG13_1P_1024x64_c2_bm_bist \
  $(printf -- '--liberty %s ' "${liberty[@]}") || fail "cell models could not be generated"

# build
start=$(date +%s)
echo "step: verilate $(grep -c '^ sg13g2_\| RM_' "$netlist") cells"
rm -rf "$out/obj"
timeout 1800 verilator --binary --timing -j $threads --top-module botley_scan_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN --x-assign unique --x-initial unique --Mdir "$out/obj" -o sim \
  "$out/models.sv" tests/scan_shift/sram_stub.sv "$netlist" tests/scan_shift/botley_scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator build failed"; }
echo "step: build done in $(elapsed $start)"

# run
start=$(date +%s)
echo "step: simulate with seed $seed"
status=0
timeout 1800 "$out/obj/sim" "${args[@]}" +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "step: simulation done in $(elapsed $start)"

# name the flip-flops that failed over a rest
{ grep -o 'FAIL chain [0-3]: .*in flip-flop [0-9]*' "$out/sim.log" || true; } | sed 's/FAIL chain \([0-3]\):.*flip-flop \([0-9]*\)/\1 \2/' | sort -u -k1,1n -k2,2n |
  while read -r group position; do
    echo "  chain $group flip-flop $position: $(sed -n "${position}p" "$out/chain$group.txt")"
  done
[ $status = 0 ] || echo "scan_shift_sim: simulation exit status $status"

passed=0
if [ $status = 0 ] && grep -q '^PASS scan shift' "$out/sim.log" && ! grep -q '^FAIL' "$out/sim.log"; then
  passed=1
fi

if [ $selftest = 1 ]; then
  if [ $passed = 1 ]; then
    fail "self-test: the netlist with a broken chain 2 passed"
  fi
  # The swap skips one flip-flop, so chain 2 must fail and its samples fit one flip-flop less.
  traced=$(awk '$2 == 2 {print $6}' "$out/chains.txt")
  grep -q '^FAIL chain 2:' "$out/sim.log" || fail "self-test: the bad netlist failed, but not on chain 2"
  grep -q "^chain 2: phase 0 samples fit a chain of $((traced - 1)) flip-flops" "$out/sim.log" \
    || fail "self-test: chain 2 failed, but its samples do not fit a chain of $((traced - 1))"
  echo "PASS self-test: the netlist with a broken chain 2 failed on chain 2, which shifts like $((traced - 1)) flip-flops"
  exit 0
fi
[ $passed = 1 ] || fail "scan shift failed"
echo "PASS scan_shift_sim: four chains shifted through $netlist"
