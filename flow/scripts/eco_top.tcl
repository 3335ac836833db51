source flow/scripts/eco.tcl
source flow/scripts/eco_top_round.tcl
