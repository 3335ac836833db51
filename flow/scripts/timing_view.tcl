source flow/scripts/load.tcl
read_db $build/final.odb

# The view is written without the port drivers, since write_timing_model would
# count the driving cell of the clock port into every arc.
set ::clock_tree_built 1
set index 0
foreach sdc $::env(SDC_FILES) {
  set input [open $sdc]
  set text [read $input]
  close $input
  set view_sdc $build/view_$index.sdc
  set output [open $view_sdc w]
  foreach line [split $text \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $output
  read_sdc $view_sdc
  incr index
}
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
