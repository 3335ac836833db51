Zealandia-SIC specification
===========================

Zealandia-SIC is the transmit-leakage canceller of a 5G handset modem that transmits in the middle
uplink subband. The power amplifier's spectral regrowth lands on the downlink tones beside each
guard band. The block models that leakage on the 1,024 guard-adjacent tones of each symbol as a
combination of four basis terms of the transmit signal, fits the combination per 32-tone group by
block least squares over each 14-symbol slot, and subtracts the estimate from the received tones of
four antennas.

Terms are formed from each transmit sample x[n]: b0 = x[n], b1 = x[n]|x[n]|^2, b2 = x[n-1] and
b3 = x[n-1]|x[n-1]|^2. The modem's shared transform engine turns the terms into one basis vector b
(four complex terms) per tone. For each group and slot the block accumulates the covariance
R = sum conj(b) b^T and, per antenna, the cross-correlation p = sum conj(b) y. These are the
normal equations of the fit y = c^T b, so the coefficients c solve (R + lambda I) c = p, where
lambda is the diagonal load. Each received tone y leaves as y - c^T b.

Levels
------

=============  ==========  ==============  =============
Level          Module      Instances       Planned cells
=============  ==========  ==============  =============
Top            zsic        1               11,000 own
Basis unit     zsic_basis  u_basis         24,000
Antenna lane   zsic_lane   u_lane0..3      19,000 each
=============  ==========  ==============  =============

The sizing parameter is ``CMACS`` in ``zsic_pkg`` (4; 3 to 5 are accepted). The tone interval is
``TONE_CYCLES = ceil(10 / CMACS)``, which is 3 at 4. A value of 3 gives an interval of 4 and misses
the throughput target, so only 4 and 5 are usable. The basis unit has ``CMACS`` complex
multiply-accumulators (12 x 12 bits). Each lane has ``LANE_MULS = ceil(4 / TONE_CYCLES)``
cross-correlation and as many estimate multipliers (16 x 12 bits).

Number formats
--------------

Complex words carry the real part (I) in the upper half and the imaginary part (Q) in the lower
half. Every value is a two's-complement integer, and the fractional scale only tells how a value
is read.

=================  ==========================  =========================================
Quantity           Format                      Where
=================  ==========================  =========================================
Transmit sample x  16-bit I/Q, Q1.15           ``tx_data[31:16]`` I, ``[15:0]`` Q
Basis term         16-bit I/Q, Q1.15           ``bt_data[32k+31:32k]`` term k
Basis vector b     12-bit I/Q per term         ``pb_data[24k+23:24k]`` term k, I in the upper 12 bits
Received tone y    16-bit I/Q, Q1.15           ``rx_data[32a+31:32a]`` antenna a
Cleaned tone       16-bit I/Q, Q1.15           ``cl_data[32a+31:32a]`` antenna a
Covariance entry   32-bit I/Q, wraps           basis unit memories, 64-bit word {I, Q}
Cross-correlation  32-bit I/Q, wraps           lane memories, 64-bit word {I, Q}
Coefficient c      16-bit I/Q, Q5.11           lane memories, two per 64-bit word
Diagonal load      32-bit unsigned             register ``DIAG_LOAD``, covariance units
=================  ==========================  =========================================

Term formation
~~~~~~~~~~~~~~

For a sample with parts I and Q:

* m = (I*I + Q*Q + 2^14) >> 15, an unsigned 17-bit magnitude squared.
* The cubic term's parts are sat16((I*m + 2^14) >>> 15) and sat16((Q*m + 2^14) >>> 15), where
  >>> is an arithmetic shift (floor) and sat16 clips to [-32768, 32767].
* The delayed terms use the previous accepted sample. After a core reset the previous sample is
  zero.

Each accepted sample gives one ``bt_`` word, in order.

Accumulation
~~~~~~~~~~~~

Covariance entries are the upper triangle of R in row order, entry e = 0..9 for (i, j) =
(0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3). For one tone the contribution to
entry (i, j) is conj(b_i) b_j, whose parts are

* re = bi_I*bj_I + bi_Q*bj_Q and im = bi_I*bj_Q - bi_Q*bj_I (exact, 25 bits),
* each shifted by ``COV_SHIFT`` = 1 (arithmetic, floor) before it is added.

For antenna a the contribution to cross-correlation entry i is conj(b_i) y_a, with
re = bi_I*y_I + bi_Q*y_Q and im = bi_I*y_Q - bi_Q*y_I, each shifted by ``XCORR_SHIFT`` = 5
(arithmetic, floor). All sums are 32 bits and wrap, so the order of accumulation never changes
the result. At full scale a slot's 448 tones per group stay inside 31 bits.

Estimate and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~

With the active coefficients c_k of the tone's group and antenna, e = sum_k c_k b_k (no
conjugate) is formed exactly (re = cI*bI - cQ*bQ, im = cI*bQ + cQ*bI, summed over k), then
scaled as (e + 2^10) >>> 11. The cleaned parts are sat16(y_I - e_I) and sat16(y_Q - e_Q). A tone
whose estimate is off (zero coefficients, an unmatched symbol, or cancellation disabled) leaves
unchanged.

Solver
~~~~~~

Because R is stored at half scale and p at 1/32 scale, the fixed-point solve returns
c = 2^15 (R + lambda I)^-1 p in the stored units, rounded and saturated to Q5.11. The exact
sequence of operations, widths and rounding is given in the section on the solver's arithmetic.
A pivot that is not positive sets all coefficients of that group, on every antenna, to zero and
counts one pivot error.

Sequencing
----------

Symbols and slots
~~~~~~~~~~~~~~~~~

Both tone streams mark the first tone of a symbol (``pb_first``, ``rx_first``) and carry the
symbol's number in its slot (``pb_symbol``, ``rx_symbol``, 0 to 13). ``pb_`` delivers the 1,024
basis vectors of a symbol in tone order. A received symbol carries every tone index once. The
full-rate contract is group-contiguous order: the 32 tones of each group (tone index / 32) arrive
together, in any order of groups and of tones inside a group. A tone whose group differs from the
previous tone's and was already seen in the same symbol sets the sticky ``ORDER`` flag. Such a
symbol is processed to the same result at a lower rate and without the latency bound.

History banks
~~~~~~~~~~~~~

The history holds two banks of 1,024 vectors. Each bank is free, filling with symbol n, or full
with symbol n. A ``pb_first`` vector starts filling a free bank tagged with ``pb_symbol``.
``pb_ready`` is low while no bank is free and the current bank is full. Vectors after a reset and
before the first ``pb_first`` are accepted and dropped. A bank is freed after the 1,024th read of
its symbol.

A received symbol n is matched to the bank tagged n. Its tones wait while that bank is filling.
A symbol with no such bank, and tones after a reset before the first ``rx_first``, are unmatched:
they pass with a zero estimate, are left out of the accumulation, and each unmatched symbol adds
one to ``UNMATCHED``.

Slots and banks of sums
~~~~~~~~~~~~~~~~~~~~~~~

A slot's accumulation opens at the first tone of a received symbol 0 and runs while the received
symbol numbers follow 0, 1, ..., 13. A symbol out of that sequence abandons the slot, which is
not solved, and accumulation waits for the next symbol 0. Matched tones of an open slot are
accumulated. The covariance and cross-correlation memories hold two banks, and consecutive open
slots alternate between them (bank A for the first after reset). A slot is solved when its
symbol 13 has ended and at least one of its symbols was matched.

Partition accumulators flush on a change of group or of bank, at the first tone of a slot, and
after the last tone of a slot. A flush copies the sums to one of two holding registers and adds
them into the group's words in the bank by read-modify-write. The first flush of a group in a
slot writes instead of adding (one bit per group and bank, cleared at the slot's first tone).

Solve and coefficient switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solve of slot k starts once slot k's last flush has completed in every partition. It takes
at most ``SOLVE_GROUP_CYCLES`` = 600 cycles per group, reads R from the basis unit and p from each
lane over their ``sv_`` ports, and writes each lane's coefficients into that lane's shadow
coefficient bank. ``DIAG_LOAD`` and ``CONTROL`` are sampled once, when the solve starts.

Coefficients from slot k take effect at the first tone of the next received symbol numbered
``SWITCH_SYMBOL`` or higher (7 at ``CMACS`` = 4, 10 at 5; the package derives it from the solve
budget). Admission holds that tone until the solve has completed, which at full rate never
happens. Until the first solve after reset all coefficients are zero. A bank that the solver has
not written since reset reads as zero coefficients.

The accumulation bank of slot k is written again only by slot k+2, whose first tone waits until
the solve of slot k has released the bank.

Admission
---------

``rx_ready`` is a register output and depends only on state. An accepted tone waits in the
north-edge input register until the tone interval has elapsed since the previous tone, its
history bank is full or it is unmatched, every lane's output FIFO has room for every tone in
flight, every partition has as many free holding registers as the tone's flushes need, and its
slot's bank has been released by the solver.

Latency
-------

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
North-edge input register, index to the history address    2
History read, output register                              2
Broadcast to the partitions (registers in the channels)    2
Estimate: product, sum of four, scale, subtract, saturate  5
Lane output FIFO register to the south-edge port           1
Total, ``rx_`` handshake to ``cl_valid``                   12
=========================================================  ======

The limit is 18 cycles without backpressure on ``cl_ready``.
