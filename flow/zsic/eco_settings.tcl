# Hold is repaired on the routed database (see groute_settings.tcl), with the kit's hold buffers
# as at the clock tree stage.
set eco_hold 1
set eco_hold_margin 10
set eco_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
