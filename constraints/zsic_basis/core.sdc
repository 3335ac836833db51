source /opt/signoff/sdc.tcl

# clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram_256x64 ships a typical view only, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

set outside [at_mean_arrival core_clk]

# Minimums: the top's tree holds each sink group within 40 ps of its target arrival. A top register
# that captures an output may be clocked 40 ps after this partition's mean arrival and hold 10 ps
# more, so outputs get -50 ps. One that launches an input may be clocked 40 ps before the mean,
# and at least 15 ps of clock to output follow at FF, so inputs get -25 ps.

# Reset from the register after the top's core reset synchronizer, which drives every partition and
# the top's own registers: up to 40 ps of clock after the mean, about 75 ps of clock to output and
# five buffer stages across the die (375 ps at SS to this partition in flat timing of release 1.1's
# routed top after its second ECO round). Inside, rst_n reaches the flush unit's clock gates, whose
# enable takes 82 ps of setup, so the partition keeps the rest.
set_input_delay {*}$outside -max 390 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]

# scan enable from the die port
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min -25 [get_ports scan_en]

# Transmit samples from the top's port register slice at the west edge, across the history region:
# the slice's read index selects one of its two entries, and 97 um of wire follow (370 ps at SS in
# flat timing of release 1.1's routed top after its second ECO round).
set_input_delay {*}$outside -max 420 [get_ports {tx_valid tx_data[*] tx_first}]
set_input_delay {*}$outside -min -25 [get_ports {tx_valid tx_data[*] tx_first}]
set_output_delay {*}$outside -max 550 [get_ports tx_ready]
set_output_delay {*}$outside -min -50 [get_ports tx_ready]

# basis terms into the top's output register bank at the west edge, whose registered ready comes back
set_output_delay {*}$outside -max 500 [get_ports {bt_valid bt_data[*] bt_first}]
set_output_delay {*}$outside -min -50 [get_ports {bt_valid bt_data[*] bt_first}]
set_input_delay {*}$outside -max 300 [get_ports bt_ready]
set_input_delay {*}$outside -min -25 [get_ports bt_ready]

# broadcast vector from the channel registers
set_input_delay {*}$outside -max 250 [get_ports {bv_valid bv_data[*] bv_group[*] bv_bank bv_accumulate bv_slot_first bv_slot_last}]
set_input_delay {*}$outside -min -25 [get_ports {bv_valid bv_data[*] bv_group[*] bv_bank bv_accumulate bv_slot_first bv_slot_last}]
set_output_delay {*}$outside -max 400 [get_ports bv_credit]
set_output_delay {*}$outside -min -50 [get_ports bv_credit]

# Solver port. The solver link's basis-side registers sit between the solver's fence in the east
# strip and this partition in the west (386 ps at SS to sv_read in flat timing of release 1.1's
# routed top after its second ECO round).
set_input_delay {*}$outside -max 420 [get_ports {sv_read sv_bank sv_addr[*]}]
set_input_delay {*}$outside -min -25 [get_ports {sv_read sv_bank sv_addr[*]}]
set_output_delay {*}$outside -max 300 [get_ports {sv_rdata[*]}]
set_output_delay {*}$outside -min -50 [get_ports {sv_rdata[*]}]

# scan chains
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -25 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -50 [get_ports {scan_out[*]}]
