#!/usr/bin/env bash
# Views without the abstract LEF
# fails: views
set -euo pipefail

views=$1
out=$2

mkdir -p "$out"
for file in "$views"/*; do
  [ "$(basename "$file")" = botley.lef ] || ln -s "$(realpath "$file")" "$out/$(basename "$file")"
done
