source /opt/signoff/sdc.tcl

# clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram7_128x64 ships a typical view only, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival scan_clk]

# every port against the shift clock
set inputs [get_ports {rst_n y_valid y_data[*] y_group[*] y_coef_bank y_apply cl_ready bv_valid bv_data[*] bv_group[*] bv_bank bv_accumulate bv_slot_first bv_slot_last sv_read sv_write sv_bank sv_coef_bank sv_addr[*] sv_wdata[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min -25 $inputs
set_output_delay {*}$outside -max 4000 [get_ports {bv_credit cl_valid cl_data[*] sv_rdata[*]}]
set_output_delay {*}$outside -min -50 [get_ports {bv_credit cl_valid cl_data[*] sv_rdata[*]}]

# The scan ports are wired straight to the die's, whose budget is 4000 ps, so the wire and buffers
# between the die's east edge and this partition come on top (465 ps at SS in flat timing of release
# 1.1's routed top after its second ECO round); 1000 ps are given to them.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -25 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -50 [get_ports {scan_out[*]}]
