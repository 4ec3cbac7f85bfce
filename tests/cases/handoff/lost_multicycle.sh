#!/usr/bin/env bash
# Views whose func SDC lost the two-cycle SRAM readout paths
# fails: sdc_func
set -euo pipefail

views=$1
out=$2

mkdir -p "$out"
for file in "$views"/*; do
  [ "$(basename "$file")" = botley_func.sdc ] || ln -s "$(realpath "$file")" "$out/$(basename "$file")"
done

# drop every multicycle path with its continuation lines
awk '/^set_multicycle_path/ { skip = 1 } skip { if ($0 !~ /\\$/) skip = 0; next } { print }' \
  "$views/botley_func.sdc" > "$out/botley_func.sdc"
[ "$(grep -c '^set_multicycle_path' "$views/botley_func.sdc")" -gt 0 ]
