Second placement pass and first clock trees
===========================================

The second pass placed every level on the RTL of commit f3abf83, which holds the restructured
solver and the register stage after the lane's estimate multipliers. Runs were
``make views-zsic_basis`` and ``make views-zsic_lane`` (4 threads each), ``make place-zsic``
(4 threads), then ``make cts-zsic_basis`` and ``make cts-zsic_lane``. Timing is at SS with 5%
derates and 30 ps of setup uncertainty, with ideal clocks after placement and propagated clocks
after the tree.

=========  ===========  ======  ===========  =====  =========  ========  ===============
Level      Run          Cells   Utilization  SLVT   WNS        TNS       Global / detail
=========  ===========  ======  ===========  =====  =========  ========  ===============
Basis      first pass   37,885  55.8%        9.8%   +31.6 ps   0         160 s / 27 s
Basis      second pass  38,692  55.0%        13.0%  +77.4 ps   0         212 s / 30 s
Lane       first pass   39,786  60.0%        21.5%  -56.7 ps   -5.5 ns   153 s / 153 s
Lane       second pass  35,999  57.6%        13.7%  -0.6 ps    -1.1 ps   156 s / 55 s
Top (own)  first pass   30,285  65.7%        11.5%  -195.6 ps  -83.6 ns  169 s / 170 s
Top (own)  second pass  20,195  65.1%        8.3%   -24.3 ps   -45.7 ps  217 s / 29 s
=========  ===========  ======  ===========  =====  =========  ========  ===============

Flow constraints
----------------

The flow now reads ``core.sdc`` and a flow-only ``flow.sdc`` at every level, and no case
analysis, so ``scan_en`` (and ``test_mode`` at the top) stay free and the shift paths are timed.
The first basis run with ``scan_en`` free failed by 380 ps, all on the enable's fan-out to 4,465
scan flops::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_covariance.g_mac[2].u_cmac.part_hh[2][2]$_DFF_P_
                                -380.0   slack (VIOLATED)

``scan_en`` changes only in test mode, on the 10 ns scan clock, so ``flow.sdc`` gives its paths
ten core periods. The basis unit then closed at +77.4 ps, with ``bt_ready`` to the ``bt_data``
enables as its worst path.

The PLL's ``lock`` pin has no timing arc in its views, and OpenSTA rejected it as a start point
(STA-1554). The crossing is now bounded at the D pin of the lock synchronizer's first stage. No
arrival reaches that pin while the view has no arc, so the exception matches no path, and a full
sign-off run will report that until the PLL's Liberty gives ``lock`` an arc.

Lane
----

The worst lane path is one partial product of the estimate multiplier, 28 cells from the
registered basis term to ``u_estimate.g_mul[1].u_partial.iq_low[21]``, arriving at 938.7 ps
against 938.1. It is a 16 x 7 signed product in one cycle, with about 70 ps of fan-out buffering
on the basis register. After the tree the lane's setup slack is -31.7 ps on the same paths.

Top
---

The worst top paths run from the ``cl_ready`` port (550 ps outside) to the north lanes'
``cl_ready`` pins, whose timing view takes 260 ps inside the lane::

    Startpoint: cl_ready (input port clocked by core_clk)
    Endpoint: u_lane1 (rising edge-triggered flip-flop clocked by core_clk)
                                -24.3   slack (VIOLATED)

The ports sat under the south lanes, where no buffer can be placed, and the wire to the north row
crossed a lane with 57 ps on a 173 ps slew. Moving ``cl_valid`` and ``cl_ready`` to the mouth of
the channel between the lane columns made it worse (-103.3 ps, TNS -412.9 ps), because the port
then drove three long branches itself (62.8 ps at the port, 107 ps of slew), so the move was
undone. The cause is the budget: 550 ps outside, 260 ps in the lane and 30 ps of uncertainty leave
160 ps for about 150 um of wire and a fan-out to four lanes. Either the lane's ``cl_ready`` logic
gets shorter or the top registers ``cl_ready`` at the south edge.

Clock trees
-----------

The tree stage builds with ``set_wire_rc -clock -layer M5`` and SLVT BUFx4, BUFx8 and BUFx12.
The memories' clock pins are taken off before the tree and each is given a copy of its nearest
leaf buffer afterwards. Figures count from the partition's ``clk`` pin, whose own arrival is the
driver that the SDC gives the port (60.8 ps in the basis unit, 28.9 ps in the lane).

=============  ========  =========  ============  ==============  ==========  =========  =========
Level          Buffers   Sinks      Insertion     Earliest sink   Skew        Setup WNS  Hold WNS
=============  ========  =========  ============  ==============  ==========  =========  =========
Basis, first   --        4,469      304 ps        --              83.2 ps     +13.6 ps   -56.0 ps
Basis          550       4,469      229.6 ps      170.6 ps        35.3 ps     +40.1 ps   -52.7 ps
Lane           445       3,236      207.4 ps      150.9 ps        31.9 ps     -31.7 ps   -43.9 ps
=============  ========  =========  ============  ==============  ==========  =========  =========

The first basis tree used LVT buffers and hung each memory straight on its nearest leaf net. Its
latest sink arrived at 365.1 ps, about 304 ps from the pin. The path showed six buffer levels of
about 40 ps each, and the memories slowed their leaves by up to 50 ps (25 fF a clock pin). Both figures are within the
specification's 280 ps inside a partition. The basis unit's insertion is 22 ps above the lane's,
which the top's tree must absorb or a pad at the lane's root must remove. No hold repair was run
after the tree.

Not checked
-----------

Routing, hold repair, IR drop, the fast corner and flat timing were not run. The tree figures
rest on placement parasitics and on typical-only memory views, so they are estimates.
