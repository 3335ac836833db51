# Read by the flow after core.sdc, in place of func.sdc. scan_en and test_mode are left free, so
# the shift paths are timed at the core clock and get hold repair. Sign-off holds them by case analysis.
set outside [at_mean_arrival core_clk]

# scan enable and test mode
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
# Both change only in test mode, where the 10 ns scan clock replaces the core clock, so their
# paths are given ten core periods and are not repaired for 1 GHz.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]

# scan chains
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
