# Zealandia-SIC

Zealandia-SIC is the transmit-leakage canceller of a 5G handset modem, in ASAP7 at 1.0 GHz. It
models the power amplifier's spectral regrowth on the 1,024 guard-adjacent downlink tones of each
symbol as a combination of four basis terms of the transmit signal, solves the coefficients per
32-tone group by block least squares over each 14-symbol slot with a fixed-point Cholesky solver,
and subtracts the estimate from the received tones of four antennas. It is built as a top level
(`zsic`, with the history of basis vectors in three 2048x39 SRAMs, the solver, the register port
and the PLL) and two hardened partitions: the basis unit (`zsic_basis`, once) and the antenna lane
(`zsic_lane`, four times).

![Placed top level](runs/zsic_place.png)

The specification is doc/plan.rst, what is seen at the ports and registers is doc/interface.rst,
and the plan's review findings with the tests that cover them are doc/design_review.rst.

## Status

The design is **not signed off**. It stands at placed netlists of every level, with clock trees in
the partitions only. There is no routing and no GDS yet, so most sign-off checks cannot run. The
RTL passes the testbench and the mutants check, and the constraints pass `signoff run --early`, at
every level. Open items are listed in signoff/pending and in the table below.

## Targets and measured results

Figures name their run; the records are in runs/. Synthesis, placement and clock-tree figures come
from the RTL of commit f3abf83 (the second placement pass), and testbench and mutants figures from
commit aab614b, whose RTL differs from f3abf83 only in the lane's coefficient-set write (the same
registers and function). Placement timing is at SS (0.63 V, 100 C) with
5% derates and 30 ps of setup uncertainty, on placement parasitics, with typical-only SRAM views,
so every timing figure is an estimate until extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one tone every 3 cycles | 3.000 cycles | testbench `+test=workload` under `signoff run --only bench` |
| Latency, `rx_` handshake to `cl_valid` | at most 18 cycles | 12 to the launch edge (13 to the sampling edge) | testbench `+test=workload`; tests/top |
| Clock, placed WNS | no worse than -50 ps | basis +77.4 ps, lane -0.6 ps, top -24.3 ps | `make views-zsic_basis`, `make views-zsic_lane`, `make place-zsic` |
| SLVT share | at most 25% of cells | basis 13.0%, lane 13.7%, top 8.3% | same runs |
| Starting utilization | 53% in both partitions | basis 52.3%, lane 52.9% at the floorplan | same runs |
| Outline | about 1.5:1, wide side north | 414.72 x 285.12 um, 1.45:1 | `make place-zsic` |
| Channels between partitions | at most 12 um | 10.368 um and 8.640 um | `make place-zsic` |
| PLL keep-out | no cell within 10 um | none | `make place-zsic` |
| Insertion inside a partition | at most 280 ps (of 595) | basis 229.6 ps, lane 207.4 ps | `make cts-zsic_basis`, `make cts-zsic_lane` |
| Skew | 100 ps through the hierarchy | basis 35.3 ps, lane 31.9 ps inside each partition | same runs |
| Insertion and skew from the PLL pin | 595 ps, 100 ps | not measured: no top-level tree yet | |
| Hold | met at SS and FF | not met yet: -52.7 ps (basis), -43.9 ps (lane) after the tree, before hold repair | `make cts-*` |
| Static IR drop | 2% top, 1% partition, 2% PLL | not measured | |
| Cells (estimates) | basis 24,000, lane 19,000, top 11,000 | 39,600, 33,705, 19,268 | `make synth-<level>` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants` |

## Tools

The project needs the machine's `signoff` command (the sign-off judge: only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, mutants and early sign-off at every level, the basis unit through global placement, the model tests, the floorplan check and the four-state simulation (.ci/run calls it) |
| `make place-<level>` | synthesis through detailed placement of `zsic_basis`, `zsic_lane` or `zsic` |
| `make views-<partition>` | abstract and timing views of a placed partition for the top |
| `python3 model/test_model.py`, `python3 model/test_solver.py` | the reference model's own checks |
| `tests/<unit>/run.sh` | unit benches of the basis unit, lane, solver, control and top |

Build output goes to build/, which is never committed. `make ci` took 478 s from a clean clone with
an empty HOME (.ci/run, 6 parallel jobs). `tests/faults/run.sh` plants one miss for each item of
the project's own checks and expects each to be caught; it is run by hand, not in CI.
