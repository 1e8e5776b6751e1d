#!/usr/bin/env bash
# The worst setup within each partition copy at SS in the functional mode, on each level's own
# parasitics and on the merged extraction of the flat timing across the levels. It runs
# scripts/flat_rows.tcl in the settings that 'make flat-timing' gives its func SS session, after
# 'make signoff' (or 'make flat-merged') has built them:
#     scripts/flat_rows.sh [OUT]
set -euo pipefail
out=${1:-build/flat/rows}
mkdir -p "$out"
status=0
for spef in own merged; do
  extra=""
  [ "$spef" = merged ] && extra="FLAT_SPEF=build/flat/merged/flat.spef"
  # The session's command as make gives it, up to its script, with this script in its place.
  session=$(make -n --no-print-directory flat-timing THREADS=4 FLAT_MODES=func FLAT_DIR="$out/$spef" FLAT_NETS= $extra \
    | grep -m1 'FLAT_MODE=func FLAT_CORNER=SS' | sed -n 's#scripts/flat_timing\.tcl .*#scripts/flat_rows.tcl#p')
  [ -n "$session" ] || { echo "FAILED  no func SS session in make flat-timing"; exit 1; }
  mkdir -p "$out/$spef"
  if eval "$session" > "$out/$spef.log" 2>&1 \
     && [ "$(grep -c '^ROW ' "$out/$spef.log")" -gt 0 ]; then
    sed -n "s/^ROW /$spef  /p" "$out/$spef.log"
  else
    echo "FAILED  $spef: see $out/$spef.log"; grep -E '^FLAT ERROR' "$out/$spef.log" | head -3; status=1
  fi
done
exit $status
