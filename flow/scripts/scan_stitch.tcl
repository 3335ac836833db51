# Chains are stitched by location once the flops are placed. Each chain covers a
# horizontal slice of the flops and runs in strips of about 10 um, alternating
# direction and starting at the edge that holds the scan ports.
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]

# own chains are the scan outputs that synthesis tied low, directly or through buffers
proc tie_cells {net} {
  set cells {}
  while {1} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match TIELO* $master]} {
      return $cells
    }
    if {![string match BUFx* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chains {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] && [llength [tie_cells [$bterm getNet]]] > 0} {
    lappend chains $index
  }
}
if {[llength $chains] == 0} {
  error "scan: no tied scan_out port to stitch"
}

# each register's functional clock decides its place in a chain. The flow's SDC puts scan_clk on
# both clock muxes, so every register also sees scan_clk: that clock is skipped here, or all
# registers would fall into one domain and no lockup latch would stand between the core and the
# register-clock trees, which have different insertion in shift mode too.
set clock_of [dict create]
foreach clock [all_clocks] {
  if {[get_name $clock] in {scan_clk core_clk_out}} {
    continue
  }
  foreach cell [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [get_name $clock]} {
      error "scan: register $name is clocked by both [dict get $clock_of $name] and [get_name $clock]"
    }
    dict set clock_of $name [get_name $clock]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
proc clock_name {clock_of inst} {
  if {[dict exists $clock_of [$inst getName]]} {
    return [dict get $clock_of [$inst getName]]
  }
  return none
}

set counts [dict create]
foreach inst $flops {
  dict incr counts [clock_name $clock_of $inst]
}
set domains [lsort -decreasing -integer -stride 2 -index 1 $counts]
puts "scan: [llength $flops] scan flops in domains $domains"
set main_clock [lindex $domains 0]

set main_flops {}
set other_flops [dict create]
foreach inst $flops {
  set clock [clock_name $clock_of $inst]
  if {$clock eq $main_clock} {
    lappend main_flops $inst
  } else {
    dict lappend other_flops $clock $inst
  }
}

set scan_in_bterm [$block findBTerm "scan_in\[[lindex $chains 0]\]"]
set port_x [[[lindex [$scan_in_bterm getBPins] 0] getBBox] xMin]
set from_east [expr {$port_x > ([$die xMin] + [$die xMax]) / 2}]

proc location_order {insts from_east} {
  set strip [ord::microns_to_dbu 10.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {($row % 2 == 0) == !$from_east ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# slices of equal length, from south to north
set by_height [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $main_flops]
set chain_count [llength $chains]
set per_chain [expr {int(ceil(double([llength $by_height]) / $chain_count))}]

set stitched 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [lindex $chains $chain]
  set members [location_order [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $from_east]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {[llength [$previous getITerms]] > 0} {
    error "scan: scan_in\[$index\] already drives logic"
  }

  # registers of other clocks go at the end of the last chain, behind one lockup latch per change of clock
  if {$chain == $chain_count - 1} {
    dict for {clock insts} $other_flops {
      lappend members {*}[location_order $insts $from_east]
    }
  }

  set last_clock ""
  foreach inst $members {
    set clock [clock_name $clock_of $inst]
    if {$last_clock ne "" && $clock ne $last_clock} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$lockups"]
      lassign [$last_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous [$qn getNet]
    set last_clock $clock
    set last_inst $inst
    incr stitched
  }

  # the tie that held scan_out low goes once the chain drives the port, with any buffer behind it
  set port [$block findBTerm "scan_out\[$index\]"]
  set ties [tie_cells [$port getNet]]
  $port disconnect
  $port connect $previous
  foreach inst $ties {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  puts "scan: chain $index has [llength $members] flops, from scan_in\[$index\] to scan_out\[$index\]"
}
global_connect
puts "scan: $stitched flops on [llength $chains] chains, $lockups lockup latches"
