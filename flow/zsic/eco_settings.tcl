# Hold is repaired on the routed database (see groute_settings.tcl), with the kit's hold buffers
# as at the clock tree stage.
set eco_hold 1
set eco_hold_margin 10
set eco_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# On the sixth pass's top the third call of the resizer gained nothing.
set eco_hold_rounds 4

# The cell that the resizer picks. It takes 45 ps at the fast corner and up to 116 ps at the slow
# one, so a pin needs 150 ps of setup slack for another.
set eco_hold_delay_cell HB4xp67_ASAP7_75t_R
set eco_hold_setup_room 150

# every signal net is routed again once a tenth of them has changed
set eco_hold_fresh_share 0.1

# Setup and data slew are repaired on the routed parasitics ahead of hold (see eco_hold.tcl).
set eco_setup 1

