source flow/scripts/load.tcl
read_db $build/tap.odb

set block [ord::get_db_block]
set pll [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "zsic_pll" ? $inst : [continue]}
}] 0]
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in {zsic_basis zsic_lane} ? $inst : [continue]}
}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern [$pll getName] -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern [$pll getName] -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# The partitions own M5 and M6 below the top's M7. Temporary M6 blockages over
# them keep the top's own M6 straps in the channels and the regions around them.
set m6 [[ord::get_db_tech] findLayer M6]
set covers {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend covers [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# core grid: rails, M5 and M6 in the top's own area, M7 across everything, M8 and M9 mesh under the bumps;
# the PLL supplies belong to the domain too, so every core strap names its nets
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.456 -offset 0.6 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 4.32 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.368 -offset 2.592 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 6.25 -nets {VDD VSS}
# one M9 strap under every bump column; bumps on a 25 um array, columns alternating VDD and VSS
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 6.25 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# via arrays at the default pitch break the cut spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions joined from M7 onto their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {zsic_basis zsic_lane}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# history memories: their M4 pins under the top's M5 straps
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_connect -grid rams -layers {M4 M5}

# the PLL's analog supply on straps of its own over the PLL only
set pll_pin_layer [[[lindex [[lindex [[[$pll getMaster] findMTerm VDDA] getMPins] 0] getGeometry] 0] getTechLayer] getName]
define_pdn_grid -name pll -macro -instances [$pll getName] -halo {10 10 10 10} -voltage_domains CORE
# one strap of each net per layer, 20 um apart, under one bump each
add_pdn_stripe -grid pll -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0 -nets {VDDA VSSA}
add_pdn_stripe -grid pll -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0 -nets {VDDA VSSA}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid pll -layers [list $pll_pin_layer M8]

pdngen

foreach cover $covers {
  odb::dbObstruction_destroy $cover
}

# the PLL supply has no pins of its own until its bumps are drawn
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
