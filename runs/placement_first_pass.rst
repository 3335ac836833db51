First placement of every level
==============================

The first pass took each level from its first synthesis through the project's own stages
(floorplan, taps, power grid, scan insertion and stitching, global and detailed placement) on an
RTL snapshot taken before the solver was restructured. Timing is at SS with 5% derates, 30 ps of
setup uncertainty and ideal clocks. Runs: ``make place-zsic_basis``, ``make place-zsic_lane``
(``make -j2 views-all NUM_CORES=4``), then ``make place-zsic NUM_CORES=8``.

==========  ============  ===========  ====  =========  ===========  ==================
Level       Placed cells  Utilization  SLVT  WNS        TNS          Global / detailed
==========  ============  ===========  ====  =========  ===========  ==================
Basis       37,885        55.8%        9.8%  +31.6 ps   0            160 s / 27 s
Lane        39,786        60.0%        21.5% -56.7 ps   -5.5 ns      153 s / 153 s
Top (own)   30,285        65.7%        11.5% -195.6 ps  -83.6 ns     169 s / 170 s
==========  ============  ===========  ====  =========  ===========  ==================

Global placement ended at an overflow of 0.099 on every level. No global routing was run, so
there is no routing overflow figure yet. Peak memory was under 2 GB.

Lane
----

The worst path ran from a partial product of the estimate multiplier to the estimate
accumulator, 29 cells arriving at 998 ps against 941 required::

    Startpoint: u_estimate.g_mul[0].u_partial.iq_low[7]$_DFF_P_
    Endpoint: u_estimate.last_q[31]$_DFFE_PP_
                                 -56.7   slack (VIOLATED)

The estimate added all partial products of the lane's multipliers and the accumulator in one
cycle. A second cause, seen before repair, was the operand select of the cross-correlation
multipliers behind about 390 ps of fan-out buffering on ``bv_valid_q``. Both are RTL fixes: one
register stage for each multiplier's sum, and operands registered after the select.

Top
---

All of the top's worst paths lay in the first solver, whose accumulator took a 52-bit add with its
start value in one cycle (31 cells, with wire hops of 100 to 200 ps because the solver spread over
the die)::

    Startpoint: u_solver.stage_dest[0][18]$_DFF_P_
    Endpoint: u_solver.acc[51]$_DFFE_PP_
                                -195.6   slack (VIOLATED)

The solver had been restructured at the RTL in the meantime (see the record of the solver's
timing closure), and this pass did not yet include it. A fence that kept the solver in the history
region was tried and removed, because detailed placement then rejected cells that global placement
had put inside it.

Basis unit
----------

The basis unit met timing. Its tightest path runs from ``bt_ready`` through a fan-out of 101 to
the enables of the 128 ``bt_data`` registers.

Not checked in this pass
------------------------

Routing, clock trees, hold, IR drop, and the VDDA and VSSA straps over the PLL (only M8 straps
were built there). The routing layers were not yet set in the databases, which the floorplan check
reported.
