Fourth routing pass: RTL after the second review
================================================

The RTL changed after freeze for the second review of the plan and for two reports of the third
pass (doc/plan.rst, RTL freeze): the history's catch-up after an unmatched symbol, the marks of
the cleaned tones and basis terms, the holding-register assertions, packed pipelines in the
covariance unit, PLL settings applied under core reset, and the admission unit's input register
by enable. Every level was built again with ``make views-zsic_basis views-zsic_lane`` (4 threads
each, side by side) and ``make gds-zsic`` (8 threads).

Partitions
----------

=====  ============  =========  =========  ========  ========  ==============  =========
Level  Stage         Setup WNS  Setup TNS  Hold      Overflow  Router markers  DR time
=====  ============  =========  =========  ========  ========  ==============  =========
Basis  clock tree    +25.2 ps   --         +14.9 ps  --        --              --
Basis  global route  +15.0 ps   0          +9.2 ps   0         --              --
Basis  routed, ECO   +22.1 ps   0          +6.2 ps   --        0               1,781 s
Lane   clock tree    -18.7 ps   --         +15.0 ps  --        --              --
Lane   global route  -36.8 ps   -376.0 ps  +9.8 ps   0         --              --
Lane   ECO           +5.7 ps    0          +10.0 ps  --        0               1,463 s
=====  ============  =========  =========  ========  ========  ==============  =========

The first sign-off run of the basis unit failed two checks. ``electrical`` found one pin over the
slew limit::

    fail slew/func/SS: 1 pins over; worst u_covariance.g_phase[2].u_sum_gate.u_cell/ENA 0.3708 ns (at most 0.32)

A ``NAND2x1`` drove the enable of a sum clock gate 105 um away. The estimates at global route did
not show it. The ECO stage now also swaps the driver of every pin over the limit to its SLVT
twin, which has the same layout, and a trial on the routed database left no pin over. ``gatesim``
failed at 66 ns in every run: from a random start a partition's ``rst_n`` can read high before the
core reset has reached it, and the new ``holding_free`` assertions fired on random holding-register
state. The bench now enables assertions only after reset has acted.

``rtl`` passes on the basis unit for the first time: with packed pipelines, synthesis and the RTL
name the registers alike. Its pending row is removed.

Sign-off figures of the partitions are in runs/signoff/ and runs/signoff.csv.

Top
---

``make gds-zsic`` (8 threads) from the floorplan, with the third pass's flow. The top was run
twice: the first run was stopped in detailed routing when the basis unit's ECO changed, since its
views feed the top's floorplan. The figures below are from the second run.

=============  =========  ==========  ========  ========  ==============  ========================
Stage          Setup WNS  Setup TNS   Hold      Overflow  Router markers  Notes
=============  =========  ==========  ========  ========  ==============  ========================
placed         --         --          --        --        --              22,948 cells
clock tree     --         --          +8.8 ps   --        --              828 levelling buffers,
                                                                          4,161 hold buffers
global route   -222.5 ps  -35.05 ns   -0.2 ps   57,034    --              one extra iteration
routed         --         --          --        --        141,792, then   two iterations, 3,846 s
                                                          23,244
ECO            -156.6 ps  -19.95 ns   -61.2 ps  --        23,244          1,165 SLVT swaps
=============  =========  ==========  ========  ========  ==============  ========================

Before repair the tree left 1,590 hold misses, the worst -236.8 ps, against 1,982 and -137.4 ps in
the third pass. The worst setup paths at global route start at ``scan_en``, which the flow's
constraints leave free and sign-off holds by case analysis. The worst functional ones now come from
``cl_ready`` into the south-edge buffer (-93.4 ps, against -118.2 ps). ``rx_valid`` no longer
appears among them, since the admission unit's input register loads by enable instead of through
a clock gate that sat ahead of it in the tree (third pass: -224.1 ps into the gate).

The route was stopped after its second iteration as in the third pass, with fewer markers (23,244
against 32,151). The top's sign-off ran in two parts, everything but DRC and LVS with
``--record``, then DRC and LVS. ``structure``, ``levels``, ``goals`` and ``record`` now pass, and
their pending rows are gone: the lockup latch is listed under [[allow]], and the top's figures are
recorded for the first time. Sign-off's figures (runs/signoff/zsic.txt):

==============================  =========================================================
Check                           Fourth pass
==============================  =========================================================
slack, func setup               -3.810 ns, only scan ports held to the 4 ns scan budget
slack, func hold (FF)           -61.2 ps, 48 endpoints on the solver link's scan links
slack, shift hold (SS)          -351.0 ps, the register port's request synchronizer
electrical                      105 pins over the slew limit at SS, worst 603 ps
clocks                          port-register skew 50.5 ps (limit 50), clock pin slew 442 ps
IR drop                         VDD 4.68%, VSS 3.23%, VDDA 4.77%, VSSA 6.41% (limit 2%)
power (workload, TT)            185.7 mW, 173.8 mW of it in macros and partitions
routing                         23,437 markers on the unfinished route
==============================  =========================================================

Flat timing and clock insertion across the levels (runs/flat_timing.rst) still fail: the lanes'
``bv_`` pins are up to 326.6 ps short of budget, and insertion from the PLL pin is 655.1 ps at SS
with 244.4 ps of skew. ``make scan-flush-zsic`` passes (12 chains, 22,467 stages), and
``make check-layout-zsic`` fails the same 3 of 13 items as in the third pass, all from the unfinished
route or the chain trace at the lockup latch. DRC and LVS were not judged clean: 15 of 18 rules
fail and LVS finds 48 shorts, all in the unfinished route.

Not done in this pass: a route that converges at the top (the hold buffers crowd the channels, and
the partitions' pins under blockages carry most of the overflow), a timing arc for the PLL's lock
pin, the register port's shift-mode hold, and insertion within 595 ps.
