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

The design is **not signed off**. The RTL changed after freeze for the plan's second review
(commits 9f94855 and b109e03, see RTL freeze below), and every level was built again from it in
the fourth pass. Both partitions were taken to GDS and through `signoff run` in full, in `func`
and `shift` at SS, TT and FF: both give SIGNOFF PASS, the basis unit for the first time, since its `rtl` check now passes. The top level was built to an assembled GDS with
a dirty route: its detailed routing stops after two iterations, and its sign-off fails several
checks (see Top level below). Every miss stands in signoff/pending with its figure and cause, and
the project's own checks are listed under Sign-off.

## Targets and measured results

Figures name their run; the records are in runs/ (runs/runs.rst is the table of runs). Timing is at
SS (0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, hold at SS and FF with 8 ps, on
extracted parasitics. The SRAM views are typical only, so paths through the SRAMs are estimates.

The fourth pass's layouts were built with the flow of commit c398442 (RTL of b109e03; the top's
build ran at e2708c5, whose flow inputs are the same). The partitions' sign-off ran at df88702.
The top's sign-off ran at bed9bfe (everything but DRC and LVS, and DRC with LVS) and again for its
constraint checks with the configuration committed in 0636847, whose netlists and parasitics also
gave flat timing and clock insertion. Third-pass figures are from commit d7c98ea's RTL. Closed:
both partitions (SIGNOFF PASS), throughput, latency, utilization, channels, M6 bands, SLVT share,
scan shift. Open: everything that depends on the top's unfinished route, and the rows marked not met.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one tone every 3 cycles | 3.000 cycles (107,517 cycles over 35,839 tones, with `pb_` held back 69,621 cycles by the history) | `signoff run` (bench, `+test=workload`) at every level, fourth pass |
| Latency, north edge to south edge | at most 18 cycles | 13 cycles from the `rx_` handshake to `cl_valid` (14 counting the sampling edge) | same |
| Setup, partitions | met at SS | basis +22.1 ps, lane +5.7 ps | `signoff run signoff/zsic_basis.toml`, `signoff/zsic_lane.toml` (fourth pass) |
| Hold, partitions | met at SS and FF | basis +6.2 ps, lane +10.0 ps | same |
| Insertion inside a partition | at most 280 ps (of 595) | basis 207.6 ps, lane 193.1 ps | same |
| Skew inside a partition | within 100 ps through the hierarchy | basis 35.5 ps, lane 21.9 ps | same |
| SLVT share | at most 25% of cells | basis 13.6%, lane 18.9% | `make check-layout-<level>` |
| Starting utilization | 53% in both partitions | basis 52.3%, lane 53.0% at the floorplan | `make floorplan-<partition>` (fourth pass) |
| Static IR drop, partitions | 1% of the core rails' 3% | basis 0.26%, lane 0.31% | `signoff run` (fourth pass) |
| Static IR drop, top and PLL | 2% top, 2% PLL supply | VDD 4.68%, VSS 3.23%, VDDA 4.77%, VSSA 6.41% (not met) | `signoff run signoff/zsic.toml --record --only ...` (fourth pass, all but DRC and LVS) |
| Power, whole design (workload, TT) | none | 185.7 mW | same |
| Power, partitions (workload, TT) | none | basis 28.6 mW, lane 28.2 mW | `signoff run` (fourth pass) |
| Outline | about 1.5:1, wide side north | 414.72 x 285.12 um, 1.45:1 | `make floorplan-zsic` |
| Channels between partitions | at most 12 um | 10.368 um and 8.640 um | same |
| Reserved M6 bands | no partition shape on them | none on either partition | `make check-layout-<partition>` |
| Coverage | 90% of lines and branches | top 99.77% and 99.57%, basis 100% and 99.0%, lane 100% and 100% | `signoff run signoff/zsic.toml --only coverage`; the partitions' `signoff run` (fourth pass) |
| Mutants | 85% of 30, 70% of 20 in control | top 96.7% and 95%, basis 90% and 95%, lane 90% and 70% | `--only mutants` at the top; the partitions' runs (fourth pass) |
| Cells (estimates, not bars) | basis 24,000, lane 19,000, top 11,000 | synthesized 39,693, 33,932, top 21,760 (its own cells, the SRAMs, partitions and PLL aside) | `make synth-<level>` (fourth pass) |
| Setup, top | met at SS | functional paths at global routing: worst -93.4 ps, `cl_ready` into the south-edge buffer (paths from `scan_en`, free in the flow only, reach -222.5 ps) | `make gds-zsic`, global route (fourth pass) |
| Top routing | clean | global route overflow 57,034 after one extra iteration; 23,244 router markers after two detailed-routing iterations | same |
| Setup and hold, top (sign-off) | met at SS and FF | func setup -3.810 ns, only on scan ports held to the 4 ns scan budget; func hold -61.2 ps at FF; shift hold -351.0 ps | `signoff run signoff/zsic.toml --record --only ...` (fourth pass) |
| Insertion and skew from the PLL pin | 595 ps, 100 ps | 655.1 ps and 244.4 ps at SS (not met) | `make clock-insertion` (fourth pass, unfinished top route) |
| Flat timing, both levels | every port budget and path met | not met: `rx_valid` -5.3 ps, `pb_valid` -32.0 ps, lanes' `bv_` pins up to -326.6 ps short of budget, shift hold -351.0 ps | `make flat-timing` (fourth pass, unfinished top route) |
| Scan shift, top with partitions | every chain shifts | 12 chains, 22,467 stages, PASS | `make scan-flush-zsic` (fourth pass) |
| SLVT share, top | at most 25% | top 14.4%, all levels 17.5% | `make check-layout-zsic` (fourth pass) |

## Top level

The top's flow is the third pass's, with the clock tree's levelling of early registers, the kit's
hold buffers for hold repair and the solver fenced into the east strip for global placement. Its
routing is still congested: global routing overflows by 57,034, most of it in gcells with no
capacity at pins under the partitions' blockages, and detailed routing left 141,792 markers after
its first iteration and 23,244 after its second (about an hour at 8 threads). The route is stopped
there and taken through the ECO to an assembled GDS, so that sign-off reads the whole top. Sign-off
ran in three parts with `--record` where it could (everything but DRC and LVS; the constraint
checks again after a change; DRC and LVS), and its misses are in signoff/pending. The RTL change
for the admission unit's input register removed the `rx_valid` miss (-224.1 ps at global route in
the third pass), and flat timing now reads -5.3 ps there. The lockup latch, the register port's held
data and the scan ports in `func` are listed in the sign-off configuration, so `structure`,
`crossings`, `levels`, `goals` and `record` pass at the top. The record is runs/routing_fourth_pass.rst.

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

A stage runs again only when the content of its inputs changes, and its thread count is pinned
(`NUM_CORES`, 4 by default), so that a build repeats exactly. Build output goes to build/, which is
never committed. `make ci` took 527 s at commit 74817e9 from a clean clone with an empty HOME (.ci/run, 6 parallel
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
doc/design_review.rst, Second review.
