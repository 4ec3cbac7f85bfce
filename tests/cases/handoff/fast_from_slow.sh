#!/usr/bin/env bash
# Views whose fast Liberty holds the slow corner's delays under the fast corner's name, as a
# session with several corners loaded writes it
# fails: liberty_fast
set -euo pipefail

views=$1
out=$2

# link the good views
mkdir -p "$out"
for file in "$views"/*; do
  ln -s "$(realpath "$file")" "$out/$(basename "$file")"
done

# give the slow model the fast corner's name and conditions
rm "$out/botley_fast.lib"
sed -e 's/^library (botley_slow)/library (botley_fast)/' \
  -e 's/^\( *nom_temperature *: *\)125.0;/\1-40.0;/' \
  -e 's/^\( *nom_voltage *: *\)1.08;/\11.32;/' \
  "$views/botley_slow.lib" > "$out/botley_fast.lib"
grep -q '^library (botley_fast)' "$out/botley_fast.lib"
