Solver timing closure at the RTL
================================

The solver was bit-exact but failed by 1,475 ps at SS, with 17,986 cells. Every failing stage was
either a wide adder or shifter in one cycle or a net with a fan-out of about 50 to 100 loads. The
RTL was restructured in six steps without changing the arithmetic, the port list or the order of
operations, so the unit testbench stayed bit-exact at every step.

Cause and fix
-------------

The write back ran an exponent select, a 52-bit shift, a 52-bit increment and a saturation, then
drove 48 register words through hold multiplexers. The rounding constant is now added at the first
step of each sum (half a unit at bit k - 1), so the write back only truncates. Saturation is found
from a registered mask of the accumulator bits above the result, beside the shift rather than after
it. Every register word, coefficient field and reciprocal mantissa is written through its own clock
gate, which removes about 1,500 hold multiplexers.

The accumulator read its start value through a fourth read port in the same cycle as the 52-bit add.
The start value is now read with the operands and enters the multiplier's carry-save tree as a
thirteenth row. The accumulator is split into two 26-bit halves, with the upper half one cycle behind,
so the product reaches it as sum and carry without a 48-bit adder. The multiplier is a radix-4 Booth
array whose negation is folded into the digit signs.

The normalizer added the load and selected the lane in one cycle and ended with a 55-bit rounding add.
The returned word is now registered first, and the rounding constant is added together with the load
before the shift. The reciprocal square root registers the pivot before the leading-one search and
the shift, and uses one subtraction per step for both the compare and the new remainder.

Results
-------

Yosys 0.69 and OpenSTA at SS (0.63 V, 100 C), 1.0 ns, 30 ps setup uncertainty, no wires. "Plain"
is Yosys' own ABC script, as in the earlier measurement. "Flow" is the ABC script of the project's
synthesis (``abc_speed.script``), which buffers and sizes gates.

====  ================================================  ======  ======  ==========  ==========  ======
Step  Change                                            Cells   Flops   WNS plain   WNS flow    Cycles
====  ================================================  ======  ======  ==========  ==========  ======
0     as found                                          17,973  2,537   -1,614 ps   -839 ps     581
1     Booth carry-save multiplier, split accumulator,   11,711  2,611   -575 ps     -357 ps     587
      gated register words, pivot registered
2     rounding before the write, shared write value     12,352  2,635   -347 ps     +50 ps      583
3     reciprocal square root with one subtraction       12,263  2,594   -461 ps     +48 ps      583
4     free-running operand fields, gated mantissas      12,140  2,612   -161 ps     +29 ps      583
5     saturation from a registered mask                 12,174  2,640   -167 ps     -3 ps       583
6     accumulator feedback as AND-OR                    12,178  2,641   -223 ps     +84 ps      583
====  ================================================  ======  ======  ==========  ==========  ======

Every step kept all 5,622 checks of the unit testbench. The worst path of the last step in the flow
script runs from ``acc_keep`` through the lower accumulator half to ``acc_low[24]`` and arrives at
861 ps. The plain figures are set by single nets without buffers (the reciprocal's state decode
drives 96 loads, the negate flag 42), which the flow script and placement repair.

What was not done
-----------------

The cell count is more than twice the aim of 5,000. The register file (1,152 flops) and its three
read ports (about 3,500 cells) dominate, followed by the multiplier (about 2,300). A 24 x 12 multiplier
used twice would need 638 multiplier cycles per group for the 319 real products, which is more than
the 600-cycle budget before any wait, so it was not tried. The overlap of the next group's reads with
the back substitution and the two-bit root steps were not needed for the budget and were not made.
