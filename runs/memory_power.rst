Memory power in power and IR drop
=================================

The specification gives each memory a power to assume: 4 mW a 2048x39, 1.5 mW a 256x64 and 1.0 mW
a 128x64 (Zealandia-SIC specification, Memories). The top's sign-off configuration carried the
2048x39's, and neither partition's configuration had a ``[power]`` table, so the partitions' power
and IR drop held only what the memories' Liberty states, and the top, which takes each partition's
power from that partition's own run, left out 6 mW in the basis unit (four 256x64) and 4 mW in each
lane (four 128x64), 22 mW in all. Since 9d89b82 ``signoff/zsic_basis.toml`` sets
``macro_mw.fakeram_256x64 = 1.5`` and ``signoff/zsic_lane.toml`` ``macro_mw.fakeram7_128x64 = 1.0``,
which sign-off adds to each instance.

The build
---------

This machine started with no build, so every level was built again from a clean clone of commit
cadd290, which pins both partitions at 7 threads (the count of their recorded runs) and changes no
stage's input. The partitions repeated their recorded runs exactly: global route basis +6.1/+11.0
ps and lane -42.8/+10.6 ps, the ECO's 7 and 57 swaps, setup +21.7 and +6.5 ps, hold +6.5 and +7.9
ps, and after the sign-off runs below every figure of runs/signoff.csv but ``power_mw`` unchanged.
Stage times on this machine: basis detailed route 1,237.7 s, lane 1,011.1 s; ``make`` for both
partitions, synthesis to views and GDS, side by side, 1,973.9 s.

Partitions
----------

``signoff run signoff/<partition>.toml --record -j 3`` at 9d89b82 on those databases, both side by
side (runs/signoff/zsic_basis.txt and zsic_lane.txt; the clone lies outside the work area, so the
lock check reads not applicable there, and ``signoff lock`` in the work area gives LOCK PASS):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Power, workload at TT
     - Macro power
     - IR drop, VDD / VSS (limit 1%)
     - Before, memories at Liberty (power of runs/signoff.csv, IR drop of the sixth pass)
   * - ``zsic_basis``
     - SIGNOFF PASS, 27 passed (1,007.7 s)
     - 34.681 mW
     - 17.284 mW
     - 0.267% (1.87 mV) / 0.265% (1.85 mV), at ``clkbuf_ram_2``
     - 28.681 mW, 0.26%
   * - ``zsic_lane``
     - SIGNOFF PASS, 27 passed (1,263.6 s)
     - 31.017 mW
     - 15.273 mW
     - 0.377% (2.64 mV) / 0.387% (2.71 mV), at ``u_coef`` macros
     - 27.017 mW, 0.29%

Power rose by exactly the 6.0 mW and 4.0 mW added. The drop rose most in the lane, whose worst
points now lie at its coefficient memories. Both stay inside the partition's 1% share.

Top
---

The top was built from the same clone on those partitions (``make gds-zsic``, 8 threads). Its
stages repeated the third build's figures: tree 45.8 ps of skew with 501 stages; global route
43.2 ps of skew, 859 hold misses before repair and 35 after, setup +4.8 ps, hold -12.7 ps (TNS
-318.2 ps), in 4,940.2 s here against 3,096.2 s on the previous machine (the resizer's slew repair,
which routes incrementally after each repeater, runs on one core); detailed route 0 violations in
1,183.0 s; the ECO 3,450.8 s, its clock step routing 106 clock nets again (it now opens its
incremental route before its edits), 265 hold cells and 525 nets rerouted, 48 SLVT swaps, then the
second round (scan_clk port buffer and slew repeaters, 22 nets), ending at setup +5.4 ps, hold +9.6
ps at SS and -1.6 ps at FF on 2 endpoints, with no slew or capacitance violator.

``signoff run signoff/zsic.toml --record -j 15`` at 9d89b82 in the work area (runs/signoff/zsic.txt,
2,456.5 s): SIGNOFF FAIL, 27 passed. Parasitics failed only because its pending row no longer
matched anything: every loaded net is annotated now, since the clock step's three open nets of the
third build are gone, and the row was removed. Slack and clocks are open: hold -0.16 ps at FF in
func (1 endpoint, ``u_hist2`` ``wd_in[2]``) and -0.80 ps at FF in shift (2 endpoints,
``u_csr_core.access_wdata[27]``), clock pin slew 66.3 ps at TT on 12 register-clock pins in both
modes; setup +7.7 ps. Power and IR drop, with the partitions' runs above:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - This run
     - Before
   * - Power, whole block, workload at TT
     - none
     - 200.8 mW
     - 179.1 mW (runs/signoff.csv, the record run of the top after the second ECO round, 42c0850)
   * - IR drop ``VDD``
     - 2%
     - 1.16% (8.09 mV, at ``u_lane0``)
     - 1.01% (release 1.0)
   * - IR drop ``VSS``
     - 2%
     - 1.74% (12.2 mV, at ``u_lane0``)
     - 1.52% (release 1.0)
   * - IR drop ``VDDA`` / ``VSSA``
     - 2%
     - 0.38% / 0.44%
     - 0.38% / 0.44% (release 1.0)

Every limit holds with the memories' specified power counted. The core rails' drop, top and
partition together, is then at most 1.74% + 0.39% = 2.13% against the 3% per core rail.

The pending rows are now keyed on the items they name (``zsic:slack:hold/func/FF``,
``zsic:slack:hold/shift/FF``, ``zsic:clocks:slew/func/TT``, ``zsic:clocks:slew/shift/TT``), so that
a new miss in another item of those checks fails the run instead of reading as open.

``signoff run signoff/zsic.toml --only parasitics,slack,clocks -j 15`` at 481e07d on the same
database, with those rows (runs/signoff/zsic_pending_items.txt, 630.8 s): SIGNOFF PARTIAL, with
parasitics passing (3 of 3) and slack (34 of 36) and clocks (11 of 13) open, each failing item under
its own row and no row left without a miss.
