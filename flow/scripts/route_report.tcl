# extracted slack at the slow corner, then hold at every loaded corner
set report [open $build/route_report.txt w]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

set violations 0
if {[file exists $build/droute_drc.rpt]} {
  set input [open $build/droute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
}
puts $report [format "router_violations %d" $violations]

set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
  }
}
puts $report [format "wire_length_um %.0f" [ord::dbu_to_microns $wire_length]]
close $report
puts [exec cat $build/route_report.txt]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.txt
