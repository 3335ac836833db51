source flow/scripts/load.tcl
read_db $build/scan.odb
foreach sdc $::env(FUNC_SDC) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

global_placement -timing_driven -density 0.65

source flow/scripts/scan_stitch.tcl

write_db $build/gplace.odb
