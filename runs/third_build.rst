Release 1.1, third build: partition budgets, the clock held at global route and set after routing
==================================================================================================

The second ECO round's top (runs/clock_tree.rst) left three things open: flat timing, with 13 of
25 partition budget groups short at SS; clock insertion, with ``core_clk_out`` 1.2 ps past the skew
limit at SS; and 26 pins over the slew limit at FF. This build answers the first two at their
cause and rebuilds both partitions and the top from committed files.

Partition budgets (commit 303694b)
----------------------------------

Flat timing of the previous routed top compared each partition pin's top-side path with the
partition's budget. Every flat path met setup and hold, but the split did not:

* Every minimum was 0 ps. The top's tree holds each sink group within 40 ps of its target, so a
  top register can capture a partition output up to 40 ps after the partition's mean arrival, and
  the top's side of the hold check had none of that window. Outputs were up to 37.7 ps short at SS
  (``bt_data`` into ``u_bt_slice``) and inputs up to 14.6 ps at FF (``y_data`` into lane 2).
* Five setup groups took more than their maximum: the basis unit's ``sv_read`` 386 ps against
  250 ps (the solver link's register lies between the solver's fence in the east strip and the
  basis unit in the west), its ``rst_n`` 375 ps against 300 ps, its ``tx_`` 370 ps against 300 ps
  (the slice's read index selects an entry ahead of 97 um of wire), lane 1's ``cl_valid`` 763 ps
  against 700 ps, and lane 0's ``sv_read`` 259 ps against 250 ps.
* In mode ``shift`` the partitions' scan ports had 4000 ps, the die's own budget, although the
  wire from the die's east edge lies between the two (465 ps at SS).

The constraints now give outputs -50 ps and inputs -25 ps as minimums (a top register launching
an input is clocked at most 40 ps early and takes at least 15 ps to its output at FF), the basis
unit's ``tx_`` and ``sv_`` 420 ps and ``rst_n`` 390 ps, the lanes' ``rst_n`` 350 ps, ``sv_`` 300 ps,
``cl_`` 780 ps and ``cl_ready`` 400 ps (336 ps measured), and the partitions' scan ports 5000 ps in
shift. doc/budgets.rst gives each derivation.

A first build with -50 ps on the inputs too stopped at the lanes' global route: four hold cells on
``cl_ready`` took its path from the pin to the output registers 62.8 ps past setup (the stage's
report, build/zsic_lane/groute_report.txt). That build was stopped there, and the inputs took
-25 ps and ``cl_ready`` 400 ps.

Both partitions were then built from floorplan to views with ``make views-zsic_basis
views-zsic_lane gds-zsic_basis gds-zsic_lane`` at 7 threads each, side by side:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``zsic_basis``
     - ``zsic_lane``
   * - Global route (setup, hold at SS, stage report)
     - +6.1 ps, +11.0 ps
     - -42.8 ps (a multiplier path from ``tone_data``), +10.6 ps
   * - Detailed route
     - 1,408.7 s, 0 violations
     - 1,144.5 s, 0 violations
   * - ECO (SLVT swaps; setup, hold)
     - 7 swaps; +21.7 ps, +6.5 ps
     - 57 swaps; +6.5 ps, +7.9 ps
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed (setup +21.7 ps, hold +6.5 ps, 28.681 mW)
     - SIGNOFF PASS, 28 passed (setup +6.5 ps, hold +6.9 ps, 27.017 mW)
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``make check-layout-<level>``, ``make scan-flush-<level>``
     - 8 passed, 1 not applicable; 2 chains, 4,473 stages
     - 8 passed, 1 not applicable; 2 chains, 3,122 stages

The thread count was 7 for these runs, which is the Makefile's default for both partitions.

The top: global route with the clock held in place
--------------------------------------------------

The top was built from floorplan on the new partition views (``make gds-zsic``). The tree stage
(223.3 s) gave T 478.7 ps, 45.8 ps of skew over the groups, 501 delay stages, 796 hold misses and
core_clk_out at 448.5 ps at SS. At global route the groups were levelled on the guides as before
(target 503.6 ps, the basis unit), but the hold repair that follows moved some of the clock's delay
stages while it legalized 1,303 hold cells, and the net from ``clkbuf_trunk_4`` to
``clkbuf_trunk_5`` (73 um over the basis unit, two delay stages among its loads) came out of the
incremental route along the die's south edge: 68 fF and 146.7 ps at SS where it had been about
40 fF and 35 ps. The basis unit's arrival rose from 503.6 ps to 619.5 ps, the groups spread over
156.5 ps, and hold read -102.5 ps with 456 misses after repair (build/zsic/groute_clock.txt). That
build was stopped in detailed routing.

Holding the clock's drivers FIRM around that repair only, by changing their status inside global
route, kept the trunk (the basis unit stayed at 503.6 ps, 42.7 ps of skew, 35 hold misses after
repair), but the stage's slew repair that follows (``repair_design -slew_margin 20`` on the guides'
parasitics) printed no progress line after 38 minutes, and that build was stopped. A build with
every clock driver FIRM from the tree stage on (commit 8c54289, 2,166 cells) gave the same
levelling and hold figures (45.0 ps of skew, 35 misses) and the same stall after 28 minutes, and
was stopped too. Sampled with gdb, the resizer sat in the global router's incremental update after
each repeater (``updateDirtyRoutes`` from ``ensureWireParasitic``), in FastRoute's overflow loop:
the incremental routes of this stage end with congestion (GRT-0115) on the new partitions'
abstracts, so each repeater costs a full set of overflow iterations. Whether the held cells made
that slower is not known; the first build, with nothing held, ran the whole stage in 1,568 s.

The next build held only the 94 loads of the trunk, branch and spine nets from the tree stage on,
and the global route's own delay stages on those nets (commit 3a593d2). Its levelling and hold
repair gave the basis unit 503.6 ps, 47.5 ps of skew and 35 hold misses after repair
(build/zsic/groute_clock.txt). Its slew repair took about 40 minutes (1,421 buffers on 684 nets,
218 resized, against 1,446 buffers on 691 nets in the previous build), and its setup repair went
from -329.0 ps on 346 endpoints to +5.5 ps. The stage then stopped at its placement check after
2,936.7 s: one of the global route's delay stages had been made FIRM where it was created, on top
of a column buffer, before any legalization (DPL-0033). The levelling's stages are now legalized
before the hold cells come and held only once legal (commit 263af56), and the build ran again
from global route.

Global route of that build (``make gds-zsic``, 3,096.2 s at 8 threads, most of it in the slew
repair): the levelling and hold repair gave the basis unit 503.6 ps, 43.2 ps of skew over the
groups at SS and 35 hold misses after repair (859 before, 1,325 hold cells); the stage's report
reads setup +4.8 ps, hold -12.7 ps (TNS -318.2 ps). The trunk kept its route. 104 global cells of
overflow 1 are left, 103 of them on one signal net (``net4584``, horizontal, at y 162.45 um), and
detailed routing started from there in the same make run.

``make clock-insertion-groute`` on that stage's parasitics, with the new partitions:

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
     - 551.4 ps
     - 468.2 ps
     - 83.2 ps
     - PASS
   * - func
     - FF
     - 357.9 ps
     - 278.0 ps
     - 79.9 ps
     - PASS
   * - shift
     - SS
     - 611.4 ps
     - 519.8 ps
     - 91.6 ps
     - PASS
   * - shift
     - FF
     - 385.5 ps
     - 301.2 ps
     - 84.3 ps
     - PASS

The latest sink is the lockup latch ``scan_lockup_0`` (551.4 ps at SS); the earliest is inside the
basis unit (``u_basis/u_terms.in_q[3]``, 468.2 ps), whose registers now spread over 33.0 ps;
``core_clk_out`` reads 518.6 ps before the ECO's stages.

Detailed routing from that global route took 1,091.9 s at 8 threads and ended with 0 violations.

The ECO stage's clock step (eco_top_clock.tcl, build/zsic/eco_clock_report.txt) then ran on the
routed parasitics: 7 leaf buffers moved 32.1 to 85.9 um to their registers; the target, the mean
over 23,064 sinks, was 493.9 ps at SS, and 43 delay stages went in at the roots of the groups
before it; the register clock's registers went from 476.2 ps to 492.9 ps in mode shift against the
core registers' 490.2 ps with one stage; the earliest sink read 463.3 ps, which let
``core_clk_out`` reach 558.3 ps at SS, and it got 3 stages (498.9 ps to 547.9 ps at SS, 269.3 ps to
290.8 ps at FF without derates, against a mean sink of 307.9 ps there). The groups then spread
over 44.3 ps at SS, and 106 clock nets were routed again in the incremental call.

The hold repair that follows in the same session then stopped with an assertion in the timer's
required-time search (``sta::RequiredVisitor::visitFromToPath``, a vector index, signal 6) after
the resizer's EST-0027 warning, 210.3 s into the stage (build/zsic/eco_top.log). The clock step
had been run by hand on the previous build's database only up to writing it, not with the hold
repair after it in one session, so this interaction was not tested. No final database, GDS,
sign-off or flat timing of this build exists.

Run by hand on the same routed database (build/zsic/route.odb, with the same step and then one
call of the hold repair), the assertion came again; with the constraints read again between the
two, the repair ran (5 hold buffers in that one call, hold -6.2 ps, setup -1.6 ps). The step now
reads the constraints again at its end (commit b9eec5c), and the ECO was run again from the
routed database.

ECO of the fifth build
----------------------

``make gds-zsic`` ran the ECO again from the routed database (2,463.4 s at 8 threads) and wrote
the GDS. The clock step gave the same figures as above (build/zsic/eco_clock_report.txt). The hold
round (build/zsic/eco_hold_report.txt) put in 265 HB4xp67 cells and routed 525 of 33,757 nets
again (715 s); after it setup read -14.9 ps and hold +10.2 ps at SS and -2.4 ps at FF on 3
endpoints, and 48 SLVT swaps took setup to +5.5 ps. The three endpoints kept their misses because
none had the 150 ps of setup slack that another delay cell takes. The second round
(build/zsic/eco_top_report.txt) put the buffer at the ``scan_clk`` port and 10 slew repeaters (the
worst net before them, ``net8663`` to ``u_marks``' scan enables, read 1,060 ps at a wire repeater's
input), routed 22 nets again (766 s) and ended at setup +5.4 ps, hold +10.2 ps at SS and -1.6 ps at
FF on 2 endpoints, with no slew or capacitance miss in the flow's report.

Sign-off checks and flat timing of the fifth build
--------------------------------------------------

There was no time left in the session for a whole sign-off run, so ``signoff run
signoff/zsic.toml --only parasitics,slack,clocks,electrical`` was run on the routed top (7 minutes
at 15 cores, SIGNOFF FAIL on four checks, three of them not on the pending list then):

* parasitics: 3 of 33,678 loaded nets without parasitics at every corner (``clknet_ecodelay_17``,
  ``clknet_ecodelay_35``, ``clknet_forwarded_delay_0``). They are new nets of the ECO's clock step
  whose cells did not move in its legalization; the step had opened its incremental route after
  its edits, so they got no guides, and the detailed route left them open. The step now opens the
  incremental route before any edit (not yet built).
* slack: setup +7.1 ps; hold -0.16 ps at FF in func (``u_history.mem_wdata[66]`` into ``u_hist2``,
  1 endpoint) and -0.78 ps at FF in shift (into ``u_csr_core.access_wdata``, 2 endpoints), the
  pins that the hold round left without setup room for another delay cell.
* clocks: clock pin slew 66.3 ps at TT against 60 ps on 12 of 6,224 pins, the register clock's
  registers at ``u_control.u_csr_port.cross_addr``; not yet traced.
* electrical: passes (13 of 14 items; the 14th fails only because the pending row
  ``zsic:electrical`` no longer matches anything, and the row is removed).

``make flat-timing`` on that run's netlist and parasitics: FLAT TIMING FAIL. Every die port budget
is met in both modes, and 1 of 25 partition budget groups is short at SS (the basis unit's ``bv_``,
setup -12.2 ps at ``bv_group[2]``, 2 of 107 pins) and none at FF or in shift, where the previous
build had 13 of 25 short at SS. func SS setup +6.5 ps and hold +10.2 ps; hold -0.2 ps at FF in func
(``u_hist2`` ``wd_in[2]``) and -4.2 ps at FF in shift (``u_csr_core.access_wdata[27]``); the 3 nets
above are unannotated, which fails the run by itself.

``make clock-insertion``: CLOCK INSERTION FAIL at every corner and mode on those 3 unannotated nets.
The figures are within the limits: func SS 559.2 ps with 97.3 ps of skew (``core_clk_out`` the
latest, ``u_basis/u_terms.in_q[3]`` the earliest at 461.9 ps), TT 414.0/59.2 ps, FF 354.5/75.0 ps;
shift SS 592.3/97.3 ps against 627.5 ps, TT 443.8/64.3 ps, FF 374.9/75.0 ps.
