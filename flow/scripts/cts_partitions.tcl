source flow/scripts/clock_levels.tcl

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

set internal [partition_insertion]

set chain_master [$database findMaster BUFx12_ASAP7_75t_SL]

# a chain of equal stages from the clock mux along an L-shaped path, the last stage beside x y;
# returns the net that the last stage drives
proc clock_chain {feed x y stages name} {
  global mux_location chain_master
  lassign $mux_location mux_x mux_y
  set horizontal [expr {abs($x - $mux_x)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {double($stage) / $stages * ($horizontal + abs($y - $mux_y))}]
    if {$walked <= $horizontal} {
      set stage_x [expr {$mux_x + ($x > $mux_x ? 1 : -1) * $walked}]
      set stage_y $mux_y
    } else {
      set stage_x $x
      set stage_y [expr {$mux_y + ($y > $mux_y ? 1 : -1) * ($walked - $horizontal)}]
    }
    set feed [clock_buffer $chain_master ${name}_$stage $feed [expr {int($stage_x)}] [expr {int($stage_y)}]]
  }
  return $feed
}

set chain_index 0
foreach chain $chains {
  lassign $chain iterm pin_x pin_y
  $iterm connect [clock_chain $partition_net $pin_x $pin_y $stages partition_$chain_index]
  incr chain_index
}

# Clock gates hang on chains of their own from the mux, one chain to each group of gates within
# 20 um of each other, instead of on the tree's leaves. On a leaf, a gate and the tree behind it
# clocked the solver's word registers about 200 ps after the ungated registers. Fed this early,
# the gated registers come before the others and are levelled up to them below.
set gate_groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set key "[expr {int($x / [ord::microns_to_dbu 20.0])}] [expr {int($y / [ord::microns_to_dbu 20.0])}]"
  dict lappend gate_groups $key $clock_pin
}
set gate_stage_length [ord::microns_to_dbu 50.0]
set group_index 0
dict for {key pins} $gate_groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set length [expr {abs($x - [lindex $mux_location 0]) + abs($y - [lindex $mux_location 1])}]
  set group_stages [expr {max(1, int(ceil(double($length) / $gate_stage_length)))}]
  set net [clock_chain $root_net $x $y $group_stages gates_$group_index]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: [llength $pins] clock gates on a chain of $group_stages stages to ([format %.0f [ord::dbu_to_microns $x]], [format %.0f [ord::dbu_to_microns $y]])"
  incr group_index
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
# up to the 95th percentile of the registers' latency. A stage adds about 20 ps at SS, and the
# last one, a copy of the leaf, about 30.
proc spread_report {label latencies} {
  set latencies [dict values $latencies]
  puts [format "cts: %s, top registers from %.1f to %.1f ps at SS, 95th percentile %.1f ps" $label \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [percentile $latencies 0.95]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [register_latencies]
spread_report "before levelling" $latencies

# the clock gate above a register's clock pin, or NULL
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Each gate group's chain gets delay stages at its end until its latest register reaches the
# 95th percentile of the ungated registers, so that levelling below has less to add.
set ungated {}
set group_latest {}
dict for {iterm latency} $latencies {
  set gate [gate_of $iterm]
  if {$gate eq "NULL"} {
    lappend ungated $latency
    continue
  }
  set group_net [[$gate findITerm CLK] getNet]
  if {![dict exists $group_latest $group_net] || [dict get $group_latest $group_net] < $latency} {
    dict set group_latest $group_net $latency
  }
}
set gate_target [percentile $ungated 0.95]
set gate_delays 0
dict for {group_net latest} $group_latest {
  set stages [expr {int(round(($gate_target - $latest) / 20.0))}]
  if {$stages <= 0} continue
  # the delays go ahead of the chain's last stage, which keeps driving the gates
  set driver [[$group_net getFirstOutput] getInst]
  set last_input [$driver findITerm A]
  set feed [$last_input getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [clock_buffer $delay_master gate_delay_$gate_delays $feed {*}[$driver getLocation]]
    incr gate_delays
  }
  $last_input disconnect
  $last_input connect $feed
}
estimate_parasitics -placement
set latencies [register_latencies]
spread_report "gate groups delayed by $gate_delays stages towards [format %.1f $gate_target] ps" $latencies
set level_target [percentile [dict values $latencies] 0.95]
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

# The registers' mean core_clk arrival at SS, partitions counted at their own registers. The shift
# clock reaches the same pins through the muxes, so arrivals are read for core_clk alone.
proc branch_means {} {
  global partition_clocks internal
  set top {}
  set partitions {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set latency [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
    if {![[$inst getMaster] isBlock]} {
      lappend top $latency
    }
  }
  foreach iterm $partition_clocks {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/clk]
    set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    set latency [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
    lappend partitions [expr {$latency + [dict get $internal [[$inst getMaster] getName]]}]
  }
  return [list [mean $top] [mean $partitions]]
}

# The earlier branch gets delay buffers at its root, one at a time, until the two means lie
# within 10 ps. The top's root feeds the tree and every gate chain, so the stages are the chains'
# SLVT BUFx12, about 20 ps each at SS; a BUFx2 there added 150 ps at once.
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
  set net [clock_buffer $chain_master delay_$delays $feed {*}$mux_location]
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

# In shift mode scan_clk clocks both the core tree and the register-clock tree. The register
# tree is a few stages deep, so its registers took scan_clk about 300 ps before the core's, and
# the crossings between them missed hold in shift by as much (351 ps at sign-off). Delay stages
# after the register clock's mux bring its registers to the core registers' mean arrival. In func
# the register clock's budgets count from its own mean arrival, and its crossings to the core
# are bounded without latency, so the added delay costs nothing there.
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
# core_clk still starts at the mux for the tree builder, which stops scan_clk there, so the
# constraints are read again for the shift clock's arrivals
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mux [$block findInst u_control.u_reg_clock_mux.u_cell]
set register_root [[$register_mux findITerm Y] getNet]
set register_loads [lmap iterm [$register_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set register_feed $register_root
set register_delays 0
while {1} {
  lassign [shift_means] core_mean register_mean
  puts [format "cts: in shift, core registers %.1f ps, register-clock registers %.1f ps at SS" $core_mean $register_mean]
  if {$core_mean - $register_mean <= 20.0 || $register_delays >= 30} break
  set register_feed [clock_buffer $delay_master register_delay_$register_delays $register_feed {*}[$register_mux getLocation]]
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $register_feed
  }
  incr register_delays
  estimate_parasitics -placement
}
