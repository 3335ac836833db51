source flow/scripts/load.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop but the synchronizers' first stages becomes a scan flop
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend kept "$name ($master)"
    }
    continue
  }
  if {[string match *sync_first* $name]} {
    lappend kept "$name ($master)"
    continue
  }

  # SDFH has the same QN polarity as DFFHQN, so D, CLK and QN carry over
  set nets [dict create]
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    [$scan findITerm $term] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan: $swapped flops replaced, [llength $kept] sequential cells left as they are"
foreach cell $kept {
  puts "scan: not replaced $cell"
}

write_db $build/scan.odb
