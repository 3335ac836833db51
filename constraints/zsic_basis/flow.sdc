# Read by the flow after core.sdc, in place of func.sdc. scan_en is left free, so the shift paths
# are timed at the core clock and get hold repair. Sign-off holds it by case analysis.

# scan enable
# scan_en changes only in test mode, where the 10 ns scan clock replaces the core clock, so its
# paths are given ten core periods and are not repaired for 1 GHz.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
