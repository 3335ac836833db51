# procedures that the top's tree stage and its levelling at global route share

# a placed clock buffer fed from a net, driving a clock net of its own, which is returned
proc clock_buffer {master name feed x y {inst_prefix clkbuf_} {net_prefix clknet_}} {
  global block
  set buffer [odb::dbInst_create $block $master $inst_prefix$name]
  set net [odb::dbNet_create $block $net_prefix$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# a buffer taken out, its loads moved to its input net
proc remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# insertion inside each partition, from the clock tree arc of its slow timing view
proc partition_insertion {} {
  set internal {}
  foreach part {zsic_basis zsic_lane} {
    set input [open $::env(PART_VIEWS)/$part/${part}_slow.lib]
    set text [read $input]
    close $input
    if {![regexp {max_clock_tree_path;.*?cell_rise[^\n]*\n\s*values\("([0-9.]+)"\)} $text -> rise]} {
      error "clock levels: no max_clock_tree_path in the slow view of $part"
    }
    dict set internal $part $rise
  }
  return $internal
}

# core_clk latency of every top register's clock pin at the slowest loaded corner, in ps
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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
