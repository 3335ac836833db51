# core clock, as it leaves the block
create_clock -name core_clk -period 1000 [get_pins u_zsic/core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# PLL reference
create_clock -name ref_clk -period 26042 [get_ports ref_clk]

set_clock_groups -asynchronous -group core_clk -group reg_clk -group ref_clk

# A neighbour balances its tree to core_clk_out (Zealandia-SIC integration notes, Clocking),
# so core_clk stays ideal and the parent's registers are timed at the edge on that pin.
set_propagated_clock [get_clocks {reg_clk ref_clk}]

# The resets are asynchronous at the block and synchronized inside it.
set_false_path -from [get_ports {rst_n reg_rst_n}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
