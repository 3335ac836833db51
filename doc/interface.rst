Zealandia-SIC interface
=======================

Every stream is valid/ready: a word moves in each cycle in which both are high, and a sender
holds its word and valid until it moves. Every port of the top level is sampled or launched on
the rising edge of its clock. ``core_clk`` is the PLL output (1.0 GHz), ``reg_clk`` the register
clock (100 MHz), and in test mode ``scan_clk`` replaces both.

Top-level ports
---------------

==================  =====  ====  ==========  ==================================================
Port                Dir    Bits  Clock       Meaning
==================  =====  ====  ==========  ==================================================
tx_valid            in     1     core_clk    transmit sample valid
tx_ready            out    1     core_clk    transmit sample accepted
tx_data             in     32    core_clk    sample, I in [31:16], Q in [15:0], Q1.15
bt_valid            out    1     core_clk    basis terms valid
bt_ready            in     1     core_clk    transform engine takes the terms
bt_data             out    128   core_clk    term k in [32k+31:32k], I upper, Q lower
pb_valid            in     1     core_clk    per-tone basis vector valid
pb_ready            out    1     core_clk    vector accepted
pb_data             in     96    core_clk    term k in [24k+23:24k], 12-bit I upper, Q lower
pb_first            in     1     core_clk    first vector (tone 0) of a symbol
pb_symbol           in     4     core_clk    symbol number in its slot, 0 to 13
rx_valid            in     1     core_clk    received tone valid
rx_ready            out    1     core_clk    received tone accepted (a register output)
rx_data             in     128   core_clk    antenna a in [32a+31:32a], I upper, Q lower
rx_tone             in     10    core_clk    tone index, 0 to 1023
rx_first            in     1     core_clk    first tone of a symbol
rx_symbol           in     4     core_clk    symbol number in its slot, 0 to 13
cl_valid            out    1     core_clk    cleaned tone valid
cl_ready            in     1     core_clk    demodulator takes the cleaned tone
cl_data             out    128   core_clk    antenna a in [32a+31:32a], in received order
csr_req             in     1     reg_clk     register request, four-phase
csr_we              in     1     reg_clk     write when high, read when low
csr_addr            in     16    reg_clk     byte address, 32-bit registers
csr_wdata           in     32    reg_clk     write data
csr_ack             out    1     reg_clk     acknowledge, four-phase
csr_rdata           out    32    reg_clk     read data, valid while csr_ack is high
ref_clk             in     1     --          38.4 MHz PLL reference
core_clk_out        out    1     --          forwarded core clock for the neighbouring DSP blocks
rst_n               in     1     async       core reset, active low
reg_clk             in     1     --          register clock, 100 MHz
reg_rst_n           in     1     async       register-clock reset, active low
scan_clk            in     1     --          scan shift clock, 100 MHz
scan_en             in     1     scan_clk    scan shift enable
scan_in             in     12    scan_clk    scan chain inputs
scan_out            out    12    scan_clk    scan chain outputs
test_mode           in     1     static      selects scan_clk for every clock and bypasses the PLL
==================  =====  ====  ==========  ==================================================

Cleaned tones leave in the order in which received tones were accepted, one for each.

Partition ports
---------------

Both partitions take ``clk`` (``core_clk`` in mode ``func``, ``scan_clk`` in mode ``shift``), a
synchronous active-low ``rst_n`` from the top's reset synchronizer, ``scan_en``,
``scan_in[1:0]`` and ``scan_out[1:0]``.

Broadcast vector (``bv_``, top to every partition, one word per accepted tone, in order):

=============  ====  ==================================================================
Signal         Bits  Meaning
=============  ====  ==================================================================
bv_valid       1     a tone's vector; there is no ready, since partitions never stall
bv_data        96    basis vector, as ``pb_data``; zero for an unmatched tone
bv_group       5     tone index / 32
bv_bank        1     accumulation bank of the tone's slot
bv_accumulate  1     the tone is matched and its slot is open
bv_slot_first  1     first tone of symbol 0 of an open slot
bv_slot_last   1     last tone of symbol 13 of an open slot
bv_credit      1     partition to top: one flush holding register has been released
=============  ====  ==================================================================

Lane tone (``y_``, top to each lane, one word per accepted tone, in order, 3 to 5 cycles ahead
of the same tone's ``bv_`` word):

=============  ====  ==================================================================
Signal         Bits  Meaning
=============  ====  ==================================================================
y_valid        1     a received tone for this lane's antenna
y_data         32    received tone, I upper, Q lower
y_group        5     tone index / 32, used to prefetch coefficients
y_coef_bank    1     coefficient bank for this tone
y_apply        1     the estimate is applied; when low the tone leaves unchanged
=============  ====  ==================================================================

Cleaned tone (``cl_``, lane to top): ``cl_valid``, ``cl_ready``, ``cl_data[31:0]``. The output
FIFO holds at least 8 tones, and the top keeps the count of tones in flight within it.

Solver port (``sv_``, top to partition). A read returns ``sv_rdata`` exactly ``SV_LATENCY`` = 3
cycles after ``sv_read`` is high at the partition's pin.

============  =================  ========================================================
Signal        Bits               Meaning
============  =================  ========================================================
sv_read       1                  read the word at sv_addr in accumulation bank sv_bank
sv_write      1                  lane only: write sv_wdata into coefficient bank sv_coef_bank
sv_bank       1                  accumulation bank to read
sv_coef_bank  1                  lane only: coefficient bank to write
sv_addr       9 basis, 7 lane    basis: {group, entry 0..9}; lane read: {group, entry 0..3};
                                 lane write: {0, group, word 0..1}
sv_wdata      64                 lane only: word 0 holds {c0, c1}, word 1 {c2, c3}, each {I, Q}
sv_rdata      64                 {I, Q} of the entry
============  =================  ========================================================

Memories
--------

========  =========  ================  ===========================================================
Level     Instances  Macro             Organisation
========  =========  ================  ===========================================================
Top       3          fakeram7_2048x39  address {history bank, tone}; macro k holds pb_data bits
                                       [32k+31:32k] in bits 31:0; bits 38:32 are written zero
Basis     4          fakeram_256x64    bank A macros 0 and 1, bank B macros 2 and 3; entry e of
                                       group g at macro e / 5 of the bank, word 5g + e mod 5
Lane      4          fakeram7_128x64   cross-correlation A and B (word 4g + i); coefficients A and
                                       B (word 2g + w)
========  =========  ================  ===========================================================

Register map
------------

The register port is a four-phase handshake on ``reg_clk``. ``csr_req`` rises with ``csr_we``,
``csr_addr`` and ``csr_wdata`` stable, ``csr_ack`` rises with ``csr_rdata``, ``csr_req`` falls, and
then ``csr_ack`` falls. Addresses that are not listed read zero and ignore writes, and are
acknowledged. Registers at 0x0100 and above live in the ``reg_clk`` domain. All others live in the
core domain and are reached through a four-phase crossing. An access to a core register while the
core is in reset is acknowledged, reads zero and has no effect.

=======  ============  ======  ===========  ==========================================================
Address  Name          Access  Reset        Fields
=======  ============  ======  ===========  ==========================================================
0x0000   ID            RO      0x5A51C001   block identifier
0x0004   CONTROL       RW      0x00000003   bit 0 CANCEL: estimates are applied; bit 1 SOLVE: open slots are solved
0x0008   DIAG_LOAD     RW      0x00000100   diagonal load lambda, unsigned, covariance units
0x000C   STATUS        mixed   0x00000000   bit 0 ORDER (sticky, write 1 to clear); bit 1 PIVOT (sticky, write 1 to
                                            clear); bit 2 COEF_BANK (RO, active coefficient bank); bit 3 SOLVING (RO);
                                            bit 4 SLOT_OPEN (RO)
0x0010   UNMATCHED     RO/W    0x00000000   bits 15:0 unmatched symbols, saturating; any write clears
0x0014   PIVOT_ERRORS  RO/W    0x00000000   bits 15:0 groups with a pivot that is not positive, saturating; any write clears
0x0018   SLOTS_SOLVED  RO/W    0x00000000   bits 15:0 solves completed, wrapping; any write clears
0x0100   PLL_CTRL      RW      0x00001A01   bit 0 ENABLE; bits 14:8 DIV_INT
0x0104   PLL_FRAC      RW      0x00000AAB   bits 15:0 DIV_FRAC; the output is ref_clk x (DIV_INT + DIV_FRAC / 65536)
0x0108   PLL_STATUS    mixed   0x00000000   bit 0 LOCK (RO, synchronized); bit 1 LOCK_LOST (sticky, write 1 to clear);
                                            bit 2 CORE_RESET (RO, the core domain is in reset)
=======  ============  ======  ===========  ==========================================================

CANCEL is read for each tone as it is admitted. SOLVE and DIAG_LOAD are read once, when a solve
would start. A slot that ends while SOLVE is low is not solved, and its coefficients do not
switch.
