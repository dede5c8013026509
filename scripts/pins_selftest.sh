#!/usr/bin/env bash
# Feeds pins_check.py broken copies of the LPF, each of which must be refused
set -u
lpf=$1
work=$2
mkdir -p "$work"

declare -A mutants=(
  [pin_twice]='/LOCATE COMP "vid_de"/s/SITE "[A-Z0-9]*"/SITE "A2"/'
  [no_pin]='/LOCATE COMP "sram_b_dq\[17\]"/d'
  [no_io_type]='/IOBUF PORT "led\[2\]"/s/IO_TYPE=[A-Z0-9]*//'
  [wrong_vccio]='/IOBUF PORT "cam_d\[5\]"/s/LVCMOS18/LVCMOS33/'
  [clock_off_pin]='/LOCATE COMP "cam_pclk\[1\]"/s/SITE "[A-Z0-9]*"/SITE "J1"/'
  [no_frequency]='/FREQUENCY PORT "cam_pclk\[3\]"/d'
)

status=0
for name in "${!mutants[@]}"; do
  sed "${mutants[$name]}" "$lpf" > "$work/$name.lpf"
  if cmp -s "$lpf" "$work/$name.lpf"; then
    echo "pins_selftest: mutant $name left the LPF unchanged"
    status=1
  elif python3 scripts/pins_check.py --lpf "$work/$name.lpf" > "$work/$name.log" 2>&1; then
    echo "pins_selftest: mutant $name was accepted"
    status=1
  else
    echo "pins_selftest: mutant $name refused: $(grep -m1 FAIL "$work/$name.log")"
  fi
done
exit $status
