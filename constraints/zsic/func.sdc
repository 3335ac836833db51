# functional mode: the PLL clocks the core, and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan ports are idle in functional mode; the delays only keep them constrained
set_input_delay {*}[at_mean_arrival reg_clk] -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival reg_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports {scan_out[*]}]
