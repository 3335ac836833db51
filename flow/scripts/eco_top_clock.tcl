# The top's clock distribution set again on the routed parasitics, ahead of the ECO's hold repair
# (flow/zsic/eco_settings.tcl sources it, so that the hold repair and the setup swaps see the final
# clock). The tree stage and global route level the sink groups on estimates. On release 1.1's
# routed top after its second ECO round, clock insertion read the top's registers from 479.2 ps to
# 547.2 ps at SS, with every group's mean between 497 and 527 ps at global route, and the register
# clock's registers 45 ps ahead of the core's in mode shift. core_clk_out left on three LVT BUFx2
# stages after its leaf copy, the last of them driving the port: at SS they took 74 ps and put the
# port 101.2 ps after the earliest sink, and at FF its shift hold against the lanes' registers was
# still 3.8 ps short in flat timing. An LVT BUFx2 takes 16.6 ps at SS and 9.2 ps at FF: it adds
# almost twice as much at SS, where the port has the least room, as at FF, where its hold needs it.
#
# Here, on the extracted parasitics of the routed database:
# - a leaf buffer more than 20 um from the centre of its registers moves there;
# - a sink group whose mean lies more than half a stage before the target (the mean of all sinks,
#   partitions at their own registers) gets delay stages at its root; none is taken out;
# - in mode shift, the register clock's registers get stages after their mux until their mean
#   lies within half a stage of the core's top registers;
# - core_clk_out gets LVT BUFx2 stages ahead of its leaf copy, which keeps driving the port, as
#   many as keep its SS arrival 5 ps inside the insertion limit and inside the skew limit from the
#   earliest sink. Its shift budget counts from the mean sink, and its hold there binds at FF, so
#   it is made as late as the SS limits allow. A stage takes about 1.8 times as long at SS as at
#   FF; the report gives both, and the FF hold is judged by flat timing.
# The new and moved cells are legalized with every other cell locked, and their nets are routed
# again with the hold round's.

source flow/scripts/clock_levels.tcl
source flow/scripts/clock_groups.tcl
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set internal [partition_insertion]
# A view's earliest arc is an early arrival and its latest a late one; the mid insertion counts
# both as late arrivals, as insertion is measured.
set internal_slow_mid [dict map {part low} [partition_insertion slow min] {
  expr {($low * 1.05 / 0.95 + [dict get [partition_insertion slow max] $part]) / 2.0}
}]
source $build/clock_groups.tcl
resolve_groups

# at most this many delay stages at core_clk_out, and the SS delay assumed for the first
set forward_limit 6
set stage_slow_guess 18.0

set clock_report [open $build/eco_clock_report.txt w]
# the fillers go first, or the legalizer finds no room for the new stages
remove_fillers
# The incremental route is opened before any edit, so that every new net gets guides. Opened after
# them, on the third build's routed top, three new nets whose cells did not move in the
# legalization (clknet_ecodelay_17, clknet_ecodelay_35, clknet_forwarded_delay_0) got none, the
# detailed route left them open, and sign-off's parasitics check failed on them.
global_route -start_incremental
set clock_placed {}
foreach inst [$block getInsts] {
  dict set clock_placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# core_clk arrival of a rising edge at a pin, in ps: side max is late, min early
proc corner_arrival {pin corner side} {
  sta::worst_slack_cmd max
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key clock key_corner mark
    if {$clock eq "core_clk" && $key_corner eq $corner && $mark eq "rise"} {
      lappend found $time
    }
  }
  if {![llength $found]} {
    error "eco clock: no core_clk arrival at [get_full_name $pin] at $corner"
  }
  set value [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
  expr {$value * 1e12}
}

proc all_sink_mean {arrivals} {
  set sum 0.0
  set count 0
  dict for {group figures} $arrivals {
    lassign $figures mean earliest latest sinks
    set sinks [expr {[lindex $group 0] eq "partitions" ? 0 : $sinks}]
    set sum [expr {$sum + $mean * $sinks}]
    incr count $sinks
  }
  return [list $sum $count]
}

# clock leaves
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* $master]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] < 2} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]
  lassign [$inst getLocation] leaf_x leaf_y
  set distance [expr {abs($center_x - $leaf_x) + abs($center_y - $leaf_y)}]
  if {$distance <= [ord::microns_to_dbu 20.0]} continue
  # a leaf that the tree stage held in place is legalized here once it moves
  $inst setPlacementStatus PLACED
  $inst setLocation $center_x $center_y
  puts $clock_report [format "leaf %s moved %.1f um to its %d registers" [$inst getName] [ord::dbu_to_microns $distance] [llength $sinks]]
}

# sink groups: the target is the mean over every register and memory, the partitions' counted at
# their registers' mid insertion from their slow views, as many times as their netlists have
# registers
set arrivals [group_arrivals]
lassign [all_sink_mean $arrivals] sum count
foreach {part part_registers} [partition_registers] {
  dict for {group figures} $arrivals {
    if {[lindex $group 0] ne "partitions"} continue
    foreach iterm [dict get $group_sinks $group] {
      if {[[[$iterm getInst] getMaster] getName] ne $part} continue
      set sum [expr {$sum + ([late_arrival $iterm] + [dict get $internal_slow_mid $part]) * $part_registers}]
      incr count $part_registers
    }
  }
}
set target [expr {$sum / $count}]
arrival_table "routed, before" $arrivals $target
puts $clock_report [format "target %.1f ps at SS, the mean over %d sinks" $target $count]
set added 0
dict for {group figures} $arrivals {
  set stages [expr {int(round(($target - [lindex $figures 0]) / $stage_delay))}]
  if {$stages <= 0} continue
  delay_chain [dict get $group_roots $group] $stages ecodelay $group
  incr added $stages
  puts $clock_report [format "group %s: mean %.1f ps, %d stages" $group [lindex $figures 0] $stages]
}
puts $clock_report "delay stages added: $added"

# the register clock in mode shift, after its mux
set mux [lindex [lmap inst [$block getInsts] {expr {[string match *u_core_clock_mux.u_cell [$inst getName]] ? $inst : [continue]}}] 0]
set register_mux [lindex [lmap inst [$block getInsts] {expr {[string match *u_reg_clock_mux.u_cell [$inst getName]] ? $inst : [continue]}}] 0]
if {$mux eq "" || $register_mux eq ""} {
  error "eco clock: no core or register clock mux"
}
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
lassign [shift_means] core_mean register_mean
puts $clock_report [format "shift before: core registers %.1f ps, register-clock registers %.1f ps at SS" $core_mean $register_mean]
set stages [expr {int(round(($core_mean - $register_mean) / $stage_delay))}]
if {$stages > 0} {
  set register_output [$register_mux getFirstOutput]
  set register_loads [lmap iterm [[$register_output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set feed [$register_output getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set feed [clock_buffer $delay_master register_ecodelay_$stage $feed {*}[$register_mux getLocation]]
  }
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $feed
  }
  lassign [shift_means] core_mean register_mean
}
puts $clock_report [format "shift after %d stages: core registers %.1f ps, register-clock registers %.1f ps at SS" \
  [expr {max(0, $stages)}] $core_mean $register_mean]

# core_clk_out: its leaf copy drives the port, and the stages go ahead of it. The port carries the
# generated clock core_clk_out, so the arrival is read at the leaf copy's output, about a picosecond
# of wire before the port.
set leaf_copy [[[$block findBTerm core_clk_out] getNet] getFirstOutput]
if {$leaf_copy eq "NULL"} {
  error "eco clock: core_clk_out has no driver"
}
set port_pin [sta::find_pin [$leaf_copy getName /]]
set leaf_copy [$leaf_copy getInst]
# The mean of every sink at FF, without the derates of the constraints (the late arrivals read
# 5% long), the partitions counted at their registers' mid insertion from their fast views
proc fast_nominal_mean {} {
  global group_sinks internal_fast_mid registers
  set sum 0.0
  set count 0
  dict for {group iterms} $group_sinks {
    foreach iterm $iterms {
      set time [expr {[corner_arrival [sta::find_pin [$iterm getName /]] fast max] / 1.05}]
      if {[lindex $group 0] eq "partitions"} {
        set part [[[$iterm getInst] getMaster] getName]
        set weight [dict get $registers $part]
        set time [expr {$time + [dict get $internal_fast_mid $part]}]
      } else {
        set weight 1
      }
      set sum [expr {$sum + $time * $weight}]
      incr count $weight
    }
  }
  expr {$sum / $count}
}
set registers [partition_registers]
set internal_fast_mid [dict map {part low} [partition_insertion fast min] {
  expr {($low / 0.95 + [dict get [partition_insertion fast max] $part] / 1.05) / 2.0}
}]

# The stage's SS delay, measured on the first, keeps the port within the insertion limit and the
# skew limit of the earliest sink, each with a margin.
set insertion_limit 595.0
set skew_limit 100.0
set slow_margin 5.0
# The earliest sink: a top group's, or a partition's earliest register from its slow view, read
# back to a late arrival (times 1.05 / 0.95). On the previous build of release 1.1's routed top
# that gave the basis unit's earliest register at 485.6 ps, where flat timing read 485.7 ps.
set internal_slow_min [dict map {part early} [partition_insertion slow min] {expr {$early * 1.05 / 0.95}}]
set earliest inf
dict for {group figures} [group_arrivals] {
  if {[lindex $group 0] eq "partitions"} {
    foreach iterm [dict get $group_sinks $group] {
      set part [[[$iterm getInst] getMaster] getName]
      set earliest [expr {min($earliest, [late_arrival $iterm] + [dict get $internal_slow_min $part])}]
    }
  } else {
    set earliest [expr {min($earliest, [lindex $figures 1])}]
  }
}
set slow_cap [expr {min($insertion_limit, $earliest + $skew_limit) - $slow_margin}]
puts $clock_report [format "earliest sink %.1f ps at SS, so core_clk_out may reach %.1f ps there" $earliest $slow_cap]
set stage_slow 0.0
set forward_stages 0
set mean_fast [fast_nominal_mean]
while {1} {
  set nominal [expr {[corner_arrival $port_pin fast min] / 0.95}]
  set late_slow [corner_arrival $port_pin slow max]
  if {$forward_stages > 0 && $stage_slow == 0.0} {
    set stage_slow [expr {$late_slow - $previous_slow}]
  }
  puts $clock_report [format "core_clk_out after %d stages: %.1f ps at FF without derates, the mean sink %.1f ps; %.1f ps at SS, cap %.1f ps" \
    $forward_stages $nominal $mean_fast $late_slow $slow_cap]
  if {$forward_stages >= $forward_limit || $late_slow + max($stage_slow, $stage_slow_guess) > $slow_cap} break
  set previous_slow $late_slow
  set input [$leaf_copy findITerm A]
  set feed [$input getNet]
  $input disconnect
  set net [clock_buffer $delay_master forwarded_delay_$forward_stages $feed {*}[$leaf_copy getLocation]]
  $input connect $net
  incr forward_stages
}

set arrivals [group_arrivals]
arrival_table "routed, after" $arrivals $target
set all_times {}
dict for {group figures} $arrivals {
  lassign $figures mean earliest latest sinks
  puts $clock_report [format "%-44s %6d %8.1f %8.1f %8.1f" $group $sinks $mean $earliest $latest]
  lappend all_times $earliest $latest
}
puts $clock_report [format "group skew %.1f ps at SS, core_clk_out %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] [corner_arrival $port_pin slow max]]

# Only new and moved cells may move. Their nets are routed again in the hold round's detailed
# route, with guides from this incremental call.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $clock_placed $name] || [dict get $clock_placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} -left 1 -right 1
detailed_placement -max_displacement {2000 400}
set_placement_padding -masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_placed $name] && [dict get $clock_placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts $clock_report "clock nets routed again: [dict size $changed]"
close $clock_report

# The constraints are read again, so that the timer starts afresh on the changed clock. Without
# it the hold repair that follows stopped with an assertion in the timer's required-time search
# (a vector index, signal 6); with it, run by hand on the same database, the repair ran.
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts [exec cat $build/eco_clock_report.txt]
