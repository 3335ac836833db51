Scan shift simulation
=====================

Every scan flop is an SDFH cell, which has only a QN output, so each stage of a chain inverts.
``scripts/scan_flush.py LEVEL [NETLIST ...]`` simulates the shift of one level in Icarus with
four-state values and zero delay. It holds ``scan_en`` and ``test_mode`` at the values that the
level's shift constraints fix by case analysis, keeps the resets released and every other input
low, and clocks ``scan_clk`` at the top or ``clk`` in a partition. Zeros are shifted until every
``scan_out`` has been known for four cycles. Then each chain takes a 48-bit pattern of its own
that starts with a one, followed by zeros. The length of a chain is the number of cycles that the
one takes from ``scan_in`` to ``scan_out``, and its inversion parity is the level of ``scan_out``
while zeros are shifted in. A chain passes when its output stays known after the flush, became
known exactly one length after the first edge, and repeats the whole pattern, with the parity
applied, exactly one length later. The lengths of all chains must add up to the scan flops in the
level's netlists. At the top, the top's netlist is linked with both partition netlists, so chains
0 to 9 are followed through the partitions.

The standard cells are the kit's Verilog models, renamed for the L and SL flavours in the work
folder. The scan flop takes the project's own model in ``tests/lib``, which updates with a
nonblocking assignment. The kit's table model changes its output in the same simulation step as
the clock buffers behind it, so after a clock tree its result would depend on the simulator's
event order. With the kit's model the basis unit's clock-tree netlist happened to pass as well.
The script stops on any compiler message, because Icarus only warns on a port of the
wrong width.

Results
-------

The routed netlists did not exist yet. The runs used netlists written with ``write_verilog``
from copies of the placed databases of the second placement pass, and from the partitions'
clock-tree databases of the rebuild in progress, which add 445 clock buffers in the lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Length
     - Parity
     - Cycles
     - Compile + shift
     - Result
   * - zsic_basis
     - placed
     - 0, 1
     - 2,233, 2,232
     - odd, even
     - 4,526
     - 3 + 11 s
     - PASS
   * - zsic_lane
     - placed
     - 0, 1
     - 1,616 each
     - even
     - 3,292
     - 3 + 8 s
     - PASS
   * - zsic
     - placed, with both partitions
     - 0, 1 (basis unit)
     - 2,233, 2,232
     - odd, even
     - 4,774
     - 21 + 112 s
     - PASS
   * - zsic
     -
     - 2 to 9 (lanes)
     - 1,616 each
     - even
     -
     -
     - PASS
   * - zsic
     -
     - 10, 11 (top)
     - 2,243, 2,357
     - odd, odd
     -
     -
     - PASS
   * - zsic_basis
     - clock tree
     - 0, 1
     - 2,233, 2,232
     - odd, even
     - 4,526
     - 3 + 14 s
     - PASS
   * - zsic_lane
     - clock tree
     - 0, 1
     - 1,616 each
     - even
     - 3,292
     - 3 + 11 s
     - PASS

The top holds 21,993 scan flops on its 12 chains and took 134 s in all, with a peak of 1.9 GB.
On every chain the parity equals the length modulo 2, so no inverter sits on a scan path. The
top's own chains match the 2,243 and 2,357 flops that stitching reported, and chain 11 passes
through the lockup latch between the ``core_clk`` and ``reg_clk`` flops.

Faults
------

``tests/faults/run.sh`` plants three faults in a copy of the lane's placed database, writes its
netlist, and expects the flush to pass on the clean netlist and fail on the damaged one.

==================  ==================================================  ==========================================
Fault               Damage                                              Result
==================  ==================================================  ==========================================
scan_chain_cut      scan input of the flop 800 stages before            ``outputs still unknown after 3248 cycles
                    ``scan_out[1]`` left undriven                       of zeros: chains 1``
scan_chain_skip     the same flop fed from the flop 900 stages          chain 1 passes at 1,516, then ``3132
                    before the port, so 100 flops leave the chain       stages on the chains against 3232 scan
                                                                        flops``
scan_chain_crossed  the last drivers of the two chains exchanged        both chains ``cycle 3237 shows 0,
                                                                        expected 1`` and the inverse
==================  ==================================================  ==========================================

The skipped segment shows why the stage count is part of the check, since the shorter chain
shifts its pattern correctly. A first version of the crossed fault exchanged the port nets
themselves, and ``write_verilog`` then wrote two drivers on one port bit. Icarus rejected the
netlist and the script failed on the compiler's exit, so the fault now exchanges the drivers.

Limits
------

The simulation has no delays, so it shows connectivity and order in shift and nothing of scan
timing, which sign-off checks in mode ``shift``. The order of flops inside a chain is not
compared with anything, because two flops exchanged in one chain shift the same pattern. Capture
with ``scan_en`` low is not simulated. A level whose outputs never become known runs to the cap
of one cycle per scan flop, which at the measured rate is about 8 minutes at the top.
