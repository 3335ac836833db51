# Hold is repaired at global route after the tree. This round on the routed database takes the
# residue that the routed parasitics show, with the kit's hold buffers, and routes only the nets
# that it changed.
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

# The round is incremental: however many nets change, the other wires stay. Release 1.0 routed
# every signal net afresh here (113 minutes) once a tenth had changed, and the long wires that
# came of it missed slew.
set eco_hold_fresh_share 1.0

# The resizer's setup repair on the routed database has no parasitics for the nets that it changes
# (EST-0027). In release 1.0 it made setup worse (-277.1 ps after the route), so it is not run.
set eco_setup 0

# clock nets above the leaves keep the layers of global route
set eco_clock_layers M6-M7

# The clock distribution is set again on the routed parasitics before the hold repair, so that
# the repair sees the final clock (eco_top_clock.tcl gives the reasons).
source flow/scripts/eco_top_clock.tcl
