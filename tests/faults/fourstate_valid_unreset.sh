#!/usr/bin/env bash
# deliberate test bug: the lane output FIFO's out_valid loses its reset
# Further arguments are passed to the simulation as replacement RTL files.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$root/build/checks/faults/fourstate_valid_unreset
mkdir -p "$folder"
sed '/^  always_ff @(posedge clk) begin$/{N;N;N;s/    if (!rst_n) begin\n      out_valid <= 1.b0;\n    end else if (head_free) begin/    if (head_free) begin/}' \
  "$root/rtl/zsic_lane_fifo.sv" > "$folder/zsic_lane_fifo.sv"
if cmp -s "$root/rtl/zsic_lane_fifo.sv" "$folder/zsic_lane_fifo.sv"; then
  echo "fault fourstate_valid_unreset: the reset of out_valid was not found"
  exit 1
fi

status=0
FOURSTATE_DIR=$folder "$root/scripts/fourstate.sh" "$@" "$folder/zsic_lane_fifo.sv" > "$folder/check.log" 2>&1 || status=$?
grep -E "^fourstate: (cl_valid is|[0-9]+ samples|FAIL)" "$folder/check.log" | head -4
if [ "$status" -eq 0 ] || ! grep -q "^fourstate: cl_valid is" "$folder/check.log"; then
  echo "fault fourstate_valid_unreset: NOT CAUGHT"
  exit 1
fi
echo "fault fourstate_valid_unreset: caught"
