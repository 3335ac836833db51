#!/usr/bin/env bash
# 200 ps more on the trunk's first stage in mode shift, so every sink behind it lands past the
# shift limit of 595 ps plus the scan_clk port's offset
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$root/build/flat/faults/insertion_shift_late
mkdir -p "$folder"

if [ ! -f "$root/build/signoff/zsic/layout/final.v" ]; then
  echo "fault insertion_shift_late: needs the top's sign-off netlist and parasitics (build/signoff/zsic)"
  exit 1
fi

"$root/scripts/flat_timing.py" --insertion --mode shift --corner SS --out "$folder/baseline" \
  > "$folder/baseline.log" 2>&1
baseline=$?

echo "set_assigned_delay -cell -from clkbuf_trunk_0/A -to clkbuf_trunk_0/Y 200" > "$folder/late.sdc"
status=0
"$root/scripts/flat_timing.py" --insertion --mode shift --corner SS \
  --sdc "shift=$root/constraints/zsic/shift.sdc,$folder/late.sdc" --out "$folder/fault" > "$folder/fault.log" 2>&1 || status=$?

before=$(grep -P '^insertion\toverall\t' "$folder/baseline/shift_SS/checks.tsv" 2>/dev/null)
after=$(grep -P '^insertion\toverall\t' "$folder/fault/shift_SS/checks.tsv" 2>/dev/null)
echo "before: $before"
echo "after:  $after"
if [ "$baseline" -ne 0 ] || [ "$status" -eq 0 ] || ! echo "$after" | grep -qP '\tFAIL\t'; then
  echo "fault insertion_shift_late: NOT CAUGHT"
  exit 1
fi
echo "fault insertion_shift_late: caught"
