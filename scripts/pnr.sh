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
rm -f "$out/sta.txt" "$out/sta_status"
python3 scripts/pnr_report.py sets "$json" > "$out/control_sets.txt"

# Regions of every unit's hard blocks, unless PNR_FLOORPLAN=0. The
# FLOORPLAN_* settings reach scripts/floorplan.py through the environment.
floorplan=()
if [ "${PNR_FLOORPLAN:-1}" = 1 ]; then
  floorplan=(--pre-place scripts/floorplan.py)
fi

# PNR_STAGE=place stops after placement and writes placed.json. Both stages
# write the SDF for scripts/sta.py, with estimated delays after placement.
stage=(--router "$router" --post-route scripts/crossings.py --write "$out/routed.json"
       --report "$out/report.json" --textcfg "$out/svm.config.tmp")
if [ "${PNR_STAGE:-route}" = place ]; then
  stage=(--no-route --write "$out/placed.json" --report "$out/report.json")
fi

# The fast domain resets come from global buffers; their LSR inverters are
# folded into the slices before packing, or the resets leave the global network.
export LSR_INVERT_MIN=${LSR_INVERT_MIN:-6}

start=$(date +%s)
set +e
# The crossing check needs every routed arc, and nextpnr cannot reload a routed
# design with global clocks, so the arcs are written by a post-route script.
CROSSINGS_ARCS="$(realpath "$out")/arcs.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" --lpf "$lpf" \
  --seed "$seed" --placer "$placer" --threads "${PNR_THREADS:-4}" --pre-pack scripts/lsr_invert.py "${floorplan[@]}" "${stage[@]}" \
  --sdf "$out/timing.sdf" -q -l "$out/pnr.log" > "$out/stdout.txt"
status=$?
set -e
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "$status" > "$out/status"

if [ "${PNR_STAGE:-route}" = place ]; then
  cat "$out/stdout.txt"
  if [ "$status" -ne 0 ]; then
    grep -E "^ERROR" "$out/pnr.log" || true
    echo "pnr.sh: placement exited with $status for seed $seed"
    exit "$status"
  fi
  regions=()
  if [ "${#floorplan[@]}" -gt 0 ]; then
    regions=(--regions "$out/stdout.txt")
  fi
  python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png" "${regions[@]}"
  set +e
  python3 scripts/lane_distance.py "$out/placed.json" "${regions[@]}" --out "$out/lane_distance.txt"
  distance=$?
  python3 scripts/pnr_report.py place "$out/pnr.log" | tee "$out/summary.txt"
  report=${PIPESTATUS[0]}
  python3 scripts/sta.py --sdf "$out/timing.sdf" --routed "$out/placed.json" --lpf "$lpf" \
    --related sram_clk_ph=sram_clk:4.0 --compare-log "$out/pnr.log" --out "$out/sta.txt" > /dev/null
  timing=$?
  head -n 14 "$out/sta.txt"
  set -e
  [ "$distance" -eq 0 ] && [ "$report" -eq 0 ] && [ "$timing" -eq 0 ]
  exit
fi

cat "$out/stdout.txt"
if [ "$status" -eq 0 ]; then
  # setup and hold of the routed SDF; pnr_report.py seeds judges every seed on it
  set +e
  python3 scripts/sta.py --sdf "$out/timing.sdf" --routed "$out/routed.json" --report "$out/report.json" \
    --lpf "$lpf" --related sram_clk_ph=sram_clk:4.0 --compare-log "$out/pnr.log" --out "$out/sta.txt" \
    > "$out/sta_stdout.txt" 2>&1
  echo "$?" > "$out/sta_status"
  set -e
fi
python3 scripts/pnr_report.py route "$out/pnr.log" --report "$out/report.json" | tee "$out/summary.txt"
if [ "$status" -ne 0 ]; then
  echo "pnr.sh: nextpnr exited with $status for seed $seed"
  exit "$status"
fi
mv "$out/svm.config.tmp" "$out/svm.config"
