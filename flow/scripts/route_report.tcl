# a session of its own on the routed database, or the tail of the routing session
if {![info exists block]} {
  source flow/scripts/load.tcl
  read_db $build/final.odb
  set block [ord::get_db_block]
  if {[llength $corners] > 1} {
    foreach name $corners {
      read_spef -corner $name $build/final.spef
    }
  } else {
    read_spef $build/final.spef
  }
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

# extracted slack: setup at the slow corner, hold at every loaded corner
set report [open $build/route_report.txt w]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

set violations 0
# the ECO's own routing, where it ran, is the last word
set drc_report [expr {[file exists $build/eco_drc.rpt] ? "$build/eco_drc.rpt" : "$build/droute_drc.rpt"}]
if {[file exists $drc_report]} {
  set input [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
}
puts $report [format "router_violations %d" $violations]
close $report
puts [exec cat $build/route_report.txt]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.txt

set die [$block getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longest / 500.0}] $build/final.png
