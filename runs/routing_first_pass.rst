First routing pass of the partitions
====================================

The basis unit and the lane were taken from their second-pass placement (RTL of commit f3abf83
with the lane's coefficient-set write) through clock tree, global routing and detailed routing
with ``make route-zsic_basis`` and ``make route-zsic_lane`` (4 threads each), then through
``signoff run`` in full. Slack is at SS with 5% derates and 30 ps of setup uncertainty, hold at SS
and FF with 8 ps, on placement parasitics after the tree, on global-route parasitics after global
routing, and on extracted parasitics after detailed routing.

=====  ============  =========  =========  ========  ========  ================  =========
Level  Stage         Setup WNS  Setup TNS  Hold      Overflow  Router markers    Run time
=====  ============  =========  =========  ========  ========  ================  =========
Basis  clock tree    +42.8 ps   0          +14.8 ps  --        --                102 s
Basis  global route  +17.2 ps   0          +10.2 ps  0         --                78 s
Basis  routed        -11.6 ps   -203.5 ps  +7.3 ps   --        3                 3,133 s
Lane   clock tree    -27.6 ps   --         +15.0 ps  --        --                309 s
Lane   global route  -37.3 ps   -243.6 ps  +6.2 ps   0         --                272 s
Lane   routed        -16.3 ps   -26.7 ps   +4.6 ps   --        3                 2,718 s
=====  ============  =========  =========  ========  ========  ================  =========

Clock trees and hold
--------------------

Repairing hold at SS and FF with a 15 ps margin took the basis unit from -52.7 ps to +14.8 ps and
the lane from -43.9 ps to +15.0 ps, and both kept their hold through routing. Insertion from the
``clk`` pin is 229.6 ps in the basis unit and 207.2 ps in the lane at SS, with 35.3 ps and 31.7 ps
of skew.

Sign-off of the routed partitions
---------------------------------

``signoff run`` on both routed partitions passed placement, grid, DRC, LVS, power and IR drop,
crossings, equivalence with synthesis, corners, constraints, coverage and mutants. The failures
that it found, and what followed:

* Router markers. Three M4 spacing markers in each partition, all at the ``rdata[0]`` pin of a
  memory that sat directly on another::

      fail rules/Metal_Spacing/M4: 3 ... inst:u_coef.u_coef_a.u_macro and u_coef.u_coef_b.rdata[0] at 68.268 43.224 um

  The lowest read-data pin of each memory lies on its bottom edge, against the next memory's
  obstruction, and no route to it can keep the spacing. The memories now stand 0.54 um (two rows)
  apart, with a placement blockage between them.
* Port buffers and slew. Four basis ports and two lane ports met logic with no buffer
  (``bt_ready``, ``bv_valid``, ``tx_valid``, ``scan_out[0]``), and ``bt_ready`` drove its 128
  enables straight from the port, which left 27 pins over the 320 ps slew limit at SS. Detailed
  placement now buffers every switching port before the design is repaired.
* Setup. The basis unit missed by 12.6 ps from ``bt_ready`` into the ``bt_data`` enables, and the
  lane by 16.3 ps from the broadcast input registers into the estimate's partial products, whose
  launch clock arrives 42 ps after the capture clock. A scripted ECO now swaps the cells of paths
  within 5 ps of failing to their SLVT twins, which keeps the routing. On a copy of the routed lane
  it swapped 8 cells and took setup from -16.3 ps to +0.9 ps (at a 0 ps margin), with hold
  unchanged at +4.6 ps.
* Gate-level simulation. Every run failed in its first core cycle after power-up from the random
  and all-ones start states (a stream valid from logic that had not yet seen the synchronized
  reset). This is recorded with its cause in the power-up record.
* Basis ``rtl``. 857 of 4,461 registers were unmatched or undecided against the RTL, all in the
  covariance unit, where synthesis merged operand registers that always equal another
  (``operand_b_q[0][13:22]``), and ``enable_pipe[0]`` was reported as differing. Equivalence of
  the routed netlist with the synthesized one passed. The cause is not yet settled.

The second pass (below the table in runs.rst) runs with the memory gap, the port buffers and
the ECO stage.
