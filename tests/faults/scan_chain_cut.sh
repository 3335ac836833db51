#!/usr/bin/env bash
# one flop of chain 1 loses its scan input, which is left undriven
source "$(dirname "$0")/scan_plant.sh"

damage='
set scan_input [[chain_flop 800] findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_cut]
'
plant scan_chain_cut "FAIL, outputs still unknown" "$damage"
