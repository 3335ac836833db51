set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set liberty $::env(TOP_LIBERTY)
set output $::env(OUTPUT_DIR)
set cases [file dirname [file normalize [info script]]]

# kit and delivered views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff/lef/zsic.lef
source $platform/liberty_suppressions.tcl
foreach group {INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $liberty
read_verilog $cases/integration_parent.v
link_design zsic_parent
read_sdc $cases/integration_parent.sdc
source $platform/setRC.tcl

# outline with room around the block
set block [ord::get_db_block]
set top [$block findInst u_zsic]
set macro_width [ord::dbu_to_microns [[$top getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$top getMaster] getHeight]]
puts "block [[$top getMaster] getName] $macro_width x $macro_height um"

# The block's origin is kept on a multiple of 8.64 um, which every routing pitch and the
# row height divide, so its pins stay on the parent's tracks.
set margin 43.2
set die_width [expr {$macro_width + 2 * $margin}]
set die_height [expr {$macro_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_zsic -location [list $margin $margin] -orientation R0
cut_rows -halo_width_x 2.16 -halo_width_y 2.16

# parent ports on the die's east edge, level with the block's pins
foreach name {ref_clk reg_clk rst_n reg_rst_n} {
  set pin [$top findITerm $name]
  lassign [$pin getAvgXY] found x y
  place_pin -pin_name $name -layer M4 -location [list $die_width [ord::dbu_to_microns $y]] \
    -pin_size {0.168 0.024} -force_to_die_boundary
}

# supplies, with the analog pair on nets of its own
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_zsic$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_zsic$} -pin_pattern {^VSSA$} -ground
global_connect

# The analog pair leaves on parent ports of its own. A net whose only term is a block pin
# drawn with VIA statements crashes the detailed router (dbNet::isConnectedByAbutment).
foreach net {VDDA VSSA} {
  set supply [$block findNet $net]
  if {$supply ne "NULL" && [llength [$supply getBTerms]] == 0} {
    set port [odb::dbBTerm_create $supply $net]
    $port setSigType [expr {$net eq "VDDA" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name parent -voltage_domains CORE

# M1 rails only, because the kit's M2 rails put millions of V1 cuts in a die this size and
# make detailed routing take several times longer
add_pdn_stripe -grid parent -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
pdngen

foreach net {VDD VSS VDDA VSSA} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    puts "supply $net missing"
    continue
  }
  set members [lsort [lmap term [$supply getITerms] {
    expr {[[$term getInst] getName] eq "u_zsic" ? [[$term getMTerm] getName] : [continue]}
  }]]
  puts "supply $net special [$supply isSpecial] block pins {$members} terms [llength [$supply getITerms]]"
}

# each register sits 8 um outside the block edge that holds its pin
set clearance 8.0
set left $margin
set bottom $margin
set right [expr {$margin + $macro_width}]
set upper [expr {$margin + $macro_height}]
foreach inst [$block getInsts] {
  if {$inst eq $top} {
    continue
  }
  set target ""
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$term getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $top} {
        set target $other
      }
    }
  }
  if {$target eq ""} {
    puts "register [$inst getName] reaches no pin of the block"
    continue
  }
  lassign [$target getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set edge [dict get {0 west 1 east 2 south 3 north} [expr {
    abs($x - $left) < 1 ? 0 : abs($x - $right) < 1 ? 1 : abs($y - $bottom) < 1 ? 2 : 3}]]
  switch $edge {
    west {set x [expr {$left - $clearance - 2}]}
    east {set x [expr {$right + $clearance}]}
    south {set y [expr {$bottom - $clearance - 1}]}
    north {set y [expr {$upper + $clearance}]}
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  puts "register [$inst getName] [[$target getMTerm] getName] edge $edge"
}
detailed_placement
check_placement -verbose

# parent clock trees
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_max_diameter 40
repair_clock_nets
detailed_placement
check_placement -verbose

# route
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -verbose
detailed_route -output_drc $output/route_drc.rpt -verbose 1
write_db $output/parent.odb

foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  puts "net [$net getName] [expr {$wire eq "NULL" ? "unrouted" : "routed"}]"
}

# timing at SS on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/parent.spef
read_spef $output/parent.spef

# the clock tree builder propagated every clock, and core_clk is ideal in the SDC
unset_propagated_clock [get_clocks core_clk]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ports of the block that meet a parent register
foreach term [$top getITerms] {
  set net [$term getNet]
  set name [[$term getMTerm] getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set registers [lmap other [$net getITerms] {
    expr {[$other getInst] ne $top && [[$other getInst] isCore] ? $other : [continue]}
  }]
  if {[llength $registers] == 0} {
    continue
  }
  set drivers 0
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      incr drivers
    }
  }
  puts "drivers $name $drivers"

  set pin [get_pins u_zsic/$name]
  set line "timing $name"
  foreach {check delay} {setup max hold min} {
    set slacks [lmap end [find_timing_paths -through $pin -path_delay $delay] {
      sta::time_sta_ui [$end slack]
    }]
    if {[llength $slacks] == 0} {
      append line " $check none"
    } else {
      append line " $check [format %.1f [tcl::mathfunc::min {*}$slacks]]"
    }
  }
  puts $line
}
