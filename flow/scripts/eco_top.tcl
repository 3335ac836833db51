source flow/scripts/eco.tcl

# A second round at the top for what the swaps leave, each mended at its cause and routed
# incrementally like the hold round. Release 1.1's first sign-off of the routed top read two
# kinds: data nets over the slew limit whose drivers were SLVT already (372.7 ps at SS against
# 320 ps), and core_clk_out in mode shift, which the constraints hold like a data output against
# the registers' mean arrival and which arrived 23.6 ps too early for hold at FF.
set report [open $build/eco_top_report.txt w]
puts $report [hold_figures "before:"]

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# forwarded clock
# Three LVT BUFx2 stages between the copied leaf buffer and the port add about 33 ps at FF and
# 60 ps at SS. core_clk_out then stays inside the 595 ps insertion limit and the skew window at SS.
set port_net [[$block findBTerm core_clk_out] getNet]
set output [$port_net getFirstOutput]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [[$output getInst] getLocation] x y
for {set stage 0} {$stage < 3} {incr stage} {
  set cell [odb::dbInst_create $block $delay_master forwarded_delay_$stage]
  set net [odb::dbNet_create $block forwarded_delay_net_$stage]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [$cell findITerm Y]
}
$output connect $port_net
puts $report "core_clk_out: 3 BUFx2_ASAP7_75t_L stages after [[[$port_net getFirstOutput] getInst] getName]"

# data slew
# The resizer buffers the nets still over the limit. It estimates the nets that it changes from
# the global route (EST-0027), which serves for a repeater on a long wire.
set_dont_use $eco_hold_cells
with_output_to_variable slew_before { report_check_types -max_slew -max_capacitance -violators }
repair_design -slew_margin 0
unset_dont_use $eco_hold_cells
puts $report "slew and capacitance before the resizer:\n$slew_before"

# Only new and resized cells may move, as in the hold round.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters {BUFx2_ASAP7_75t_L} -left 1 -right 1
detailed_placement -max_displacement {2000 400}
set_placement_padding -masters {BUFx2_ASAP7_75t_L} -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  puts $report "changed: $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets routed again: [dict size $changed]"
global_route -end_incremental -allow_congestion

filler_placement $hold_fill
global_connect
check_placement -verbose

# the hold round's router loop, for a cell whose pins a new neighbour blocks (DRT-1231)
set routed 0
set route_start [clock seconds]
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
    error "eco top: detailed routing failed: $message"
  }
  set cleared 0
  foreach {match name} $blocked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco top: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts $report "routed again after DRT-1231: $name"
  }
  if {$cleared == 0} {
    error "eco top: detailed routing failed at pins whose nets have no wires left: $message"
  }
}
if {!$routed} {
  error "eco top: detailed routing still fails after $attempt attempts"
}
puts $report "detailed route took [expr {[clock seconds] - $route_start}] s in [expr {$attempt + 1}] attempts"

# extracted in a session of its own, as in the hold round
write_db $build/eco_route.odb
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
if {[llength $corners] > 1} {
  foreach name $corners {
    read_spef -corner $name $build/eco.spef
  }
} else {
  read_spef $build/eco.spef
}
puts $report [hold_figures "after:"]
with_output_to_variable slew_after { report_check_types -max_slew -max_capacitance -violators }
puts $report "slew and capacitance after:\n$slew_after"
close $report
puts [exec cat $build/eco_top_report.txt]

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
file copy -force $build/eco.spef $build/final.spef
