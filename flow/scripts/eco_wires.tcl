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

set top_layer [expr {$level eq "zsic" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $platform/setRC.tcl
set route_options {}
source flow/$level/route_settings.tcl
source flow/$level/eco_settings.tcl

# Long wires on failing setup paths, and nets over the electrical limits, get a repeater halfway to
# their far loads. The resizer cannot
# do this on the routed database, since it sees no parasitics on the nets that it changes: on the
# eighth pass it put a BUFx3 at the driver end of the 150 um rx_valid net, and the wire still
# took 188 ps.
# database names carry escaped brackets and the timer's reports do not
proc timer_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $build/eco_wires_report.txt w]
puts $report [format "before: setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# the wire stages of every failing path, by net
set wires {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set previous ""
  set previous_arrival 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "input"
        && [get_property $previous direction] eq "output"} {
      set delay [expr {$arrival - $previous_arrival}]
      if {$delay > $eco_wire_delay} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict set wires $net [get_full_name $pin] $delay
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
}

# Nets over the slew or capacitance limit, whose long wires the hold round's fresh route left (on
# the eighth pass an HB4 drove 32 fF, and a register input read 631 ps at SS). Nets into register
# clock pins are left to the tree; nets between clock buffers may get a repeater. Slew is judged against a limit some 20% under the library's, as the resizer's
# slew margin is at global route.
set_max_transition $eco_wire_slew [current_design]
foreach check {-max_slew -max_capacitance} {
  # the command runs inside with_output_to_variable, where $check is not seen
  with_output_to_variable text "report_check_types $check -violators"
  if {![string match "*VIOLATED*" $text]} {
    puts $report "no violators of $check"
  }
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [timer_pin $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue

    # a net of many loads needs a tree, not a repeater
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $eco_wire_fanout} continue
    set clock 0
    foreach load $loads {
      if {[get_property $load is_clock]} {
        set clock 1
      }
    }
    if {$clock} continue
    dict set wires [get_full_name $net] $name 0
  }
}

set microns [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
set repeaters 0
dict for {name loads} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    puts $report "no net $name in the database"
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} continue
  lassign [pin_location $driver] dx dy

  # every load at least half as far as the slow one goes behind the repeater
  set far {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [pin_location $iterm] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [pin_location $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) < $reach / 2} continue
    lappend far [timer_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    incr sx $x
    incr sy $y
  }
  set count [llength $far]
  set x [expr {($dx + $sx / double($count)) / 2.0 / $microns}]
  set y [expr {($dy + $sy / double($count)) / 2.0 / $microns}]
  insert_buffer -buffer_cell $eco_wire_repeater -load_pins $far -location [list $x $y] \
    -buffer_name wire_repeater -net_name wire_repeater_net
  puts $report [format "repeater on %s: %d of %d loads, %.0f um from the driver, at %.2f %.2f um, wire delay %s ps" \
    $name $count [expr {[llength [$net getITerms]] - 1}] [expr {$reach / double($microns)}] $x $y \
    [join [lmap {pin delay} $loads {format %.1f $delay}] " "]]
  incr repeaters
}
puts $report "repeaters: $repeaters"

# only the repeaters move; every other cell keeps its place and its wires
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq [$inst getLocation]} continue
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
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# A neighbour can block an untouched cell's pins (DRT-1231); that cell's nets are routed again too.
set route_start [clock seconds]
set routed 0
for {set attempt 0} {$attempt < 8} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_options -output_drc $build/eco_wires_drc.rpt -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    set routed 1
    break
  }
  set blocked [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $text]
  if {[llength $blocked] == 0} {
    error "eco_wires: detailed routing failed: $message"
  }
  foreach {match name} $blocked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_wires: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
if {!$routed} {
  error "eco_wires: detailed routing still fails after $attempt attempts"
}
puts $report "detailed route took [expr {[clock seconds] - $route_start}] s in [expr {$attempt + 1}] attempts"

# extraction drops the router's patches from the database it runs on, so it runs in a session of its own
write_db $build/eco_route.odb
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
file copy -force $build/eco.spef $build/final.spef
if {[llength $corners] > 1} {
  foreach name $corners {
    read_spef -corner $name $build/final.spef
  }
} else {
  read_spef $build/final.spef
}
puts $report [format "after: setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $report
puts [exec cat $build/eco_wires_report.txt]

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
