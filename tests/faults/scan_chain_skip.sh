#!/usr/bin/env bash
# chain 1 skips 100 of its flops, which still shift but reach no port
source "$(dirname "$0")/scan_plant.sh"

damage='
set skipped [[[chain_flop 900] findITerm SI] getNet]
set scan_input [[chain_flop 800] findITerm SI]
$scan_input disconnect
$scan_input connect $skipped
'
plant scan_chain_skip "stages on the chains against" "$damage"
