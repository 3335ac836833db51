include = ["signoff/zsic.limits.toml", "signoff/zsic_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/zsic/synth.v"
odb = "build/zsic/final.odb"
gds = "build/zsic/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsic/core.sdc", "constraints/zsic/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsic/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.sv"]

[[macro]]
name = "zsic_pll"
lef = "macros/zsic_pll/zsic_pll.lef"
lib = { slow = "macros/zsic_pll/zsic_pll_ss.lib", typical = "macros/zsic_pll/zsic_pll_tt.lib", fast = "macros/zsic_pll/zsic_pll_ff.lib" }
model = ["macros/models/zsic_pll.sv"]

[[macro]]
name = "zsic_basis"
lef = "build/zsic_basis/zsic_basis.lef"
gds = "build/zsic_basis/final.gds"
lib = { slow = "build/zsic_basis/zsic_basis_slow.lib", typical = "build/zsic_basis/zsic_basis_typical.lib", fast = "build/zsic_basis/zsic_basis_fast.lib" }

[[macro]]
name = "zsic_lane"
lef = "build/zsic_lane/zsic_lane.lef"
gds = "build/zsic_lane/final.gds"
lib = { slow = "build/zsic_lane/zsic_lane_slow.lib", typical = "build/zsic_lane/zsic_lane_typical.lib", fast = "build/zsic_lane/zsic_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties the top's own scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own zsic_sync reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_csr_port.cross_addr", "u_control.u_csr_port.cross_we", "u_control.u_csr_port.cross_wdata"]
reason = "address, direction and write data are held in the register domain while the request is high, and the core loads them only once the request's zsic_sync has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_csr_core.cross_rdata"]
reason = "read data is held in the core domain until the acknowledge returns, and the register side loads it only once the acknowledge's zsic_sync has seen it"

[[crossing]]
scheme = "static"
from = ["u_basis.scan_out", "u_lane*.scan_out", "u_solver*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan outputs carry data only in shift mode; in func mode nothing reads them, so the functional constraints leave them static"

[[crossing]]
scheme = "synchroniser"
from = ["u_control*"]
reason = "lock, request, acknowledge and core-reset status cross between the register clock and the core clock through zsic_sync"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts where a chain passes from one clock domain to another"

# the bump list is written by the power grid stage, and the committed copy must equal it
[[rebuilt]]
committed = "signoff/zsic_bumps.toml"
built = "build/zsic/bumps.toml"

# the specification's 4 mW a 2048x39 (Zealandia-SIC specification, Memories); the 256x64 and
# 128x64 lie inside the partitions, whose own runs add their 1.5 mW and 1.0 mW (the partitions'
# [power] tables), and the top takes those runs' power; the PLL's 6 mW is its Liberty's leakage on
# VDDA, which sign-off counts already
[power]
macro_mw.fakeram7_2048x39 = 4.0

# the PLL's reference keeps running in shift mode, where it times only the lock synchronizer
[[timing.clock]]
name = "ref_clk"
modes = ["shift"]
period_ns = 26.042
uncertainty_ns = [0.008, 0.030]
optional = true

# the forwarded clock carries no specified budget in shift mode; it is held to the scan ports' 4 ns
[[timing.port]]
name = ["core_clk_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]
