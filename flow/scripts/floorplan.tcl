source flow/scripts/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$rams.lef
if {$level eq "zsic"} {
  read_lef $::env(PLL_VIEWS)/zsic_pll.lef
  foreach part {zsic_basis zsic_lane} {
    read_lef $::env(PART_VIEWS)/$part/$part.lef
  }
}

read_verilog $build/synth.v
link_design $level
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# grids shared by both levels
set site_width 0.054
set row_height 0.27
set m6_pitch 0.064
set band_period 8.64
set band_width 2.88
set x_grid 1.728

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, cell area %.1f um2, macro area %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]

source $::env(LEVEL_DIR)/floorplan.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/floorplan.odb
