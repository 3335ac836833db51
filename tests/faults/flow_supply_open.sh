#!/usr/bin/env bash
# one memory's VDD pin taken off the supply net
source "$(dirname "$0")/gplace_stage.sh"

damage='
set block [ord::get_db_block]
[[$block findInst u_bank0_ram0.u_macro] findITerm VDD] disconnect
'
plant flow_supply_open supply "$damage" "$root/constraints/$level/core.sdc" "$root/constraints/$level/flow.sdc"
