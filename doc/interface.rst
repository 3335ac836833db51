Zealandia-SIC interface
=======================

Every stream is valid/ready. A word moves in each cycle in which both are high, and a sender
holds its word and valid until it moves. Every port of the top level is sampled or launched on
the rising edge of its clock. ``core_clk`` is the PLL output (1.0 GHz) and ``reg_clk`` the
register clock (100 MHz). In test mode ``scan_clk`` replaces both. Formats, the register map and
reset lengths are given in the Zealandia-SIC specification.

Top-level ports
---------------

==================  =====  ====  ==========  ==================================================
Port                Dir    Bits  Clock       Meaning
==================  =====  ====  ==========  ==================================================
tx_valid            in     1     core_clk    transmit sample valid
tx_ready            out    1     core_clk    transmit sample accepted (a register output)
tx_data             in     32    core_clk    sample, I in [31:16], Q in [15:0], Q1.15
tx_first            in     1     core_clk    sample that starts a symbol's transform window
bt_valid            out    1     core_clk    basis terms valid
bt_ready            in     1     core_clk    transform engine takes the terms
bt_data             out    128   core_clk    term k in [32k+31:32k], I upper, Q lower
bt_first            out    1     core_clk    ``tx_first`` of the sample that the word was formed from
pb_valid            in     1     core_clk    per-tone basis vector valid
pb_ready            out    1     core_clk    vector accepted (a register output)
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
cl_tone             out    10    core_clk    ``rx_tone`` of the same tone
cl_first            out    1     core_clk    ``rx_first`` of the same tone
cl_symbol           out    4     core_clk    ``rx_symbol`` of the same tone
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
scan_out            out    12    scan_clk    scan chain outputs, bits 11:10 for the top's chains
test_mode           in     1     static      selects scan_clk for every clock and bypasses the PLL
==================  =====  ====  ==========  ==================================================

In the RTL ``scan_out[11:10]`` is tied low, and the top's own chains are connected to it at scan
insertion.

Stream behaviour
----------------

Cleaned tones leave in the order in which received tones were accepted, one for each. The
estimate of a tone uses the coefficient bank that was active when the tone was admitted.

Every stream passes a register at its pins. On an input stream the port's valid drives one
register and its data drive only the data registers, and the ready is a register output that
counts a word as arriving in every cycle in which it is high, so an accepted word always has an
entry. On an output stream the incoming ready drives only the two-entry register at the pins, and
``*_valid`` and the data are driven from it, so a word is sent once for each handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Interface
     - Behaviour
   * - ``tx_``, ``bt_``
     - Each accepted sample gives one ``bt_`` word, in order, and ``bt_first`` repeats the
       sample's ``tx_first``. A sample that does not wait gives its word 8 cycles after
       acceptance while ``bt_ready`` is high (counted as the latency in the specification, Derived
       sizes and margins). ``tx_ready`` is high when the two-entry pin register
       has an entry free, counting a sample as taken in the cycle before whenever ``tx_ready`` was
       high then. The basis unit behind it holds at most 2 samples, so with ``bt_ready`` high a
       sample is taken about every 4 cycles, and at most 6 samples are outstanding at the ports.
   * - ``pb_``
     - ``pb_ready`` is high in one cycle of each tone interval, the cycle before the history takes
       a vector, when the pin register will be empty, no ``pb_first`` vector waits in the
       history's input register and a history bank is free or filling. A ``pb_first`` vector
       that finds no free bank waits in that register, which holds ``pb_ready`` low. While no
       bank is filling and one is free, ``pb_ready`` is also high in every cycle in which the
       two-entry pin register has an entry free and no ``pb_first`` vector is in the history's
       input register, because such vectors are dropped (see History banks in the
       specification). A vector taken then behind a ``pb_first`` vector waits in the pin register
       for the next tone interval.
   * - ``rx_``
     - ``rx_ready`` is high in one cycle of each tone interval, one cycle before the cycle in which
       ``pb_ready`` can be high, when the pin register and the admission unit's input register
       will be empty and the output FIFOs have room. It never depends on the waiting tone. An
       accepted tone moves from the pin register into the input register in the next cycle, and
       can leave the input register one cycle later.
   * - ``cl_``
     - The four lanes pop together into a two-entry output buffer at the south edge when all four
       hold a cleaned tone and the buffer's registered ready is high. ``cl_valid`` is high while
       the buffer holds a tone, and ``cl_valid``, ``cl_data`` and the buffer's ready to the lanes
       are driven from registers, so ``cl_ready`` reaches only the buffer. ``cl_tone``,
       ``cl_first`` and ``cl_symbol`` repeat ``rx_tone``, ``rx_first`` and ``rx_symbol`` of the
       tone, matched or not, so the demodulator places every cleaned tone by its index.

A received symbol n is matched if, in the cycle before its first tone leaves the input register,
a history bank is filling or full with n. A bank shows as filling from the third cycle after the
handshake of its ``pb_first`` vector when ``pb_ready`` is on its phase, and a first tone that
does not wait leaves the input register two cycles after its handshake. With both ready signals on
their phases this means that the ``pb_first`` handshake of symbol n must come at least two cycles
before the ``rx_first`` handshake of symbol n. A ``pb_first`` vector that is waiting for a free
bank does not count.
When the ``pb_first`` handshake of symbol n comes later, symbol n passes unmatched and its
vectors are dropped as they arrive, one a cycle, so ``pb_`` catches up and symbol n+1 is matched.
Otherwise the order of traffic on ``tx_``, ``pb_`` and ``rx_`` is free.

``tx_ready``, ``pb_ready``, ``rx_ready``, ``bt_valid`` and ``cl_valid`` are registers at the pins
that take the core reset one cycle ahead (the output of the core reset synchronizer, which a
register follows to give the core reset), so no stream port accepts or offers a transfer while the
core is in reset, from the first cycle of the reset, and no gate lies between the reset and a pin.

A core reset drops the tones and samples in flight. After it the rest of an interrupted symbol is
passed, not dropped: received tones leave unchanged with their own ``cl_tone``, ``cl_first`` and
``cl_symbol``, and samples keep flowing with ``bt_first`` low until the next ``tx_first``. The
demodulator finds the lost tones from ``cl_tone``, and the transform engine realigns at the next
``bt_first``.

Partition ports
---------------

Both partitions take ``clk`` (``core_clk`` in mode ``func``, ``scan_clk`` in mode ``shift``), a
synchronous active-low ``rst_n`` from the top's reset synchronizer, ``scan_en``,
``scan_in[1:0]`` and ``scan_out[1:0]``. The basis unit also has ``tx_`` and ``bt_`` ports
(``tx_first`` and ``bt_first`` included), which the top connects to its pin registers at the west
edge, and each lane its 32-bit slice of ``cl_data``. The top keeps the cleaned tones' marks in an
8-entry FIFO beside the south-edge buffer, written when a tone is admitted and read when the lanes
pop, since a lane holds at most 8 tones in flight.

Broadcast vector (``bv_``, top to every partition, one word per admitted tone, in order):

=============  ====  ==================================================================
Signal         Bits  Meaning
=============  ====  ==================================================================
bv_valid       1     a tone's vector, with no ready, since partitions never stall
bv_data        96    basis vector, as ``pb_data``, and zero for an unmatched tone
bv_group       5     tone index / 32
bv_bank        1     accumulation bank of the tone's slot
bv_accumulate  1     the tone is matched and its slot is open
bv_slot_first  1     first tone of symbol 0 of an open slot
bv_slot_last   1     last tone of symbol 13 of an open slot
bv_credit      1     partition to top, one flush holding register has been released
=============  ====  ==================================================================

Lane tone (``y_``, top to each lane, one word per admitted tone, in order, exactly 3 cycles ahead
of the same tone's ``bv_`` word):

=============  ====  ==================================================================
Signal         Bits  Meaning
=============  ====  ==================================================================
y_valid        1     a received tone for this lane's antenna
y_data         32    received tone, I upper, Q lower
y_group        5     tone index / 32, used to prefetch coefficients
y_coef_bank    1     coefficient bank for this tone
y_apply        1     the estimate is applied, and when low the tone leaves unchanged
=============  ====  ==================================================================

Solver port (``sv_``, top to partition). A read returns ``sv_rdata`` exactly ``SV_LATENCY`` = 3
cycles after ``sv_read`` is high at the partition's pin. The top registers the port once in each
direction, so the solver sees 5 cycles.

============  =================  ========================================================
Signal        Bits               Meaning
============  =================  ========================================================
sv_read       1                  read the word at sv_addr in accumulation bank sv_bank
sv_write      1                  lane only, write sv_wdata into coefficient bank sv_coef_bank
sv_bank       1                  accumulation bank to read
sv_coef_bank  1                  lane only, coefficient bank to write
sv_addr       9 basis, 7 lane    basis {group, entry 0..9}, lane read {group, entry 0..3},
                                 lane write {0, group, word 0..1}
sv_wdata      64                 lane only, word 0 holds {c0, c1} and word 1 {c2, c3}, each {I, Q}
sv_rdata      64                 {I, Q} of the entry
============  =================  ========================================================

Partition timing:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Timing
   * - Basis unit flush
     - 11 cycles, with reads at steps 0 to 2 and 6 to 7 and each write three cycles after its
       read, then one idle cycle. ``bv_credit`` is high for the cycle after the last write.
   * - Basis holding register
     - Copied 4 cycles after its tone's ``bv_`` word for a flush before the tone, or
       ``TONE_CYCLES`` + 3 cycles after it for a flush after the tone.
   * - Lane flush
     - 10 cycles, with word i read at step 2i and written at step 2i + 3. ``bv_credit`` pulses
       once per flush.
   * - Lane cleaned tone
     - ``cl_valid`` exactly 7 cycles after the tone's ``bv_`` word at the lane's pin. Every lane
       input is registered at the pin, the samples wait for their vector in one holding register, and
       the output FIFO holds 8 tones.
   * - Lane coefficients
     - Two register sets, each tagged by group and bank from ``y_``. A bank that has not been
       written since reset passes the tone unchanged.
   * - Partition reset
     - Drops every tone in flight and clears both banks' written bits. A lane's ``cl_valid`` is
       low from the cycle after.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. ``csr_req`` rises with ``csr_we``,
``csr_addr`` and ``csr_wdata`` stable, ``csr_ack`` rises with ``csr_rdata``, ``csr_req`` falls, and
then ``csr_ack`` falls. Every access is acknowledged, including one to an address that is not
listed. ``csr_rdata`` is valid while ``csr_ack`` is high and is zero for a write. Addresses below
0x0100 are core registers, reached through a four-phase crossing. All others are served in the
``reg_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - ``reg_clk`` cycles from the first cycle with the input changed to the first with the
       output changed
   * - ``csr_req`` high to ``csr_ack`` high, ``reg_clk`` register
     - 1
   * - ``csr_req`` high to ``csr_ack`` high, core register
     - 4, or 5 for a request that waits (last row)
   * - ``csr_req`` high to ``csr_ack`` high, core in reset
     - 1
   * - ``csr_req`` low to ``csr_ack`` low
     - 1
   * - ``csr_req`` high to ``cross_req`` high, the start of a core access
     - 1, or 2 when ``csr_req`` rises in the first cycle that shows the previous core access's
       ``csr_ack`` low, since its synchronized acknowledge is still high then

Crossing to the core registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core access is a four-phase level handshake between ``cross_req`` on the register side and
``cross_ack`` on the core side, each synchronized by a ``zsic_sync``. The address, direction and
write data are held on the register side and taken by the core only after it sees the request.
Read data is held on the core side and taken only after the register side sees the acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 5 12 83

   * - Step
     - Side
     - Event
   * - 1
     - register
     - ``csr_req`` at a core address, with ``CORE_RESET`` low and the synchronized acknowledge low.
       The words are loaded and ``cross_req`` rises.
   * - 2
     - core
     - The synchronized request is seen in the idle state and the words are captured.
   * - 3
     - core
     - The register is read or written, the read data is loaded and ``cross_ack`` rises.
   * - 4
     - register
     - The synchronized acknowledge is seen. ``csr_rdata`` is loaded, ``csr_ack`` rises and
       ``cross_req`` falls.
   * - 5
     - core
     - The synchronized request is seen low, ``cross_ack`` falls and the core side is idle.
   * - 6
     - register
     - ``csr_req`` falls and ``csr_ack`` falls. The next core access waits for the synchronized
       acknowledge to be low.

After its own reset the core side waits to see the request low before it goes idle, so a request
left high by an access that the reset cut short is not taken again.

Accesses at a reset
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Case
     - ``reg_clk`` register
     - Core register
   * - Access starts while ``CORE_RESET`` is 1
     - Normal
     - Acknowledged in 1 cycle (counted as in the first table of Register port), reads zero, no
       effect.
   * - Core reset starts during a core access (steps 1 to 4)
     - Not affected
     - Acknowledged in the next cycle and reads zero. The core may have performed it just before
       its reset, which removes the effect.
   * - First access after ``CORE_RESET`` falls
     - Normal
     - Normal, performed once.
   * - ``reg_rst_n`` falls during an access
     - Abandoned with no acknowledge. ``csr_ack`` may still change in the first 2 cycles.
     - Abandoned. The core may perform it in the 2 cycles before the reset takes hold, and the
       core reset that follows removes the effect.
   * - First access after ``reg_rst_n`` rises
     - Taken in the first cycle after the register logic leaves reset, and acknowledged once.
     - Reads zero and has no effect until ``CORE_RESET`` falls.

An access to a core register takes effect when its ``csr_req`` is first sampled high in a cycle in
which ``PLL_STATUS.CORE_RESET`` reads 0. The requester belongs to the ``reg_rst_n`` domain, so
``csr_req`` must be low while ``reg_rst_n`` is asserted. A request held high through the reset is
taken as a new access.

A write to ``PLL_CTRL`` or ``PLL_FRAC`` that changes a setting holds the core in reset from the
next cycle, and the setting reaches the PLL 3 cycles later, so the core's reset synchronizer has
taken the reset before the clock stops or changes. The PLL then relocks, and the core stays in
reset until 10 to 11 cycles after lock returns. Writing ``ENABLE`` low stops ``core_clk`` with the
core in reset and every stream port closed, until the PLL is enabled and locked again. Rewriting
the current values has no effect.

Reset timing at the ports
-------------------------

Cycles are of ``reg_clk`` (10 ns) unless marked, with ``core_clk`` at 1.0 GHz. The ranges cover the
phase of the asynchronous edge against ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Timing
   * - ``rst_n`` or ``reg_rst_n`` falls, until no stream port accepts a transfer
     - At most 3 cycles and 3 ``core_clk`` cycles (33 ns)
   * - ``rst_n`` or ``reg_rst_n`` rises, until stream transfers can resume
     - 10 to 11 cycles and 3 to 4 ``core_clk`` cycles (103 to 114 ns): ``core_run`` rises at the
       eleventh ``reg_clk`` edge after the release, and the core reset synchronizer, the register
       after it and the pin registers take one ``core_clk`` edge each
   * - ``CORE_RESET`` reads 1
     - From at most 3 cycles after the fall until 14 to 16 cycles after the rise
   * - ``reg_rst_n``, register logic in reset
     - From at most 3 cycles after the fall until 2 to 3 cycles after the rise
   * - Loss of lock, until ``LOCK_LOST`` reads 1
     - At most 3 cycles
   * - Loss of lock, until the core is in reset
     - At most 3 cycles and 3 ``core_clk`` cycles, and lasting until 10 to 11 cycles after lock
       returns
   * - A setting change in ``PLL_CTRL`` or ``PLL_FRAC``, until no stream port accepts a transfer
     - At most 1 cycle and 3 ``core_clk`` cycles, before the PLL sees the change
   * - Power-up, until no stream port accepts or offers a transfer
     - From the fourth ``core_clk`` rising edge after the PLL starts (the seventh ``scan_clk`` edge
       in test mode)

At power-up every core register, the core reset synchronizer and the register after it included,
starts in an arbitrary state. ``core_run`` is low from the third ``reg_clk`` edge, because the PLL
has not locked, and the PLL output must start after that edge. The core reset synchronizer shows
its power-up state at the first three rising edges of ``core_clk``, so at those edges the stream
ports may show the power-up state of their registers, and a handshake there transfers nothing.
From the fourth rising edge of ``core_clk`` until the release, no stream port accepts or offers a
transfer. In test mode the register logic and the core both run on ``scan_clk``, and the same
holds from the seventh rising edge of ``scan_clk``, with ``rst_n`` or ``reg_rst_n`` low from
power-up.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Write to ``CONTROL.SOLVE`` or ``DIAG_LOAD`` against a solve
     - Both are sampled when the solve would start, once the slot's flushes are complete. A write
       during a solve takes effect at the next solve. A write between a slot's last tone and its
       start applies to that slot.
   * - Write to ``CONTROL.CANCEL`` against tones
     - Takes effect from the next tone admitted. It must change only between symbols for the
       reference model to predict the output.
   * - Slot end against its flushes
     - The solve starts only when the last flush owed up to the slot's last tone has completed in
       every partition.
   * - Next slot against a locked accumulation bank
     - The first tone of a slot whose bank is still read by a solve waits in the input register
       until the solve completes.
   * - Accumulation banks, flushes against solver reads
     - Flushes write the open slot's bank and the solver reads the other, which lies in other
       macros, so they never meet.
   * - History banks, ``pb_`` writes against tone reads
     - Each macro gets one write and one read per tone interval, in different cycles. A symbol is
       matched at its first tone, and a matched tone reads only a full bank.
   * - ``pb_first`` against a bank still filling
     - The filling bank is closed as full, and the new first vector waits for a free bank.
   * - Coefficient banks, solver writes against lane fetches
     - The solver writes only the shadow bank. The switch happens at the first tone of a symbol and
       never while a solve is pending or running, so a fetch never reads a bank being written.
   * - Coefficient switch against an unfinished solve
     - The switching tone waits in the input register until the solve completes.
   * - A tone that owes two flushes
     - It waits until every partition has two free holding registers.
   * - Write to a sticky bit or counter against its event in the same cycle
     - The event wins. The flag stays set, or the count becomes one. The same holds for
       ``LOCK_LOST`` against a loss of lock.
   * - Core register access against a core reset
     - As in Accesses at a reset.

Test mode
---------

``test_mode`` is static. When it is high, both clock muxes select ``scan_clk``, and PLL lock no
longer holds the core in reset. The resets still pass through their synchronizers. In shift, the
second synchronizer stages are on the scan chains and the first stages (``sync_first``) are not, so
the reset nets carry shift data. This has no effect because ``scan_en`` selects the scan input of
every flip-flop and opens every clock gate.

PLL views and model
-------------------

The abstract, timing views and simulation model of ``zsic_pll`` are written by the project.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - ``zsic_pll.lef``
     - 40 x 40 um block. Signal pins on M4 at the west edge, on every tenth M4 track from
       ``ref_clk`` (north) through ``clk_out``, ``lock``, ``enable``, ``div_int[6:0]`` to
       ``div_frac[0]`` (south), between y = 14.2 um and 26.7 um. ``VDDA`` and ``VSSA`` as four
       0.544 um M7 stripes each, alternating at 4.992 um, for vias from the M8 grid above. M1 to
       M7 obstructed over the whole outline.
   * - ``zsic_pll_ss.lib``, TT and FF
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), in ns and pF. 6 mW of leakage
       from ``VDDA`` at every corner. Input pins of 1 fF (``ref_clk`` 2 fF). One timing arc, from the
       rising edge of ``ref_clk`` to ``lock`` (0.16 to 0.29 ns at SS, 0.08 to 0.19 ns at FF, an
       estimate), because the lock detector runs on the reference. ``clk_out`` has no arc, since
       ``core_clk`` is created on it, and the settings are static.
   * - ``zsic_pll.sv`` (simulation model)
     - ``clk_out`` with period ``ref_clk`` period / (DIV_INT + DIV_FRAC / 65536) while ``enable``
       is high. ``lock`` rises once the settings have been stable for 32 reference cycles and is
       low while ``zsic_tb_pkg::pll_force_unlock`` is high.

The pins lie on the M4 tracks when the PLL origin is placed on a multiple of 0.048 um in y, and the
stripes lie on the M7 tracks when it is placed on a multiple of 0.064 um in x. The views are
generated by ``macros/zsic_pll/make_views.py`` and checked by
``openroad -no_splash -exit macros/zsic_pll/check_views.tcl``, which reads them with the ASAP7
technology LEF, places the PLL, checks the outline, pin sides, tracks and obstructions, and reads
each Liberty file in OpenSTA and reports its power. It also runs ``macros/zsic_pll/compare_views.py``,
which compares the pin names, directions and bus widths of the abstract, the three Liberty files,
the simulation model and the RTL black box, and checks the Liberty area against the abstract's
outline, the supplies in both views and the lock arc.

The views contain no layout, so the PLL's place in the GDS holds only its abstract, and DRC and LVS
see no PLL devices. No analog behaviour is modelled: the loop's bandwidth, phase noise and supply
sensitivity are absent, jitter enters timing only through the 30 ps setup uncertainty on
``core_clk``, and insertion starts at the ``clk_out`` pin. The time to lock and the loss of lock
appear only in the simulation model, and ``lock`` must be synchronized wherever it is used.
``enable``, ``div_int`` and ``div_frac`` have no timing checks, because they change only while the
core is held in reset. The 6 mW is a constant figure with no switching power or corner dependence.
