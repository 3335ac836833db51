Third routing pass: clean build of every level
==============================================

Every level was rebuilt from an empty build folder at the frozen RTL (commit d7c98ea), the
partitions with ``make views-zsic_basis gds-zsic_basis`` and ``make views-zsic_lane gds-zsic_lane``
(4 threads each) and the top with ``make gds-zsic`` (8 threads). The partitions' flow did not
change since the second routing pass, and their figures came out the same to the tenth of a
picosecond, so the flow repeats exactly at a pinned thread count.

Partitions
----------

=====  ============  =========  =========  ========  ========  ==============  =========
Level  Stage         Setup WNS  Setup TNS  Hold      Overflow  Router markers  Run time
=====  ============  =========  =========  ========  ========  ==============  =========
Basis  clock tree    +56.1 ps   --         +14.4 ps  --        --              82 s
Basis  global route  +21.4 ps   0          +9.7 ps   0         --              77 s
Basis  routed, ECO   +17.9 ps   0          +7.7 ps   --        0               2,394 s
Lane   clock tree    -4.8 ps    --         +15.0 ps  --        --              226 s
Lane   global route  -21.6 ps   -193.7 ps  +13.4 ps  0         --              276 s
Lane   ECO           +6.4 ps    0          +11.0 ps  --        0               1,938 s
=====  ============  =========  =========  ========  ========  ==============  =========

``signoff run`` in full, with ``--record``, on both routed partitions (excerpts in
runs/signoff/):

=====================  ==================  ==================
Figure                 Basis unit          Lane
=====================  ==================  ==================
Verdict                OPEN (rtl)          PASS
Setup slack, SS        +15.6 ps            +6.4 ps
Hold slack, FF         +9.5 ps             +11.0 ps
Clock insertion, SS    217.3 ps            190.8 ps
Clock skew             34.1 ps             25.0 ps
Power (workload, TT)   28.6 mW             27.9 mW
Static IR drop         0.30%               0.31%
DRC                    0 (17,991 stock)    0 (18,199 stock)
Die                    58.75 x 267.84 um   86.40 x 129.60 um
Placed cells           43,180              39,273
=====================  ==================  ==================

The basis unit's only open check is ``rtl``::

    fail registers: 857 of 4461 registers' next states differ from the RTL: u_covariance.enable_pipe[0], ...
    note: 34 registers of the RTL have no partner: u_covariance.operand_b_q[0][22], ...
    note: 1 registers of the final netlist have no partner: _72601_

The points file lists 856 unmatched registers (the covariance accumulators ``sum_re`` and
``sum_im``, the multipliers' partial products, and ``u_flush.base`` and ``u_terms.magnitude``), 158
undecided multiplier outputs, one differing register and 35 present on one side only. Synthesis
writes the covariance unit's unpacked enable pipeline ``enable_pipe[DEPTH]`` (three stages of three
bits) as nine bits named ``enable_pipe[0][0]`` to ``enable_pipe[0][8]``, so the check pairs the
RTL's ``enable_pipe[0]`` with the bits of another stage and finds it different. It also merged
``operand_b_q[0]`` with ``operand_a_q[0]``, which always hold the same word, and the squares' low
bits with their inputs. What those registers feed is then left without partners. ``equiv`` proves
the final netlist equal to the synthesized one. The check was not made to pass in this pass. The
two ways to do so are a packed enable pipeline in the RTL, which is a change after freeze, or
``splitnets`` and kept register names in synthesis, which changes every level's netlist. Both
need a rebuild of every level, and are left to the next pass.

Top clock tree
--------------

The first top run of this pass carried the tree of the second pass unchanged. Its hold repair
inserted 8,711 buffers, and global routing had not ended after 40 minutes of extra iterations, so
it was stopped. The tree stage now writes the hold paths before repair, which showed the cause::

    Startpoint: u_solver_link.lsv_rdata[129]$_DFF_P_
    Endpoint: u_solver.g_word[17].word[11]$_DFF_P_
     398.8  398.8   clock network delay (propagated)
     586.4  586.4   clock network delay (propagated)
    -134.8   slack (VIOLATED)

A leaf of the register tree that feeds clock gates as well as registers clocks its own registers a
gate and a subtree ahead of the gated ones. The top's register latencies spread from 288.5 to
502.8 ps at the tree's own clock, and 2,048 endpoints missed hold before repair, most of them scan
inputs (``SI``) of the solver's gated word registers. The tree builder's ``-balance_levels`` was
tried first and is obsolete in this release (CTS-0132), so it changed nothing.

Two changes followed, both in the top's own tree script. Every leaf's registers that come early
are moved onto a branch of their own behind delay buffers, up to the 85th percentile of the
registers' latency. And hold repair at the top may use the kit's hold buffers (``HB1xp67`` to
``HB4xp67``), which the platform bars. Trial runs of the tree stage from the same placed database:

=========================================  ==================  ==================  ==================
Trial                                      Latency spread      Worst hold before   Hold buffers
                                           (tree clock, SS)    repair              inserted
=========================================  ==================  ==================  ==================
second-pass tree                           288.5 to 502.8 ps   -134.8 ps           8,711
levelled, delay before each leaf           286.4 to 643.6 ps   -201.3 ps           9,663
levelled, early registers split off        411.0 to 502.8 ps   -89.4 ps            8,233
levelled and split, hold buffers allowed   411.0 to 502.8 ps   -89.4 ps            4,007
=========================================  ==================  ==================  ==================

The second trial delayed a leaf that also fed other leaves, so some registers were delayed twice.
The remaining hold repair is mostly the scan links: at FF a link between two registers of the
same latency has little more than the clock-to-output delay to cover hold and the 8 ps of
uncertainty, so about half of the top's 4,756 links need one hold buffer.

Top congestion
--------------

A one-iteration global route of the third trial's database overflowed by 101,143 (M2 32,956, M4
36,608, M6 19,035, M7 10,594). Binned at 20 um, overflow peaked at 7,820 in the junction of the
row channel between the lanes and the channel beside the basis unit, where global placement had
put the solver. The nets most often named in those cells were the solver's gated word clocks
(``clknet_*_u_solver.g_word*``) and word enables. The solver's registers are now fenced into the
east strip above and below the PLL's keep-out, which had no overflow. An inclusive region failed
legalization (DPL-0036, 148 cells of the east ports and the clock muxes left inside it), since the
legalizer treats every region as a fence, so the fence is exclusive and stops 8 um short of the
strip's west edge and 12 um short of the east core edge.

Top, with the fence
-------------------

``make gds-zsic`` (8 threads) from the floorplan with the solver fenced, the fence removed ahead of
the tree, and the top's routing iterations bounded (one extra global-route iteration, two
detailed-routing iterations). These runs used copies of the routing scripts for the top; the
same bounds now stand in the shared scripts, chosen by level:

=============  =========  =========  ========  ========  ==========================================
Stage          Setup WNS  Setup TNS  Hold      Overflow  Notes
=============  =========  =========  ========  ========  ==========================================
placed         +7.2 ps    0          --        --        21,477 cells, 3,449 um2, SLVT 7.7%
clock tree     --         --         +3.0 ps   --        1,092 levelling buffers, 3,778 hold buffers
global route   -224.1 ps  --         +8.2 ps   56,696    one extra iteration, 297 more hold buffers
=============  =========  =========  ========  ========  ==========================================

Levelling raised the earliest top registers from 363.4 to 442.1 ps at the tree's clock, against a
latest of 574.5 ps. The worst hold before repair was -137.4 ps on 1,982 endpoints, and repair at
SS and FF with its 15 ps margin found 3,915 endpoints and inserted 3,778 cells.

After global routing the core clock's worst paths are all inputs into early capture points::

    Startpoint: rx_valid (input port clocked by core_clk)
    Endpoint: u_admission.u_in_gate.u_cell
    -224.1   slack (VIOLATED)
    Startpoint: rx_valid (input port clocked by core_clk)
    Endpoint: u_admission.wait_history$_DFF_P_
    -128.8   slack (VIOLATED)
    Startpoint: cl_ready (input port clocked by core_clk)
    Endpoint: u_cleaned.out_data[82]$_DFFE_PP_
    -118.2   slack (VIOLATED)

The input budgets count from the registers' mean arrival, while the admission unit's clock gate
is clocked a gate and a subtree earlier than the registers, and hold repair put buffers on the
shared input nets for the latest capture registers. The worst paths of the ``path delay`` group
(-160.7 ps) run from ``scan_en`` into the register clock's domain. They exist only in the flow's
constraints, which leave ``scan_en`` free, and sign-off's modes hold it by case analysis.

Top, routed and signed off once
-------------------------------

Detailed routing at 8 threads left 166,674 markers after its first iteration (28 minutes) and
32,151 after its second (about 20). It was stopped there for this pass, since each further
iteration would take another 20 minutes or so, and taken through the ECO (1,080 SLVT swaps, setup
WNS from -212.7 to -154.8 ps on the flow's constraints) to an assembled GDS with both partitions.
The route report after the ECO read 29,536 router markers, setup WNS -154.8 ps and hold WNS -40.2
ps on extracted parasitics.

``signoff run signoff/zsic.toml`` ran in parts with ``--only`` (logic; timing and layout; DRC
and LVS; bench with power and IR), after ``--only lock,design,bench,coverage,mutants,size`` had passed (bench 17 of
17, coverage 99.77% of lines and 99.55% of branches, mutants 96.7% and 95%). ``equiv``, ``rtl``,
``gatesim`` (24 of 24), ``placement``, ``grid``, ``macros``, ``corners``, ``parasitics`` and ``sdc``
passed. The failures, each in signoff/pending:

* ``structure``: the lockup latch that scan stitching put between clock domains is not listed.
* ``crossings``: ten ``scan_in`` ports on the register clock reach partition scan inputs with no
  entry, and the register port's read data is listed as a two-stage synchronizer while its first
  stage also drives ``csr_rdata``.
* ``slack``::

      fail setup/func/SS: -3.3901 ns (at least 0), scan_in[11] to u_solver.g_word[11].word[16]$_DFF_P_/SI; 115 of 10996 endpoints miss
      fail hold/func/FF: -0.027677 ns (at least 0), u_solver_link.lane_wdata[57]$_DFF_P_/QN to u_solver_link.lsv_rdata[7]$_DFF_P_/SI; 275 of 10978 endpoints miss
      fail hold/shift/SS: -0.52982 ns (at least 0), u_control.u_csr_port.cross_req$_SDFFE_PN0P_/QN to u_control.u_csr_core.u_request_sync.sync_first$_DFF_P_/D

* ``clocks``: port-register skew 127.7 ps at SS (limit 50), clock pin slew 278 ps at TT (limit 60)
  at the admission unit's port registers, scan clock port skew 521 ps (limit 500).
* ``electrical``: 110 slew and 5 capacitance misses, worst at the solver's field registers.
* ``constrained`` and ``exceptions``: no output delay on the 12 ``scan_out`` ports in ``func``, the
  lock synchronizer's first stage unconstrained, and three exceptions that match no path.

The project's own checks on the routed top: ``scripts/scan_flush.py zsic`` shifted all 12 chains
of the top with both partitions (22,252 stages). ``scripts/check_floorplan.py --routed zsic``
failed 3 of 13: ``csr_wdata[21]`` is routed over the PLL on M6, its chain trace stops at the
lockup latch of chain 11, and ``VDDA`` and ``VSSA`` extract with signal labels, shorted through the
unfinished routing over the PLL. SLVT is 15.6% of the top's cells and 17.5% over all levels.

What the next pass needs, from these reports: a route that ends (fewer hold buffers in the
channels, and the top's global route resources at the partitions' edges), the admission unit's
early port registers and clock gate, the lockup latch and crossing entries in the configuration,
output delays on ``scan_out``, and the register port's shift-mode hold.

The last two parts: DRC failed 14 of 17 judged rules (M6 spacing 136, M6 bends 89, M4 bends 58,
V4 spacing 44 and others, most beside the register port and at the lanes' west edge), LVS found 51
shorts (``VDDA`` and ``VSSA`` to register-port nets among them), and static IR drop was 4.61% on
VDD, 3.19% on VSS, 4.77% on VDDA and 6.41% on VSSA against 2%. Power over the workload at TT is
183.8 mW for the whole design, with each partition counted from its own run.
