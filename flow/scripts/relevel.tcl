# The top's tree was levelled at the clock tree stage on the platform's estimate of the clock
# wires. Routed globally, the long branches came out up to 180 ps faster than the levelling's
# delay buffers, so the top's registers spread from 244 to 447 ps again. The leaves are levelled
# once more here, on global-route parasitics, and the partitions' branch is brought to the top's
# mean. The tree stage's delay stages above late registers come out first.
source flow/scripts/clock_levels.tcl
set database [ord::get_db]
set delay_master [$database findMaster BUFx2_ASAP7_75t_L]
set copy_master [$database findMaster BUFx8_ASAP7_75t_SL]
set trunk_master [$database findMaster BUFx12_ASAP7_75t_SL]

# The net takes a name of its own: named like its driver, its SPEF nodes (net:index) read as
# the driver's pins, and the parasitics of 135 nets were dropped (STA-1652).
proc relevel_buffer {master name feed x y} {
  clock_buffer $master $name $feed $x $y grlevel_ grlevelnet_
}

proc pin_latency {pin} {
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
  return [expr {[tcl::mathfunc::max {*}[dict values $corners]] * 1e12}]
}

set internal [partition_insertion]

# {clock pin, latency of the partition's registers} of each partition
proc partition_sinks {} {
  global block internal
  set sinks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {zsic_basis zsic_lane}} continue
    lappend sinks [list [$inst findITerm clk] [expr {[pin_latency [get_pins [$inst getName]/clk]] + [dict get $internal $master]}]]
  }
  return $sinks
}

proc relevel_report {label} {
  set top [dict values [register_latencies]]
  set parts [lmap entry [partition_sinks] {lindex $entry 1}]
  puts [format "relevel: %s, top registers %.1f to %.1f ps (5th %.1f, 95th %.1f, mean %.1f), partition registers %.1f to %.1f ps at SS" \
    $label [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [percentile $top 0.05] [percentile $top 0.95] \
    [mean $top] [tcl::mathfunc::min {*}$parts] [tcl::mathfunc::max {*}$parts]]
  return [list [percentile $top 0.95] [mean $top] [mean $parts]]
}

lassign [relevel_report "global route"] top_95th top_mean partition_mean

# The delay stages that the tree stage put ahead of gate groups and leaves were sized on its
# estimate. Where a register now comes later than the 95th percentile, the BUFx2 stages above it
# come out again, as many as its lateness allows for every register that they feed.
proc delay_stages_above {iterm} {
  global delay_master
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst getMaster] eq $delay_master && [regexp {^clkbuf_(level|gate_delay)_} [$inst getName]]} {
      lappend stages $inst
    } elseif {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set input [lindex [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK" ? $candidate : [continue]}}] 0]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $stages
}

proc sinks_below {inst} {
  set found {}
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set output [$load getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend pending [$output getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set latencies [register_latencies]
set removable {}
dict for {iterm latency} $latencies {
  if {$latency <= $top_95th + 15.0} continue
  foreach stage [delay_stages_above $iterm] {
    dict set removable $stage 1
  }
}
global_route -start_incremental
set removed 0
foreach stage [dict keys $removable] {
  # a stage goes only if every register below it stays at or after the 95th percentile
  set affected [sinks_below $stage]
  set earliest inf
  foreach sink $affected {
    if {[dict exists $latencies $sink]} {
      set earliest [expr {min($earliest, [dict get $latencies $sink])}]
    }
  }
  if {$earliest - 20.0 < $top_95th} continue
  remove_buffer $stage
  foreach sink $affected {
    if {[dict exists $latencies $sink]} {
      dict set latencies $sink [expr {[dict get $latencies $sink] - 20.0}]
    }
  }
  incr removed
}
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing
lassign [relevel_report "$removed delay stages of late registers removed"] top_95th top_mean partition_mean
set partition_pins [partition_sinks]
set partition_latest [tcl::mathfunc::max {*}[lmap entry $partition_pins {lindex $entry 1}]]
set target [expr {max($top_95th, $partition_latest)}]

# each leaf's registers, with the latest of them
set leaves [leaf_registers [register_latencies]]

# The forwarded clock's leaf copy is levelled with the registers, so that core_clk_out leaves
# with them.
set port [$block findBTerm core_clk_out]
set port_net [$port getNet]
set port_driver [[$port_net getFirstOutput] getInst]
dict set leaves $port_driver [list [pin_latency [get_pins [$port_driver getName]/Y]] {}]

# As at the clock tree stage, a BUFx2 stage adds about 20 ps at SS and the leaf copy about 30.
# The router follows the edits only between the incremental calls.
global_route -start_incremental
set stages_added 0
set branches 0
dict for {inst leaf} $leaves {
  lassign $leaf latest pins
  set stages [expr {int(round(($target - $latest - 30.0) / 20.0))}]
  if {$stages < 0} continue
  lassign [$inst getLocation] x y
  if {$inst eq $port_driver} {
    # the port's copy itself takes the delay at its input
    set input [$inst findITerm A]
    set feed [$input getNet]
    for {set stage 0} {$stage <= $stages} {incr stage} {
      set feed [relevel_buffer $delay_master $stages_added $feed $x $y]
      incr stages_added
    }
    $input disconnect
    $input connect $feed
  } else {
    set feed [[$inst getFirstOutput] getNet]
    for {set stage 0} {$stage <= $stages} {incr stage} {
      set master [expr {$stage == $stages ? $copy_master : $delay_master}]
      set feed [relevel_buffer $master $stages_added $feed $x $y]
      incr stages_added
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  incr branches
}

# Each partition's clock pin gets trunk stages beside it up to the latest partition. The basis
# unit's branch has no straight way across the basis unit to its west edge, and its net went
# round by the north band (206 ps in one stage on the fifth pass's tree).
foreach entry $partition_pins {
  lassign $entry iterm sink
  set stages [expr {int(round(($partition_latest - $sink) / 19.0))}]
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [relevel_buffer $trunk_master match_${name}_$stage [$iterm getNet] [$box xMin] [$box yMin]]
    $iterm disconnect
    $iterm connect $feed
  }
  puts "relevel: $name clock pin gets $stages matching stages"
}
detailed_placement {*}$displacement
global_route -end_incremental {*}$congestion
estimate_parasitics -global_routing
lassign [relevel_report [format "%d leaves levelled towards %.1f ps with %d stages" $branches $target $stages_added]] \
  top_95th top_mean partition_mean

# The partitions' branch gets trunk stages ahead of its first buffer to meet the top's mean. A
# BUFx12 stage there added 19 ps at SS.
set trunk_stages [expr {min(10, int(round(($top_mean - $partition_mean) / 19.0)))}]
if {$trunk_stages > 0} {
  global_route -start_incremental
  set partition_buffer [$block findInst clkbuf_partitions]
  set partition_input [$partition_buffer findITerm A]
  for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set feed [relevel_buffer $trunk_master trunk_$stage [$partition_input getNet] {*}[$partition_buffer getLocation]]
    $partition_input disconnect
    $partition_input connect $feed
  }
  detailed_placement {*}$displacement
  global_route -end_incremental {*}$congestion
  estimate_parasitics -global_routing
  relevel_report "partition branch delayed by $trunk_stages stages"
}

# the latest registers, for the record
set latest [lrange [lsort -real -decreasing -stride 2 -index 1 [register_latencies]] 0 19]
foreach {iterm latency} $latest {
  set driver [[$iterm getNet] getFirstOutput]
  puts [format "relevel: late %.1f ps %s/%s on %s" $latency [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]]
}
