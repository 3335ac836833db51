#!/usr/bin/env bash
# a budget on a port that the basis unit does not have
source "$(dirname "$0")/gplace_stage.sh"

sdc=$root/build/checks/flow_sdc_unmatched.sdc
mkdir -p "$(dirname "$sdc")"
cp "$root/constraints/$level/core.sdc" "$sdc"
echo 'set_input_delay -clock core_clk -max 300 [get_ports tx_strobe]' >> "$sdc"

plant flow_sdc_unmatched sdc "" "$sdc" "$root/constraints/$level/flow.sdc"
