#!/usr/bin/env bash
# one memory moved 2 um south, onto the memory below it
source "$(dirname "$0")/gplace_stage.sh"

damage='
set block [ord::get_db_block]
set ram [$block findInst u_bank0_ram1.u_macro]
lassign [$ram getLocation] x y
$ram setPlacementStatus PLACED
$ram setLocation $x [expr {$y - 2 * [$block getDbUnitsPerMicron]}]
$ram setPlacementStatus FIRM
'
plant flow_macro_moved macro "$damage" "$root/constraints/$level/core.sdc" "$root/constraints/$level/flow.sdc"
