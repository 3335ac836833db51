Testbench against the reset rules
=================================

Written from the specification, the testbench first failed four of ten runs on reset behaviour
that the specification had not yet stated. Once the reset section was written, three of those
were bench assumptions (``reg_rst_n`` also resets the core, stream ports may transfer for up to
33 ns after a reset source falls, an access to a core register while ``CORE_RESET`` is set reads
zero). The fourth was a design fault, seen in runs ``+test=resets`` and ``+test=reset_min``.

A ``reg_rst_n`` pulse of the then minimum length, 20 ns, could end before the register-clock logic
entered reset, which its synchronizer allows to take 3 cycles. A read in flight was then still
acknowledged after the rise, and the request raised in the first cycle after the rise was
acknowledged at once with the old data (``csr_rdata`` 5a51c001 instead of zero).

The minimum length of both resets is now 5 ``reg_clk`` cycles (50 ns), so the register-clock
logic is in reset before the pin rises, and a request raised after the rise is served only once
that logic has left reset. The testbench applies that length, and every run passes:

=====================  ======  =====
Run                    Before  After
=====================  ======  =====
``+test=resets``       FAIL    PASS
``+test=reset_min``    FAIL    PASS
``+test=pll``          FAIL    PASS
``+test=pivot``        FAIL    PASS
=====================  ======  =====

Not checked: the latest time at which the core may leave reset, which is not visible at the ports.
