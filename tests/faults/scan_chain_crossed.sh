#!/usr/bin/env bash
# the two chains end on each other's scan_out port
source "$(dirname "$0")/scan_plant.sh"

damage='
set drivers {}
foreach port {scan_out[0] scan_out[1]} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm [$iterm getNet]
    }
  }
}
lassign $drivers first first_net second second_net
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
'
plant scan_chain_crossed "FAIL, cycle" "$damage"
