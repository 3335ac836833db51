# A second round at the top for what the swaps leave, each mended at its cause and routed
# incrementally like the hold round. Release 1.1's first sign-off of the routed top read, besides
# the clock's (now set ahead of the hold round, in eco_top_clock.tcl), two kinds: data nets over the
# slew limit whose drivers were SLVT already (372.7 ps at SS against 320 ps), and scan_clk wired from
# its port straight into both clock muxes, since the placer buffers no clock port.
set report [open $build/eco_top_report.txt w]
puts $report [hold_figures "before:"]

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# scan clock port
# One buffer at the port drives both clock muxes. It adds its own delay to every arrival in mode
# shift, which is measured from the port.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_loads [lmap iterm [$scan_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] scan_clk_port]
set scan_feed [odb::dbNet_create $block scan_clk_port_net]
$scan_feed setSigType CLOCK
foreach iterm $scan_loads {
  $iterm disconnect
  $iterm connect $scan_feed
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_feed
set port_box [[lindex [$scan_port getBPins] 0] getBBox]
$scan_buffer setLocation [expr {[$port_box xMin] - [ord::microns_to_dbu 6.0]}] [$port_box yMin]
$scan_buffer setPlacementStatus PLACED
puts $report "scan_clk: BUFx12f_ASAP7_75t_SL at the port, driving [llength $scan_loads] mux inputs"

# data slew
# A net still over the limit gets a repeater halfway between its driver and the loads that see
# the limit passed, and the repeater drives those loads. The resizer's repair_design stopped here
# on a net whose global route the detailed route had left incomplete (RSZ-0074).
with_output_to_variable slew_before { report_check_types -max_slew -violators }
set far {}
foreach line [split $slew_before \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set far [get_full_name $net] $name 1
}
set repeater_master BUFx6f_ASAP7_75t_SL
dict for {net_name pins} $far {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts $report "slew: $net_name has no single driving pin, left alone"
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach name [dict keys $pins] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set count [dict size $pins]
  set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / $count) / 2}]]
  set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / $count) / 2}]]
  insert_buffer -buffer_cell $repeater_master -net $net_name -load_pins [get_pins [dict keys $pins]] \
    -location [list $x $y] -buffer_name slew_repeater -net_name slew_repeater_net
  puts $report "slew: repeater on $net_name at ($x, $y) for [dict keys $pins]"
}
puts $report "slew before the repeaters:\n$slew_before"

# Only new, moved and resized cells may move, as in the hold round.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters {BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} -left 1 -right 1
detailed_placement -max_displacement {2000 400}
set_placement_padding -masters {BUFx2_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} -left 0 -right 0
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
