if {[catch {

source $flat(root)/scripts/flat_timing_load.tcl

set insertion_limit 595.0
set skew_limit 100.0

# the mode's clock source: the PLL output in func, the scan_clk port in shift
set clock [sta::find_clock $flat(clock)]
set sources [lmap pin [$clock sources] {get_full_name $pin}]
figure source [join $sources " "]
sta::worst_slack -max

proc group_of {name} {
  global flat
  foreach {instance module} $flat(partitions) {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# late arrival of the source's rising edge at the pin's active edge, in ps
proc insertion {pin edge {names {}}} {
  global flat
  lappend names $flat(clock)
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $key name corner mark
    if {$name ni $names} continue
    if {$mark eq "rise" || ![dict exists $found time]} {
      dict set found time [expr {$time * 1e12}]
    }
  }
  if {[dict exists $found time]} {
    return [dict get $found time]
  }
  return ""
}

# In shift the clock enters at the scan_clk port instead of the PLL pin, so the limit grows by the
# port's offset, the arrival at the core clock mux's scan_clk input.
if {$flat(mode) eq "shift"} {
  set offset ""
  set mux [get_cells -quiet u_control.u_core_clock_mux.u_cell]
  if {$mux eq ""} {
    error "no core clock mux u_control.u_core_clock_mux.u_cell"
  }
  foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
    set time [insertion $pin rise]
    if {$time ne ""} {
      set offset $time
    }
  }
  if {$offset eq ""} {
    error "$flat(clock) does not reach the core clock mux"
  }
  figure port_offset_ps [format %.1f $offset]
  set insertion_limit [expr {$insertion_limit + $offset}]
}

# sinks: registers, memory clock pins and the forwarded clock port
set sinks {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  # the PLL's reference input belongs to ref_clk, which the PLL turns into the core clock
  if {[$cell name] eq "zsic_pll"} continue
  set kind [expr {[string match fakeram* [$cell name]] ? "SRAMs" : "registers"}]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set name [get_full_name $pin]
  set time [insertion $pin $edge]
  set group "[group_of $name] $kind"
  if {$time eq ""} {
    dict incr unclocked $group
  } else {
    dict lappend sinks $group [list $time $name]
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin]} continue
    set name [get_full_name $pin]
    set group "[group_of $name] SRAMs"
    if {[dict exists $sinks $group] && [lsearch -index 1 [dict get $sinks $group] $name] >= 0} continue
    set time [insertion $pin rise]
    if {$time eq ""} {
      dict incr unclocked $group
    } else {
      dict lappend sinks $group [list $time $name]
    }
  }
  $pins finish
}
# in func the port carries its own generated clock, whose arrival there includes the path from the PLL
set time [insertion [[sta::top_instance] find_pin core_clk_out] rise core_clk_out]
if {$time eq ""} {
  dict incr unclocked core_clk_out
} else {
  dict set sinks core_clk_out [list [list $time core_clk_out]]
}

# clock buffers and gates in each level, to show whether its tree is built
set buffers {}
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} continue
  set library_cell [$cell liberty_cell]
  if {$library_cell eq "NULL"} continue
  set buffer [expr {[$library_cell is_buffer] || [$library_cell is_inverter]}]
  set gate [string match ICG* [$library_cell name]]
  if {!$buffer && !$gate} continue
  set pins [$cell pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      dict incr [expr {$buffer ? "buffers" : "gates"}] [group_of [get_full_name $pin]]
    }
  }
  $pins finish
}
set clock_cells 0
set levels top
foreach {instance module} $flat(partitions) {
  lappend levels $instance
}
foreach level $levels {
  set count [expr {[dict exists $buffers $level] ? [dict get $buffers $level] : 0}]
  set gated [expr {[dict exists $gates $level] ? [dict get $gates $level] : 0}]
  incr clock_cells $count
  record tree $level [expr {$count ? "PASS" : "FAIL"}] "$count clock buffers and inverters, $gated clock gates"
}
figure clock_cells $clock_cells

# insertion and skew per group and overall
set table [open $flat(out)/sinks.tsv w]
puts $table [join {group sink insertion_ps} \t]
set groups {{top registers} {top SRAMs}}
foreach {instance module} $flat(partitions) {
  lappend groups "$instance registers" "$instance SRAMs"
}
lappend groups core_clk_out
set all {}
foreach group $groups {
  set missed [expr {[dict exists $unclocked $group] ? [dict get $unclocked $group] : 0}]
  if {![dict exists $sinks $group]} {
    record insertion $group FAIL "no sink on $flat(clock), $missed not reached"
    continue
  }
  set times [lsort -real -index 0 [dict get $sinks $group]]
  foreach sink $times {
    puts $table [join [list $group [lindex $sink 1] [format %.1f [lindex $sink 0]]] \t]
    lappend all $sink
  }
  lassign [lindex $times 0] low low_pin
  lassign [lindex $times end] high high_pin
  set skew [expr {$high - $low}]
  set verdict [expr {$high > $insertion_limit || $skew > $skew_limit ? "FAIL" : "PASS"}]
  set note ""
  if {$missed} {
    # in func the register-clock domain of the top is no core_clk sink; elsewhere every sink must be reached
    if {$group eq "top registers" && $flat(mode) eq "func"} {
      set note "$missed on other clocks"
    } else {
      set verdict FAIL
      set note "$missed not reached by $flat(clock)"
    }
  }
  record insertion $group $verdict "[llength $times] sinks" \
    [format "max %.1f ps %s" $high $high_pin] [format "min %.1f ps %s" $low $low_pin] [format "skew %.1f ps" $skew] $note
}
close $table

if {![llength $all]} {
  error "no clock sink found on $flat(clock)"
}
set all [lsort -real -index 0 $all]
set low [lindex $all 0 0]
set high [lindex $all end 0]
set skew [expr {$high - $low}]
figure sinks [llength $all]
figure insertion_max_ps [format %.1f $high]
figure insertion_min_ps [format %.1f $low]
figure skew_ps [format %.1f $skew]
set verdict [expr {$high > $insertion_limit || $skew > $skew_limit ? "FAIL" : "PASS"}]
record insertion overall $verdict "[llength $all] sinks, limits [format %.1f $insertion_limit] ps and $skew_limit ps" \
  [format "max %.1f ps %s" $high [lindex $all end 1]] [format "min %.1f ps %s" $low [lindex $all 0 1]] [format "skew %.1f ps" $skew]

} message]} {
  puts "clock insertion: tool error: $message"
  puts $::errorInfo
  exit 2
}

figure failures $failures
close $checks
close $summary
exit [expr {$failures ? 1 : 0}]
