source flow/scripts/load.tcl
read_db $build/final.odb

# The port drivers and loads are left out, because write_timing_model counts the drivers
# into every arc and the loads twice into the output tables (25 ps at 10 fF). A later
# set_load 0 does not undo a load. Only core_clk_out keeps its load, for its own arrival.
set ::clock_tree_built 1
set index 0
foreach sdc $::env(SDC_FILES) {
  set input [open $sdc]
  set text [read $input]
  close $input
  set view_sdc $build/view_$index.sdc
  set output [open $view_sdc w]
  foreach line [split $text \n] {
    if {[regexp {^\s*set_load\s+(\S+)} $line -> output_load]} {
      continue
    }
    if {![string match *set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $output
  read_sdc $view_sdc
  incr index
}
if {![info exists output_load]} {
  error "no set_load in $::env(SDC_FILES)"
}
set_load $output_load [get_ports core_clk_out]
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# core_clk_out arrival from the PLL pin, midway between early and late, and without the
# derates, which write_timing_model drops too
unset_timing_derate
delete_generated_clock [get_clocks core_clk_out]
sta::worst_slack_cmd max
set forwarded_vertex [lindex [[[sta::top_instance] find_pin core_clk_out] vertices] 0]
set forwarded_times [::clock_arrival::at_vertex $forwarded_vertex rise 1]
if {![dict exists $forwarded_times core_clk] || [dict size [dict get $forwarded_times core_clk]] != 1} {
  error "core_clk reaches core_clk_out upright at [dict size $forwarded_times] clocks and corners, wanted once"
}
set forwarded_arrival [sta::time_sta_ui [lindex [dict get $forwarded_times core_clk] 1]]
puts "core_clk_out arrives [format %.2f $forwarded_arrival] ps after the PLL pin"

# write_timing_model relates arcs only to a clock on a port, so core_clk is put on
# core_clk_out as well as on the PLL pin
set pll [get_cells -hierarchical -filter "ref_name == zsic_pll"]
set period [get_property [get_clocks core_clk] period]
create_clock -name core_clk -period $period [list [get_pins [get_full_name $pll]/clk_out] [get_ports core_clk_out]]
set_propagated_clock [get_clocks core_clk]

# The tool writes the latest clock-to-output only, so hold at the outputs must be read
# from flat timing.
set model $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# The core arcs come out counted from the PLL pin, since write_timing_model drops
# source latency. They are moved by the port's arrival so that they count from the
# edge that leaves the block, and the arcs of core_clk_out to itself are removed.
proc shift_timing {pin group offset} {
  global shifted removed
  set related ""
  set type ""
  foreach line $group {
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
  }
  if {$pin eq "core_clk_out"} {
    incr removed
    return {}
  }
  if {$related ne "core_clk_out"} {
    return $group
  }
  switch -glob $type {
    setup_* { set tables {rise_constraint fall_constraint} }
    hold_* {
      set tables {rise_constraint fall_constraint}
      set offset [expr {-$offset}]
    }
    rising_edge - falling_edge {
      set tables {cell_rise cell_fall}
      set offset [expr {-$offset}]
    }
    default { error "$pin: arc $type from core_clk_out is not expected in the model" }
  }
  set table ""
  set result {}
  foreach line $group {
    regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table
    if {$table in $tables && [string match *values(* $line]} {
      if {![regexp {^(\s*values\(")([^"]*)("\);)\s*$} $line -> head numbers tail]} {
        error "$pin: table line not understood: $line"
      }
      set numbers [join [lmap number [split $numbers ,] {format %.5f [expr {$number + $offset}]}] ,]
      set line $head$numbers$tail
    }
    lappend result $line
  }
  incr shifted
  return $result
}

set input [open $model]
set lines [split [string trimright [read $input] \n] \n]
close $input
set shifted 0
set removed 0
set pin ""
set group {}
set output [open $model w]
foreach line $lines {
  if {[llength $group]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      foreach kept [shift_timing $pin $group $forwarded_arrival] {
        puts $output $kept
      }
      set group {}
    }
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  puts $output $line
}
close $output
if {[llength $group] || !$shifted || !$removed} {
  error "$model: $shifted arcs of core_clk_out moved, $removed removed, [llength $group] lines left in an open group"
}
puts "$model: $shifted arcs of core_clk_out moved by [format %.2f $forwarded_arrival] ps, $removed removed"
