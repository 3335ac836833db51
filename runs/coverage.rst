Code coverage of the RTL
========================

Coverage was measured with ``signoff run signoff/NAME.toml --only coverage`` at each level, over
every bench run of that level. The top level counts the twelve runs of the testbench. Each partition
is tested where it stands in the top, and its configuration then listed only ``+test=workload``.

All three levels were already over the bar of 90% of lines and of branches, but some of what was
reached came from no real check. The saturation of the cleaned tones was reached only by
``+test=reset_min``, whose random start state runs garbage through the estimate before reset acts.
No run closed a history bank with a new first vector, freed a stale bank, cleared ``UNMATCHED`` by a
write, or held ``csr_req`` high after ``csr_ack``. The partitions' single run left the skid entry of
the basis-term output and the store of the lane output FIFO unused, because it applies no
backpressure. From ``uncovered.txt`` of the top before the change::

    rtl/zsic_csr_core.sv:150   zsic_csr_core  elsif  if (write && access_addr == REG_UNMATCHED[7:0]) begin
    rtl/zsic_csr_port.sv:131   zsic_csr_port  else   if (!csr_req) begin
    rtl/zsic_history.sv:118    zsic_history   if     if (symbol_start && bank_full[b] && ...
    rtl/zsic_history.sv:122    zsic_history   if     if (write_slot && pb_word_first && bank_filling[b]) begin

Tests added
-----------

Every new case is checked against the reference model or, for the register port, against the
handshake rules of the Zealandia-SIC interface, Register port.

* ``+test=solver`` starts with symbols 0, 5, 0 and 5. Each symbol 0 opens a slot that the next
  symbol abandons, so the solved slot takes accumulation bank A a second time, and its first flush
  of every group must overwrite what the first abandoned slot left there.
* ``+test=solver`` goes on after the solved slot. Symbol 9 is cut short on ``pb_`` at 500 vectors and
  never received, so the first vector of symbol 10 closes its bank as full. The first tone of
  received symbol 10 frees it as stale. Symbol 11 is received without waiting for its vectors,
  which reach the history in time only through the freed bank, so ``UNMATCHED`` must stay zero and
  its tones must be cleaned. In symbols 10 and 11 a third of the received parts are set to each
  full-scale value, and the cleaned parts saturate at both limits. The generator asserts that both
  limits are reached.
* ``+test=pivot`` writes ``UNMATCHED`` while it holds 1 and reads it back as zero.
* In ``+test=stalls`` each background read keeps ``csr_req`` high for 0 to 3 cycles after
  ``csr_ack``. The acknowledge and the read data must hold until the request falls.
* The basis unit and the lane list ``+test=stalls +seed=1`` and ``+test=solver`` beside
  ``+test=workload``.

Each check was seen to fail once on a copy of the RTL with the feature removed, built outside the
repository:

===============================================  ================  =================================
Fault in the copy                                Run               Result
===============================================  ================  =================================
Stale banks never freed (history)                ``+test=solver``  929 errors, symbol 11 unchanged
No saturation of the cleaned tone (lane)         ``+test=solver``  1,791 errors from symbol 10 on
Write to ``UNMATCHED`` ignored (core registers)  ``+test=pivot``   ``UNMATCHED`` reads 1, expected 0
``csr_ack`` falls with ``csr_req`` high          ``+test=stalls``  93 errors, acknowledge fell early
Slot start never clears written bits (lane)      ``+test=solver``  3,712 errors from symbol 7 on
Slot start never clears written bits (basis)     ``+test=solver``  4,097 errors from symbol 7 on
===============================================  ================  =================================

Results
-------

=============  ==============  ==============  ===============  ================
Level          Lines before    Lines after     Branches before  Branches after
=============  ==============  ==============  ===============  ================
Top            99.35% (1,673)  99.76% (1,680)  98.93% (649)     99.54% (653)
Basis unit     99.31% (286)    100% (288)      96.97% (96)      98.99% (98)
Antenna lane   97.77% (263)    100% (269)      92.45% (98)      100% (106)
=============  ==============  ==============  ===============  ================

The counts are covered points, out of 1,684 lines and 656 branches at the top, 288 and 99 in the
basis unit, and 269 and 106 in the lane. With the new tests the bench check
(``--only lock,design,bench``) passes on all twelve runs in 27 s, and on the three runs of each
partition. The mutants of the top catch 29 of 30 over all modules and 19 of 20 in control logic,
as before, and the survivors are the two described in the record of the mutants runs.

The partitions' mutants failed with ``+test=workload`` alone, and pass with the three runs and the
reused accumulation bank:

============  ========================  ========================  ===========
Level         All modules before        All modules after         Bar
============  ========================  ========================  ===========
Basis unit    24 of 30 (control 18)     27 of 30 (control 18)     26, 14
Antenna lane  22 of 30 (control 13)     26 of 30 (control 14)     26, 14
============  ========================  ========================  ===========

The lane stands exactly at both bars, so one more survivor fails it. Its survivors are in the
coefficient prefetch (a group change against the last group fetched), the flush sequencer's memory
select and write data, the end of a solver read, the pairing FIFO, whose store is unused at
``CMACS`` = 4, and the loads of tone registers while ``bv_valid`` is low. The basis unit's are in
the copy pipeline's address, two of the written bits, the reset of the enable pipeline and the
reset of ``tx_ready``.

What stays uncovered
--------------------

No line or branch is excluded. Three branches cannot be reached by any input in functional mode:

=====================================  ==========================================================
Point                                  Reason
=====================================  ==========================================================
``zsic_basis_flush.sv:132``, else      The sequencer's clock gate is enabled only while the
                                       sequencer is busy, a holding register is full or reset is
                                       asserted, so the idle arm never sees a clock edge. Only
                                       ``scan_en`` opens the gate otherwise, in scan shift.
``zsic_solver.sv:842``, default        The operation state has 15 codes in 4 bits, and the 16th
                                       is never assigned.
``zsic_solver_rsqrt.sv:75``, default   The reciprocal state has 5 codes in 3 bits, and the other
                                       3 are never assigned.
=====================================  ==========================================================

The store of the lane's pairing FIFO (4 entries) is never used at ``CMACS`` = 4, because a tone's
vector follows its samples by 3 cycles and the next samples come a tone interval of 3 cycles later.
It is counted as covered because the output FIFO is the same module. The pairing FIFO's store
would be used at ``CMACS`` = 5, which no run builds.
