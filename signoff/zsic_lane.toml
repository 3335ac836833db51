include = "signoff/zsic_lane.limits.toml"
design = "designs/zsic_lane.json"

[files]
synth = "build/zsic_lane/synth.v"
odb = "build/zsic_lane/final.odb"
gds = "build/zsic_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsic_lane/core.sdc", "constraints/zsic_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsic_lane/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.sv"]

# the rest of the top, which the testbench needs around this partition
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.sv"]

[[macro]]
name = "zsic_pll"
model = ["macros/models/zsic_pll.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# port budgets, derived from the top-level floorplan in the specification; minimums are -50 ps for
# outputs and -25 ps for inputs, from the top tree's window of 40 ps (doc/budgets.rst gives the reasons)
[[timing.port]]
name = ["y_valid", "y_data*", "y_group*", "y_coef_bank", "y_apply"]
modes = ["func"]
input_ns = [-0.025, 0.30]

[[timing.port]]
name = ["bv_valid", "bv_data*", "bv_group*", "bv_bank", "bv_accumulate", "bv_slot_first", "bv_slot_last"]
modes = ["func"]
input_ns = [-0.025, 0.30]

[[timing.port]]
name = ["bv_credit"]
modes = ["func"]
output_ns = [-0.05, 0.40]

[[timing.port]]
name = ["cl_valid", "cl_data*"]
modes = ["func"]
output_ns = [-0.05, 0.78]

[[timing.port]]
name = ["cl_ready"]
modes = ["func"]
input_ns = [-0.025, 0.40]

[[timing.port]]
name = ["sv_read", "sv_write", "sv_bank", "sv_coef_bank", "sv_addr*", "sv_wdata*"]
modes = ["func"]
input_ns = [-0.025, 0.30]

[[timing.port]]
name = ["sv_rdata*"]
modes = ["func"]
output_ns = [-0.05, 0.30]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.025, 0.35]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [-0.025, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.05, 0.30]

# the scan ports are wired straight to the die's, whose own budget is 4 ns
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.025, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.05, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.025, 4.0]
output_ns = [-0.05, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the specification's power of each 128x64 memory (Zealandia-SIC specification, Memories: 1.0 mW a
# 128x64), added to what its Liberty states; the top takes this run's power for each lane
[power]
macro_mw.fakeram7_128x64 = 1.0
