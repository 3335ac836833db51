source flow/scripts/load.tcl
read_db $build/place.odb
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, which has about 19.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them apart from the
# registers. Their clock pins come off before the tree, and each gets a leaf buffer of its
# own on the register tree after.
set block [ord::get_db_block]
set ram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# At the top the partitions get a branch of their own from the clock mux, built after the
# registers' tree, so that the two branches can be balanced against each other below.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {zsic_basis zsic_lane}} continue
  set iterm [$inst findITerm clk]
  lappend partition_clocks $iterm
  $iterm disconnect
}

# The latency balancer crashes on a port among the sinks, and the forwarded clock
# must arrive with the registers in any case, so the port is tapped off a leaf too.
set port [$block findBTerm core_clk_out]
set forwarded {}
if {$port ne "NULL"} {
  set port_net [$port getNet]
  set root_net $port_net
  set driver [[$port_net getFirstOutput] getInst]
  $port disconnect

  # the port buffer from placement goes, since the leaf copy below drives the port
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set root_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $port_net
  }
  set forwarded [list $port $root_net]
}

# The latency balancer crashes on a clock whose source is a macro pin, so for the
# tree alone core_clk starts at the clock mux output. The SDC is read again below.
if {$forwarded ne ""} {
  set mux_output [[lindex $forwarded 1] getFirstOutput]
  create_clock -name core_clk -period 1000 [get_pins [[$mux_output getInst] getName]/[[$mux_output getMTerm] getName]]
}

# SLVT buffers, since LVT ones came to about 40 ps a level at SS and the tree needs six
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set tree_options {}
set hold_margin 15
if {[file exists flow/$level/cts_settings.tcl]} {
  source flow/$level/cts_settings.tcl
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $buffers -sink_clustering_enable {*}$tree_options

# At the top the tree builder's latency balancing put six delay buffers (112 ps at SS) ahead of
# every ungated register to meet the gates that hang on its leaves. The gates move to chains of
# their own in cts_partitions.tcl, so those delay buffers come out again here.
if {$level eq "zsic"} {
  set removed 0
  source flow/scripts/clock_levels.tcl
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    remove_buffer $inst
    incr removed
  }
  puts "cts: $removed delay buffers of the tree builder removed"

  # The tree builder leaves the upper nets unbuffered where they cross the partitions, up to
  # 415 um with one BUFx12 driving them, and the leaves below came out at 0.5 to 0.7 ns of slew.
  repair_clock_nets -max_wire_length 100
}

# leaf buffers of the tree below a net, as {buffer x y}; the long-wire repair adds other buffer sizes
proc tree_leaves {net buffers} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_register && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# each memory, and the forwarded clock port, gets a copy of its nearest leaf buffer, fed from the same net
proc tap_leaf {term net name label} {
  global block buffers
  set pin_box [$term getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance inf
  foreach leaf [tree_leaves $net $buffers] {
    lassign $leaf leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf_buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    $term connect $net
    puts "cts: $label back on [$net getName], which has no register tree"
    return
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_$name"]
  set tap_net [odb::dbNet_create $block "clknet_$name"]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $tap_net
  $term connect $tap_net
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x - [[$nearest getMaster] getWidth], [$core xMin]), [$core xMax] - [[$nearest getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$nearest getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $label on its own copy of [$nearest getName]"
}

set ram_buffers 0
foreach ram $ram_clocks {
  lassign $ram iterm net
  tap_leaf $iterm $net ram_$ram_buffers [[$iterm getInst] getName]/clk
  incr ram_buffers
}
if {$forwarded ne ""} {
  tap_leaf {*}$forwarded forwarded core_clk_out
}

if {[llength $partition_clocks] > 0} {
  source flow/scripts/cts_partitions.tcl
}
global_connect

# the top's delay buffers crowd the channels, so its legalizer may search further
set displacement [expr {$level eq "zsic" ? {-max_displacement {2000 400}} : {}}]
detailed_placement {*}$displacement
check_placement -verbose

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold before repair, for reading the tree's skew
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/cts_hold_before_repair.txt
puts "cts: [sta::endpoint_violation_count min] hold misses before repair, worst [format %.1f [sta::worst_slack -min]] ps"

# setup at the slow corner, then hold at both; the margin covers what flat timing loses against a partition alone
repair_timing -setup -setup_margin 10 -skip_pin_swap
# The top's gated branches reach registers spread over the die, so its hold repair needs more buffers
set hold_buffers [expr {$level eq "zsic" ? 60 : 20}]
if {$hold_margin ne ""} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent $hold_buffers
}
detailed_placement {*}$displacement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts.odb

# insertion from the clk pin to every sink at the slow corner, late and early
proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}
set sinks [dict create]
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set kind [expr {[gate_above [[$inst findITerm CLK] getNet]] ? "registers behind clock gates" : "registers"}]
  dict lappend sinks $kind [get_pins -of_objects $cell -filter "is_clock == 1"]
}
foreach ram $ram_clocks {
  set iterm [lindex $ram 0]
  dict lappend sinks "memories" [get_pins "[[$iterm getInst] getName]/clk"]
}

# times count from the clk pin, whose own arrival is the driver that the SDC gives the port
# at the top they count from the PLL's output pin
if {$level eq "zsic"} {
  set clock_source [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == zsic_pll"] -filter "name == clk_out"]
  set pin_loads [get_pins -of_objects [get_nets -of_objects $clock_source] -filter "direction == input"]
  foreach part [get_cells -filter "ref_name =~ zsic_basis || ref_name =~ zsic_lane"] {
    dict lappend sinks "partition clock pins" [get_pins [get_full_name $part]/clk]
  }
} else {
  set pin_loads [get_pins -of_objects [get_nets [[[$block findBTerm clk] getNet] getName]] -filter "direction == input"]
}
set pin_late [tcl::mathfunc::min {*}[lmap pin $pin_loads {get_property $pin arrival_max_rise}]]
set pin_early [tcl::mathfunc::min {*}[lmap pin $pin_loads {get_property $pin arrival_min_rise}]]

set report [open $build/cts_report.txt w]
puts $report [format "late at SS, early at FF, %d clock buffers, clk pin at %.1f ps late and %.1f ps early" \
  [llength [lmap inst [$block getInsts] {expr {[string match clkbuf* [$inst getName]] ? $inst : [continue]}}]] \
  $pin_late $pin_early]
puts $report [format "%-30s %6s %10s %10s %10s %8s" sinks count late_max late_min early_min skew]
set all_late {}
set all_early {}
dict lappend sinks "all sinks"
dict for {kind pins} $sinks {
  if {$kind eq "all sinks"} {
    set late $all_late
    set early $all_early
  } else {
    set late [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $pin_late}}]
    set early [lmap pin $pins {expr {[get_property $pin arrival_min_rise] - $pin_early}}]
    lappend all_late {*}$late
    lappend all_early {*}$early
  }
  set late_max [tcl::mathfunc::max {*}$late]
  set late_min [tcl::mathfunc::min {*}$late]
  puts $report [format "%-30s %6d %10.1f %10.1f %10.1f %8.1f" $kind [llength $late] $late_max $late_min \
    [tcl::mathfunc::min {*}$early] [expr {$late_max - $late_min}]]
}
puts $report [format "insertion_ps %.1f" [tcl::mathfunc::max {*}$all_late]]
puts $report [format "skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
puts [exec cat $build/cts_report.txt]

report_clock_skew
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/cts_hold_paths.txt
