#!/usr/bin/env bash
# the scan outputs lose their output delay
source "$(dirname "$0")/gplace_stage.sh"

sdc=$root/build/checks/flow_constraint_removed.sdc
mkdir -p "$(dirname "$sdc")"
grep -v 'set_output_delay.*scan_out' "$root/constraints/$level/core.sdc" > "$sdc"

plant flow_constraint_removed endpoint "" "$sdc" "$root/constraints/$level/flow.sdc"
