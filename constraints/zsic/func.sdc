# functional mode: the PLL clocks the core, and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan outputs are observed only in shift mode
set_false_path -to [get_ports {scan_out[*]}]
