Runs
====

One row per run that decided something. Timing is at SS with 5% derates and 30 ps of setup
uncertainty, hold at SS and FF. Placement runs have ideal clocks. The clock-tree rows of the
placement passes give hold before any hold repair; from the first routing pass on, the tree repairs
hold at both corners. Routed figures are on extracted parasitics, and sign-off figures are
``signoff run``'s own. Records of each run are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``make synth-<level>``, CMACS 4 and 5
     - all
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 38,590 / 34,013 / 28,029 cells
     - synthesis
   * - solver restructure, Yosys and OpenSTA without wires
     - solver
     - synthesis
     - +84 ps
     - 0
     - --
     - --
     - --
     - 12,178 cells
     - solver_closure
   * - ``make place-zsic_basis`` (first pass)
     - basis
     - detailed placement
     - +31.6 ps
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 5,243 um2 cells, 55.8%
     - placement_first_pass
   * - ``make place-zsic_lane`` (first pass)
     - lane
     - detailed placement
     - -56.7 ps
     - -5.5 ns
     - not run
     - 0.099 (placement)
     - not run
     - 4,948 um2 cells, 60.0%
     - placement_first_pass
   * - ``make place-zsic`` (first pass)
     - top
     - detailed placement
     - -195.6 ps
     - -83.6 ns
     - not run
     - 0.099 (placement)
     - not run
     - 4,123 um2 own cells, 65.7%
     - placement_first_pass
   * - ``make views-zsic_basis`` (second pass)
     - basis
     - detailed placement
     - +77.4 ps
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 5,377 um2 cells, 55.0%
     - placement_second_pass
   * - ``make views-zsic_lane`` (second pass)
     - lane
     - detailed placement
     - -0.6 ps
     - -1.1 ps
     - not run
     - 0.099 (placement)
     - not run
     - 4,699 um2 cells, 57.6%
     - placement_second_pass
   * - ``make place-zsic`` (second pass)
     - top
     - detailed placement
     - -24.3 ps
     - -45.7 ps
     - not run
     - 0.099 (placement)
     - not run
     - 3,317 um2 own cells, 65.1%
     - placement_second_pass
   * - ``make cts-zsic_basis``
     - basis
     - clock tree
     - +40.1 ps
     - --
     - -52.7 ps
     - --
     - not run
     - insertion 229.6 ps, skew 35.3 ps
     - placement_second_pass
   * - ``make cts-zsic_lane``
     - lane
     - clock tree
     - -31.7 ps
     - --
     - -43.9 ps
     - --
     - not run
     - insertion 207.4 ps, skew 31.9 ps
     - placement_second_pass
   * - ``signoff run --only mutants`` (baseline fixed, then new tests)
     - top RTL
     - function
     - --
     - --
     - --
     - --
     - --
     - 26/30, 18/20; then 29/30, 19/20
     - mutants
   * - testbench ``+test=resets``, ``+test=reset_min``
     - top RTL
     - function
     - --
     - --
     - --
     - --
     - --
     - fail, then pass at 50 ns resets
     - bench_resets
   * - ``make route-zsic_basis`` (first routing pass)
     - basis
     - detailed routing
     - -11.6 ps
     - -203.5 ps
     - +7.3 ps
     - 0
     - 3 router markers
     - 5,786 um2 cells
     - routing_first_pass
   * - ``make route-zsic_lane`` (first routing pass)
     - lane
     - detailed routing
     - -16.3 ps
     - -26.7 ps
     - +4.6 ps
     - 0
     - 3 router markers
     - 5,027 um2 cells
     - routing_first_pass
   * - ``signoff run`` on both first-pass partitions
     - basis, lane
     - sign-off
     - -12.6 / -16.3 ps
     - --
     - +7.3 / +4.6 ps
     - --
     - 0 deck markers
     - port buffers, slew, router markers, gate-level runs failed
     - routing_first_pass
   * - gate-level simulation from random starts (lane and basis)
     - basis, lane
     - function
     - --
     - --
     - --
     - --
     - --
     - 12 of 24 fail each, then 24 of 24 pass after the bench's power-up window
     - gatesim_powerup
   * - ``make gds-zsic_basis`` (second routing pass)
     - basis
     - GDS, ECO
     - +17.9 ps
     - 0
     - +7.7 ps
     - 0
     - 0 router markers
     - 5,402 um2 cells (placed)
     - routing_second_pass
   * - ``make gds-zsic_lane`` (second routing pass, ECO 11 swaps)
     - lane
     - GDS, ECO
     - +6.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0 router markers
     - 4,725 um2 cells (placed)
     - routing_second_pass
   * - ``signoff run signoff/zsic_basis.toml`` (second pass)
     - basis
     - sign-off
     - +15.6 ps
     - 0
     - +9.5 ps
     - 0
     - 0 (17,991 stock markers)
     - 15,736 um2 die, 0.30% IR drop, 28.6 mW
     - routing_second_pass
   * - ``signoff run signoff/zsic_lane.toml`` (second pass)
     - lane
     - sign-off
     - +6.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0 (18,199 stock markers)
     - 11,197 um2 die, 0.31% IR drop, 27.9 mW
     - routing_second_pass
   * - ``make views-zsic_basis gds-zsic_basis`` (third pass, clean build)
     - basis
     - GDS, ECO
     - +17.9 ps
     - 0
     - +7.7 ps
     - 0
     - 0 router markers
     - 5,784 um2 cells (routed)
     - routing_third_pass
   * - ``make views-zsic_lane gds-zsic_lane`` (third pass, clean build)
     - lane
     - GDS, ECO
     - +6.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0 router markers
     - 5,018 um2 cells (routed)
     - routing_third_pass
   * - ``signoff run signoff/zsic_basis.toml --record`` (third pass)
     - basis
     - sign-off, OPEN (rtl)
     - +15.6 ps
     - 0
     - +9.5 ps
     - 0
     - 0 (17,991 stock markers)
     - 15,736 um2 die, 0.30% IR drop, 28.6 mW
     - routing_third_pass
   * - ``signoff run signoff/zsic_lane.toml --record`` (third pass)
     - lane
     - sign-off, PASS
     - +6.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0 (18,199 stock markers)
     - 11,197 um2 die, 0.31% IR drop, 27.9 mW
     - routing_third_pass
   * - trial clock trees of the top from its placed database (third pass)
     - top
     - clock tree
     - -236.3 ps (flow's own scan_en paths)
     - --
     - hold before repair -172.5, then -89.4 ps
     - --
     - --
     - 8,233 then 4,007 hold buffers
     - routing_third_pass
   * - one-iteration global route of the top's clock-tree database (third pass)
     - top
     - global route
     - --
     - --
     - --
     - 101,143
     - --
     - --
     - routing_third_pass
   * - ``make gds-zsic`` to global route (third pass, solver fenced)
     - top
     - global route
     - -224.1 ps
     - --
     - +8.2 ps
     - 56,696
     - --
     - 21,477 cells placed, 3,449 um2
     - routing_third_pass
   * - ``make gds-zsic`` (third pass, route stopped after two iterations)
     - top
     - GDS, ECO
     - -154.8 ps (flow constraints)
     - -17,555.2 ps
     - -40.2 ps
     - 56,696
     - 29,536 router markers
     - 27,999 cells, 4,225 um2
     - routing_third_pass
   * - ``signoff run signoff/zsic.toml --only ...`` (third pass, five parts)
     - top
     - sign-off, FAIL
     - -3,390.1 ps (scan_in in func)
     - --
     - -529.8 ps (shift)
     - --
     - 29,397 markers, 51 LVS shorts
     - 118,245 um2 die
     - routing_third_pass
   * - ``make views-zsic_basis`` and ``signoff run signoff/zsic_basis.toml --record`` (fourth pass)
     - basis
     - sign-off, PASS
     - +22.1 ps
     - 0
     - +6.2 ps
     - 0
     - 0
     - 43,314 cells, 5,786 um2
     - routing_fourth_pass
   * - ``make views-zsic_lane`` and ``signoff run signoff/zsic_lane.toml --record`` (fourth pass)
     - lane
     - sign-off, PASS
     - +5.7 ps
     - 0
     - +10.0 ps
     - 0
     - 0
     - 40,090 cells, 5,084 um2
     - routing_fourth_pass
   * - ``make gds-zsic`` (fourth pass, route stopped after two iterations)
     - top
     - GDS, ECO
     - -156.6 ps (flow constraints)
     - -19,954.4 ps
     - -61.2 ps
     - 57,034
     - 23,244 router markers
     - 29,682 cells, 4,481 um2
     - routing_fourth_pass
   * - ``signoff run signoff/zsic.toml --record`` in three parts (fourth pass)
     - top
     - sign-off, FAIL
     - -3,809.5 ps (scan ports in func)
     - --
     - -351.0 ps (shift)
     - --
     - 23,437 markers, 48 LVS shorts
     - 118,245 um2 die
     - routing_fourth_pass
   * - ``make gds-zsic_lane`` and ``signoff run signoff/zsic_lane.toml --record`` (fifth pass, no pairing FIFO)
     - lane
     - sign-off, PASS
     - +11.9 ps
     - 0
     - +10.6 ps
     - 0
     - 0
     - 33,170 cells, 4,794 um2, 10,974 um2 die
     - closure_fifth_pass
   * - ``make gds-zsic_basis`` and ``signoff run signoff/zsic_basis.toml --record`` (fifth pass, rebuilt from the clock tree)
     - basis
     - sign-off, PASS
     - +22.1 ps
     - 0
     - +6.2 ps
     - 0
     - 0
     - 39,693 cells, 5,786 um2, 15,736 um2 die
     - closure_fifth_pass
   * - top stages by hand from the floorplan, fifteen rip-up iterations (fifth pass, commit c11dadc)
     - top
     - global route; hold repair stopped unfinished
     - -26.1 ps after repair (flow constraints)
     - -60.9 ps
     - -204.4 ps before repair
     - 639
     - --
     - 22,677 synthesized cells, 411.264 x 285.120 um die
     - closure_fifth_pass
   * - top global route again with hold left to the ECO, in a scratch folder (fifth pass, commit 0e448ba); detailed routing stopped minutes in
     - top
     - global route
     - -133.8 ps (new session; the stage's report read -276.1 ps)
     - -8,044.9 ps
     - -130.7 ps (SI pins)
     - 639
     - --
     - 411.264 x 285.120 um die
     - closure_fifth_pass
   * - ``make gds-zsic_basis`` and ``signoff run signoff/zsic_basis.toml`` (sixth pass, rebuilt from global route with the new flow scripts)
     - basis
     - sign-off, PASS
     - +21.0 ps
     - 0
     - +6.6 ps
     - 0
     - 0
     - 39,693 cells, 5,787 um2, 15,736 um2 die
     - closure_sixth_pass
   * - ``make gds-zsic_lane`` and ``signoff run signoff/zsic_lane.toml`` (sixth pass, tone pins spread, rebuilt from the floorplan)
     - lane
     - sign-off, PASS
     - +7.4 ps
     - 0
     - +11.0 ps
     - 0
     - 0
     - 33,170 cells, 4,810 um2, 10,973 um2 die
     - closure_sixth_pass
   * - top stages by hand, floorplan with two north band periods, tree levelled again at global route (sixth pass, run B)
     - top
     - global route; hold repair stopped unfinished
     - -122.8 ps after repair (flow constraints)
     - --
     - -102.4 ps before repair
     - 0
     - --
     - 407.808 x 293.760 um die
     - closure_sixth_pass
   * - run B without hold repair at the tree stage, then detailed routing (sixth pass, run C)
     - top
     - detailed route
     - -89.7 ps at global route (flow constraints)
     - -581.5 ps
     - -210.6 ps (left to the ECO)
     - 0
     - 0 router markers
     - 407.808 x 293.760 um die
     - closure_sixth_pass
   * - top stages by hand with the flow of a8c9b5c: rows cut at macros, lockup latches, long clock nets buffered, 1.5 north band periods, full strap sets (seventh pass)
     - top
     - detailed route
     - -119.4 ps at global route (flow constraints)
     - -13.2 ns
     - -151.6 ps (left to the ECO)
     - 75
     - 0 router markers
     - 411.264 x 289.440 um die
     - closure_seventh_pass
   * - ECO without the hold round, then ``signoff run`` of the top on that database (seventh pass)
     - top
     - sign-off, FAIL (slack, clocks, electrical)
     - -102.0 ps (sign-off)
     - -9.9 ns
     - -140.6 ps at FF
     - --
     - routing and LVS pass
     - 119,036 um2 die
     - closure_seventh_pass
   * - ECO hold round on the seventh pass's route, then ``signoff run signoff/zsic.toml --record`` (seventh pass)
     - top
     - sign-off, FAIL (routing, drc, lvs from the router's patches that the round's extraction dropped; slack, clocks, electrical open)
     - -90.9 ps (sign-off)
     - -10.3 ns
     - -8.1 ps at FF
     - --
     - 3,916 routing and 24,609 DRC markers
     - 119,036 um2 die
     - closure_seventh_pass
   * - ECO hold round again on the seventh pass's route with its extraction in a child session, setup and slew repair ahead of it (eighth pass, flow of commit b2b6dcf)
     - top
     - ECO, fresh route without violations (113 minutes)
     - -131.6 ps (route report, after 1,279 SLVT swaps)
     - -13.76 ns
     - -12.7 ps at FF
     - --
     - 0 router markers
     - 3,653 HB4 cells
     - closure_eighth_pass
   * - repeaters on 43 long wires of the eighth pass's final database, incremental route (eighth pass)
     - top
     - detailed route, stopped (3,469, 787, 4,117 violations)
     - --
     - --
     - --
     - --
     - not converging
     - --
     - closure_eighth_pass
   * - ``make views-all`` and ``make groute-zsic`` in a clean clone of commit 9c3b5b8 (eighth pass)
     - all
     - partitions to their views, top to global route
     - same as the sixth pass's partitions and the seventh pass's global route
     - --
     - --
     - 75
     - --
     - partitions byte for byte (netlist, DEF, LEF, Liberty); top's global route and congestion reports identical
     - closure_eighth_pass
   * - ``signoff run signoff/zsic.toml --record`` on the eighth pass's database (eighth pass)
     - top
     - sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - -133.1 ps (sign-off)
     - -13.97 ns
     - -8.4 ps at FF
     - --
     - routing, DRC and LVS pass
     - 119,036 um2 die
     - closure_eighth_pass
   * - ``make -j 3 signoff-build``, ``make -j 4 signoff``, ``make handoff``, ``make release`` in a clean clone of commit 61d82b4 (release 1.0)
     - all
     - GDS, sign-off, hand-off views; SIGNOFF PASS at both partitions, SIGNOFF OPEN at the top (release bars: PASS, PASS, FAIL)
     - -133.1 ps (sign-off)
     - -13.97 ns
     - -8.4 ps at FF
     - 75
     - routing, DRC and LVS pass
     - 119,036 um2 die
     - release_1_0
   * - ``make place-zsic`` at commit 6380099 with the basis unit's new budgets (release 1.1): both partitions rebuilt with the clock pin at mid-height on the west edge
     - basis, lane
     - views; ``signoff run --only timing,layout``
     - basis +19.9 ps, lane +5.6 ps (flow); sign-off +19.9 ps and +5.6 ps
     - 0
     - basis +7.9 ps, lane +9.6 ps (sign-off)
     - 0
     - router 0 violations at both
     - 15,736 / 10,973 um2 die
     - clock_tree
   * - ``make cts-zsic``, release 1.1 structure 1 (a local tree per tap)
     - top
     - clock tree
     - --
     - --
     - 3,003 misses before repair
     - --
     - --
     - 666 delay stages
     - clock_tree
   * - ``make cts-zsic``, structure 2 (spines, regions of 45 um, clock gates copied per region, delay per group)
     - top
     - clock tree
     - --
     - --
     - 1,725 misses before repair
     - --
     - --
     - 2,777 delay stages
     - clock_tree
   * - ``make cts-zsic``, structure 3 (delay shared per node, legalized between rounds)
     - top
     - clock tree; insertion 490.5 ps, skew 40.0 ps over the sink groups (SS, estimate)
     - -248.5 ps before repair, none negative after
     - --
     - 642 misses before repair, worst -68.8 ps
     - --
     - --
     - 511 delay stages, 164 clock gate copies
     - clock_tree
   * - ``make groute-zsic`` on structure 3, 15 rip-up iterations
     - top
     - global route, stopped during the resizer's repair
     - --
     - --
     - 733 misses before repair
     - 452 (M2 319, M4 103, M7 24, M6 5)
     - --
     - skew 47.0 ps over the sink groups on the guides
     - clock_tree
   * - ``global_route`` alone on the same database, 40 rip-up iterations allowed
     - top
     - global route
     - --
     - --
     - --
     - 0 after 17 iterations (7 minutes)
     - --
     - --
     - clock_tree
   * - ``make groute-zsic`` on structure 3, 40 rip-up iterations, hold repaired after the levelling on placement estimates
     - top
     - global route; insertion func SS 524.7 ps, skew 65.6 ps (SS), 101.3 ps (FF) (make clock-insertion-groute)
     - -86.5 ps
     - -172.7 ps
     - -1.0 ps; 722 misses before repair, 3 after, 17 hold cells
     - 0 (17 iterations)
     - --
     - 1,446 repair buffers
     - clock_tree
   * - ``make groute-zsic`` with the memories fed straight from their node
     - top
     - global route; insertion func SS 525.1 ps, skew 58.9 ps (SS), 95.0 ps (FF), shift FF 100.5 ps (make clock-insertion-groute)
     - -75.6 ps
     - -259.9 ps
     - -16.5 ps; 789 misses before repair, 29 after
     - 0
     - --
     - --
     - clock_tree
   * - ``make groute-zsic`` from synthesis: pin registers without a reset gate, memories' tree by their pins, second setup round on the guides
     - top
     - global route; insertion func SS 545.5 ps (registers 540.0 ps), skew 57.9 ps (SS), 79.4 ps (FF), shift SS 605.8 ps at the lockup latch (make clock-insertion-groute)
     - +6.0 ps
     - 0
     - -25.7 ps (input ports into the pin registers); 799 misses before repair, 65 after
     - 0
     - --
     - 26,666 placed cells, 1,479 repair buffers
     - clock_tree
   * - ``make route-zsic`` on that global route
     - top
     - detailed route (1,709.9 s)
     - -2.0 ps
     - --
     - -32.6 ps at FF (71 endpoints)
     - --
     - 0
     - --
     - clock_tree
   * - ``make gds-zsic``: ECO hold round with incremental route, SLVT swaps, GDS
     - top
     - ECO and GDS (1,532.5 s)
     - +6.4 ps
     - 0
     - +4.3 ps
     - --
     - 0
     - 194 hold cells, 334 SLVT swaps
     - clock_tree
   * - ``signoff run signoff/zsic.toml --record`` on that ECO's database
     - top
     - sign-off, SIGNOFF OPEN (27 passed; slack, clocks and electrical open)
     - +5.7 ps
     - 0
     - -23.6 ps at FF, shift output hold at ``core_clk_out`` only
     - --
     - 0 (drc passes)
     - clock pin slew 69.0 ps at TT (16 pins); 4 pins over slew at SS
     - clock_tree
   * - ``make clock-insertion`` and ``make flat-timing`` on that sign-off
     - both levels
     - insertion PASS (func SS 547.5 ps, skew 68.1 ps; shift FF skew 99.1 ps); flat timing FAIL
     - +2.7 ps
     - 0
     - -41.2 ps at FF in shift (``core_clk_out``)
     - --
     - --
     - 13 of 25 partition budget groups short at SS
     - clock_tree
   * - ECO second round (by hand with the committed script), then ``signoff run --record``, ``make clock-insertion``
     - top
     - second ECO round; sign-off see runs/clock_tree.rst; insertion FAIL (func SS skew 101.2 ps at ``core_clk_out``)
     - +7.6 ps
     - 0
     - +2.0 ps; shift hold at ``core_clk_out`` met
     - --
     - 0
     - 26 pins over slew at FF; clock pin slew met
     - clock_tree
   * - ``make views-zsic_lane`` with -50 ps minimums on the inputs (stopped at global route)
     - lane
     - global route; setup -62.8 ps at ``cl_ready`` (four hold cells), stopped
     - -62.8 ps
     - -5,468.1 ps
     - +13.8 ps
     - --
     - --
     - --
     - third_build
   * - ``make views-zsic_basis views-zsic_lane gds-zsic_basis gds-zsic_lane`` (budgets of 303694b, 7 threads)
     - partitions
     - views and GDS; basis setup +21.7 ps, lane +6.5 ps after the ECO swaps
     - +21.7 / +6.5 ps
     - 0
     - +6.5 / +7.9 ps
     - 0
     - 0
     - --
     - third_build
   * - ``signoff run --record``, then ``--release``, at both partitions
     - partitions
     - SIGNOFF PASS (28 passed), SIGNOFF PASS under the release bars (29 passed)
     - +21.7 / +6.5 ps
     - 0
     - +6.5 / +6.9 ps
     - --
     - 0 (drc passes)
     - 5,828.8 / 4,821.9 um2 of cells
     - third_build
   * - ``make gds-zsic`` on the new partition views (stopped in detailed routing)
     - top
     - global route; trunk segment over the basis unit routed along the south edge after the hold repair
     - +3.9 ps
     - 0
     - -102.5 ps, 456 misses after repair
     - 0
     - --
     - groups spread over 156.5 ps
     - third_build
   * - ``make gds-zsic`` with the clock held only around global route's hold repair (stopped)
     - top
     - global route; repair_design routed every clock net again, not ended after 38 minutes
     - --
     - --
     - 35 misses after the hold repair
     - --
     - --
     - skew 42.7 ps after the hold repair
     - third_build
   * - ``make gds-zsic`` with every clock driver held from the tree stage on (stopped)
     - top
     - global route; the slew repair printed no progress line after 28 minutes
     - --
     - --
     - 35 misses after the hold repair
     - --
     - --
     - skew 45.0 ps after the hold repair
     - third_build
   * - ``make gds-zsic`` holding the trunk, branch and spine loads (global route failed its placement check)
     - top
     - global route; setup +5.5 ps after repair, then DPL-0033 on a delay stage made FIRM before legalization
     - +5.5 ps
     - 0
     - 35 misses after the hold repair
     - --
     - --
     - skew 47.5 ps after the hold repair
     - third_build
   * - ``make gds-zsic`` from global route (263af56), then ``make clock-insertion-groute``
     - top
     - global route; insertion PASS at every corner and mode (func SS 551.4 ps, skew 83.2 ps); detailed route running
     - +4.8 ps
     - 0
     - -12.7 ps, 35 misses after the hold repair
     - 104 (one net)
     - --
     - skew 43.2 ps over the groups
     - third_build
   * - ``make gds-zsic``: detailed route, then the ECO with the clock step
     - top
     - detailed route 0 violations (1,091.9 s); the ECO's clock step ran (44.3 ps of group skew at SS, core_clk_out 547.9 ps), then its hold repair stopped with an assertion in the timer
     - --
     - --
     - --
     - --
     - 0 after detailed route
     - --
     - third_build
   * - ECO from the routed database (b9eec5c), ``signoff run --only parasitics,slack,clocks,electrical``, ``make flat-timing``, ``make clock-insertion``
     - top, both levels
     - ECO and GDS; sign-off checks FAIL (3 open nets, hold -0.78 ps, clock pin slew 66.3 ps at TT; electrical passes); flat timing 1 of 25 budget groups short; insertion within limits but FAIL on the open nets
     - +7.1 ps
     - 0
     - -0.78 ps at FF in shift (sign-off), -4.2 ps flat
     - --
     - not run
     - 265 hold cells, 48 swaps, 10 slew repeaters
     - third_build
   * - Clean clone of cadd290 on a new machine: ``make`` partitions (7 threads each), then ``signoff run --record`` of each partition at 9d89b82, memory power counted
     - partitions
     - views and GDS; SIGNOFF PASS at both (27 passed; lock not applicable in the clone, ``signoff lock`` in the work area passes)
     - basis +21.7 ps, lane +6.5 ps
     - 0
     - +6.5 ps, +6.9 ps
     - --
     - pass
     - 34.68 mW and 31.02 mW, IR drop 0.267% and 0.387%
     - memory_power
   * - Same clone: ``make gds-zsic``, then ``signoff run signoff/zsic.toml --record`` at 9d89b82
     - top
     - GDS; SIGNOFF FAIL only on the stale parasitics row (every net annotated), slack and clocks open under their rows
     - +7.7 ps
     - 0
     - -0.80 ps at FF in shift, -0.16 ps in func
     - 104 at global route (one net)
     - pass
     - 200.8 mW, IR drop VDD 1.16%, VSS 1.74%; clock pin slew 66.3 ps at TT
     - memory_power
   * - ``signoff run signoff/zsic.toml --only bench``, design and a solver fault (``OP_FAIL`` exit condition), before and after the pivot run's group 12
     - top RTL
     - function; the fault passed every run before and fails ``+test=pivot`` after; the design passes all twelve runs
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants
