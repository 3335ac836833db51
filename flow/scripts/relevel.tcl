# The tree stage set each sink group's delay stages on placement estimates. On the global route's
# guides the trunk and branches read differently, so the stages are set again here, and the
# target is that of the partition group that needs none, the basis unit at the trunk's far end.
source flow/scripts/clock_levels.tcl
source flow/scripts/clock_groups.tcl
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set internal [partition_insertion]
source $build/clock_groups.tcl
resolve_groups

set arrivals [group_arrivals]
set free [dict filter $arrivals script {group figures} {
  expr {[string match "partitions *" $group] && (![dict exists $delay_stages $group] || [llength [dict get $delay_stages $group]] == 0)}
}]
if {[dict size $free] > 0} {
  set target [tcl::mathfunc::max {*}[lmap figures [dict values $free] {lindex $figures 0}]]
}
arrival_table "global route, before" $arrivals $target

# the router follows the edits only between the incremental calls
global_route -start_incremental
set arrivals [balance_groups grdelay {
  global_route -end_incremental {*}$::congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}]
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing

# The delay stages added here stand on their roots' cells. They are legalized now, before the hold
# cells come, and those on a trunk, branch or spine net then stay where they are, as the tree
# stage's own do (clock_top.tcl gives the reason). Made FIRM before they were legal, one overlapped
# a column buffer and the stage's placement check failed after 49 minutes.
global_route -start_incremental
detailed_placement {*}$displacement
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || ![string match clkbuf_* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED" &&
        [string match clkbuf_grdelay_* [[$iterm getInst] getName]]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# Hold is repaired here, once the groups are levelled on the guides, with the resizer reading
# placement estimates. On the guides' parasitics it routes every net that it changes again before
# the next, and with 1,819 endpoints to mend its first pass had not ended after 25 minutes (so too
# in release 1.0). The new cells are routed at the end of the incremental call.
set hold_before [sta::endpoint_violation_count min]
estimate_parasitics -placement
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement {*}$displacement
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing

set report [open $build/groute_clock.txt w]
puts $report [format "target %.1f ps at SS from the PLL pin" $target]
puts $report [format "%-44s %6s %8s %8s %8s %7s" group sinks mean earliest latest stages]
set all_times {}
dict for {group figures} [group_arrivals] {
  lassign $figures mean earliest latest count
  set stages [expr {[dict exists $delay_stages $group] ? [llength [dict get $delay_stages $group]] : 0}]
  puts $report [format "%-44s %6d %8.1f %8.1f %8.1f %7d" $group $count $mean $earliest $latest $stages]
  lappend all_times $earliest $latest
}
puts $report [format "skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
puts $report [format "hold_misses_before_repair %d" $hold_before]
puts $report [format "hold_misses_after_repair %d" [sta::endpoint_violation_count min]]
close $report
puts [exec cat $build/groute_clock.txt]
