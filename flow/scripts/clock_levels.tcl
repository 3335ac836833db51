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

# insertion inside each partition, from a clock tree arc (max: the latest register, min: the
# earliest) of its timing view at a corner
proc partition_insertion {{corner slow} {arc max}} {
  set internal {}
  foreach part {zsic_basis zsic_lane} {
    set input [open $::env(PART_VIEWS)/$part/${part}_$corner.lib]
    set text [read $input]
    close $input
    if {![regexp "${arc}_clock_tree_path;.*?cell_rise\[^\n\]*\n\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> rise]} {
      error "clock levels: no ${arc}_clock_tree_path in the $corner view of $part"
    }
    dict set internal $part $rise
  }
  return $internal
}

# registers and memories inside each partition, counted in its final netlist
proc partition_registers {} {
  set counts {}
  foreach part {zsic_basis zsic_lane} {
    set input [open $::env(PART_VIEWS)/$part/final.v]
    set count 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*(SDF\w+|DFF\w+|DHL\w+|DLL\w+|fakeram\w+)\s} $line]} {
        incr count
      }
    }
    close $input
    if {$count == 0} {
      error "clock levels: no register in the final netlist of $part"
    }
    dict set counts $part $count
  }
  return $counts
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
