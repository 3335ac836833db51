# Zealandia-SIC

Zealandia-SIC is the transmit-leakage canceller of a 5G handset modem, in ASAP7 at 1.0 GHz. It
models the power amplifier's spectral regrowth on the 1,024 guard-adjacent downlink tones of each
symbol as a combination of four basis terms of the transmit signal, solves the coefficients per
32-tone group by block least squares over each 14-symbol slot with a fixed-point Cholesky solver,
and subtracts the estimate from the received tones of four antennas. It is built as a top level
(`zsic`, with the history of basis vectors in three 2048x39 SRAMs, the solver, the register port
and the PLL) and two hardened partitions: the basis unit (`zsic_basis`, once) and the antenna lane
(`zsic_lane`, four times).

![Top level on main (release 1.1 in progress): partitions, history SRAMs, PLL and keep-out, channels and the clock trunk, from the final database](runs/zsic_layout.png)

The specification is doc/plan.rst, what is seen at the ports and registers is doc/interface.rst,
and the plan's review findings with the tests that cover them are doc/design_review.rst.

## Status

Work toward release 1.1 is under way on main: pin registers on every stream of the top (latency
14 cycles by the bench, 13 in release 1.0) with no reset gate after them, the partitions' clock
pins at mid-height, a new clock distribution at the top (runs/clock_tree.rst), and partition
budgets derived again from the top tree's window and the measured top paths (doc/budgets.rst,
runs/third_build.rst). On main both partitions were rebuilt with those budgets and give SIGNOFF
PASS, also under the release bars. The top's previous build routed with no violations and gave
SIGNOFF OPEN with one check open (26 pins over the slew limit at FF); its clock insertion missed
the skew limit at SS by 1.2 ps at `core_clk_out`, and flat timing failed on 13 of 25 partition
budget groups. The top was rebuilt on the new partitions, with the trunk's loads held in place
from the tree stage on and the clock set again on the routed parasitics in the ECO: its sign-off
checks read setup +7.1 ps, hold -0.78 ps at FF and clock pin slew 66.3 ps at TT, with electrical
met and three new clock nets left open by the ECO; flat timing has 1 of 25 partition budget groups
short, and clock insertion is within its limits but fails on the open nets (runs/third_build.rst,
signoff/pending). Every level was then built again from a clean clone at 9d89b82, and the whole
sign-off runs of that build, with the specification's memory power now counted at every level,
give SIGNOFF PASS at both partitions and SIGNOFF FAIL at the top: 27 checks passed, every net is
annotated, parasitics failed only on its pending row, since removed, and slack (hold -0.16 ps and
-0.80 ps at FF) and clock pin slew (66.3 ps at TT) are open under their pending rows
(runs/memory_power.rst); flat timing and clock insertion were not run on it. No
release build of 1.1 has been made, so the verdicts and the table below are still release 1.0's,
but for the power and IR drop rows. The picture is of the previous build's routed top. Release 1.0
stays buildable from its tag: `git checkout v1.0`, then the commands under Use.

The last release is 1.0 (doc/release.rst). The design is **not signed off**. Both partitions give
SIGNOFF PASS, also under the release bars. The top gives SIGNOFF OPEN: routing, DRC, LVS, IR drop
on all four supplies, crossings, constraints, gate-level simulation and the other checks pass, and
slack, clocks and electrical are open, so `signoff run --release` fails at the top. Setup misses by
133.1 ps at SS at the `rx_valid` input registers (139 endpoints), hold by 8.4 ps at FF (29
endpoints), clock pin slew reads 170.3 ps against 60 ps, and 28 pins are over the slew limit. Flat
timing and clock insertion (625.5 ps, 192.5 ps of skew) are not met. Every miss stands in
signoff/pending with its figure and cause, and the project's own checks are listed under Sign-off.

Closed: both partitions, throughput, latency, coverage, mutants, outline, channels, M6 bands, SLVT
share, scan shift, and the top's routing, DRC, LVS, IR drop and power grid. Open: the top's setup
and hold, clock pin slew, data slew and capacitance, flat timing across both levels, and insertion
and skew from the PLL pin. The hand-off views build and read back, and the integration test passes.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `zsic_basis` | SIGNOFF PASS | SIGNOFF PASS |
| `zsic_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `zsic` | SIGNOFF OPEN (slack, clocks and electrical, each on the pending list) | SIGNOFF FAIL (slack, clocks, electrical) |

Every figure below comes from the release build: a clean checkout of commit 61d82b4 built and
judged with `make signoff`, `make handoff` and `make release` (times under Use), except the power
and IR drop rows, which come from the sign-off runs of main's rebuilt levels at 9d89b82 with the
specification's memory power counted at every level (runs/memory_power.rst). Its databases are
identical to those of the eighth pass (runs/closure_eighth_pass.rst): the netlists, DEF and SPEF of
every level compare equal and the GDS compare equal in KLayout, so that pass's records hold the
same figures. Later commits change only documents and records, and the release is tagged `v1.0`.

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, hold at SS and FF
with 8 ps, on extracted parasitics. The SRAM views are typical only, so paths through the SRAMs are
estimates. The records of the passes that led here are in runs/ (runs/runs.rst is the table of
runs, runs/release_1_0.rst the release build's).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Throughput | one tone every 3 cycles | 3.000 cycles (107,517 cycles over 35,839 tones, with `pb_` held back 69,621 cycles by the history) | sign-off bench (`+test=workload`) at every level |
| Latency, north edge to south edge | at most 18 cycles | 13 cycles from the `rx_` handshake to `cl_valid` (14 counting the sampling edge) | same |
| Setup, partitions | met at SS | basis +21.0 ps, lane +7.4 ps | partitions' `signoff run` |
| Hold, partitions | met at SS and FF | basis +6.6 ps, lane +11.0 ps | same |
| Insertion inside a partition | at most 280 ps (of 595) | basis 207.8 ps, lane 189.2 ps | same |
| Skew inside a partition | within 100 ps through the hierarchy | basis 35.3 ps, lane 25.0 ps | same |
| SLVT share | at most 25% of cells | basis 11.3%, lane 18.6%, top 14.6%, all levels 16.6% | `make check-layout-<level>` |
| Starting utilization | 53% in both partitions | basis 52.3%, lane 53.4% at the floorplan | floorplan stage of each partition |
| Static IR drop, partitions | 1% of the core rails' 3% | basis 0.267%, lane 0.387%, with the specification's memory power | partitions' `signoff run --record` at 9d89b82 (runs/memory_power.rst) |
| Static IR drop, top and PLL | 2% top, 2% PLL supply | VDD 1.16%, VSS 1.74%, VDDA 0.38%, VSSA 0.44%, with the specification's memory power | top's `signoff run --record` at 9d89b82 (runs/memory_power.rst) |
| Power, whole design (workload, TT) | none | 200.8 mW, the memories at the specification's 4, 1.5 and 1.0 mW | same |
| Power, partitions (workload, TT) | none | basis 34.68 mW, lane 31.02 mW, the same way | partitions' `signoff run --record` at 9d89b82 |
| Outline | about 1.5:1, wide side north; goals top 120,000 um2, basis 15,800, lane 11,250 | 411.264 x 289.440 um (119,036 um2), 1.421:1; basis 15,736 um2; lane 10,973 um2 | `signoff run` (goals) at every level |
| Channels between partitions | at most 12 um | 10.368 um at the widest | `make check-layout-zsic` |
| Reserved M6 bands | no partition shape on them | none on either partition | `make check-layout-<partition>` |
| Coverage | 90% of lines and branches | top 99.78% and 99.57%, basis 100% and 99.03%, lane 100% and 100% | `signoff run` at every level |
| Mutants | 85% of 30, 70% of 20 in control | top 100% and 95% (the one survivor, `zsic_solver.sv` line 572, is equivalent, runs/closure_fifth_pass.rst), basis 90% and 95%, lane 93.3% and 70% | same |
| Cells (estimates, not bars) | basis 24,000, lane 19,000, top 11,000 | synthesized 39,693, 33,170, top 22,668 (its own cells, the SRAMs, partitions and PLL aside) | `signoff run` (size) at every level |
| Top routing | clean | no router violations (every signal net routed afresh by the ECO stage's hold round); routing, DRC and LVS pass | ECO stage; top's `signoff run` |
| Setup and hold, top | met at SS and FF | func setup -133.1 ps at SS (139 endpoints, `rx_valid` into `u_admission`), -13.9 ps at TT; func hold -8.4 ps at FF (29 endpoints); shift hold -14.7 ps at FF (not met) | top's `signoff run` |
| Clock pin slew, top | 60 ps | 170.3 ps at TT, 118 of 5,534 pins over (not met) | same |
| Insertion and skew from the PLL pin | 595 ps, 100 ps | func SS 625.5 ps and 192.5 ps, TT 513.7 ps and 163.6 ps, FF 454.1 ps and 161.6 ps; shift SS 702.9 ps (not met) | `make clock-insertion` |
| Flat timing, both levels | every port budget and path met | func SS setup -131.8 ps (`rx_valid`), hold -1.0 ps at FF, shift hold -9.1 ps at SS; 15 of 25 partition budget groups short at SS (`u_basis` `tx_` setup -186.5 ps) (not met) | `make flat-timing` |
| Scan shift, top with partitions | every chain shifts | 12 chains, 22,488 stages, one lockup latch between the top's core and register-clock registers, PASS | `make scan-flush-zsic` |

## Top level

The fourth pass's top overflowed global routing by 57,034 and the fifth pass's by 639. The sixth
pass read the fifth pass's overflow map (scripts/congestion_map.py) and fixed its two hotspots: the
north port band got a second band period, and the lane's `y_` and `cl_` pins, which faced each
other across the lanes' row channel within 4 um, are spread at ten M5 tracks. The top then routes
globally without overflow and in detail without markers. The clock tree is built as before at the
tree stage and levelled a second time at global route on the router's parasitics
(flow/scripts/relevel.tcl), since the placement estimate moved leaves by up to 270 ps. Hold is
no longer repaired at the tree stage, whose buffers went on input paths that the routed tree does
not need them on; the ECO stage's hold round on the routed database (flow/scripts/eco_hold.tcl) repairs hold with
delay cells and routes the top afresh. The seventh pass mended the sixth pass's sign-off findings
at their causes (rows cut at macros, lockup latches between clock domains, long clock nets
buffered, a 1.42:1 outline, the dropped power straps) and ran that round for the first time. The
records are runs/closure_seventh_pass.rst and, for the earlier passes,
runs/closure_sixth_pass.rst, runs/closure_fifth_pass.rst and runs/routing_fourth_pass.rst.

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
| Clock insertion | `clock-insertion` | insertion and skew from the PLL's output pin to every sink and to `core_clk_out`, at every corner and mode; in shift from the `scan_clk` port, whose offset to the clock mux is added to the limit |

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each level, then the project's own checks; 5.3 hours of build and 55 minutes of checks on the machine that made the release 1.0 build (below), more on a slower one |
| `make handoff` | the hand-off views in build/handoff: assembled GDS, LEFs, the top's Liberty at SS, TT and FF, netlists, SPEF per level and corner, SDC by mode and the flat timing reports, read back by scripts/check_handoff.py |
| `make release` | `signoff run --release` at every level on the build that `make signoff` judged, each into build/signoff/release-<level>; an open item fails |
| `make integration-test` | the delivered top placed as a macro in a parent outline, supplied, routed to pins on every edge and timed with its SS view, in a fresh OpenROAD session |
| `$PYTHON_EXE scripts/check_gds_assembly.py` | the top's GDS read back with KLayout: every partition present at the DEF's placement, the SRAMs and PLL referenced |
| `python3 scripts/budget_table.py` | writes doc/budgets.rst, the partition budgets by port group, from the constraints |
| `python3 model/test_model.py`, `python3 model/test_solver.py` | the reference model's own checks |
| `tests/<unit>/run.sh` | unit benches of the basis unit, lane, solver, control and top |
| `python3 scripts/congestion_map.py RPT DEF LEF... --png MAP` | the global router's congestion report by region and layer direction, with a map (runs/congestion_*.png) |

A stage runs again only when the content of its inputs changes, and its thread count is pinned
by level (`THREADS_zsic` 8, `THREADS_zsic_basis` and `THREADS_zsic_lane` 7), so that a build
repeats exactly. Build output goes to build/, which is
never committed. `make ci` took 547.3 s at commit 1b4671d from a clean clone with an empty HOME (.ci/run, 6
parallel jobs, on an otherwise idle machine), 340.6 s at 3a593d2 beside the top's global route, 752.5 s at ccd916d beside the top's ECO stage and a flat timing run, 768 s at 7e88484 beside the top's clock tree
stage and global route, 587 s at f74e632 beside a global
route, 390 s at c593d65 on an otherwise idle machine, and 1,333 s at 26b11a1 beside two whole
sign-off runs and a global route.

The release build (runs/release_1_0.rst) was made from a clean clone on one machine (15 cores,
47 GB); stage times differ between machines of that size, and the top's routing stages take most
of the difference. Building every level took 51.0 minutes of stage time for the basis unit, 42.5 for the
lane and 269.4 for the top, about 5.3 hours of wall time with `make -j 3` (the partitions side by
side, the top's detailed route at 22.5 GB and its ECO at 25.0 GB). On that build `make -j 4
signoff` took 55.3 minutes, `make handoff` 3.2 minutes, `make integration-test` 5.1 minutes and
`make release` 48.2 minutes (13.5 for the partitions, judged during the top's detailed route,
and 34.7 for the top). `make signoff` exits with an error, since flat timing and clock insertion
fail. The build ran over two sessions (the partitions and the top through global route in the
first), so these times are the stage logs' and each make call's, not one uninterrupted run.

`tests/faults/run.sh` plants one miss for each item of the project's own checks and expects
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
filled). Latency stayed 13 cycles. Release 1.1 adds a register at the pins of every stream of the
top (commit b9b0181), from release 1.0's sign-off and flat timing reports (`rx_valid` setup
-133.1 ps on one 150 um wire stage, the basis unit's `tx_` pins 186.5 ps short of budget,
`cl_ready` without setup room for a hold fix), and the latency becomes 14 cycles. The bench
covers the release 1.1 review's stall cases (doc/design_review.rst, Release 1.1 review); coverage
is 99.78% of lines and 99.58% of branches.
