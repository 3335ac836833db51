source flow/scripts/load.tcl
read_db $build/gplace.odb
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# The half-density strips along the memory pins serve global placement only,
# since the legalizer takes any blockage as hard and would reject the row ends there.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# a buffer at every port that switches, so that the top drives one known pin
buffer_ports -inputs -outputs
detailed_placement

# long nets and slew first, then the setup paths that placement left
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
detailed_placement
check_placement -verbose

write_db $build/place.odb

estimate_parasitics -placement
source flow/scripts/report.tcl

# longest side 500 pixels, to keep the picture small
set die [$block getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longest / 500.0}] $build/place.png
