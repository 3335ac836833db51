include = "signoff/zsic_basis.limits.toml"
design = "designs/zsic_basis.json"

[files]
synth = "build/zsic_basis/synth.v"
odb = "build/zsic_basis/final.odb"
gds = "build/zsic_basis/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsic_basis/core.sdc", "constraints/zsic_basis/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsic_basis/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.sv"]

# the rest of the top, which the testbench needs around this partition
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.sv"]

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
name = ["tx_valid", "tx_data*", "tx_first"]
modes = ["func"]
input_ns = [-0.025, 0.42]

[[timing.port]]
name = ["tx_ready"]
modes = ["func"]
output_ns = [-0.05, 0.55]

[[timing.port]]
name = ["bt_valid", "bt_data*", "bt_first"]
modes = ["func"]
output_ns = [-0.05, 0.50]

[[timing.port]]
name = ["bt_ready"]
modes = ["func"]
input_ns = [-0.025, 0.30]

[[timing.port]]
name = ["bv_valid", "bv_data*", "bv_group*", "bv_bank", "bv_accumulate", "bv_slot_first", "bv_slot_last"]
modes = ["func"]
input_ns = [-0.025, 0.25]

[[timing.port]]
name = ["bv_credit"]
modes = ["func"]
output_ns = [-0.05, 0.40]

[[timing.port]]
name = ["sv_read", "sv_bank", "sv_addr*"]
modes = ["func"]
input_ns = [-0.025, 0.42]

[[timing.port]]
name = ["sv_rdata*"]
modes = ["func"]
output_ns = [-0.05, 0.30]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.025, 0.39]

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

# the specification's power of each 256x64 memory (Zealandia-SIC specification, Memories: 1.5 mW a
# 256x64), added to what its Liberty states; the top takes this run's power for the partition
[power]
macro_mw.fakeram_256x64 = 1.5
