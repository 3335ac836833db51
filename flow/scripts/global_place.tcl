source flow/scripts/load.tcl
read_db $build/scan.odb
set block [ord::get_db_block]
set problems {}

# constraints, with their warnings kept apart, since a name that matches nothing is only a warning
close [open $build/gplace_sdc.log w]
foreach sdc $::env(SDC_FILES) {
  tee -append -file $build/gplace_sdc.log "read_sdc $sdc"
}
set sdc_log [open $build/gplace_sdc.log]
foreach line [split [read $sdc_log] \n] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend problems "sdc: $line"
  }
}
close $sdc_log
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# supplies: every supply pin on a supply net, and each core grid in one piece
set supplies {VDD VSS VDDA VSSA}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supplies} {
      lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply: $net grid: $message"
  }
}

# macros, checked before the standard cells are placed, so that only their own faults show
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
foreach name $macros {
  if {[[$block findInst $name] getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro: $name is not fixed"
  }
}
# check_placement takes macros as blockages and misses one on another, so overlaps and the core edge are checked here too
set core [$block getCoreArea]
set boxes {}
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro: $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "macro: $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
tee -quiet -file $build/gplace_macros.log {catch {check_placement -verbose}}
set placement_log [open $build/gplace_macros.log]
set check ""
foreach line [split [read $placement_log] \n] {
  if {[regexp {^\[WARNING DPL-[0-9]+\] (.*) check failed} $line -> check]} continue
  if {[regexp {^\s+(\S+)$} $line -> name] && [string map {\\ {}} $name] in $macros} {
    lappend problems "macro: [string map {\\ {}} $name] fails the [string tolower $check] check"
  }
}
close $placement_log

proc stop_on {problems} {
  foreach problem $problems {
    puts "gplace: $problem"
  }
  if {[llength $problems] > 0} {
    error "gplace: [llength $problems] problems"
  }
}
stop_on $problems

global_placement -timing_driven -density 0.65

source flow/scripts/scan_stitch.tcl

# endpoints: every one is checked against a clock or bounded by set_max_delay; a port that
# carries a generated clock is a clock source and has no check of its own
tee -file $build/gplace_setup.log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
# An endpoint that only a set_max_delay -to bounds has no arrival while its source has no timing arc.
write_sdc $build/gplace_written.sdc
set bounded {}
set written [open $build/gplace_written.sdc]
foreach line [split [string map [list "\\\n" " "] [read $written]] \n] {
  if {[string match "set_max_delay*-to*" $line]} {
    lappend bounded $line
  }
}
close $written
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set setup_log [open $build/gplace_setup.log]
set section ""
set unconstrained 0
foreach line [split [read $setup_log] \n] {
  if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> section]} {
    if {![string match *unconstrained* $section] && ![string match *input* $section] && ![string match *output* $section]} {
      lappend problems "setup: [string trim $line]"
    }
    continue
  }
  if {![string match *unconstrained* $section] || ![regexp {^\s+(\S+)$} $line -> name]} continue
  if {$name in $clock_ports} continue
  if {[lsearch -glob $bounded "*[string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name]*"] >= 0} continue
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $escaped]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $escaped]
  }
  if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} continue
  incr unconstrained
  if {$unconstrained <= 20} {
    lappend problems "endpoint: $name is unconstrained"
  }
}
close $setup_log
if {$unconstrained > 20} {
  lappend problems "endpoint: [expr {$unconstrained - 20}] more unconstrained endpoints"
}

# routing layers, read by the later stages and the floorplan check
if {$level eq "zsic"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}

write_db $build/gplace.odb

stop_on $problems
puts "gplace: constraints, supplies, macros and endpoints checked"
