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
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --lpf "$lpf" \
  --seed "$seed" --placer "$placer" --router "$router" --threads 4 \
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
