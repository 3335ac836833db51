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

Fifth pass
----------

#8 is killed by new groups in the solver run (``+test=solver``) whose two delayed terms are equal
and appear on one tone with a received value of zero, so that their coefficients must solve to
zero and the forward solve of the delayed terms rounds at 2^4. Built against a copy of
``zsic_solver_mul.sv`` with the mutant, the run fails::

    ERROR at 132825.1 ns, core cycle 132760: cl_data of tone 18496 (symbol 7, tone index 64) is
    0091fbafdda60c8c089004430347fe5b, expected 0091fbaf02b6070c089004430347fe5b
    BENCH FAIL with 510 errors

#99 is equivalent. ``read_empty`` is read only as the exit condition of ``OP_FAIL``. The read state
is idle exactly when the operation state is idle and the solver is not busy (reset sets all three,
a start leaves all three, and all three return together at ``OP_NEXT`` of group 31), so the read
state is never idle in ``OP_FAIL`` and the mutant's constant equals the design's value there. A
build of the mutant passes all 12 runs.

The RTL changes of the fifth pass drew a new set (``signoff run signoff/zsic.toml --only
lock,design,bench,coverage,mutants,equiv,rtl`` at commit 611136e): 30 of 30 caught, and 18 of 20 in
control. The survivors are #99 and #102, which holds ``flag_accumulate[3]`` at 1 in the logic of
the broadcast's ``bv_accumulate`` copies.

#102 sets ``bv_accumulate`` to 1 for every valid tone. Unmatched tones carry a zero vector and add
nothing, and matched tones outside an open slot are accumulated into sums that no solve reads, so
the only trace is in the flush credits: the partitions flush without the top counting it. Every
earlier case made a multiple of four extra flushes, and the 2-bit credit count wrapped back. The
solver run's abandoned slot now starts its first symbol 5 in the group where the symbol 0 before it
ended, which makes 31; on the mutant the solved slot's last tone then waits for a credit that never
comes (``BENCH FAIL watchdog at 200001.0 ns in test solver``). The mutants run at commit 9e7bf29
catches 30 of 30, and 19 of 20 in control, with #99 the one survivor.

Pivot failure during the lane reads
-----------------------------------

A one-line fault in the exit condition of ``OP_FAIL`` in ``zsic_solver.sv`` (line 821) passed all
twelve runs at commit 6d58e89::

    if (pipe_empty && read_empty && !write_word && !lsv_write) begin    design
    if (pipe_empty || read_empty && !write_word && !lsv_write) begin    fault

The multiply pipeline is empty throughout ``OP_FAIL`` (no product issues there or in ``OP_LOAD``,
and ``OP_PIVOT_WAIT`` waits for the pipeline before it fails a group), so the fault moves a failing
group on without waiting for its reads. The pivot run's two failing groups had no reads in flight
when they failed: group 5, with every term zero, stops reading at the block exponent, and group 20
fails at the last pivot, long after its lane reads. A group whose first pivot fails is still
receiving its lane reads. The pivot run now gives group 12 a zero term 0 on every tone
(``tb/gen_vectors.py``, ``pivot``), so it fails at the first pivot, and its third pivot error is
read back from ``PIVOT_ERRORS``.

Each build ran ``signoff run signoff/zsic.toml --only bench`` (all twelve runs), the fault in a copy
of the repository outside it:

==================  ==========================  ==========================================
Build               Vectors of 6d58e89          New pivot run
==================  ==========================  ==========================================
Design              PASS (landing CI)           PASS, 17 of 17 items, 23 s
Fault               PASS, 17 of 17 items        FAIL, ``+test=pivot`` only
==================  ==========================  ==========================================

::

    ERROR at 108681.1 ns, core cycle 108616: no cleaned tone for 40000 cycles
    BENCH FAIL watchdog at 200001.0 ns in test pivot: 21505 of 28672 tones received, 21504 cleaned

A further copy of the faulty build with display statements in the solver showed group 12 entering
``OP_FAIL`` with the read state in ``READ_XCORR`` and all six read tags valid, and ``OP_NEXT`` two
cycles later. No later group finished and ``done`` never rose. Read from the RTL, the read state
reaches ``READ_DONE`` after that ``OP_NEXT`` and waits there for the next one, so group 13 waits
for covariance that is never read. Why the stream itself stops at tone 21,504 was not traced.

Dropping only ``!write_word && !lsv_write`` from the same condition was also built, and passes
all twelve runs with the new pivot run. The two zero words of a failing group are then written in
consecutive cycles, and the group ends two cycles earlier. It was neither shown to be observable at
the ports nor proved unobservable, and stays listed as a weakness of the tests.
