suppress_msg 1212
set failures 0
set checks [open $flat(out)/checks.tsv w]
set summary [open $flat(out)/summary.tsv w]

proc record {section item verdict args} {
  global checks failures
  puts $checks [join [list $section $item $verdict {*}$args] \t]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc figure {name value} {
  global summary
  puts $summary "$name\t$value"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

foreach library $flat(libraries) {
  read_liberty $library
}

foreach netlist $flat(netlists) {
  read_verilog $netlist
}
link_design zsic

# partitions must link as netlists, and every other leaf needs a timing model
foreach {instance module} $flat(partitions) {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [$cell is_leaf] || [[$cell cell] name] ne $module} {
    record link $instance FAIL "not linked as the netlist of $module"
  } else {
    record link $instance PASS "[llength [get_cells $instance/*]] cells"
  }
}
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set master [[$cell cell] name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr missing $master
    }
  }
}
if {[dict size $missing]} {
  record link models FAIL "no timing model: $missing"
}
figure instances [llength [get_cells -hierarchical *]]

# parasitics of each level, the partitions' at their instances
if {[llength $flat(spef)]} {
  foreach {instance spef} $flat(spef) {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
    sta::set_path_divider /
  }
} else {
  puts "flat timing: ESTIMATE, parasitics were not read (--no-spef), so nets have no wire delay"
}

# constraints of the mode, with the budgets counted from the propagated clocks
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach sdc $flat(sdc) {
  source $sdc
}
set_propagated_clock [all_clocks]

# drivers without parasitics, leaving out outputs that drive nothing (unused memory bits)
if {[llength $flat(spef)]} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
} else {
  with_output_to_variable annotation { report_parasitic_annotation }
}
set counts {}
set drivers {unannotated {} partial {}}
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {[string trim $line] ne ""} {
    dict lappend drivers $section [string trim $line]
  }
}
if {[dict size $counts] != 2} {
  error "report_parasitic_annotation gave no counts: $annotation"
}
set floating 0
foreach section {unannotated partial} {
  set kept {}
  foreach name [dict get $drivers $section] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ([$pin net] eq "NULL" || ![llength [sta::net_load_pins [$pin net]]])} {
      incr floating
    } else {
      lappend kept $name
    }
  }
  dict set drivers $section $kept
}
set unannotated [expr {[dict get $counts unannotated] - $floating}]
set partial [dict get $counts partial]
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial
if {[llength $flat(spef)]} {
  set verdict [expr {$unannotated + $partial ? "FAIL" : "PASS"}]
  record parasitics annotation $verdict "unannotated $unannotated, partially annotated $partial, $floating unloaded outputs left out" \
    [join [lrange [concat [dict get $drivers unannotated] [dict get $drivers partial]] 0 9] " "]
} else {
  record parasitics annotation ESTIMATE "not read, $unannotated drivers unannotated"
}
