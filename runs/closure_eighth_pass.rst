Eighth pass: the hold round with its own extraction
===================================================

The seventh pass's hold round worked, but its extraction ran in the session that then wrote the
final database, and that dropped the router's patches, so sign-off failed routing, DRC and LVS.
This pass runs the ECO stage again on the seventh pass's routed database (the route stage's
output, unchanged) with the extraction in a session of its own, and tries two repairs that the
seventh pass's sign-off asked for: data slew and setup on the routed parasitics ahead of the hold
round, and repeaters on the long wires that remain afterwards. The partitions are the sixth pass's
(SIGNOFF PASS). The stages were run by hand with the Makefile's commands and 8 threads.

A clean clone of commit 9c3b5b8 built with ``make`` on the same machine reproduced both
partitions byte for byte (final netlist, DEF, abstract and the SS and FF Liberty views) and the
top's global route report and congestion report, so the databases judged here are those that the
committed flow builds.

Causes and changes
------------------

Extraction of the hold round
  The round now writes its routed database and extracts it in a child OpenROAD session
  (flow/scripts/extract.tcl); the session that writes the final database never extracts. Sign-off
  of the round's database passes routing, DRC and LVS, where the seventh pass's failed with 3,916
  spacing markers, 24,609 DRC markers and two wires missing from the GDS::

      FAIL  routing      6 of 7 items passed, 1546 s
              fail pending/*: nothing fails under the pending row zsic:routing: remove the row
      FAIL  drc          3 of 4 items passed, 2229 s
              fail pending/*: nothing fails under the pending row zsic:drc: remove the row
      FAIL  lvs          7 of 8 items passed, 1238 s
              fail pending/*: nothing fails under the pending row zsic:lvs: remove the row

  The three rows are removed.

Setup and slew ahead of the hold round
  flow/scripts/eco_hold.tcl now runs ``repair_design -slew_margin 20`` and ``repair_timing -setup``
  on the routed parasitics before the hold round (``eco_setup``). It repaired 50 nets with 48
  buffers, and the resizer then read setup -21.7 ps against -116.8 ps. That reading was false:
  the resizer has no parasitics for the nets that it changes (EST-0027, wire load models), so it
  took its new buffers for ideal wires. On the ``rx_valid`` net it put a BUFx3 at the driver's end
  of the 150 um wire, and after the route that stage still took 188 ps. The route report read
  setup -277.1 ps, and -131.6 ps after 1,279 SLVT swaps.

  The round as run also looked for clock nets whose loads read over 250 ps at SS, to give them a
  repeater halfway. It found none, although the flow's own route report read 410 to 413 ps at the
  inputs of three of the solver link's gated-clock leaf buffers: it took the timer's ``is_clock``
  property for membership of the clock network, and that property marks only the library's clock
  pins. The search is removed (it changed nothing), and the wire step below takes such nets.

Long wires on the routed database (stopped)
  A further step of the ECO stage read the final database and its extraction, took every wire
  stage slower than 60 ps on a failing setup path and every net of up to 16 loads with a load
  over 250 ps of slew or a driver over its capacitance limit, and put a BUFx12f repeater halfway
  between the driver and its far loads. It placed 43 repeaters (legalization moved one 66.6 um,
  off a partition), and routed their nets around the existing wires. The router did not converge
  (3,469, 787 and then 4,117 violations after 60 minutes), so the run was stopped and the step
  taken out of the flow (its script is in commit 734f3d7). The flow's reading of slew and capacitance agreed with sign-off's on
  this database (630.6 ps at ``u_solver_link.lane_coef_bank[2]``, 32.4 fF at ``hold6852``), so
  the selection was right. The repeaters belong ahead of the hold round's fresh route, in place of
  the resizer's repair, where every net is routed from the guides anyway; that is not yet built.

Runs
----

=======================  =======================================================================
Step                     Result (eighth pass)
=======================  =======================================================================
setup and slew repair    48 buffers on 50 nets, 4 cells resized; the resizer read setup -21.7 ps
                         (-116.8 ps before), on ideal wires for its own nets
hold round               FF hold -140.6 ps (2,210 endpoints at the two corners) to -32.8 ps (74)
                         after the first call, no gain from the second; delay cells at 9 pins;
                         3,653 HB4 cells (372.8 um2) and 60 buffers; 434 s of repair
route                    6,972 of 31,306 nets changed, every signal net routed again from the
                         guides: 0 violations after 113 minutes, 27.9 GB
after the route          setup -277.1 ps, FF hold -12.7 ps (28 endpoints); 1,279 SLVT swaps,
                         setup -131.6 ps (TNS -13.76 ns), hold -13.5 ps (route report)
long-wire repeaters      43 repeaters; incremental route 3,469, 787, 4,117 violations; stopped
=======================  =======================================================================

The seventh pass's round, for comparison, left 11 endpoints after its first call (FF -66.8 ps),
placed 3,495 HB4 cells, routed in 125 minutes and read setup -124.4 ps after its route. The
setup repair ahead of the round cost setup here, since its buffers were sized for wires that it
did not see.

The worst setup path after the route, from the route report (lines kept as printed)::

    Startpoint: rx_valid (input port clocked by core_clk)
    Endpoint: u_admission.read_tone[4]$_DFFE_PP_
                          519.1  519.1   clock network delay (propagated)
                          450.0  969.1 v input external delay
         1    2.6   19.5    5.4  974.5 v rx_valid (in)
         1    1.7    7.4   14.8 1214.1 ^ place2995/Y (BUFx12f_ASAP7_75t_SL)
         2   39.2  125.1   25.9 1240.0 ^ wire6570/Y (BUFx3_ASAP7_75t_SL)
         4    9.1   35.2  187.9 1427.9 ^ rebuffer5099/Y (BUFx12f_ASAP7_75t_SL)
                    14.4    0.1 1501.0 ^ u_admission.read_tone[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
                          417.2 1417.2   clock network delay (propagated)
                                -131.6   slack (VIOLATED)

Sign-off
--------

``signoff run signoff/zsic.toml -j 14 --record`` on the database of the hold round (the full
output is runs/signoff/zsic.txt; the lines below end before their pending reasons)::

    PASS  lvs          7 of 7 items passed, 1150 s
    PASS  ir           4 of 4 items passed, 1422 s
    PASS  routing      6 of 6 items passed, 1544 s
    OPEN  electrical   1 of 13 items passed, 674 s
            fail slew/func/SS: 28 pins over; worst u_solver_link.lane_coef_bank[2]$_DFF_P_/D 0.6306 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed, 674 s
            fail setup/func/SS: -0.13309 ns (at least 0), rx_valid to u_admission.read_tone[4]$_DFFE_PP_/D; 139 of 12325 endpoints miss
            fail hold/func/FF: -0.008381 ns (at least 0), cl_ready to u_cleaned.spare_valid$_SDFF_PN0_/D; 29 of 12318 endpoints miss
    OPEN  clocks       11 of 13 items passed, 856 s
            fail slew/func/TT: 170.34 ps (at most 60), u_broadcast.y_stage_data[73]$_DFF_P_/CLK; 118 of 5534 pins over
    SIGNOFF OPEN zsic (not signed off): 27 passed; open: slack, clocks, electrical

===============================  ===================  ===================
Figure                           Seventh pass         Eighth pass
===============================  ===================  ===================
verdict                          SIGNOFF FAIL         SIGNOFF OPEN
routing, DRC, LVS                fail (patches lost)  pass
setup, func SS                   -90.9 ps (229)       -133.1 ps (139)
hold, func FF                    -8.1 ps (2)          -8.4 ps (29)
hold, shift FF                   -14.1 ps (4)         -14.7 ps (38)
pins over slew, SS               17                   28
clock pin slew, TT               171.9 ps (120)       170.3 ps (118)
IR VDD, VSS, VDDA, VSSA          1.01, 1.52, 0.38,    1.01, 1.52, 0.38,
                                 0.44%                0.44%
power (workload, TT)             175.6 mW             175.6 mW
flat timing, func SS setup       -91.5 ps             -131.8 ps
flat timing, FF hold             -4.5 ps              -1.0 ps
insertion and skew, func SS      628.5, 196.3 ps      625.5, 192.5 ps
layout check                     12 of 12             12 of 12
scan shift                       PASS, 22,488         PASS, 22,488
===============================  ===================  ===================

The project's own checks ran on the same database: ``scripts/check_floorplan.py --routed zsic``
(12 of 12, SLVT 14.6% at the top and 16.6% over all levels, ``VDDA`` and ``VSSA`` each one
extracted net), ``scripts/scan_flush.py`` (12 chains), ``make flat-timing`` and ``make
clock-insertion``.

The hand-off views were collected from this database with the commands of the Makefile's
``handoff`` target (the build's stage stamps are stale, since the stages ran by hand, so ``make``
itself was not used): the top's abstract, its Liberty at SS, TT and FF, and the rest.
``scripts/check_handoff.py`` passed 6 of 6 (41 ports of the top, 674 bits, agree in the LEF, the
three Liberty views and the netlist), ``scripts/check_gds_assembly.py`` 4 of 4, and
``scripts/integration_test.py`` passed in 4 minutes 40 seconds with a worst setup slack of 321.0
ps (``rx_valid``) and a worst hold slack of 116.1 ps (``cl_data[0]``) at the block's pins at SS.
The four planted faults of these checks (a flipped pin direction, a renamed pin, a moved lane in
the GDS, a renamed PLL pin) were each caught.

Open
----

* Setup at ``rx_valid``: the capture registers' leaf lies about 100 ps before the budget's
  reference, and a 150 um wire stage takes 188 ps. The repeater belongs ahead of the hold round's
  fresh route, and the capture leaf at the reference.
* Clock insertion and skew, and the partition budgets in flat timing: the latest sinks are the
  solver link's ``lane_wdata`` registers on the levelling's delay stages, the earliest the history
  macros' clock pins. These need the tree rebuilt from the tree stage.
* Clock pin slew: the levelling buffers' leaf nets spread over 80 to 170 um.
* Slew and capacitance: long wires left by the hold round's fresh route.
* Hold at ``cl_ready`` into ``u_cleaned.spare_valid``: no setup room for a delay cell there.
* ``shift`` output hold at ``core_clk_out`` (-7.7 ps): the forwarded clock is brought to the
  registers' mean arrival, which is also the reference of the shift budget.
* The route that this pass starts from was begun with 75 global-route overflow and setup outside
  the 5% rule (seventh pass).
