set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
source $platform/liberty_suppressions.tcl
set rams [dict get {zsic_basis fakeram_256x64 zsic_lane fakeram7_128x64 zsic fakeram7_2048x39} $level]

# the same releases as the platform's own lists; some groups ship a second one
proc read_corner_libraries {corner} {
  global platform level corners rams
  set lib_corner [dict get {slow SS fast FF typical TT} $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]

  # standard cells in the three flavours that synthesis maps to
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_$release
    }
  }

  # memories have a typical view only
  read_liberty {*}$corner_option $platform/lib/NLDM/$rams.lib

  if {$level eq "zsic"} {
    read_liberty {*}$corner_option $::env(PLL_VIEWS)/zsic_pll_[string tolower $lib_corner].lib
    foreach part {zsic_basis zsic_lane} {
      read_liberty {*}$corner_option $::env(PART_VIEWS)/$part/${part}_$corner.lib
    }
  }
}

# setup is repaired at the slow corner and hold at both
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  read_corner_libraries $name
}
