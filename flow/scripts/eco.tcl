source flow/scripts/load.tcl
read_db $build/route.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[llength $corners] > 1} {
  foreach name $corners {
    read_spef -corner $name $build/route.spef
  }
} else {
  read_spef $build/route.spef
}

# The last setup misses are mended by swapping cells on the failing paths to their SLVT
# twins. A twin has the same layout but for the implant, so the routing stands as it is.
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
    return ""
  }
  return ${stem}SL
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
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst isFixed]} continue
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} continue
      replace_cell [$inst getName] $twin
      puts $report "round $round: [$inst getName] [[$inst getMaster] getName]"
      incr changed
    }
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
file copy -force $build/route.spef $build/final.spef
