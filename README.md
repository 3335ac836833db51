# Zealandia-SIC

Zealandia-SIC is the transmit-leakage canceller of a 5G handset modem, in ASAP7 at 1.0 GHz. It
models the power amplifier's spectral regrowth on the 1,024 guard-adjacent downlink tones of each
symbol as a combination of four basis terms of the transmit signal, solves the coefficients per
32-tone group by block least squares over each 14-symbol slot with a fixed-point Cholesky solver,
and subtracts the estimate from the received tones of four antennas. It is built as a top level
(`zsic`, with the history of basis vectors in three 2048x39 SRAMs, the solver, the register port
and the PLL) and two hardened partitions: the basis unit (`zsic_basis`, once) and the antenna lane
(`zsic_lane`, four times).

![Top level with both partitions, assembled GDS of the fourth pass, M7 and below](runs/zsic_layout.png)

The specification is doc/plan.rst, what is seen at the ports and registers is doc/interface.rst,
and the plan's review findings with the tests that cover them are doc/design_review.rst.

## Status

The design is **not signed off**. The fifth pass changed the RTL after freeze for the closure of
the top (one copy of the last broadcast stage per partition, per-lane registers that synthesis had
merged, and the lane's pairing FIFO reduced to one holding register; see RTL freeze below), and
rebuilt the top's clock tree, global-route settings, power grid and constraints from the fourth
pass's reports. Both partitions were rebuilt and give SIGNOFF PASS with the outline goals. The top
was rebuilt through its clock tree and global routing only: its global route still overflows by
639, and with global-route parasitics its tree no longer holds and setup misses by 133.8 ps, so
the top was not detail-routed, and its sign-off, flat-timing and insertion figures below are still
the fourth pass's, on the old RTL and flow. Every miss stands in signoff/pending with its figure and cause, and the
project's own checks are listed under Sign-off.

## Targets and measured results

Figures name their run; the records are in runs/ (runs/runs.rst is the table of runs). Timing is at
SS (0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, hold at SS and FF with 8 ps, on
extracted parasitics. The SRAM views are typical only, so paths through the SRAMs are estimates.

The fifth pass's partitions were built and signed off at commit c11dadc (flow and RTL of that
commit; `signoff run --record`, runs/signoff/). The top's fifth-pass figures (clock tree and global
route) come from the same commit's flow, run stage by stage (runs/closure_fifth_pass.rst). The
top's routed figures are the fourth pass's: layouts built with the flow of commit c398442 (RTL of
b109e03), sign-off at bed9bfe and 0636847, flat timing and clock insertion from those netlists.
Closed: both partitions (SIGNOFF PASS), throughput, latency, utilization, channels, M6 bands, SLVT
share, scan shift. Open: everything that depends on the top's route, and the rows marked not met.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one tone every 3 cycles | 3.000 cycles (107,517 cycles over 35,839 tones, with `pb_` held back 69,621 cycles by the history) | `signoff run` (bench, `+test=workload`) at every level, fourth pass |
| Latency, north edge to south edge | at most 18 cycles | 13 cycles from the `rx_` handshake to `cl_valid` (14 counting the sampling edge) | same |
| Setup, partitions | met at SS | basis +21.0 ps, lane +7.4 ps | `signoff run signoff/zsic_basis.toml --record`, `signoff/zsic_lane.toml --record` (sixth pass) |
| Hold, partitions | met at SS and FF | basis +6.6 ps, lane +11.0 ps | same |
| Insertion inside a partition | at most 280 ps (of 595) | basis 207.6 ps, lane 193.1 ps | `signoff run` (fifth pass) |
| Skew inside a partition | within 100 ps through the hierarchy | basis 35.5 ps, lane 21.9 ps | `signoff run` (fifth pass) |
| SLVT share | at most 25% of cells | basis 13.6%, lane 18.9% | `make check-layout-<level>` |
| Starting utilization | 53% in both partitions | basis 52.3%, lane 53.0% at the floorplan | `make floorplan-<partition>` (fourth pass) |
| Static IR drop, partitions | 1% of the core rails' 3% | basis 0.26%, lane 0.29% | `signoff run` (sixth pass) |
| Static IR drop, top and PLL | 2% top, 2% PLL supply | VDD 4.68%, VSS 3.23%, VDDA 4.77%, VSSA 6.41% (not met) | `signoff run signoff/zsic.toml --record --only ...` (fourth pass, all but DRC and LVS) |
| Power, whole design (workload, TT) | none | 185.7 mW | same |
| Power, partitions (workload, TT) | none | basis 28.6 mW, lane 27.05 mW | `signoff run` (sixth pass) |
| Outline | about 1.5:1, wide side north; goals top 120,000 um2, basis 15,800, lane 11,250 | 407.808 x 293.76 um (119,798 um2), 1.39:1; basis 15,736 um2; lane 10,973 um2 | floorplan stage (sixth pass, 6be85cd); partitions' `signoff run` (goals) |
| Channels between partitions | at most 12 um | 10.368 um and 8.640 um | same |
| Reserved M6 bands | no partition shape on them | none on either partition | `make check-layout-<partition>` |
| Coverage | 90% of lines and branches | top 99.78% and 99.57%, basis 100% and 99.0%, lane 100% and 100% | `signoff run signoff/zsic.toml --only lock,design,bench,coverage,mutants,equiv,rtl`; the partitions' `signoff run` (fifth pass) |
| Mutants | 85% of 30, 70% of 20 in control | top 100% and 95% (the one survivor, `zsic_solver.sv` line 572, is equivalent), basis 90% and 95%, lane 93.3% and 70% | `signoff run signoff/zsic.toml --only mutants` at 9e7bf29; the partitions' runs (fifth pass) |
| Cells (estimates, not bars) | basis 24,000, lane 19,000, top 11,000 | synthesized 39,693, 33,170, top 22,677 (its own cells, the SRAMs, partitions and PLL aside) | `make synth-<level>` (fifth pass) |
| Setup and hold, top (flow) | met at SS and FF | at global routing, read again in a new session: setup -133.8 ps (TNS -8.04 ns; `cl_ready` into the south-edge buffer, whose registers are clocked 153 ps before the mean arrival), hold -130.7 ps (SI pins of the solver, left to the ECO); the stage's own report read -276.1 ps and -184.7 ps | global-route stage (fifth pass, hold left to the ECO) |
| Top routing | clean | global route overflow 639 after fifteen rip-up iterations in six rounds (57,034 in the fourth pass); not detail-routed in the fifth pass; the fourth pass's route left 23,244 router markers after two iterations | global-route stage (fifth pass); `make gds-zsic` (fourth pass) |
| Setup and hold, top (sign-off) | met at SS and FF | func setup -3.810 ns, only on scan ports held to the 4 ns scan budget; func hold -61.2 ps at FF; shift hold -351.0 ps | `signoff run signoff/zsic.toml --record --only ...` (fourth pass) |
| Insertion and skew from the PLL pin | 595 ps, 100 ps | 655.1 ps and 244.4 ps at SS on the fourth pass's route (not met); the fifth pass's tree, at the clock tree with placement parasitics at SS, clocks the top's registers 428.5 to 523.5 ps after the PLL pin and the partitions' clock pins 247.2 to 289.1 ps (an estimate, not a sign-off figure) | `make clock-insertion` (fourth pass); clock-tree stage (fifth pass) |
| Flat timing, both levels | every port budget and path met | not met: `rx_valid` -5.3 ps, `pb_valid` -32.0 ps, lanes' `bv_` pins up to -326.6 ps short of budget, shift hold -351.0 ps | `make flat-timing` (fourth pass, unfinished top route) |
| Scan shift, top with partitions | every chain shifts | 12 chains, 22,467 stages, PASS | `make scan-flush-zsic` (fourth pass) |
| SLVT share, top | at most 25% | top 14.4%, all levels 17.5% | `make check-layout-zsic` (fourth pass) |

## Top level

The fourth pass's top overflowed global routing by 57,034. The fifth pass's overflow map
(scripts/congestion_map.py) showed that it lay over the lanes' interiors, not at the partitions'
pins, because the route had stopped after one rip-up iteration; the top now takes fifteen
(flow/zsic/groute_settings.tcl) and overflows by 639, in the north port band over the west lane
column and at the east end of the lanes' row channel. The clock tree is built from the PLL's mux,
fixed beside the PLL, with the clock gates on chains of their own, the tree builder's delay buffers
removed, early branches levelled to the 95th percentile of the ungated registers, and the
register clock's tree delayed to the core tree under `scan_clk` (doc/plan.rst, Clocks). The flow's
constraints now time shift mode as sign-off does. The power grid has two 2 um M8 straps and three
2 um M9 straps per net, and sign-off feeds each bump over its 12 um pad. The top was not detail-routed
in the fifth pass. With global-route parasitics the tree no longer holds (the south-edge buffer's
registers come 153 ps before the mean arrival, where the placement estimate put every top register
within 95 ps), the global-route stage's hold repair ran over half an hour without a result, and
with hold left to the ECO, setup reads -133.8 ps. Detailed routing was therefore not started. The records are runs/closure_fifth_pass.rst and, for the fourth
pass's routed top, runs/routing_fourth_pass.rst.

## Sign-off

`signoff` is the machine's sign-off command and a tool that this project needs: only its SIGNOFF
PASS signs a level off. It is configured in signoff/ (one file per level, the specification's
limits in `*.limits.toml`, the bump array in `zsic_bumps.toml`), and open items are listed in
signoff/pending. Beside it, `make signoff` runs the project's own checks, each seen to fail on a
planted fault (tests/faults):

| Check | Make target | What it covers |
|---|---|---|
| Scan shift | `scan-flush-<level>` | a shift simulation through every chain of the routed netlist, the top with both partitions |
| Layout | `check-layout-<level>` | utilization, channels, PLL keep-out, no signal over the PLL, `VDDA` extracting as its own net, reserved M6 bands, routing layers, scan chains, SLVT share |
| Four-state | `check-fourstate` | an Icarus simulation in which no control output is unknown after reset |
| Flat timing | `flat-timing` | the whole design flat across both levels with each level's netlist and SPEF, both modes, SS and FF, every port budget and the 18-cycle path's registers |
| Clock insertion | `clock-insertion` | insertion and skew from the PLL's output pin to every sink and to `core_clk_out`, at every corner and mode |

No SDC of the project limits clock-path slew, so no clock-pin slew check is made.

## Tools

The project needs the machine's `signoff` command (the sign-off judge), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with read_slang, KLayout with its Python
module (`$PYTHON_EXE`), Verilator, Icarus Verilog and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants and early sign-off at every level, the basis unit through global placement, the model tests, the floorplan check and the four-state simulation (.ci/run calls it) |
| `make gds-<level>` | synthesis to GDS of `zsic_basis`, `zsic_lane` or `zsic`, one database per stage (synth, floorplan, tap, pdn, scan, gplace, place, cts, groute, route, eco, gds) |
| `make views-<partition>` | abstract (LEF with the reserved M6 bands open) and Liberty of a routed partition, one corner a session |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the project's own checks; hours |
| `make handoff` | the hand-off views in build/handoff: assembled GDS, LEFs, Liberty, netlists, SPEF, SDC and the flat timing reports |
| `python3 model/test_model.py`, `python3 model/test_solver.py` | the reference model's own checks |
| `tests/<unit>/run.sh` | unit benches of the basis unit, lane, solver, control and top |
| `python3 scripts/congestion_map.py RPT DEF LEF... --png MAP` | the global router's congestion report by region and layer direction, with a map (runs/congestion_*.png) |

A stage runs again only when the content of its inputs changes, and its thread count is pinned
(`NUM_CORES`, 4 by default), so that a build repeats exactly. Build output goes to build/, which is
never committed. `make ci` took 505 s at commit 2e8216c from a clean clone with an empty HOME (.ci/run, 6 parallel
jobs). `tests/faults/run.sh` plants one miss for each item of the project's own checks and expects
each to be caught; it is run by hand, not in CI.

## RTL freeze

The RTL was frozen at commit d7c98ea. Coverage at freeze was 99.77% of lines and 99.55% of
branches at the top over all testbench runs. A later RTL change needs a reason from a report, a
review or a failing test, and is listed in doc/plan.rst, RTL freeze, with that reason. Two have
been made (commits 9f94855 and b109e03): the second review of the plan found a history that never
recovered when the received stream overtook `pb_` after a core reset, cleaned tones and basis
terms without position marks, and stream ports left open with the PLL stopped by software (new
ports `tx_first`, `bt_first`, `cl_tone`, `cl_first`, `cl_symbol`); the third pass's reports asked
for packed pipelines in the covariance unit (`rtl` check) and an input register without a clock
gate in the admission unit (`rx_valid` setup). The review's cases and their tests are in
doc/design_review.rst, Second review. The fifth pass made three more (commits bfd0630 and
b0b6998), each from a report: one copy of the last broadcast stage per partition (flat timing put
the lanes' `bv_` pins up to 326.6 ps short of budget), per-lane `y_` and solver-link registers
kept apart in synthesis (the congestion map showed them merged into one net to all lanes), and
the lane's pairing FIFO reduced to one holding register (102 store flip-flops that no bench run
filled). Latency stays 13 cycles.
