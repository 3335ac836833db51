Zealandia-SIC release 1.0
=========================

Release 1.0 is the transmit-leakage canceller ``zsic`` as built from commit 61d82b4: the RTL,
testbench, constraints by mode, flow, sign-off configuration and documents in this repository, and
the hand-off views that ``make handoff`` collects from the signed-off databases. The tag ``v1.0``
marks the commit that completes these notes and the release build's record. The commits after
61d82b4 change only documents and records, so a build from the tag repeats the release build.

Release 1.0 is not signed off. Both partitions give SIGNOFF PASS, also under the release bars. The
top gives SIGNOFF OPEN with the open items below, so ``signoff run --release`` fails at the top.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Content
   * - RTL
     - ``rtl/``, the top ``zsic`` with the basis unit ``zsic_basis`` and the antenna lane
       ``zsic_lane`` as hardened partitions, the PLL black box and the SRAM wrappers
   * - Verification
     - ``tb/`` and ``tests/``, the testbench with its vectors, the unit benches and the reference
       model in ``model/``
   * - Constraints
     - ``constraints/<level>/``: ``core.sdc`` with ``func.sdc`` or ``shift.sdc`` for sign-off and
       the hand-off, ``flow.sdc`` for the flow
   * - Flow
     - ``flow/`` and the ``Makefile``, synthesis to GDS one database a stage, the partitions'
       abstracts and timing views, the top's views and the hand-off
   * - PLL views
     - ``macros/zsic_pll/``, the abstract and the SS, TT and FF Liberty files with their
       generator and check, and the simulation model in ``macros/models/``
   * - Sign-off
     - ``signoff/``, the configuration of each level, the specification's limits, the bump array
       and the list of open items
   * - Documents
     - the specification, the interface, the partition budgets, the integration notes and the
       design review in ``doc/``, and the run records in ``runs/``
   * - Hand-off views
     - built by ``make handoff`` into ``build/handoff`` and listed in the Zealandia-SIC
       integration notes, Delivered views

Build and sign-off
------------------

The release was built from a clean checkout on one machine of 15 cores and 47 GB, with each
level's thread count pinned (3 for each partition, 8 for the top).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Command
     - Time
     - Result
   * - ``make -j 3 signoff-build`` (the partitions side by side, then the top)
     - about 5.3 h
     - stage time 51.0 min for the basis unit, 42.5 min for the lane and 269.4 min for the top
   * - ``make -j 4 signoff``, on that build
     - 55.3 min
     - SIGNOFF PASS for both partitions and SIGNOFF OPEN for the top. Of the project's own checks,
       the scan shift, layout and four-state checks pass, and flat timing and clock insertion fail,
       as listed under Open items. The target fails with them.
   * - ``make handoff``
     - 3.2 min
     - the views in ``build/handoff``, read back by the hand-off check (6 of 6) and the GDS
       assembly check (4 of 4)
   * - ``make integration-test``
     - 5.1 min
     - PASS, worst setup slack 321.0 ps and hold slack 116.1 ps at the block's pins at SS
   * - ``make release``
     - 48.2 min
     - the verdicts below

The clone for this build was made at commit 9c3b5b8, which built the partitions and the top as far
as global route. It was then brought to commit 61d82b4, whose stages have the same inputs, for the
rest. The
databases are identical to those of the closure's eighth pass, so the records of that pass give the
same figures.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - ``signoff run``
     - ``signoff run --release``
   * - ``zsic_basis``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``zsic_lane``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``zsic``
     - SIGNOFF OPEN, with slack, clocks and electrical on the pending list
     - SIGNOFF FAIL on slack, clocks and electrical

Open items
----------

Each item stands in the project's sign-off pending list with the figure below, from the release
build's sign-off and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Item
     - Figure
     - Limit
   * - Setup and hold at the top (sign-off)
     - ``func`` setup -133.1 ps at SS (139 endpoints, ``rx_valid`` into ``u_admission``) and
       -13.9 ps at TT. ``func`` hold -8.4 ps at FF (29 endpoints, ``cl_ready`` into
       ``u_cleaned.spare_valid``). ``shift`` hold -14.7 ps at FF. ``shift`` output hold -7.7 ps at
       ``core_clk_out``.
     - setup met at SS, hold at SS and FF
   * - Slew and capacitance at the top
     - 28 pins over slew at SS, worst 630.6 ps at ``u_solver_link.lane_coef_bank[2]``, and one
       driver at 32.3 fF
     - 320 ps, 23.0 fF
   * - Clock pin slew at the top
     - 170.3 ps at TT, 118 of 5,534 pins over
     - 60 ps
   * - Flat timing across both levels
     - ``func`` setup -131.8 ps at SS, hold -1.0 ps at FF, ``shift`` hold -9.1 ps at SS. 15 of 25
       partition budget groups short at SS, the worst ``u_basis`` ``tx_`` at -186.5 ps.
     - every budget and path met
   * - Clock insertion and skew from the PLL pin
     - ``func`` 625.5 ps and 192.5 ps at SS, 513.7 ps and 163.6 ps at TT, 454.1 ps and 161.6 ps at
       FF. ``shift`` 702.9 ps at SS.
     - 595 ps and 100 ps
   * - Global route of the top
     - detailed routing started from 75 global-route overflow and -119.4 ps of setup at global
       route. The router ended without violations.
     - no overflow, setup within 5%
   * - Cell counts
     - basis unit 39,693, lane 33,170, top 22,668 synthesized
     - estimates of 24,000, 19,000 and 11,000, not bars

The timing and clock items follow mostly from the top's clock tree. Its latest sinks sit on the
levelling's delay stages and its earliest are the history SRAMs' clock pins, so that the ``rx_``
capture registers are clocked about 100 ps before the budgets' reference register, and the
levelling buffers' leaf nets spread over 80 to 170 um. The slew and capacitance items, and part of
the ``rx_valid`` setup miss (a 150 um wire stage of 188 ps), come from long data wires that the
hold round's fresh route left without repeaters. The step that remains is a new tree from the tree
stage, with repeaters on the long data wires ahead of the hold round's route.
