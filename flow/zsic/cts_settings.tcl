# The top's scan links cross leaves of different latency, and bare buffers took 8,700 to mend
# their hold. The kit's hold buffers give more delay a cell, so the top may use them.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The solver's fence served placement. The legalizer would push the tree's and the repair's new
# buffers out of it, up to 60 um from the registers that they serve, so it goes before the tree.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Smaller clusters keep a leaf buffer's load low: one leaf drove its registers 189 ps after its input.
set tree_options {-sink_clustering_max_diameter 40}

# No hold repair here. The tree is levelled again on global-route parasitics, which moved leaves
# by up to 270 ps, and hold buffers sized on this estimate went where the routed tree needs none:
# rx_data[5] got three HB4 cells (333 ps at SS) and the received-tone input paths set the worst
# setup at global route (-122.8 ps). The top's hold is repaired on the routed database
# (eco_settings.tcl).
set hold_margin {}
