Top clock distribution, release 1.1
===================================

Release 1.0's top clock was the tree builder's tree with the partitions' pins, the clock gates and
the early registers moved onto chains of BUFx12 afterwards. It gave 625.5 ps of insertion and
192.5 ps of skew at SS from the PLL pin, and 3,653 hold cells. Release 1.1 builds the structure of
the specification's Clocking section in flow/scripts/clock_top.tcl, which finds the clock mux, the
partitions, the memories and the register groups by query. The stage was run on the release 1.1
placement (commit b9b0181's RTL, the partitions with their clock pins at mid-height) three times,
each with a different structure below the taps. The trunk and the branches to the lanes were the
same in all three; from the second on, the basis unit's pin buffer hangs on its tap directly.

.. image:: clock_tree.png
   :width: 100%

The picture (make clock-picture STAGE=cts) shows the third structure: the trunk along the row
channel from the clock mux beside the PLL's keep-out to the history region, the taps at the root
and in each column channel, the branches to the five ``clk`` pins, the spines north and south from
every tap, and the local clock nets.

Tree stage
----------

Figures are the stage's own report (build/zsic/cts_report.txt), at SS on placement estimates from
the PLL pin, and ``make clock-insertion-cts`` for the flat check across both levels.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1: a local tree per tap
     - 2: regions with gate copies
     - 3: delay shared per node
   * - Target arrival T
     - 507.4 ps
     - 481.6 ps
     - 466.3 ps
   * - Latest sink
     - 612.7 ps
     - 605.1 ps
     - 490.5 ps
   * - Skew over every group
     - 236.0 ps
     - 138.4 ps
     - 40.0 ps
   * - Groups outside T plus or minus 40 ps
     - most taps and 2 gates
     - 104
     - none
   * - Delay stages
     - 666
     - 2,777
     - 511
   * - Hold misses before repair
     - 3,003
     - 1,725
     - 642

1. Each tap had one buffer for its registers, one for its clock gates and one for its memories,
   and the tree builder built a tree below each, and below each gate. A tap took every register
   within its channel's reach, up to the port bands 140 um away, and the tree builder's trees
   spread their registers over up to 168 ps (tap at x 255.7 um: 289.0 to 452.7 ps before any
   delay), since their wires cross the lanes where no buffer can stand. The gates of the solver
   link and the broadcast stage feed registers beside all four lanes, and their trees spread over
   up to 108 ps. Delay at each group's root cannot mend a spread inside the group.
2. Spines were added from every tap, north and south along its channel with a node every 40 um,
   and the sinks went to the nearest node, split into regions at most 45 um wide, each with its
   own small tree. A gate with registers in several regions was copied into each of them (164
   copies, each on the original's enables), so that every gate sits at the root of a local tree.
   Each group's own spread fell below 10 ps. But every group got its own chain of delay stages,
   up to 300 ps for the groups near the root, 2,777 in all, and the legalizer moved the stacked
   stages far enough that 104 groups left the window once the design was legal.
3. Delay that every group below a node misses goes in once, in front of a buffer that feeds all of
   that node's regions (113 stages in front of 23 nodes), and only the rest at each group's root.
   The design is legalized before each of the four measuring rounds. All groups ended within the
   window, with 511 stages.

``make clock-insertion-cts`` on structure 3, flat with both partitions' routed netlists and
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode
     - Corner
     - Insertion
     - Skew
     - Gate
   * - func
     - SS
     - 491.0 ps
     - 53.7 ps
     - 500 ps, 80 ps
   * - func
     - FF
     - 332.1 ps
     - 67.7 ps
     - 80 ps at SS only
   * - shift
     - SS
     - 561.6 ps
     - 65.3 ps
     - 500 ps plus the port's offset
   * - shift
     - FF
     - 368.6 ps
     - 67.7 ps
     -

The script's verdict reads FAIL for two reasons that are not the tree's. The estimated parasitics
of the stage leave out the net from the PLL's ``clk_out`` to the clock mux (one unannotated net in
every session), and in shift the PLL's own ``ref_clk`` input counted as a sink that ``scan_clk``
does not reach. The second was a fault of the insertion script, which now leaves the PLL's
reference input out; the first stays for stage estimates and does not arise on sign-off's
extracted parasitics.

The stage report before setup repair read -248.5 ps of setup and 642 hold misses at the worst
-68.8 ps. After the stage's setup repair, timing on the written database at SS read no negative
setup slack.

Global route
------------

The first two attempts at global route gave clock nets M6 and M7 only, with the double-spacing
rule on the branches and spines and the tree builder's own rule on the root of every local tree.
Both overflowed, and the router then took the rules off one net at a time (GRT-0273, first the
trunk's own nets), restarting its iterations after each; both were stopped. Clock nets now route
on M4 to M7, and only the six trunk nets carry the rule.

Global route runs on the tree stage's database of structure 3 (``make groute-zsic``). With
fifteen rip-up iterations, as in release 1.0, 452 overflow was left (M2 319, M4 103, M7 24, M6 5),
and 412 of it lay on five nets that cross the basis unit at y 157.9 to 171.6 um in rows where M6
has no band: two bits of the broadcast vector on their way to the lanes, and three scan links. The
281 nets that cross the basis unit bunch between y 140 and 180 um, where the broadcast and history
logic sit on both sides of it. The router alone on the same database, with forty iterations
allowed, ended at zero after seventeen (seven minutes), and so does the stage with forty.

Each sink group's delay stages are then set again on the guides' parasitics, against the basis
unit's arrival there (482.7 ps at SS). After four rounds every group lies within the window:

.. code-block:: text

   target 482.7 ps at SS from the PLL pin
   partitions u_basis                                1    482.7    482.7    482.7       0
   partitions u_lane0 u_lane2                        2    490.1    489.4    490.8       1
   partitions u_lane1 u_lane3                        2    477.6    476.7    478.4       4
   memories                                          3    507.6    504.6    513.6       0
   288 groups from 467.1 to 513.6 ps, skew_ps 46.5
   hold_misses_before_repair 722

The resizer's data repair on the guides then inserted 1,446 buffers on 691 nets for 698 slew
and 9 capacitance misses, and its setup repair ended at +5.3 ps. Hold repair found 1,819 endpoints
at both corners (the worst -86.0 ps at the history memories' write data) and had not finished its
first pass after 13 minutes, since on the guides' parasitics the resizer routes each net that it
changes again before the next; release 1.0 met the same. The stage was stopped there, and hold
is now repaired in the same stage right after the groups are levelled, on placement estimates,
inside an incremental global route that routes the new cells.

With hold moved there, the stage ran in 30 minutes (``make groute-zsic``, 1,796.8 s at 8
threads, peak 2.7 GB): zero overflow after 17 of 40 iterations, the groups levelled again
(skew 46.5 ps over 288 groups on the guides, from 467.1 to 513.6 ps), hold repaired from 722
misses to 3 with 17 hold cells, then data repair (1,446 buffers for 698 slew and 9 capacitance
misses) and setup repair (from -139.7 ps, at a copied clock gate's enable, to -1.2 ps). Its report
after the last incremental route:

.. code-block:: text

   setup_wns_ps -86.5
   setup_tns_ps -172.7
   hold_wns_ps -1.0
   hold_tns_ps -2.7

The worst setup path runs from the core reset synchronizer to ``cl_valid``, which the top gates
with ``core_rst_n`` after the south-edge register; a NOR2x1 there drives a long wire in 206.8 ps.
The next paths (-21.5 ps and less) end at the solver's field registers, whose clock reads 409.6
ps in this report against 474.0 ps for their group at the levelling; that difference was not
traced.

``make clock-insertion-groute``, flat with both partitions, on the stage's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode
     - Corner
     - Insertion
     - Skew
     - Verdict (595 ps, 100 ps)
   * - func
     - SS
     - 524.7 ps
     - 65.6 ps
     - PASS
   * - func
     - FF
     - 370.2 ps
     - 101.3 ps
     - FAIL
   * - shift
     - SS
     - 585.3 ps
     - 74.0 ps
     - PASS
   * - shift
     - FF
     - 398.1 ps
     - 101.3 ps
     - FAIL

At FF the latest sinks are the history memories' clock pins (370.2 ps) and the earliest the
solver's accumulator registers (268.9 ps). The memories' group is the latest at every corner: it
arrives 25 ps after T at SS, and got no delay, so it sets the top of the window. Against the gate
for detailed routing (insertion about 500 ps and skew 80 ps at SS on estimates), skew holds and
insertion is 25 ps over, and the FF skew misses the limit by 1.3 ps, so detailed routing was not
started. Open for the next run: the memories fed earlier so that they land on T, the reset gate
on ``cl_valid``, and the solver's field registers' clock.

Memories straight from their node
---------------------------------

The memories' tree was then fed straight from its spine node instead of from behind the node's
shared delay, so that all of its delay sits at its own root (``make groute-zsic``, tree stage and
global route again, 2,022 s for the global route). At the tree stage the memories turned out to be
the latest group even so (mean 464.3 ps, which became T; the basis unit 459.5 ps), skew over the
groups 51.1 ps. At global route, against the basis unit's 490.2 ps, they came 13.4 ps late (25 ps
before), skew over the groups 42.6 ps, hold 789 misses before repair and 29 after. The stage's
report: setup -75.6 ps (TNS -259.9 ps, the core reset synchronizer into ``pb_ready``, which the
pin register ANDs with the reset), hold -16.5 ps (TNS -332.1 ps, at the ``pb_`` input ports).
``make clock-insertion-groute``:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode
     - Corner
     - Insertion
     - Skew
     - Verdict (595 ps, 100 ps)
   * - func
     - SS
     - 525.1 ps
     - 58.9 ps
     - PASS
   * - func
     - FF
     - 371.0 ps
     - 95.0 ps
     - PASS
   * - shift
     - SS
     - 585.8 ps
     - 67.3 ps
     - PASS
   * - shift
     - FF
     - 398.9 ps
     - 100.5 ps
     - FAIL

In shift at FF the memories are still the latest (398.9 ps) and a register-clock register the
earliest (``u_control.u_resets.pll_applied``, 298.3 ps). This is the flow as committed; detailed
routing was not started. Open: the memories' own tree, the register clock's tree in shift at FF,
and the port paths that AND ``core_rst_n`` into ``cl_valid`` and the input ready signals.

Pin registers without a reset gate, memories by their pins, a second setup round
--------------------------------------------------------------------------------

Three changes went into the next build from placement (commits 4f8b020 and b9bad6f): the stream
ports' ready and valid became pin registers that take the core reset a cycle ahead, so no AND
with ``core_rst_n`` lies between the reset synchronizer and a pin; the memories' tree hangs on the
spine node nearest their clock pins, where before the macros' origins had put it on a node at
their foot, 166 um below the pins; and the top's global route (``groute_top.tcl``) repeats the
resizer's setup round on the new guides.

The solver field registers' clock, which read 409.6 ps in the stage report against 474.0 ps at the
levelling, was traced on the previous database with ``report_checks -format
full_clock_expanded``: the capture path is timed early with the constraints' 0.95 derate and the
launch path late with 1.05, on about 300 ps of clock path that the two do not share below the
trunk's third stage. The levelling's table gives late arrivals only. The difference is the
derate, not the tree.

Tree stage (``make groute-zsic``, 329 s): T 464.2 ps, skew over the groups 44.2 ps, 543 delay
stages, 169 clock gate copies, 610 hold misses before repair (worst -72.4 ps). Global route (1,859.8
s at 8 threads, overflow 0): against the basis unit's 511.5 ps the groups were levelled to 514.0 ps
with 47.8 ps of skew, the memories at 502.5 to 511.5 ps; hold 799 misses before repair and 65
after. The first setup round ended at -25.9 ps once its 1,476 repair buffers had been legalized
and routed; the second found 38 endpoints, resized 9 cells and added 3 buffers. The stage report:

.. code-block:: text

   setup_wns_ps 6.0
   setup_tns_ps 0.0
   hold_wns_ps -25.7
   hold_tns_ps -1284.2

The hold misses are the ``tx_`` and ``pb_`` input ports into their pin registers (-21.9 ps at
worst), which the ECO's hold round takes. ``make clock-insertion-groute``:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode
     - Corner
     - Insertion
     - Skew
     - Verdict (595 ps, 100 ps)
   * - func
     - SS
     - 545.5 ps
     - 57.9 ps
     - PASS
   * - func
     - FF
     - 363.5 ps
     - 79.4 ps
     - PASS
   * - shift
     - SS
     - 605.8 ps
     - 82.4 ps
     - FAIL
   * - shift
     - FF
     - 391.2 ps
     - 92.5 ps
     - PASS

The memories are no longer the latest group at FF (355.7 ps against 363.5 ps inside the basis
unit). The latest sink in both modes at SS is the scan chain's lockup latch ``scan_lockup_0``,
measured at its active edge (545.5 ps in func, 605.8 ps in shift), and the latest registers are
the solver's ``g_word[1]`` at 540.0 ps, 26 ps after T and inside its window. T rose from 464.2 ps
at the tree stage to 514.0 ps on the guides, the basis unit's branch by 52 ps. The gate for
detailed routing asks for about 500 ps of insertion in func; 540 ps at the registers is over it,
and under the specification's 595 ps. Skew holds at 57.9 ps at SS (gate 80 ps). Detailed routing
was started on this database, with the shift figure at the lockup latch left for the ECO.

Detailed route and ECO
----------------------

Detailed routing started from that global route (``make route-zsic``, 1,709.9 s at 8 threads, peak
11.3 GB; the router's own time 24 minutes): zero violations after the stubborn-tile iterations,
against 89.9 to 112.0 minutes for release 1.0's top, which started from 75 overflow.

The ECO (``make gds-zsic``, 1,532.5 s) repairs hold on the routed database and routes only the
nets that it changed, then swaps cells on failing setup paths and weak drivers over the slew
limit to their SLVT twins (build/zsic/eco_hold_report.txt, eco_report.txt):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Setup WNS
     - Hold WNS (SS / FF)
     - Hold endpoints
   * - Routed database
     - -2.0 ps
     - -9.3 / -32.6 ps
     - 71
   * - After the resizer's rounds and delay cells at 6 pins
     - -2.0 ps
     - +16.6 / -8.6 ps
     - 4
   * - After the incremental route (388 of 34,032 nets, 1,233 s)
     - -27.7 ps
     - +16.7 / +4.1 ps
     - 0
   * - After 334 SLVT swaps (319 on setup paths, 15 slew drivers)
     - +6.4 ps
     - +4.3 ps
     - 0

The ECO added 194 cells (193 HB4xp67, one BUFx2); release 1.0's top took 3,653 hold cells and a
fresh route of every signal net. The stage's final report (build/zsic/route_report.txt) reads setup
+6.4 ps, hold +4.3 ps and no router violations.

First sign-off of the routed top
--------------------------------

``signoff run signoff/zsic.toml --record`` on that database (68 minutes at 8 cores, DRC 67 of
them) gave SIGNOFF OPEN: 27 checks passed, among them routing, DRC, LVS, IR drop, crossings,
equivalence, gate-level simulation, power and the sign-off bench, and three were open:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Finding
     - Cause
   * - slack
     - func setup +5.7 ps at SS and every func hold met; ``output_hold`` in shift at
       ``core_clk_out`` -8.0 ps at SS, -16.7 ps at TT, -23.6 ps at FF, the only endpoint
     - the forwarded clock leaves from a copy of a leaf buffer and reaches the port before the
       registers' mean arrival, against which the shift constraints hold it like a data output
   * - clocks
     - clock pin slew 69.0 ps at TT against 60 ps, 16 of 6,224 pins, worst
       ``u_control.u_csr_port.cross_addr[2]``; every port-register skew item passes
     - the register clock's leaf buffer ``clkbuf_4_13__f_u_control.register_clk`` stood 45 um
       from its 17 registers
   * - electrical
     - 4 pins over the 320 ps slew limit at SS (worst ``_26958_/A1`` 372.7 ps), 2 at TT, 27 at
       FF; ``scan_clk`` meets logic with no buffer between
     - long data nets whose drivers were SLVT already; the placer buffers no clock port, and the
       tree stage left the ``scan_clk`` net from its port to both muxes as it was

Release 1.0's sign-off of the top had func setup -133.1 ps, 3,653 hold cells, 170.3 ps of clock
pin slew on 118 pins and 28 pins over the slew limit.

``make clock-insertion`` on that sign-off's netlist and parasitics, with the shift limit of the
specification (595 ps plus the ``scan_clk`` port's offset, 16.2 ps at FF, 19.7 ps at TT and 27.9
ps at SS):

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 20 14

   * - Mode
     - Corner
     - Insertion
     - Earliest
     - Skew
     - Verdict
   * - func
     - SS
     - 547.5 ps
     - 479.4 ps
     - 68.1 ps
     - PASS
   * - func
     - TT
     - 419.2 ps
     - 352.4 ps
     - 66.8 ps
     - PASS
   * - func
     - FF
     - 364.6 ps
     - 277.1 ps
     - 87.5 ps
     - PASS
   * - shift
     - SS
     - 584.9 ps
     - 492.3 ps
     - 92.6 ps
     - PASS
   * - shift
     - TT
     - 445.3 ps
     - 358.6 ps
     - 86.7 ps
     - PASS
   * - shift
     - FF
     - 380.8 ps
     - 281.7 ps
     - 99.1 ps
     - PASS

The latest sinks at FF are inside the basis unit (``u_bank0_ram1`` 380.8 ps in shift), the
earliest in shift the register clock's ``pll_applied`` registers (281.7 ps), so the shift skew at
FF keeps 0.9 ps. Up to this run the insertion script held shift to 595 ps from the ``scan_clk``
port, stricter than the specification; it now adds the port's offset, as Clocking states.

``make flat-timing`` on the same data: func setup +2.7 ps at SS, hold +18.5 ps at SS and +6.8 ps
at FF, every die port budget met (12 of 12 in func, 14 of 14 in shift), and the 18-cycle path's
stages met. It fails on two counts. Shift hold at ``core_clk_out`` reads -41.2 ps at FF and -14.6
ps at SS flat, where the mean arrival counts the partitions' registers too. And 13 of 25 partition
budget groups at SS (11 at FF) are short of the budgets that the partitions were built to: setup
``u_basis`` ``sv_read`` -136.1 ps (budget 250 ps), ``u_basis`` ``rst_n`` -74.9 ps, ``u_basis``
``tx_`` -70.1 ps, the lanes' ``cl_valid`` -54.3 and -62.8 ps, and hold margins down to -37.7 ps at
``u_basis`` ``bt_data``. The top's paths to and from the partitions' pins take more of the period
than doc/budgets.rst gives them. This is open.

Second ECO round
----------------

The ECO stage now ends with a round of its own at the top (flow/scripts/eco_top_round.tcl, sourced
by eco_top.tcl after the common ECO): three LVT BUFx2 stages between ``core_clk_out``'s leaf copy
and the port, one BUFx12f at the ``scan_clk`` port driving both clock muxes, every clock leaf
buffer that stands more than 20 um from its registers moved to their centre, and a BUFx6f repeater
halfway between the driver and the far loads of each net over the slew limit, then the hold
round's legalization, incremental route and extraction. Its first version called the resizer's
``repair_design`` for the slew and stopped there with RSZ-0074 on a net whose global route the
detailed route had left incomplete, 43 minutes into the stage.

The round was then run by hand on the first round's written database (``build/zsic/final.odb``
and ``eco.spef``, from ``make gds-zsic`` with the common ECO's figures repeated exactly: 334 swaps,
setup +6.4 ps, hold +4.3 ps), with the committed script, in 1,432 s. In the make flow the round
runs in the same session as the common ECO; the stage's marker was written by hand from the same
inputs, so the next build from the committed files runs it there (build/zsic/eco_top_report.txt):

.. code-block:: text

   leaf clkbuf_4_7__f_u_control.register_clk moved 48.4 um to its 8 registers
   leaf clkbuf_4_11__f_u_control.register_clk moved 56.1 um to its 12 registers
   leaf clkbuf_4_13__f_u_control.register_clk moved 52.2 um to its 17 registers
   leaf clkbuf_2_3__f_clknet_gate_302 moved 29.9 um to its 10 registers
   nets routed again: 26
   detailed route took 1184 s in 1 attempts
   after: slow hold_wns_ps 15.8 fast hold_wns_ps 2.0 hold_endpoints 0 setup_wns_ps 7.6

Six repeaters went in for the 30 pins over the limit; 26 pins are still over it after the round
(worst ``_31528_/B`` 338.8 ps against 320 ps), most on the gates that the repeater on ``net2981``
left on its driver, so a repeater for a subset of the loads does not serve a net whose other loads
are as far. The stage's report (route_report.tcl): setup +7.6 ps, hold +2.0 ps, no router
violations.

``make clock-insertion`` on the second round's sign-off data (its netlist and parasitics):

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 20 14

   * - Mode
     - Corner
     - Insertion
     - Earliest
     - Skew
     - Verdict
   * - func
     - SS
     - 580.4 ps
     - 479.2 ps
     - 101.2 ps
     - FAIL
   * - func
     - TT
     - 426.0 ps
     - 352.2 ps
     - 73.7 ps
     - PASS
   * - func
     - FF
     - 364.4 ps
     - 276.9 ps
     - 87.5 ps
     - PASS
   * - shift
     - SS
     - 612.9 ps (limit 627.0 ps)
     - 493.4 ps
     - 119.6 ps
     - FAIL
   * - shift
     - TT
     - 450.2 ps
     - 361.5 ps
     - 88.7 ps
     - PASS
   * - shift
     - FF
     - 384.4 ps
     - 285.0 ps
     - 99.4 ps
     - PASS

The latest sink at SS is now ``core_clk_out`` itself: the three stages added 48 ps at SS (532.3 to
580.4 ps in func) and 42 ps at FF (295.1 to 336.9 ps), where its shift hold at FF needed 24 ps, so
the func skew at SS misses by 1.2 ps. Two stages, placed ahead of the leaf copy so that the copy
still drives the port, are the next step; they were not run in this session.

``make flat-timing`` on the same data: func setup +3.9 ps at SS, hold +18.5 ps at SS and +2.6 ps
at FF, every die port budget met in func; shift hold -3.8 ps at FF at ``core_clk_out`` (-41.2 ps
before the round) and -0.1 ps at ``csr_rdata[15]``; the partition budget groups as before the
round (13 of 25 short at SS, 11 at FF). FLAT TIMING FAIL.

Sign-off of the second round's database, ``signoff run signoff/zsic.toml --record`` (45 minutes at
14 cores): SIGNOFF OPEN, 29 checks passed, electrical open. Slack passes in every mode and corner
(setup +6.9 ps, hold +1.9 ps, the shift output hold at ``core_clk_out`` included), clocks pass
(clock pin slew at TT within 60 ps), and DRC, LVS, routing, IR drop and the rest pass. Electrical
stays open on 26 pins over the slew limit at FF only (worst ``_31528_/B`` 338.8 ps against 320 ps);
the ``scan_clk`` port buffer item passes. An earlier run on the same database was stopped once
slack and clocks had failed for their pending rows with nothing under them, and the rows were
removed before this one.
