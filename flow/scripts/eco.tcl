source flow/scripts/load.tcl
read_db $build/route.odb
set block [ord::get_db_block]
if {[llength $corners] > 1} {
  foreach name $corners {
    read_spef -corner $name $build/route.spef
  }
} else {
  read_spef $build/route.spef
}

# constraints after the parasitics, so that port budgets count from the routed mean arrival
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A level may repair hold here, on the routed database, instead of at global route
set eco_hold 0
set route_spef $build/route.spef
file delete -force $build/eco_drc.rpt
set route_options {}
if {[file exists flow/$level/route_settings.tcl]} {
  source flow/$level/route_settings.tcl
}
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
if {$eco_hold} {
  source flow/scripts/eco_hold.tcl
}

# The last setup misses are mended by swapping cells on the failing paths to their SLVT
# twins. A twin has the same layout but for the implant, so the routing stands as it is.
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
    return ""
  }
  return ${stem}SL
}

# swaps one cell to its twin where it has one, and says whether it did
proc swap_to_twin {inst label} {
  global report
  if {$inst eq "NULL" || [$inst isFixed]} {
    return 0
  }
  set twin [slvt_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
    return 0
  }
  replace_cell [$inst getName] $twin
  puts $report "$label: [$inst getName] [[$inst getMaster] getName]"
  return 1
}

# 5 ps of margin, since flat timing reads a partition a few ps worse than alone
set margin 5
set swaps 0
set report [open $build/eco_report.txt w]
puts $report [format "before: setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin]
  if {[llength $paths] == 0} break
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      incr changed [swap_to_twin [sta::sta_to_db_inst [get_cells -of_objects $pin]] "round $round"]
    }
  }
  incr swaps $changed
  if {$changed == 0} break
}

# Routed wires can leave a weak driver over the library's slew limit that the estimates at global
# route did not show. Its SLVT twin drives harder on the same layout.
for {set round 0} {$round < 3} {incr round} {
  with_output_to_variable slew_text { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $slew_text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    incr changed [swap_to_twin [$block findInst $name] "slew round $round"]
  }
  incr swaps $changed
  if {$changed == 0} break
}

# a swap speeds the launch side of hold paths too, so hold is read again at both corners
puts $report [format "after %d swaps: setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $swaps \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $report
puts [exec tail -1 $build/eco_report.txt]

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
file copy -force $route_spef $build/final.spef
