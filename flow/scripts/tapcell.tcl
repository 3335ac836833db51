source flow/scripts/load.tcl
read_db $build/floorplan.odb

# tapcell leaves uncut every row that holds a fixed standard cell (the top's core clock mux), and
# that row's rail then crosses the macros. Such cells are released for the cut and fixed again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}

# rows stop 2.16 um (40 sites, 8 rows) short of every macro, so that row ends stay on the site grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 -halo_width_y 2.16

# a row that still crosses a macro is an error, since its rail would short to the macro
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      error "tapcell: row [$row getName] crosses [$inst getName]"
    }
  }
}

foreach inst $held {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$box xMax] > [$obox xMin] && [$box yMin] < [$obox yMax] && [$box yMax] > [$obox yMin]} {
      error "tapcell: [$other getName] overlaps the fixed cell [$inst getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

write_db $build/tap.odb
