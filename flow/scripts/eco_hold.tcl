# Hold repair on the routed database. The resizer estimates the nets that it adds from placement
# and keeps the extracted parasitics of the rest, so it does not reroute the design once a buffer
# as it does at global route. The new buffers and whatever the legalizer moves for them are then
# routed again incrementally.
set hold_fill {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set top_layer [expr {$level eq "zsic" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use $eco_hold_cells

set report [open $build/eco_hold_report.txt w]
puts $report [format "before: hold_wns_ps %.1f hold_tns_ps %.1f hold_endpoints %d setup_wns_ps %.1f" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min] [sta::worst_slack -max]]

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations -max_buffer_percent 20

# Only new and resized cells may move. Legalized freely, the whole block shifted and every net
# would have been routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# a site either side of a new buffer keeps its neighbours' pins reachable
set padded [concat $eco_hold_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}]
set_placement_padding -masters $padded -left 1 -right 1
detailed_placement -max_displacement {2000 400}
set_placement_padding -masters $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net of a new, moved or resized cell is routed again
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts $report "nets routed again: $rerouted"

# The router can stop at a cell that the ECO did not touch but whose pins a new neighbour now
# blocks (DRT-1231, no access point). That cell's nets lose their wires too, and the router
# starts again.
set routed 0
for {set attempt 0} {$attempt < 8} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_options -output_drc $build/eco_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    set routed 1
    break
  }
  set blocked [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $text]
  if {[llength $blocked] == 0} {
    error "eco: detailed routing failed: $message"
  }
  foreach {match name} $blocked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts $report "routed again after DRT-1231: $name"
  }
}
if {!$routed} {
  error "eco: detailed routing still fails after $attempt attempts"
}
filler_placement $hold_fill
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
if {[llength $corners] > 1} {
  foreach name $corners {
    read_spef -corner $name $build/eco.spef
  }
} else {
  read_spef $build/eco.spef
}
puts $report [format "after: hold_wns_ps %.1f hold_tns_ps %.1f hold_endpoints %d setup_wns_ps %.1f" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min] [sta::worst_slack -max]]
close $report
puts [exec cat $build/eco_hold_report.txt]
set route_spef $build/eco.spef
