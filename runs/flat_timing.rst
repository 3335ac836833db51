Flat timing and clock insertion on placed netlists
==================================================

Sign-off times the top with the partitions' Liberty views, so it never times a path across a
partition boundary. ``scripts/flat_timing.py`` times the whole design flat instead, with each
level's netlist linked under the top and each level's SPEF read at its own instances
(``read_spef -path u_basis`` and so on for the four lanes). One OpenSTA session runs per mode and
corner, two at a time, with propagated clocks and the top's constraints of the mode as listed in
``signoff/zsic.toml``. Without options it reads ``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/CORNER.spef`` and fails when any of them is missing. With
``--insertion`` the same setup measures clock insertion and skew instead.

The figures below are not final. Nothing is routed yet, so every run here used netlists written
from the placed databases and read no parasitics (``--no-spef``, marked as an estimate). The top
has no clock tree, and the PLL's clock mux drives about 22,000 sinks on one net, which puts the
clock arrival 13 to 27 ns after the PLL pin at SS. Slack, budgets and insertion are therefore
meaningless here, and the runs only show that the design links and that each check reads what it
should.

Checks
------

===================  ==========================================================================
Check                Fails when
===================  ==========================================================================
link                 a partition does not link as its own netlist, or a leaf cell other than a
                     tap, filler or decap has no timing model
parasitics           a driver with loads has no parasitics, or one is partially annotated
slack                setup or hold WNS is negative
port                 a top-level port group (``tx_``, ``bt_``, ``pb_``, ``rx_``, ``cl_``,
                     ``csr_``, ``scan_``) has negative slack against the constraints' delays,
                     or has budgeted ports and no timed path
partition            a partition pin leaves the partition less than its budget in
                     ``signoff/zsic_basis.toml`` or ``signoff/zsic_lane.toml``
latency              a register group on the received-tone path has negative setup or hold
                     slack into it, or matches no register
insertion            a sink is later than 595 ps after the clock source, a group or the whole
                     design spreads over more than 100 ps, or a partition sink is not reached
tree                 a level has no clock buffer or inverter
===================  ==========================================================================

A partition pin is judged against the partition's own mean register clock arrival in the flat
design, which is the reference that its budgets were written against. For an input the latest
arrival at the loads inside the partition must be at most the budget, and the earliest at least
its lower bound. For an output the required time at the driver inside the partition is taken over
the loads outside it only, and must leave the partition at least the period less the budget. Both
include the partition's own wire from the pin to the first cell, which is counted again on the
outside, so the margins are pessimistic by that wire.

The received-tone path is listed by register group in the order of the latency table in the
Zealandia-SIC specification (Derived sizes and margins): the ``rx_`` ports, the north-edge input
register, the history address register, the history macros, the history output register, the two
broadcast channel registers, the lane port registers, pairing and operands, partial products,
product, pass sum, accumulate, scale, the lane output FIFO, and the ``cl_`` ports. The slack into
each group is the worst over its D pins (the macros' input pins, the ports themselves).

Insertion is the late arrival of the source's rising edge at each sink, from the PLL's
``clk_out`` pin in ``func`` and from the ``scan_clk`` port in ``shift``. Sinks are the registers
and memory clock pins of the top and of each partition instance, and ``core_clk_out``. In
``func`` the top's 118 registers on ``reg_clk`` are no sinks of the core clock and are listed
apart.

Runs
----

All runs used the databases of the second placement pass (``build/LEVEL/place.odb``), copied to
``build/flat/`` before use::

    scripts/flat_timing.py --no-spef --odb zsic=build/flat/zsic/place.odb \
      --odb zsic_basis=build/flat/zsic_basis/place.odb --odb zsic_lane=build/flat/zsic_lane/place.odb
    scripts/flat_timing.py --insertion --no-spef --netlist LEVEL=build/flat/timing/netlists/LEVEL.v ...

The flat design has 225,167 instances. A session takes about 70 s and 1.3 GB without parasitics.

=====  ======  ==========  ===========  =========  ==========  ======  ==========  ========
Mode   Corner  Setup WNS   Setup TNS    Hold WNS   Hold TNS    Ports   Partition   Latency
                                                               failing groups      stages
                                                                       failing     failing
=====  ======  ==========  ===========  =========  ==========  ======  ==========  ========
func   SS      -13.29 ns   -63,706 ns   -7.62 ns   -38,577 ns  7/13    25/25       15/16
func   FF      -4.49 ns    -2,840 ns    -2.64 ns   -7,654 ns   7/13    25/25       14/16
shift  SS      -16.68 ns   -1,784 ns    -20.99 ns  -40,792 ns  9/14    30/30       6/16
shift  FF      -4.77 ns    -396 ns      -9.65 ns   -7,325 ns   9/14    30/30       14/16
=====  ======  ==========  ===========  =========  ==========  ======  ==========  ========

=====  ======  ======  =============  =============  =========
Mode   Corner  Sinks   Max insertion  Min insertion  Skew
=====  ======  ======  =============  =============  =========
func   SS      21,906  26,645 ps      18,164 ps      8,481 ps
func   TT      21,906  16,326 ps      12,632 ps      3,694 ps
func   FF      21,906  10,503 ps      9,310 ps       1,193 ps
shift  SS      22,024  26,643 ps      219 ps         26,424 ps
shift  TT      22,024  16,323 ps      145 ps         16,178 ps
shift  FF      22,024  10,502 ps      106 ps         10,396 ps
=====  ======  ======  =============  =============  =========

Every partition linked as its netlist (41,333 cells in ``u_basis`` and 37,493 in each lane), and
no cell was left without a model apart from the taps. No level of the placed netlists has a clock
buffer, which the ``tree`` rows report, so the partitions' own trees are absent and no insertion
figure above says anything about the design. In ``shift`` the register-clock flops of the top sit
behind their own clock mux with a light load, which is why the earliest sink arrives at 219 ps
there. The top's tree will have to balance both muxes in that mode.

A second insertion run at ``func`` took the partitions from their clock-tree databases
(``build/LEVEL/cts.odb``) under the same placed top. The spread inside each partition is then a
real figure, while the absolute insertion still carries the unbuffered top net, whose slew at the
partitions' clock pins inflates their first buffer.

==========  =============================  ===============================  ===============
Corner      Partition ``clk`` pin arrival  Sinks inside, basis unit         Sinks inside,
                                                                            each lane
==========  =============================  ===============================  ===============
SS          2,263 ps                       2,628 to 2,679 ps (50.5 ps)      2,628 to 2,650 ps (21.7 ps)
FF          1,069 ps                       1,212 to 1,239 ps (27.6 ps)      1,210 to 1,223 ps (12.7 ps)
==========  =============================  ===============================  ===============

The parasitics path was tried once at ``func`` SS with SPEF written by
``estimate_parasitics -placement -spef_file`` from each placed database. The partitions' SPEF read
at their instances without a warning. One driver stayed unannotated (the PLL's ``clk_out``, which
the placement estimate leaves out), and 21 unused memory outputs (``rd_out[38:32]`` of
``u_hist0`` to ``u_hist2``) drive no load and are not counted. The session took 3.5 minutes.

Faults
------

===========================================  ==================================================
Fault                                        How it failed
===========================================  ==================================================
``tests/faults/flat_budget_raised.sh``       The ``cl_`` output delay raised from 550 to
                                             1,000 ps in a copy of the constraints.
                                             ``port cl_ output`` went from PASS (setup
                                             +135.7 ps) to FAIL (-314.3 ps), and the script
                                             exited 1.
``tests/faults/insertion_sink_unclocked.sh`` The clock pin of ``u_output.out_valid`` in the
                                             lane netlist wired to ``rst_n``.
                                             ``u_lane0 registers`` reported 1 sink not reached
                                             by ``core_clk`` (3,231 sinks against 3,232), and
                                             the script exited 1.
===========================================  ==================================================

Each fault also runs the unchanged design and is caught only when the row it aims at changes
verdict or gains the new failure.

Open
----

No run has read extracted parasitics, and no level is routed, so none of these checks has a
figure that counts. The SPEF file names under ``build/signoff/LEVEL/parasitics/`` are assumed to
be ``SS.spef``, ``TT.spef`` and ``FF.spef``, and the script stops and lists what it found when
they differ. Port slack is taken against the delays in the constraints, and whether those delays
reach the specification's budgets is left to sign-off's own constraint check. The latency groups
are named by pattern on the synthesized register names, so a renaming in the RTL shows as a group
that matches nothing, which fails.

Third pass: routed partitions and the top's unfinished route
------------------------------------------------------------

``make flat-timing`` and ``make clock-insertion`` ran on sign-off's netlists and SPEF of all three
levels, the top from its route that was stopped after two iterations, so the top's wires are
those of an unfinished route. Both fail. Excerpts are in flat_timing_third_pass.txt.

=====  ======  ============  ============  ===========  ==============  ========================
Mode   Corner  Setup WNS     Setup TNS     Hold WNS     Ports failing   Partition groups failing
=====  ======  ============  ============  ===========  ==============  ========================
func   SS      -3,535.5 ps   -52,043.1 ps  -16.3 ps     4 of 13         19 of 25
func   FF      -3,337.6 ps   -38,966.1 ps  -32.2 ps     1 of 13         14 of 25
shift  SS      +941.4 ps     0             -529.8 ps    3 of 14         12 of 30
shift  FF      +956.9 ps     0             -362.8 ps    5 of 14         16 of 30
=====  ======  ============  ============  ===========  ==============  ========================

The setup WNS in ``func`` comes from the ``scan_in`` ports, which the configuration holds to the
4 ns scan budget in that mode. Apart from them, the worst are the received tones (``rx_valid``,
-195.8 ps against its 450 ps budget) and the partitions' inputs: the lanes' ``bv_`` pins miss
their 300 ps budget by up to 461.4 ps and the basis unit's ``bv_`` by 82.4 ps, since the top's
broadcast wires run the length of the unfinished route. Insertion from the PLL pin reaches 748.4
ps at SS in ``func`` (limit 595), with 252.4 ps of skew across all levels (limit 100). The top's
own registers span 407.5 to 596.3 ps at TT.

Fourth pass: RTL after the second review
----------------------------------------

``make flat-timing`` and ``make clock-insertion`` ran on sign-off's netlists and SPEF of the fourth
pass, the top again from a route stopped after two iterations. Both fail. Excerpts are in
flat_timing_fourth_pass.txt.

=====  ======  ============  ============  ===========  ==============  ========================
Mode   Corner  Setup WNS     Setup TNS     Hold WNS     Ports failing   Partition groups failing
=====  ======  ============  ============  ===========  ==============  ========================
func   SS      -3,658.2 ps   -81,552.0 ps  -19.4 ps     6 of 14         22 of 30
func   FF      -3,426.3 ps   -74,872.2 ps  -61.2 ps     2 of 14         16 of 30
shift  SS      +886.6 ps     0             -351.0 ps    2 of 14         12 of 30
shift  FF      +893.8 ps     0             -257.7 ps    3 of 14         12 of 30
=====  ======  ============  ============  ===========  ==============  ========================

The setup WNS in ``func`` still comes from the scan ports, held to the 4 ns scan budget on the
register clock. The received tones improved from -195.8 ps to -5.3 ps at ``rx_valid``, since the
admission unit's input register no longer sits behind an early clock gate. ``pb_valid`` (-32.0 ps),
``cl_ready`` (-27.1 ps) and ``bt_ready`` (-10.6 ps) miss by less than 35 ps. The lanes' ``bv_``
pins are still short of their 300 ps budget by up to 326.6 ps (lane 1), where the broadcast runs
the length of the unfinished route. Insertion from the PLL pin is 655.1 ps at SS in ``func`` (limit
595, third pass 748.4 ps), with 244.4 ps of skew across all levels (limit 100).
