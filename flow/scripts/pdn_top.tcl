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
# M8 and M9 are 0.4 ohm a square in sign-off's extraction, so with one 1.6 um strap of each the
# top dropped 4.7% at the lanes, where the current is densest. The deck allows them 2 um at most,
# so each net gets two 2 um straps side by side on M8 and three on M9. pdngen silently drops a
# second set of straps that comes within 2 um of the first, so the sets stand 2.1 um apart.
foreach offset {5.45 9.55} {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 10.5 -pitch 25.0 -offset $offset -nets {VDD VSS}
}
# M9 straps under every bump column; bumps on a 25 um array, columns alternating VDD and VSS
foreach offset {3.0 7.1 11.2} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset -nets {VDD VSS}
}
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
# The pin fingers are 0.544 um M7 (0.74 ohm per um), so M8 straps of the two nets alternate up
# the whole PLL and each finger meets a strap of its own net every 6.4 um. Offsets are strap
# centres from the PLL's lower left corner.
add_pdn_stripe -grid pll -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.4 -nets {VDDA VSSA}
# Each net has one bump column, VDDA at the west and VSSA 25 um east of it, with four 2 um M9
# straps under the column's 12 um pads. pdngen silently drops a second add_pdn_stripe on a layer
# whose straps come within 2 um of the first's, so each net's straps are one command.
add_pdn_stripe -grid pll -layer M9 -width 2.0 -spacing 1.2 -pitch 3.2 -offset 2.7 -number_of_straps 4 -nets VDDA
add_pdn_stripe -grid pll -layer M9 -width 2.0 -spacing 1.2 -pitch 3.2 -offset 27.7 -number_of_straps 4 -nets VSSA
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

# Sign-off feeds each net at its bumps: the 25 um array over the core straps, and the bumps
# over the PLL on its own straps. Rows sit half a pitch in from the die edge, and the PLL's two
# rows half a pitch either side of its middle. A bump's 12 um pad meets its strap over the
# strap's width, so each bump is given as points 2 um apart where the two overlap.
set bump_pitch 25.0
set pad 12.0
proc pad_points {x_low x_high y_center bottom top} {
  global pad
  set points {}
  set x_low [expr {max($x_low, $x_low + ($x_high - $x_low - $pad) / 2.0)}]
  set x_high [expr {min($x_high, $x_low + $pad)}]
  set y_low [expr {max($bottom, $y_center - $pad / 2.0)}]
  set y_high [expr {min($top, $y_center + $pad / 2.0)}]
  for {set y [expr {$y_low + 1.0}]} {$y < $y_high} {set y [expr {$y + 2.0}]} {
    for {set x [expr {$x_low + 1.0}]} {$x < $x_high} {set x [expr {$x + 2.0}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  return $points
}
set dbu [$block getDbUnitsPerMicron]
set pll_middle [expr {([[$pll getBBox] yMin] + [[$pll getBBox] yMax]) / 2.0 / $dbu}]
set pll_rows [list [expr {$pll_middle - $bump_pitch / 2}] [expr {$pll_middle + $bump_pitch / 2}]]
set sources [open $build/bumps.toml w]
puts $sources "# generated by flow/scripts/pdn_top.tcl from the top's power grid: one source a bump on M9"
foreach net_name {VDD VSS VDDA VSSA} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x_low [expr {[$box xMin] / double($dbu)}]
      set x_high [expr {[$box xMax] / double($dbu)}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      if {$net_name in {VDDA VSSA}} {
        foreach y $pll_rows {
          lappend points {*}[pad_points $x_low $x_high $y $bottom $top]
        }
        continue
      }
      for {set y [expr {$bump_pitch / 2}]} {$y < $top} {set y [expr {$y + $bump_pitch}]} {
        if {$y - $pad / 2 > $bottom && $y + $pad / 2 < $top} {
          lappend points {*}[pad_points $x_low $x_high $y $bottom $top]
        }
      }
    }
  }
  puts $sources "power.sources.$net_name = \[[join [lsort -dictionary $points] {, }]\]"
}
close $sources
