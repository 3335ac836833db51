source flow/scripts/global_route.tcl

# A second setup round on the guides. In release 1.1's first global route the resizer ended at
# +5.0 ps, and after its 1,400 new buffers had been legalized and routed the stage report read
# -38.8 ps on register paths in the solver, so the round is repeated on the new guides, where
# only the few changed cells move.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_pin_swap
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental -congestion_report_file $build/groute_congestion_incremental.rpt {*}$congestion
check_placement -verbose

write_db $build/groute.odb
write_guides $build/groute.guide
estimate_parasitics -global_routing -spef_file $build/groute.spef
set report [open $build/groute_report.txt w]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $report
puts [exec cat $build/groute_report.txt]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/groute_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/groute_hold_paths.txt
