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

# fakeram7_128x64 ships a typical view only, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

set outside [at_mean_arrival core_clk]

# Minimums: the top's tree holds each sink group within 40 ps of its target arrival. A top register
# that captures an output may be clocked 40 ps after this partition's mean arrival and hold 10 ps
# more, so outputs get -50 ps. One that launches an input may be clocked 40 ps before the mean,
# and at least 15 ps of clock to output follow at FF, so inputs get -25 ps.

# Reset from the register after the top's core reset synchronizer, which drives every partition and
# the top's own registers: up to 40 ps of clock after the mean, about 75 ps of clock to output and
# five buffer stages across the die (301 ps at SS to lane 3, the latest lane, in flat timing of
# release 1.1's routed top after its second ECO round).
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min -25 [get_ports rst_n]

# scan enable from the die port
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min -25 [get_ports scan_en]

# lane tones from the channel registers
set_input_delay {*}$outside -max 300 [get_ports {y_valid y_data[*] y_group[*] y_coef_bank y_apply}]
set_input_delay {*}$outside -min -25 [get_ports {y_valid y_data[*] y_group[*] y_coef_bank y_apply}]

# broadcast vector from the channel registers
set_input_delay {*}$outside -max 300 [get_ports {bv_valid bv_data[*] bv_group[*] bv_bank bv_accumulate bv_slot_first bv_slot_last}]
set_input_delay {*}$outside -min -25 [get_ports {bv_valid bv_data[*] bv_group[*] bv_bank bv_accumulate bv_slot_first bv_slot_last}]
set_output_delay {*}$outside -max 400 [get_ports bv_credit]
set_output_delay {*}$outside -min -50 [get_ports bv_credit]

# Cleaned tones into the top's south-edge output buffer. cl_valid meets the AND of the four lanes and
# the admission unit's pop ahead of the receive slice's registered ready (763 ps at SS from lane 1 in
# flat timing of release 1.1's routed top after its second ECO round); the lane keeps 190 ps.
set_output_delay {*}$outside -max 780 [get_ports {cl_valid cl_data[*]}]
set_output_delay {*}$outside -min -50 [get_ports {cl_valid cl_data[*]}]
# cl_ready comes from the south-edge buffer's registered ready (336 ps at SS to lane 0 in flat timing
# of release 1.1's routed top after its second ECO round); the lane's inside path from it fans out to
# its output registers and takes hold cells, so the top gets 400 ps and the lane the rest.
set_input_delay {*}$outside -max 400 [get_ports cl_ready]
set_input_delay {*}$outside -min -25 [get_ports cl_ready]

# Solver port, from the solver link's registers (259 ps at SS to lane 0's sv_read in flat timing of
# release 1.1's routed top after its second ECO round).
set_input_delay {*}$outside -max 300 [get_ports {sv_read sv_write sv_bank sv_coef_bank sv_addr[*] sv_wdata[*]}]
set_input_delay {*}$outside -min -25 [get_ports {sv_read sv_write sv_bank sv_coef_bank sv_addr[*] sv_wdata[*]}]
set_output_delay {*}$outside -max 300 [get_ports {sv_rdata[*]}]
set_output_delay {*}$outside -min -50 [get_ports {sv_rdata[*]}]

# scan chains
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -25 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -50 [get_ports {scan_out[*]}]
