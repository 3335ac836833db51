#!/usr/bin/env bash
# the cleaned-tone output budget raised to the whole core period, which no layout meets
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$root/build/flat/faults/flat_budget_raised
mkdir -p "$folder"

# routed netlists and parasitics once sign-off has written them, else the placed databases
inputs=()
if [ ! -f "$root/build/signoff/zsic/layout/final.v" ]; then
  inputs=(--no-spef)
  for level in zsic_basis zsic_lane zsic; do
    inputs+=(--odb "$level=build/$level/place.odb")
  done
fi

sdc=$folder/core.sdc
sed 's/-max 550 \[get_ports {cl_valid cl_data\[\*\]}\]/-max 1000 [get_ports {cl_valid cl_data[*]}]/' \
  "$root/constraints/zsic/core.sdc" > "$sdc"
if cmp -s "$root/constraints/zsic/core.sdc" "$sdc"; then
  echo "fault flat_budget_raised: the cl_ output budget was not found"
  exit 1
fi

"$root/scripts/flat_timing.py" --mode func --corner SS "${inputs[@]}" --out "$folder/baseline" > "$folder/baseline.log" 2>&1
status=0
"$root/scripts/flat_timing.py" --mode func --corner SS "${inputs[@]}" --out "$folder/fault" \
  --sdc "func=$sdc,$root/constraints/zsic/func.sdc" > "$folder/fault.log" 2>&1 || status=$?

before=$(grep -P '^port\tcl_ output\t' "$folder/baseline/func_SS/checks.tsv" 2>/dev/null)
after=$(grep -P '^port\tcl_ output\t' "$folder/fault/func_SS/checks.tsv" 2>/dev/null)
echo "before: $before"
echo "after:  $after"
if [ "$status" -eq 0 ] || ! echo "$before" | grep -qP '\tPASS\t' || ! echo "$after" | grep -qP '\tFAIL\t'; then
  echo "fault flat_budget_raised: NOT CAUGHT"
  exit 1
fi
echo "fault flat_budget_raised: caught"
