# a placed clock buffer fed from a net, driving a clock net of its own, which is returned
proc clock_buffer {master name feed x y} {
  global block
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# partition branch: a buffer beside the clock mux and a tree of its own to the five clock pins
set database [ord::get_db]
set delay_master [$database findMaster BUFx2_ASAP7_75t_L]
set root_net [lindex $forwarded 1]
set mux_location [[[$root_net getFirstOutput] getInst] getLocation]
set partition_net [clock_buffer [$database findMaster BUFx12_ASAP7_75t_SL] partitions $root_net {*}$mux_location]
set partition_buffer [[$partition_net getFirstOutput] getInst]

# One chain of buffers to each clock pin, along the pin's row then its column, all chains with
# the same number of stages so that the five pins see nearly the same delay. The tree builder
# cannot be run a second time in one session (CTS-0065), so the chains are placed here.
set stage_length [ord::microns_to_dbu 50.0]
set chains {}
set stages 1
foreach iterm $partition_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set length [expr {abs($pin_x - [lindex $mux_location 0]) + abs($pin_y - [lindex $mux_location 1])}]
  set stages [expr {max($stages, int(ceil(double($length) / $stage_length)))}]
  lappend chains [list $iterm $pin_x $pin_y]
}

# insertion inside a partition, from the clock tree arcs of its slow timing view
proc internal_insertion {part} {
  set input [open $::env(PART_VIEWS)/$part/${part}_slow.lib]
  set text [read $input]
  close $input
  if {![regexp {max_clock_tree_path;.*?cell_rise[^\n]*\n\s*values\("([0-9.]+)"\)} $text -> rise]} {
    error "cts: no max_clock_tree_path in the slow view of $part"
  }
  return $rise
}
set internal {}
foreach part {zsic_basis zsic_lane} {
  dict set internal $part [internal_insertion $part]
}

set chain_master [$database findMaster BUFx12_ASAP7_75t_SL]
set chain_index 0
foreach chain $chains {
  lassign $chain iterm pin_x pin_y
  lassign $mux_location mux_x mux_y
  set feed $partition_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    # points along the L-shaped path, the last stage beside the pin
    set fraction [expr {double($stage) / $stages}]
    set horizontal [expr {abs($pin_x - $mux_x)}]
    set walked [expr {$fraction * ($horizontal + abs($pin_y - $mux_y))}]
    if {$walked <= $horizontal} {
      set x [expr {$mux_x + ($pin_x > $mux_x ? 1 : -1) * $walked}]
      set y $mux_y
    } else {
      set x $pin_x
      set y [expr {$mux_y + ($pin_y > $mux_y ? 1 : -1) * ($walked - $horizontal)}]
    }
    set feed [clock_buffer $chain_master partition_${chain_index}_$stage $feed [expr {int($x)}] [expr {int($y)}]]
  }
  $iterm connect $feed
  incr chain_index
}

# The basis unit's own tree is longer than the lane's, so each lane pin gets delay buffers
# beside it for the difference, at about 20 ps a stage at SS.
set deepest [tcl::mathfunc::max {*}[dict values $internal]]
foreach chain $chains {
  lassign $chain iterm pin_x pin_y
  set part [[[$iterm getInst] getMaster] getName]
  set missing [expr {round(($deepest - [dict get $internal $part]) / 20.0)}]
  for {set stage 0} {$stage < $missing} {incr stage} {
    set name [[$iterm getInst] getName]_$stage
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set feed [$iterm getNet]
    $iterm disconnect
    $iterm connect [clock_buffer $delay_master match_$name $feed [expr {int($pin_x)}] [expr {int($pin_y)}]]
  }
  puts "cts: [[$iterm getInst] getName] clock pin gets $missing matching stages"
}

# The tree builder balances the gated branches against the free ones only coarsely: a leaf that
# feeds clock gates as well as registers clocks its own registers a gate and a subtree early.
# Each leaf's registers that come early are moved to a branch of their own behind delay buffers,
# up to the 85th percentile of the registers' latency. A stage adds about 20 ps at SS, and the
# last one, a copy of the leaf, about 30.
proc register_latencies {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    dict set found $iterm [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
  }
  return $found
}

# {driver {latest register latency, register clock pins}}
proc leaf_registers {latencies} {
  set leaves {}
  dict for {iterm latency} $latencies {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {ICG*} [[$inst getMaster] getName]]} continue
    if {[dict exists $leaves $inst]} {
      lassign [dict get $leaves $inst] latest pins
      dict set leaves $inst [list [expr {max($latest, $latency)}] [linsert $pins end $iterm]]
    } else {
      dict set leaves $inst [list $latency [list $iterm]]
    }
  }
  return $leaves
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

proc spread_report {label latencies} {
  set latencies [dict values $latencies]
  puts [format "cts: %s, top registers from %.1f to %.1f ps at SS, 85th percentile %.1f ps" $label \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [percentile $latencies 0.85]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [register_latencies]
spread_report "before levelling" $latencies
set level_target [percentile [dict values $latencies] 0.85]
set leaf_copy_master [$database findMaster BUFx8_ASAP7_75t_SL]
set level_buffers 0
set level_branches 0
dict for {inst leaf} [leaf_registers $latencies] {
  lassign $leaf latest pins
  set stages [expr {int(round(($level_target - $latest - 30.0) / 20.0))}]
  if {$stages < 0} continue
  set feed [[$inst getFirstOutput] getNet]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set master [expr {$stage == $stages ? $leaf_copy_master : $delay_master}]
    set feed [clock_buffer $master level_$level_buffers $feed {*}[$inst getLocation]]
    incr level_buffers
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $feed
  }
  incr level_branches
}
estimate_parasitics -placement
spread_report "levelled $level_branches leaves with $level_buffers delay buffers" [register_latencies]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the registers' mean arrival at SS, partitions counted at their own registers
proc branch_means {} {
  global partition_clocks internal
  set top {}
  foreach cell [all_registers -edge_triggered] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      lappend top [get_property $pin arrival_max_rise]
    }
  }
  set partitions {}
  foreach iterm $partition_clocks {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/clk]
    lappend partitions [expr {[get_property $pin arrival_max_rise] + [dict get $internal [[$inst getMaster] getName]]}]
  }
  return [list [mean $top] [mean $partitions]]
}

# The earlier branch gets delay buffers at its root, one at a time, until the two means
# lie within 10 ps. LVT buffers give about 20 ps a stage at SS.
set top_loads [lmap iterm [$root_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $partition_buffer ? $iterm : [continue]}
}]
set partition_loads [list [$partition_buffer findITerm A]]
set delays 0
set top_feed $root_net
set partition_feed $root_net
while {1} {
  lassign [branch_means] top_mean partition_mean
  puts [format "cts: top registers %.1f ps, partition registers %.1f ps at SS" $top_mean $partition_mean]
  if {abs($top_mean - $partition_mean) <= 10.0 || $delays >= 40} break
  if {$top_mean < $partition_mean} {
    set loads $top_loads
    set feed $top_feed
  } else {
    set loads $partition_loads
    set feed $partition_feed
  }
  set net [clock_buffer $delay_master delay_$delays $feed {*}$mux_location]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$top_mean < $partition_mean} {
    set top_feed $net
  } else {
    set partition_feed $net
  }
  incr delays
  estimate_parasitics -placement
}
