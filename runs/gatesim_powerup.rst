Gate-level simulation from a random start
=========================================

Gate-level simulation of each partition runs the top-level testbench with the partition as its
netlist and the rest of the top as RTL. Every register, in RTL and gates alike, starts from a
random or an all-ones state. Both partitions failed every run from seed 1 and from all ones, on
the synthesized and on the routed netlist, while seeds 2 and 3 passed::

    ERROR at 66.1 ns, core cycle 1: bt_ word with no transmit sample
    ERROR at 66.1 ns, core cycle 1: cl_valid with no received tone in flight
    BENCH FAIL with 2 errors

Cause
-----

The same two errors appear in RTL simulation from the same start states, so the netlists are not
at fault. At power-up ``core_run`` is low from the third ``reg_clk`` edge (25 ns), because the
PLL has not locked and both reset pins are low. The PLL output starts at 65.1 ns. The two stages
of the core reset synchronizer keep their power-up values until the first two ``core_clk`` edges
have shifted the low ``core_run`` through, so ``core_rst_n``, which gates every stream handshake
output, is the power-up state of the second stage at the first edge and of the first stage at the
second. From seed 1 both stages started high, as did the basis unit's ``bt_valid`` register, and
after the first edge the ``cl_valid`` outputs of all four lanes were high as well. Values are
those that the next rising edge takes:

.. list-table::
   :header-rows: 1

   * - Interval
     - Sampled
     - Stage 1
     - Stage 2 (``core_rst_n``)
     - Basis ``bt_valid`` register
     - ``bt_valid``
     - ``cl_valid``
   * - Before edge 1
     - 65.1 ns
     - 1
     - 1
     - 1
     - 1
     - 0
   * - Edge 1 to 2
     - 66.1 ns
     - 0
     - 1
     - 1
     - 1
     - 1
   * - Edge 2 to 3
     - 67.1 ns
     - 0
     - 0
     - 1
     - 0
     - 0
   * - Edge 3 to 4
     - 68.1 ns
     - 0
     - 0
     - 0
     - 0
     - 0

The testbench samples the ports at the falling edge before the rising edge that takes a
handshake. At 66.1 ns it saw ``bt_valid`` and ``cl_valid`` high for the second edge, with
``bt_ready`` and ``cl_ready`` high, and took them as transfers. The specification states that for
the first two ``core_clk`` cycles after the PLL starts the core reset shows the power-up state of
its synchronizer, and that the stream ports are gated with the core reset. The design follows it,
and the ports are quiet from the third edge. The fault was in the testbench. Its check for an
active stream port already skipped the first three cycles, but the ``bt_`` and ``cl_`` monitors
judged the ports from the first edge.

From all ones and seed 2 the RTL run ``+test=flow`` showed a second form of the fault. That run offers
``pb_`` vectors before reset, and ``pb_ready`` was high from its power-up state at the second
edge. The testbench counted the first vector of symbol 0 as sent, the history dropped the rest of
that symbol as vectors before a first vector, and the run failed with 13,831 errors, the first
being ``pb_ accepted 3072 vectors with no tone received, expected 2048``.

Fix
---

The testbench now ignores the stream ports for exactly the power-up window, and no other
change was needed. A handshake at one of the first two rising edges of ``core_clk_out`` is
neither judged by the ``bt_`` and ``cl_`` monitors and the check for an active port, nor counted
by the ``tx_``, ``pb_`` and ``rx_`` drivers. In test mode the register logic and the core both
run on ``scan_clk``, so ``core_run`` itself needs the first three edges and the window is five
edges. The window holds only if the PLL starts after ``core_run`` is low, so the testbench now
fails when ``core_clk_out`` starts before the third register clock edge. The entry window after a
reset source falls in mid-traffic is now the specification's 32 ns (3 ``reg_clk`` and 2
``core_clk`` cycles) instead of 33 ns, because the handshake outputs are gated by the reset
itself and not through a register.

Faults were planted in copies of the RTL (and of the PLL model) to show that the testbench still
catches an early handshake just after the window and accepts one inside it:

===============================================  ================  =================================================
Planted fault                                    Run               Result
===============================================  ================  =================================================
``bt_valid`` high at edges 1 and 2               ``workload``      PASS
``bt_valid`` high at edge 3                      ``workload``      FAIL, ``bt_ word with no transmit sample`` at
                                                                   67.1 ns, core cycle 2
``bt_valid`` high at edges 3 to 5                ``workload``      FAIL, 6 errors from core cycle 2
``cl_valid`` high at edges 3 to 5                ``workload``      FAIL, 6 errors from core cycle 2, ``cl_valid
                                                                   with no received tone in flight``
``bt_valid`` high for 8 cycles after each        ``resets``        FAIL, 25 errors, wrong ``bt_data`` inside the
mid-traffic core reset                                             window and an active port from 32.0 ns
PLL output from 0.5 ns                           ``workload``      FAIL, ``core_clk_out started after 0 register
                                                                   clock edges, before core_run was low``
===============================================  ================  =================================================

Results
-------

The RTL rows come from the testbench built with Verilator as sign-off builds it, each run given
``+verilator+rand+reset+2`` with seeds 1 to 3, or ``+verilator+rand+reset+1`` for all ones. The
runs after the fix use the RTL with the south-edge output buffer, whose ``cl_valid`` is gated with
the core reset in the same way.

=======================================================  ===============  ===============
Run                                                      Before           After
=======================================================  ===============  ===============
Lane, gate-level, 3 runs x 4 starts x 2 netlists         12 of 24 fail    24 pass
Basis unit, gate-level, 3 runs x 4 starts x 2 netlists   12 of 24 fail    24 pass
Top-level RTL, 12 runs x 4 starts (seeds 1 to 3, ones)   23 of 48 fail    48 pass
Top-level RTL, 12 runs from zeros (``--only bench``)     12 pass          12 pass
=======================================================  ===============  ===============

Before the fix the synthesized lane netlist passed ``cl_`` from seed 1, since its ``cl_valid``
registers started low, and failed only on ``bt_``.

Not checked: gate-level simulation of the top, which has no routed netlist yet. The specification
states the power-up window for mode ``func`` only, and the five edges in test mode follow from the
same reset path. That window is exercised only by ``+test=scan`` from random starts in RTL, where
the monitors start after the reset pins rise at 50 ns and so cover it anyway.
