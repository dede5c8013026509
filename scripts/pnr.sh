#!/usr/bin/env bash
# Place and route of svm_top: json lpf seed placer router output-folder
set -euo pipefail
json=$1
lpf=$2
seed=$3
placer=$4
router=$5
out=$6
mkdir -p "$out"

start=$(date +%s)
set +e
# The crossing check needs every routed arc, and nextpnr cannot reload a routed
# design with global clocks, so the arcs are written by a post-route script.
floorplan=()
if [ "${PNR_FLOORPLAN:-0}" = 1 ]; then
  floorplan=(--pre-place scripts/floorplan.py)
fi
CROSSINGS_ARCS="$(realpath "$out")/arcs.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --lpf "$lpf" \
  --seed "$seed" --placer "$placer" --router "$router" --threads 4 "${floorplan[@]}" \
  --post-route scripts/crossings.py --write "$out/routed.json" --sdf "$out/timing.sdf" \
  --report "$out/report.json" --textcfg "$out/svm.config.tmp" -q -l "$out/pnr.log"
status=$?
set -e
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "$status" > "$out/status"

python3 scripts/pnr_report.py route "$out/pnr.log" --report "$out/report.json" | tee "$out/summary.txt"
if [ "$status" -ne 0 ]; then
  echo "pnr.sh: nextpnr exited with $status for seed $seed"
  exit "$status"
fi
mv "$out/svm.config.tmp" "$out/svm.config"
