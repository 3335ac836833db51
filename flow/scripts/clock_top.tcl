source flow/scripts/load.tcl
read_db $build/place.odb
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The trunk and branches, the longest clock wires, run on M6 and M7 (12 ohm/um); the platform's
# own clock estimate is 51 ohm/um.
set_wire_rc -clock -layer M6

source flow/scripts/clock_levels.tcl
set block [ord::get_db_block]
set database [ord::get_db]
source flow/$level/cts_settings.tcl
set core [$block getCoreArea]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock top: no cell $name"
  }
  return $master
}
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc inputs_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# clock mux, PLL, partitions and memories, found by what they are
set pll ""
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$inst findITerm clk_out] ne "NULL"} {
    set pll $inst
  } elseif {[string match fakeram* [$master getName]]} {
    lappend memories $inst
  } else {
    lappend partitions $inst
  }
}
set pll_loads [inputs_of [[$pll findITerm clk_out] getNet]]
if {[llength $pll_loads] != 1} {
  error "clock top: the PLL's clk_out drives [llength $pll_loads] pins, expected the clock mux alone"
}
set mux [[lindex $pll_loads 0] getInst]
set root_net [[$mux getFirstOutput] getNet]
lassign [$mux getLocation] mux_x mux_y
puts "clock top: clock mux [$mux getName] at ([ord::dbu_to_microns $mux_x], [ord::dbu_to_microns $mux_y]), [llength [inputs_of $root_net]] loads"

# The forwarded clock's port buffer from placement goes; the port is fed from a leaf below.
set port [$block findBTerm core_clk_out]
set port_net [$port getNet]
set port_driver [[$port_net getFirstOutput] getInst]
if {$port_driver ne $mux} {
  if {[[$port_driver findITerm A] getNet] ne $root_net} {
    error "clock top: core_clk_out is not driven from the clock mux"
  }
  odb::dbInst_destroy $port_driver
}
$port disconnect
if {[llength [$port_net getITerms]] == 0} {
  odb::dbNet_destroy $port_net
}

# Sinks of the mux by kind. Partition clock pins and memories are taken off the net here; the rest
# stay on it until they are handed to their tap below.
set registers {}
set gates {}
foreach iterm [inputs_of $root_net] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}

# Floorplan as built: the row channel between the lane rows, the columns of partitions, and the
# reserved M6 band at the row channel's foot, which carries the trunk across the basis unit.
set lanes [lmap inst $partitions {expr {[[$inst getMaster] getName] eq "zsic_lane" ? $inst : [continue]}}]
set south_top [tcl::mathfunc::min {*}[lmap inst $lanes {[$inst getBBox] yMax}]]
set north_bottom [tcl::mathfunc::max {*}[lmap inst $lanes {[$inst getBBox] yMin}]]

# the basis unit's open M6 band at the row channel's height, from its abstract's M6 obstructions
set basis [lindex [lmap inst $partitions {expr {[[$inst getMaster] getName] eq "zsic_basis" ? $inst : [continue]}}] 0]
set basis_y [lindex [$basis getLocation] 1]
set band_bottom $south_top
set band_top $north_bottom
foreach box [[$basis getMaster] getObstructions] {
  if {[[$box getTechLayer] getName] ne "M6"} continue
  set low [expr {$basis_y + [$box yMin]}]
  set high [expr {$basis_y + [$box yMax]}]
  if {$high <= $south_top + [ord::microns_to_dbu 0.1] && $high > $band_bottom - [ord::microns_to_dbu 8.0]} {
    set band_bottom [expr {max($band_bottom, $high)}]
  }
  if {$low > $south_top && $low < $band_top} {
    set band_top $low
  }
}
set m6_pitch_dbu [ord::microns_to_dbu 0.064]
set m6_offset_dbu [ord::microns_to_dbu 0.016]
set trunk_y [expr {$m6_offset_dbu + round((($band_bottom + $band_top) / 2 - $m6_offset_dbu) / double($m6_pitch_dbu)) * $m6_pitch_dbu}]
puts "clock top: open M6 band over the basis unit from [ord::dbu_to_microns $band_bottom] to [ord::dbu_to_microns $band_top] um"
puts "clock top: row channel [ord::dbu_to_microns $south_top] to [ord::dbu_to_microns $north_bottom] um, trunk at y [ord::dbu_to_microns $trunk_y] um"

# column edges from west to east: the memories' east edge, then each partition column
set columns [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
set edges [list [tcl::mathfunc::max {*}[lmap inst $memories {[$inst getBBox] xMax}]]]
foreach x $columns {
  set column_insts [lmap inst $partitions {expr {[[$inst getBBox] xMin] == $x ? $inst : [continue]}}]
  lappend edges $x [tcl::mathfunc::max {*}[lmap inst $column_insts {[$inst getBBox] xMax}]]
}
set edges [lrange $edges 0 end-1]

# a tap in the middle of every channel west of the mux, and one at the trunk's root
set taps {}
foreach {east_edge west_edge} $edges {
  lappend taps [expr {($east_edge + $west_edge) / 2}]
}
set root_x [expr {$mux_x - [ord::microns_to_dbu 2.0]}]
lappend taps $root_x
set taps [lsort -integer -decreasing $taps]

# Trunk nodes from the root west. A repeater goes in the row channel where two taps lie more than
# 80 um apart, but never over the basis unit, whose row is full height.
set nodes [list [list $root_x tap]]
set repeat_length [ord::microns_to_dbu 80.0]
foreach x [lrange $taps 1 end] {
  set previous [lindex $nodes end 0]
  set middle [expr {($previous + $x) / 2}]
  set over_basis [expr {$middle > [[$basis getBBox] xMin] && $middle < [[$basis getBBox] xMax]}]
  if {$previous - $x > $repeat_length && !$over_basis} {
    lappend nodes [list $middle repeater]
  }
  lappend nodes [list $x tap]
}

set trunk_master [master_of BUFx16f_ASAP7_75t_SL]
set branch_master [master_of BUFx12f_ASAP7_75t_SL]
set tap_master [master_of BUFx8_ASAP7_75t_SL]
set delay_master [master_of BUFx2_ASAP7_75t_L]

set trunk_nets {}
set trunk_insts {}
set feed $root_net
set node_index 0
set tap_nets {}
foreach node $nodes {
  lassign $node x kind
  set feed [clock_buffer $trunk_master trunk_$node_index $feed $x $trunk_y]
  lappend trunk_nets $feed
  lappend trunk_insts [[$feed getFirstOutput] getInst]
  if {$kind eq "tap"} {
    lappend tap_nets [list $x $feed]
  }
  incr node_index
}
puts "clock top: trunk of $node_index stages, taps at [lmap tap $tap_nets {format %.1f [ord::dbu_to_microns [lindex $tap 0]]}] um"

set tap_index [dict create]
foreach tap $tap_nets {
  dict set tap_index [lindex $tap 0] [dict size $tap_index]
}

# nearest tap by distance along x, since every tap lies on the trunk
proc nearest_tap {x} {
  global tap_nets
  set best ""
  set best_distance inf
  foreach tap $tap_nets {
    set distance [expr {abs([lindex $tap 0] - $x)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Branches: from the nearest tap, one buffer a partition pin drives the branch to a buffer beside
# the pin. North and south lanes of a column lie at the same distance from the trunk. The column's
# branch buffers share one feed, so that missing delay goes in once, at the column's branch root.
# A partition alone at its tap (the basis unit, at the trunk's far end) has its pin buffer on the
# tap itself.
set branch_nets {}
set branch_insts {}
set group_roots {}
set group_sinks {}
set columns_at {}
foreach part $partitions {
  lassign [center [[$part findITerm clk] getBBox]] pin_x pin_y
  dict lappend columns_at [lindex [nearest_tap $pin_x] 0] $part
}
dict for {tap_x parts} $columns_at {
  set tap_net [lindex [lsearch -inline -index 0 $tap_nets $tap_x] 1]
  set feed $tap_net
  if {[llength $parts] > 1} {
    set feed [clock_buffer $branch_master column_[dict get $tap_index $tap_x] $tap_net $tap_x $trunk_y]
    lappend branch_nets $feed
    lappend branch_insts [[$feed getFirstOutput] getInst]
  }
  set pins {}
  foreach part $parts {
    set clock_pin [$part findITerm clk]
    lassign [center [$clock_pin getBBox]] pin_x pin_y
    set name [$part getName]
    set branch $feed
    if {[llength $parts] > 1} {
      set branch [clock_buffer $branch_master branch_$name $feed $tap_x $trunk_y]
      lappend branch_nets $branch
      lappend branch_insts [[$branch getFirstOutput] getInst]
    }
    # the clock pins are on the partitions' west edges
    $clock_pin disconnect
    set pin_net [clock_buffer $branch_master pin_$name $branch [expr {$pin_x - [ord::microns_to_dbu 3.0]}] $pin_y]
    $clock_pin connect $pin_net
    lappend branch_insts [[$pin_net getFirstOutput] getInst]
    lappend pins $clock_pin
    set root [[[$pin_net getFirstOutput] getInst] findITerm A]
  }
  if {[llength $parts] > 1} {
    set root [[[$feed getFirstOutput] getInst] findITerm A]
  }
  dict set group_roots "partitions [lmap part $parts {$part getName}]" $root
  dict set group_sinks "partitions [lmap part $parts {$part getName}]" $pins
}

# Spines: from every tap a buffered branch runs north and south along its channel, with a node
# every 40 um and a last one in the port band, so that no local tree has to reach far. The top's
# sinks are handed to the nearest node, and split further into regions at most 45 um wide.
set spine_step [ord::microns_to_dbu 40.0]
set core_low [expr {[$core yMin] + [ord::microns_to_dbu 3.0]}]
set core_high [expr {[$core yMax] - [ord::microns_to_dbu 3.0]}]
set spine_nodes {}
set spine_insts {}
foreach tap $tap_nets {
  lassign $tap tap_x tap_net
  set index [dict get $tap_index $tap_x]
  lappend spine_nodes [list $tap_x $trunk_y $tap_net]
  foreach {side direction} {north 1 south -1} {
    set feed $tap_net
    set y $trunk_y
    for {set step 0} {1} {incr step} {
      set next [expr {$y + $direction * $spine_step}]
      set edge [expr {$direction > 0 ? $core_high : $core_low}]
      if {($next - $edge) * $direction > 0} {
        if {abs($edge - $y) < [ord::microns_to_dbu 12.0]} break
        set next $edge
      }
      set y $next
      set feed [clock_buffer $branch_master spine${index}_${side}_$step $feed $tap_x $y]
      lappend spine_insts [[$feed getFirstOutput] getInst]
      lappend branch_nets $feed
      lappend spine_nodes [list $tap_x $y $feed]
    }
  }
}

proc nearest_node {x y} {
  global spine_nodes
  set best ""
  set best_distance inf
  foreach node $spine_nodes {
    lassign $node node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

set region_width [ord::microns_to_dbu 45.0]
proc region_of {inst} {
  global region_width
  lassign [$inst getLocation] x y
  lassign [nearest_node $x $y] node_x node_y
  set side [expr {int(floor(double($x - $node_x + $region_width / 2) / $region_width))}]
  return [list $node_x $node_y $side]
}

# sinks by region: free registers, and each clock gate's registers
set region_free {}
set region_gated {}
foreach iterm $registers {
  dict lappend region_free [region_of [$iterm getInst]] $iterm
}
foreach iterm $gates {
  set gate [$iterm getInst]
  foreach load [inputs_of [[$gate getFirstOutput] getNet]] {
    dict lappend region_gated [region_of [$load getInst]] [list $gate $load]
  }
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# A node's regions hang on a buffer of its own, so that the delay that all of them miss goes in
# once, in front of it. A region's feed is that buffer, or a repeater halfway where the region
# lies far from the node.
set node_locals {}
proc node_local {node_x node_y} {
  global node_locals spine_nodes branch_master branch_nets spine_insts shared_roots
  set key [list $node_x $node_y]
  if {[dict exists $node_locals $key]} {
    return [dict get $node_locals $key]
  }
  set node [lsearch -inline -index 0 [lsearch -all -inline -index 1 $spine_nodes $node_y] $node_x]
  set net [clock_buffer $branch_master node_[dict size $node_locals] [lindex $node 2] $node_x $node_y]
  lappend branch_nets $net
  lappend spine_insts [[$net getFirstOutput] getInst]
  dict set node_locals $key $net
  dict set shared_roots $key [[[$net getFirstOutput] getInst] findITerm A]
  return $net
}
set shared_roots {}
set shared_groups {}

set region_feeds {}
proc region_feed {region x y} {
  global region_feeds branch_master branch_nets spine_insts
  if {[dict exists $region_feeds $region]} {
    return [dict get $region_feeds $region]
  }
  lassign $region node_x node_y side
  set feed [node_local $node_x $node_y]
  if {abs($x - $node_x) > [ord::microns_to_dbu 50.0]} {
    set feed [clock_buffer $branch_master region_[dict size $region_feeds] $feed [expr {($x + $node_x) / 2}] $node_y]
    lappend branch_nets $feed
    lappend spine_insts [[$feed getFirstOutput] getInst]
  }
  dict set region_feeds $region $feed
  return $feed
}

# Each region has a buffer for its free registers and one for its clock gates, and the tree
# builder builds a small tree below each. A gate whose registers lie in several regions is
# cloned into each, so that every gate sits at the root of a local tree; the clones share its
# enables, and the register-by-register proof takes a gate as an enable.
set local_nets {}
set region_index 0
set regions [lsort -unique [concat [dict keys $region_free] [dict keys $region_gated]]]
set gate_copies 0
set gate_used {}
foreach region $regions {
  set sinks {}
  if {[dict exists $region_free $region]} {
    set sinks [dict get $region_free $region]
  }
  set gated {}
  if {[dict exists $region_gated $region]} {
    foreach pair [dict get $region_gated $region] {
      dict lappend gated [lindex $pair 0] [lindex $pair 1]
    }
  }
  set all [concat $sinks {*}[dict values $gated]]
  lassign [centroid $all] x y
  set feed [region_feed $region $x $y]
  if {[llength $sinks] > 0} {
    lassign [centroid $sinks] x y
    set net [clock_buffer $tap_master region${region_index}_registers $feed $x $y]
    move_loads $sinks $net
    lappend local_nets $net
    dict set group_roots "region $region_index registers" [[[$net getFirstOutput] getInst] findITerm A]
    dict set group_sinks "region $region_index registers" $sinks
    dict lappend shared_groups [lrange $region 0 1] "region $region_index registers"
  }
  if {[dict size $gated] > 0} {
    set gate_pins {}
    dict for {gate loads} $gated {
      lassign [centroid $loads] x y
      if {![dict exists $gate_used $gate]} {
        set copy $gate
        dict set gate_used $gate 1
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$gate_copies]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        incr gate_copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set output [$copy getFirstOutput]
      set old_net [$output getNet]
      set net [odb::dbNet_create $block clknet_gate_[llength $local_nets]]
      $net setSigType CLOCK
      $output disconnect
      $output connect $net
      move_loads $loads $net
      if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
      lappend local_nets $net
      lappend gate_pins [$copy findITerm CLK]
      dict set group_roots "gate [$copy getName]" [$copy findITerm CLK]
      dict set group_sinks "gate [$copy getName]" $loads
      dict lappend shared_groups [lrange $region 0 1] "gate [$copy getName]"
    }
    lassign [centroid $gate_pins] x y
    set net [clock_buffer $tap_master region${region_index}_gates $feed $x $y]
    move_loads $gate_pins $net
    lappend local_nets $net
  }
  incr region_index
}
puts "clock top: [llength $spine_nodes] trunk and spine nodes, $region_index regions, $gate_copies clock gate copies"

# The memories have a tree of their own, straight from the node nearest to them and not behind
# the node's shared delay, so that all of their delay sits at their own root and can be taken out
# again at global route. Behind the shared delay they came 25 ps after T there, the latest group.
# The centre is taken from the clock pins, not the macros' origins: from the origins the nearest node
# was one at the macros' foot, 166 um below their pins, and that wire made the memories the latest
# group at FF (371 ps against 343 for the next, release 1.1 global route).
set memory_pins [lmap inst $memories {$inst findITerm clk}]
set x [expr {[tcl::mathop::+ {*}[lmap pin $memory_pins {lindex [center [$pin getBBox]] 0}]] / [llength $memory_pins]}]
set y [expr {[tcl::mathop::+ {*}[lmap pin $memory_pins {lindex [center [$pin getBBox]] 1}]] / [llength $memory_pins]}]
lassign [nearest_node $x $y] node_x node_y node_net
set net [clock_buffer $tap_master memories $node_net $x $y]
move_loads $memory_pins $net
lappend local_nets $net
dict set group_roots "memories" [[[$net getFirstOutput] getInst] findITerm A]
dict set group_sinks "memories" $memory_pins

# The register clock's tree is built here too, since in shift it carries scan_clk with the core's.
# Its mux is the other load of the scan clock, which enters the core clock's mux.
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && $net ne [[$pll findITerm clk_out] getNet]} {
    foreach load [inputs_of $net] {
      if {[$load getInst] ne $mux && [[[$load getInst] getMaster] getName] eq [[$mux getMaster] getName]} {
        set register_mux [$load getInst]
      }
    }
  }
}
if {![info exists register_mux]} {
  error "clock top: no register clock mux beside [$mux getName]"
}
set register_root [[$register_mux getFirstOutput] getNet]
lappend local_nets $register_root

# The trunk gets double spacing at the minimum width on M6 and M7. Branches, spines and local
# trees get no rule: with a rule on each of some 70 branch and spine nets and on the tree builder's
# roots, global routing overflowed and then took the rules off one net at a time, restarting its
# iterations after each.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064} -width {M6 0.032 M7 0.032}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# the tree builder stops at a clock that starts on a macro pin, so core_clk starts at the mux here
create_clock -name core_clk -period 1000 [get_pins [$mux getName]/[[[$mux getFirstOutput] getMTerm] getName]]
clock_tree_synthesis -clk_nets [lmap net $local_nets {$net getName}] -root_buf $tree_root -buf_list $tree_buffers \
  -sink_clustering_enable -apply_ndr none {*}$tree_options

# the tree builder's own root and delay buffers stay; the constraints come back for the arrivals
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/scripts/clock_groups.tcl
set internal [partition_insertion]

# Every group is brought to the latest group's mean by delay stages at its root.
set delay_stages [dict create]
set arrivals [group_arrivals]
set target [tcl::mathfunc::max {*}[lmap figures [dict values $arrivals] {lindex $figures 0}]]
arrival_table "before the delay stages" $arrivals $target
balance_shared shared $arrivals
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
set arrivals [balance_groups delay {
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
}]
set delay_count [tcl::mathop::+ 0 {*}[lmap chain [dict values $delay_stages] {llength $chain}]]

# In shift, scan_clk reaches the core's tree through its mux and the register clock's tree through
# the other. The register tree is a few stages deep, so delay stages after its mux bring its
# registers to the core registers' mean. In func the register clock is asynchronous to the core.
proc shift_means {} {
  set core {}
  set register {}
  set found [::clock_arrival::latencies]
  foreach {clock group} {core_clk core reg_clk register} {
    dict for {pin corners} [dict get $found $clock] {
      if {![dict exists $found scan_clk $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      set latency [dict get $found scan_clk $pin]
      lappend $group [expr {[tcl::mathfunc::max {*}[dict values $latency]] * 1e12}]
    }
  }
  return [list [mean $core] [mean $register]]
}
set register_loads [inputs_of [[$register_mux getFirstOutput] getNet]]
set register_feed [[$register_mux getFirstOutput] getNet]
set register_delays 0
while {1} {
  lassign [shift_means] core_mean register_mean
  puts [format "clock top: in shift, core registers %.1f ps, register-clock registers %.1f ps at SS" $core_mean $register_mean]
  if {$core_mean - $register_mean <= $stage_delay || $register_delays >= 40} break
  set stages [expr {max(1, int(($core_mean - $register_mean) / $stage_delay) - 1)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set register_feed [clock_buffer $delay_master register_delay_$register_delays $register_feed {*}[$register_mux getLocation]]
    incr register_delays
  }
  move_loads $register_loads $register_feed
  estimate_parasitics -placement
}

# leaf buffers below a net, that is buffers that drive a register
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [inputs_of $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree builder's dummy loads drive nothing
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        set drives_register 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_register && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# core_clk_out leaves on a copy of the leaf buffer nearest to it under some region's free
# registers, so that it leaves with them
set port_box [lindex [$port getBPins] 0]
lassign [center [lindex [$port_box getBoxes] 0]] port_x port_y
set nearest ""
set nearest_distance inf
dict for {group root} $group_roots {
  if {![string match "region * registers" $group]} continue
  foreach leaf [tree_leaves [[[$root getInst] getFirstOutput] getNet]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
}
if {$nearest eq ""} {
  error "clock top: no leaf buffer under any region's registers for core_clk_out"
}
set x [expr {min($port_x, [$core xMax] - [[$nearest getMaster] getWidth])}]
set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [[$nearest getMaster] getHeight])}]
set port_net [clock_buffer [$nearest getMaster] forwarded [[$nearest findITerm A] getNet] $x $y]
$port connect $port_net
puts "clock top: core_clk_out on a copy of [$nearest getName], [format %.1f [ord::dbu_to_microns $nearest_distance]] um from the port"

# Legalized once; the trunk and branch buffers then stay where they are.
global_connect
detailed_placement -max_displacement {2000 400}
check_placement -verbose
foreach inst [concat $trunk_insts $branch_insts $spine_insts] {
  $inst setPlacementStatus FIRM
}

# port budgets now count from the tree's mean arrival
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals [group_arrivals]
set report [open $build/cts_report.txt w]
puts $report [format "target %.1f ps at SS from the PLL pin, window plus or minus %.1f ps" $target $window]
puts $report [format "%-44s %6s %8s %8s %8s" group sinks mean earliest latest]
set all_times {}
dict for {group figures} $arrivals {
  lassign $figures mean earliest latest count
  puts $report [format "%-44s %6d %8.1f %8.1f %8.1f" $group $count $mean $earliest $latest]
  lappend all_times $earliest $latest
}
lassign [shift_means] core_mean register_mean
puts $report [format "shift: core registers %.1f ps, register-clock registers %.1f ps" $core_mean $register_mean]
puts $report [format "core_clk_out %.1f ps" [late_arrival [$nearest findITerm A]]]
puts $report [format "delay_stages %d" [expr {$delay_count + $register_delays}]]
puts $report [format "skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
puts $report [format "hold_misses_before_repair %d" [sta::endpoint_violation_count min]]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
puts [exec cat $build/cts_report.txt]
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/cts_hold_before_repair.txt

# setup at the slow corner; hold waits for global route
repair_timing -setup -setup_margin 10 -skip_pin_swap
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement -spef_file $build/cts.spef

# From here on the loads of the trunk, branch and spine nets stay where they are, beside the FIRM
# buffers that drive those nets, so that no later legalization moves those nets' pins: a net whose
# pins move is routed again at the end of an incremental global route. On the first build with
# release 1.1's new partition budgets the trunk's segment from clkbuf_trunk_4 to clkbuf_trunk_5
# (73 um over the basis unit, with two delay stages among its loads) came out of global route's
# hold repair routed along the die's south edge, and the basis unit's arrival rose from 503.6 ps
# to 619.5 ps at SS. Two builds that held every clock driver in place instead (by changing their
# status inside global route, then from here on) kept the trunk, but global route's slew repair
# then made no visible progress for 28 and 38 minutes, and both were stopped.
set held 0
foreach inst [concat $trunk_insts $branch_insts $spine_insts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[$load getPlacementStatus] ne "PLACED"} continue
    $load setPlacementStatus FIRM
    incr held
  }
}
puts "clock top: $held loads of the trunk, branches and spines held in place"

write_db $build/cts.odb
write_groups $build/clock_groups.tcl
report_clock_skew
