#!/usr/bin/env bash
# one lane register clocked from the reset net, so the core clock no longer reaches it
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$root/build/flat/faults/insertion_sink_unclocked
mkdir -p "$folder"

# routed netlists and parasitics once sign-off has written them, else the placed databases
inputs=()
lane=$root/build/signoff/zsic_lane/layout/final.v
if [ ! -f "$root/build/signoff/zsic/layout/final.v" ]; then
  inputs=(--no-spef)
  for level in zsic_basis zsic_lane zsic; do
    inputs+=(--odb "$level=build/$level/place.odb")
  done
  lane=$folder/baseline/netlists/zsic_lane.v
fi

"$root/scripts/flat_timing.py" --insertion --mode func --corner SS "${inputs[@]}" --out "$folder/baseline" \
  > "$folder/baseline.log" 2>&1

line=$(grep -n 'u_output\.out_valid\$' "$lane" | head -1 | cut -d: -f1)
if [ -z "$line" ]; then
  echo "fault insertion_sink_unclocked: the lane register u_output.out_valid was not found"
  exit 1
fi
sed "${line}s/\.CLK([^)]*)/.CLK(rst_n)/" "$lane" > "$folder/zsic_lane.v"
if cmp -s "$lane" "$folder/zsic_lane.v"; then
  echo "fault insertion_sink_unclocked: the clock pin of u_output.out_valid was not found"
  exit 1
fi

if [ ${#inputs[@]} -gt 0 ]; then
  inputs=(--no-spef --netlist "zsic=$folder/baseline/netlists/zsic.v" --netlist "zsic_basis=$folder/baseline/netlists/zsic_basis.v")
fi
status=0
"$root/scripts/flat_timing.py" --insertion --mode func --corner SS "${inputs[@]}" \
  --netlist "zsic_lane=$folder/zsic_lane.v" --out "$folder/fault" > "$folder/fault.log" 2>&1 || status=$?

before=$(grep -P '^insertion\tu_lane0 registers\t' "$folder/baseline/func_SS/checks.tsv" 2>/dev/null)
after=$(grep -P '^insertion\tu_lane0 registers\t' "$folder/fault/func_SS/checks.tsv" 2>/dev/null)
echo "before: $before"
echo "after:  $after"
if [ "$status" -eq 0 ] || echo "$before" | grep -q "not reached" || ! echo "$after" | grep -qP '\tFAIL\t.*1 not reached'; then
  echo "fault insertion_sink_unclocked: NOT CAUGHT"
  exit 1
fi
echo "fault insertion_sink_unclocked: caught"
