# Hold is repaired on the routed database (see groute_settings.tcl), with the kit's hold buffers
# as at the clock tree stage. The round is off for now: on the sixth pass's top the repair took
# hold TNS from -93.3 ns to -0.7 ns, but its router stopped at DRT-1231 (pins of untouched
# registers that a new neighbour blocked) 37 minutes in, and the second attempt did not finish
# within the pass.
set eco_hold 0
set eco_hold_margin 10
set eco_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
