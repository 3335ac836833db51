Mutants on the top level
========================

The first mutants run (``signoff run signoff/zsic.toml --only mutants``) stopped before drawing
any mutant: with no mutant on, the workload failed on the RTL as Yosys reads it, from the first
cancelled symbol on::

    ERROR at 68650.1 ns, core cycle 68585: cl_data of tone 21504 (symbol 7, tone index 0) is
    00f3ff41ff31013dfde3ff9affaf036a, expected fffdfffd0000000c000b0004000b0007

Each module of the design was in turn taken from the Yosys-emitted Verilog with the rest from the
RTL, and only ``zsic_lane_coef`` reproduced the failure. Its coefficient sets were written at an
offset that depended on a signal. Yosys emits such a write as a mask and a part-select with a
negative base, which Verilator evaluates as zero, so every write to coefficient set 1 was lost.
Each set is now written at constant offsets under its own condition. The synthesized gates were
not affected.

The second run passed. Survivors were then answered with tests (period of ``core_clk_out`` in
every run, a test-mode run, ORDER checked after every symbol, the steady latency held to the
pipeline's, a solver run with strong and varied terms):

=========================  ===========  ===========  ========
Run                        All modules  Control      Verdict
=========================  ===========  ===========  ========
baseline fixed             26 of 30     18 of 20     PASS
with the new tests         29 of 30     19 of 20     PASS
=========================  ===========  ===========  ========

Two mutants survive. #8 sticks one bit of a Booth row in the solver's multiplier at 1, which
moves an exact 48-bit product by 16 and shows only where a sum lands on a rounding boundary; the
same fault in a copy of the model changed no coefficient over three data sets. #99 holds the
solver's read-idle decode at 0, which left every output and cycle count unchanged; it was neither
shown to be observable nor proved unobservable. Both stay listed here as weaknesses of the tests.
