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
