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

# fakeram_256x64 ships a typical view only, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

set outside [at_mean_arrival scan_clk]

# every port against the shift clock
set inputs [get_ports {rst_n scan_in[*] tx_valid tx_data[*] tx_first bt_ready bv_valid bv_data[*] bv_group[*] bv_bank bv_accumulate bv_slot_first bv_slot_last sv_read sv_bank sv_addr[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
