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

The top holds the history of basis vectors, admission, slot control, the broadcast to the
partitions, the solver, the register port, the reset logic and the PLL (``u_pll``). The basis unit
forms the terms and accumulates the covariance. Each lane accumulates its antenna's
cross-correlation and subtracts the estimate.

The sizing parameter is ``CMACS`` in ``zsic_pkg`` (4, with 3 to 5 accepted). The tone interval is
``TONE_CYCLES = ceil(10 / CMACS)``. A value of 3 gives an interval of 4 and misses the throughput
target, so only 4 and 5 are usable. At 5 the interval is 2 cycles, and with both streams at full
rate every second symbol loses one tone interval (a 4-cycle gap before its second tone), which gives
2.001 cycles a tone, inside the 3 required (the testbench workload built with ``CMACS`` = 5: 71,712
cycles over 35,839 tone intervals; its data checks fail there, because its expected words follow the
switch symbol of ``CMACS`` = 4). The basis unit has ``CMACS`` complex multiply-accumulators (12 x 12
bits). Each lane has ``LANE_MULS = ceil(4 / TONE_CYCLES)`` cross-correlation and as many estimate
multipliers (16 x 12 bits).

Derived sizes and margins
-------------------------

Figures are for ``CMACS`` = 4 at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Quantity
     - Derivation
     - Value
   * - Tone interval
     - 10 covariance entries on 4 multipliers
     - 3 cycles
   * - Symbol
     - 1,024 tones x 3 cycles
     - 3,072 cycles
   * - Slot
     - 14 symbols x 3,072 cycles
     - 43,008 cycles
   * - Solve
     - 32 groups x 583 cycles (budget ``SOLVE_GROUP_CYCLES`` = 600)
     - 18,656 cycles, 43% of a slot
   * - ``SWITCH_SYMBOL``
     - ceil((32 x 600 + 64) / 3,072)
     - 7 (10 at ``CMACS`` = 5)
   * - Tones summed per group and slot
     - 32 tones x 14 symbols
     - 448
   * - Largest accumulated part
     - 448 x 2^22
     - 1.88 x 10^9, below 2^31
   * - Flush
     - 11 cycles and one idle in the basis unit, 10 in a lane
     - against 96 cycles per group
   * - Tones in flight at full rate
     - 12 cycles from dispatch to the registered FIFO room flag, over 3 cycles
     - 4
   * - Lane output FIFO
     - 4 tones in flight and 4 of backpressure
     - 8 entries
   * - Latency, ``rx_`` handshake to ``cl_valid``
     - see below
     - 14 cycles, limit 18
   * - Transmit samples
     - 122.88 Msps against one sample per 4 cycles with ``bt_ready`` high
     - 8.1 cycles a sample

The solve of a slot starts after the slot's last flushes, which complete within the allowance of
64 cycles in ``SWITCH_SYMBOL``, and ends at most 19,264 cycles after the slot's last tone. The new
coefficients are applied from the first symbol of the next slot that starts after that time.
At full rate symbol 7 starts 21,504 cycles after the slot's last tone, which leaves 2,240 cycles
against the budget. The next use of the slot's accumulation bank is two slots later, 43,008 cycles
after the solve could start.

A covariance part is at most 2 x 2^11 x 2^11 = 2^23 per tone, halved by ``COV_SHIFT``. A
cross-correlation part is at most 2 x 2^11 x 2^15 = 2^27, divided by 32 by ``XCORR_SHIFT``. Both
are then 2^22, and 448 of them stay inside a signed 32-bit sum. The shifts are chosen for this and
no larger, to keep the low bits.

Admission counts every tone from dispatch until it leaves the lanes' output FIFOs, and never lets
the count exceed the depth of a lane's output FIFO, so a FIFO cannot overflow whatever ``cl_ready``
does. Because the count covers 13 cycles of pipeline at full rate, 4 entries hold the tones in
flight and the other 4 absorb ``cl_ready`` low for 4 tone intervals before ``rx_ready`` falls.

The four lanes pop together into a two-entry output buffer in the top at the south edge, whose
ready to the lanes is a register. ``cl_ready`` from the port then reaches only that buffer. When
it fed the lanes and admission directly, the north lanes' pins lay 130 um from the port, and
placement and the clock tree missed setup from ``cl_ready`` by 69 ps and 98 ps. The buffer holds
two tones, so it passes one tone a cycle and adds one cycle of latency.

Every other stream of the top also passes a register at its pins, so that no port reaches logic far
from its pin. Each input stream enters a pin register (``zsic_input_slice``). The port's valid
drives one register, and its data drive only the data registers, which load the next free entry in
every cycle in which the registered ready is high. The valid register tells one cycle later whether
a word arrived. The ready is registered from the occupancy after the current cycle, counting a word
as arriving whenever the ready is high, so a word never finds the register full.

The admission unit takes a tone only on its phase of the tone interval, and the history takes a
vector only on its own phase. A pin register whose ready said only that an entry was free would let
a source that offers in every cycle queue tones ahead of the admission unit, and they would wait
there for several cycles, which the latency counts. The admission unit and the history therefore
form their ready condition one cycle ahead (``rx_ahead``, ``pb_ahead_paced``), and the pin register
is ready only when that condition holds and the register will be empty. At ``CMACS`` = 4 the
condition is exact or errs on the safe side, so an accepted tone or vector always moves on in the
next cycle, and the ``rx_`` register needs one entry. At ``CMACS`` = 5 the cycle after the
condition is itself an admit cycle, and a waiting tone is counted as leaving unless its bank is
filling. ``pb_`` keeps two entries, because while no bank is filling the history drops vectors one
a cycle, and its ready then follows a free entry (``pb_ahead_free``). A vector taken in that way
behind a first vector waits in the pin register until the first vector is written. ``tx_`` has two
entries and a ready that follows a free entry alone, since the basis unit's own ready is a
register.

``bt_`` leaves from a two-entry register at the west edge (``u_bt_slice``), the same module
(``zsic_output_slice``) as ``u_cleaned``. In both, the ready towards the inside is a register, and
the port's ready drives the load enables and the skid select directly, since a registered port ready
would send a word twice or lose one. A ``bt_`` word leaves 8 cycles after its sample is accepted
when the sample does not wait, counted as the latency is. The ``rx_`` register adds one cycle to the
latency, because the ``rx_`` handshake comes one cycle before the admission unit's phase.
``pb_ready`` comes one cycle before the history's phase in the same way, so the relation between the
handshakes of the two streams is unchanged.

The broadcast takes each vector from the history output register to the partitions through two
registers. The first is shared. The second is held once per partition (``u_basis`` and each lane),
and each copy carries the valid, group, bank, accumulate and slot flags with its vector and drives
only that partition's ``bv_`` pins. The received tone has its own ``y_`` register per lane in the
same way. With one second register for all five partitions, their ``bv_`` inputs missed the
budget in flat timing. The copies add no cycle, because each is loaded from the shared register a
full cycle earlier. The solver link likewise holds the lane-side ``sv_addr`` and ``sv_read``
registers once per lane, while its write, bank and coefficient bank registers still drive all four
lanes. Synthesis merges registers of equal input, so every copy carries a ``keep`` attribute on its
``always_ff`` block, which the slang frontend of Yosys passes on to the flip-flops.

===========================================================================  ======
Latency step                                                                 Cycles
===========================================================================  ======
North-edge pin register to the admission unit's input register               1
Dispatch from the input register to the history address register             1
History read, output register                                                2
Broadcast, shared register and the partition's own copy                      2
Estimate: operands, partial products, product, pass sum, accumulate, scale   6
Saturation into the lane output FIFO register                                1
South-edge output buffer to the port                                         1
Total, ``rx_`` handshake to ``cl_valid``                                     14
===========================================================================  ======

Latency counts the ``core_clk`` edges after the one that completes the ``rx_`` handshake, up to
and including the one that launches ``cl_valid``, without backpressure on ``cl_ready``. The
testbench workload measures 14 by this count as the largest over its steady window. The smoke
test counts one edge further, to the first that samples ``cl_valid`` high, and reports 15. The
coefficient fetch runs during the dispatch, history read and broadcast steps and adds no cycle.
The limit of 18 cycles leaves 4 cycles of margin.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 38

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``core_clk``
     - PLL output through a clock mux
     - 1.0 GHz
     - All core logic in mode ``func``
   * - ``reg_clk``
     - Port, through a second clock mux
     - 100 MHz
     - Register port, reset and lock logic
   * - ``scan_clk``
     - Port
     - 100 MHz
     - Selected by both muxes in test mode (scan shift)
   * - ``ref_clk``
     - Port beside the PLL
     - 38.4 MHz
     - PLL reference only
   * - ``core_clk_out``
     - ``core_clk`` forwarded at the east edge
     - 1.0 GHz
     - Neighbouring DSP blocks, which balance to it

``reg_clk`` is asynchronous to ``core_clk``, and every crossing between them goes through a
``zsic_sync``. The setup uncertainty is 30 ps on ``core_clk`` (PLL jitter included) and 300 ps on
``reg_clk``, and hold uncertainty is 8 ps. In a partition the clock port is ``clk``, which carries
``core_clk`` in mode ``func`` and ``scan_clk`` in mode ``shift``.

The PLL multiplies ``ref_clk`` by DIV_INT + DIV_FRAC / 65536. The defaults (26 and 0x0AAB) give
1.0 GHz from 38.4 MHz. Each clock mux is a kit AO22x2 cell with an INVx2 on its select, because the
kit has no mux cell and the constraints and the clock tree need one fixed output pin. Clock gates
(``zsic_clock_gate``, ICGx1 with its test enable on ``scan_en``) stop the solver, idle memory
logic, pipeline registers and accumulators. Each gate is held open while its reset is asserted,
because the logic behind it resets synchronously.

Insertion is measured from the PLL output pin at every corner.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Clock path
     - Limit
   * - PLL output pin to a partition ``clk`` pin (clock mux and the top's tree)
     - 300 ps
   * - Partition ``clk`` pin to a sink (pin buffer, tree, clock gate)
     - 280 ps
   * - PLL output pin to any sink or to ``core_clk_out``
     - 595 ps
   * - Skew between any two sinks, across all levels
     - 100 ps

In mode ``shift`` the clock enters at the ``scan_clk`` port instead of the PLL output pin, and
insertion is counted from that port. Its limit is 595 ps plus the port's offset, the arrival at
the core clock mux's ``scan_clk`` input at the same corner, so that the path from the mux to every
sink is held to the same figure in both modes. Skew is limited to 100 ps in both modes.

The top's clock distribution is a trunk with taps, branches to the partitions and local trees
below the taps (flow/scripts/clock_top.tcl). Every sink group has a target arrival at SS from the
PLL output pin, and its delay is set at the group's root to meet it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sink group
     - Target at SS
     - Window
   * - Basis unit ``clk`` pin
     - T minus the basis unit's own insertion
     - T plus or minus 40 ps, counted at its registers
   * - Each lane's ``clk`` pin
     - T minus the lane's own insertion
     - T plus or minus 40 ps, counted at its registers
   * - The top's registers, by region
     - T
     - T plus or minus 40 ps
   * - Registers behind each clock gate
     - T
     - T plus or minus 40 ps
   * - History memories' clock pins
     - T
     - T plus or minus 40 ps
   * - ``core_clk_out``
     - T at the tree stage; after routing, as late as the limits at SS allow (below)
     - 5 ps inside 595 ps and inside 100 ps of the earliest sink
   * - Register-clock tree in mode ``shift``
     - the core registers' mean arrival of ``scan_clk``
     - T plus or minus 40 ps

T is the mean arrival of the latest group that needs no added delay, which is the basis unit's
registers: the basis unit's pin lies at the trunk's far end and its own insertion is the deeper
one. T is about 470 ps at SS, so that insertion keeps more than 100 ps of the 595 ps limit, and the
80 ps window keeps 20 ps of the 100 ps skew for the corners and for routing.

* One SLVT BUFx16f beside the core clock mux drives the trunk, which runs west along the lanes'
  row channel at the height of the reserved M6 band (y 138.24 to 141.12 um over the basis unit) to
  the history region. It has a repeater in the middle of the row channel over each lane column,
  where taps lie more than 80 um apart, and a tap buffer at the root and in the middle of each
  column channel west of it. It has none over the basis unit, which it crosses in the band.
* From the tap in each lane column's channel, two equal branches run north and south to the
  lanes' ``clk`` pins, which lie at mid-height on the lanes' west edges, so the north and south
  lanes see the same branch. The basis unit's ``clk`` pin is at mid-height on its west edge, beside
  the tap between it and the history region, and its pin buffer hangs on that tap. A buffer beside
  each pin drives it.
* From every tap a spine runs north and south along its channel, with a buffer every 40 um and a
  last one in the port band. The top's sinks are handed to the nearest tap or spine node and split
  into regions at most 45 um wide. A region far from its node gets a repeater halfway.
* Each region has a buffer for its registers and one for its clock gates, at the centroid of their
  sinks, and the tree builder builds a small tree below each (clusters of at most 12 sinks and
  20 um). A clock gate whose registers lie in several regions is copied into each of them, with the
  same enables, so that every gate sits at the root of a local tree. The history memories have a
  tree of their own from their nearest node.
* Delay is added in two steps, with LVT BUFx2 stages of about 20 ps at SS. First, what every group
  below a node misses goes in once, in front of a buffer that feeds all of that node's regions.
  Then each group gets stages at its own root (a region's register buffer, a clock gate's clock
  input, a lane column's branch root) until its mean lies within half a stage of T, with the
  design legalized before each measurement.
* ``core_clk_out`` leaves on a copy of the leaf buffer nearest to it under a region's registers,
  so that it leaves with them.
* After detailed routing, and before its hold repair, the ECO stage sets the clock once more on the
  extracted parasitics (flow/scripts/eco_top_clock.tcl). A leaf buffer more than 20 um from its
  registers moves to their centre. A group whose mean lies more than half a stage before the mean
  of every sink (the partitions counted at their registers) gets stages at its root; none is taken
  out. The register-clock tree gets stages after its mux until it lies within half a stage of the
  core registers in mode ``shift``. On release 1.1's first routed top, whose groups had been
  levelled on the guides' estimates, the top's registers read 479.2 to 547.2 ps at SS and the
  register-clock registers 45 ps ahead of the core's.
* ``core_clk_out`` then gets LVT BUFx2 stages ahead of its leaf copy, which keeps driving the port,
  as many as keep its arrival at SS 5 ps inside the 595 ps limit and inside 100 ps of the earliest
  sink. In mode ``shift`` the constraints hold ``core_clk_out`` like a data output against the
  sinks' mean arrival, and that hold binds at FF, where the port needs to lie past the mean by the
  8 ps of hold uncertainty. A delay stage takes about 1.8 times as long at SS as at FF (16.6 and
  9.2 ps for an LVT BUFx2), and so do the tree's own delay stages, of which ``core_clk_out``'s path
  has the most, so the port is made as late as SS allows and its FF hold is judged by flat timing.
* In mode ``shift`` the register-clock mux selects ``scan_clk`` as the core clock mux does, and its
  tree gets delay stages after its mux until its registers' mean lies within a stage of the core
  registers'. ``scan_clk`` enters at the foot of its pin region, the nearest point to the mux
  outside the PLL's keep-out.
* The trunk's nets carry a non-default rule of double spacing at the minimum width on M6 and M7,
  and clock nets route on M4 to M7. At global route each group's stages are set again on the
  guides' parasitics, against the basis unit's arrival there. From the tree stage on, every cell
  that drives a clock net stays where it is, so that no legalization moves a clock net's pins and
  no clock net is routed again: on the first build with release 1.1's new partition budgets the
  trunk's segment over the basis unit came out of global route's hold repair routed along the
  die's south edge, 116 ps later at SS (runs/third_build.rst).

Static IR drop of 3% per core rail is shared as 2% for the top and 1% inside a partition. The PLL
supply (``VDDA``, ``VSSA``, 0.7 V) comes from its own bumps, is never joined to the core grid, and
is held to 2%.

The bumps lie on a 25 um array, with columns of ``VDD`` and ``VSS`` bumps alternating, and each
bump has a 12 um pad on the M9 straps below it. M8 and M9 are 0.4 ohm a square in the sign-off
extraction and the rules allow them 2 um at most, so each net has two 2 um M8 straps side by side
every 25 um and three 2 um M9 straps under every bump column. The sign-off sources are points 2 um
apart where each pad meets its straps. The PLL has two bumps of each of its supplies, over its own
M8 and M9 straps.

Floorplan
---------

The outline is about 375 x 250 um (1.5:1, wide side north) and is recomputed from the first
synthesis with both partitions at 53% utilization. Channels between partitions are at most 12 um.
From west to east the regions are:

* The history region (about 85 um), with the three 2048x39 macros side by side, centred north to
  south. The write path from ``pb_`` runs along the west edge, and admission and history
  control sit in the bands above and below the macros.
* The basis unit at full core height (about 47 um wide), with ``tx_``, ``bt_``, ``bv_`` and ``sv_``
  pins on its west edge.
* The four lanes in two rows of two (about 66 x 116 um each), all placed R0 with identical pins.
  ``y_`` is on the north edge, ``cl_`` on the south edge, and ``bv_``, ``sv_``, clock, reset and
  scan on the west edge. The received tones of the south lanes and the cleaned tones of the north
  lanes cross the other row on M7.
* The east region (about 55 um), with the PLL on the east edge at mid height and its pins facing
  west, the clock muxes and tree root, the register block, the reset synchronizers and the
  east-edge ports. ``ref_clk`` and ``core_clk_out`` sit just above the PLL's keep-out, the
  register port below it and the reset, test and scan ports above, so that no port faces the PLL.
  The solver's registers
  are fenced into this region above and below the PLL's keep-out for global placement, with 8 um
  left free on the fence's west side and 12 um on its east side. Left free, global placement put
  the solver in the junction of the lanes' row channel, where its gated clocks overflowed routing.

No standard cell is placed within 10 um of the PLL, and no signal is routed over it through M7.
Partitions route on M1 to M6. A third of the M6 tracks over every partition is reserved for the
top's nets, as one contiguous band in each period of the partition's M6 strap pitch, with band and
period each a whole number of tracks. Partition origins lie on a multiple of that period, so the
bands coincide at both levels, and the partition abstract leaves them open. The broadcast, solver
and clock nets cross the partitions there. The top routes signals up to M7. M8 and M9 carry power,
fed from a bump array of 25 um pitch, and over the PLL they carry only ``VDDA`` and ``VSSA``. The
partition grid has M5 and M6 straps with pins on M6, outside the reserved bands.

The outlines below are recomputed at 53% utilization from the fifth pass's synthesis, in which
the lane lost its pairing FIFO and became 1.728 um narrower. The M6 band
period is the least common multiple of the row height, the M6 pitch and the M4 pitch (8.64 um,
135 tracks), and the reserved band is its lowest 45 tracks (2.88 um). Positions, straps and
orientations are in the run record "Floorplan figures".

==========  ==================  ===================================================================================
Level       Die (um)            Placement in the top
==========  ==================  ===================================================================================
Top         411.264 x 289.440   outline 1.42:1, core inset 1.08 um, port bands 8.640 um south and 12.960 um north
Basis unit  58.752 x 267.840    31 band periods tall, origin 96.768, 8.640
Lane        84.672 x 129.600    15 band periods tall, two rows of two, channels 10.368 and 8.640 um
PLL         40 x 40             origin 369.792, 120.960, keep-out 10 um
==========  ==================  ===================================================================================

Memories
--------

Every macro is single-ported and sits behind a wrapper (``zsic_sram_<depth>x<width>``). Unused
data bits are written as zero and never read. The power figures are those assumed for IR drop.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 52 10

   * - Level
     - Count
     - Macro
     - Organisation
     - Power
   * - Top
     - 3
     - fakeram7_2048x39
     - Address {history bank, tone}. Macro k (``u_hist0`` to ``u_hist2``) holds ``pb_data``
       bits [32k+31:32k] in its bits 31:0, and bits 38:32 are written zero.
     - 4 mW
   * - Basis
     - 4
     - fakeram_256x64
     - Bank A in macros 0 and 1, bank B in macros 2 and 3. Entry e of group g is at macro e / 5 of
       the bank, word 5g + e mod 5, as {I, Q}.
     - 1.5 mW
   * - Lane
     - 4
     - fakeram7_128x64
     - Cross-correlation banks A and B (word 4g + i) and coefficient banks A and B (word 2g + w).
     - 1.0 mW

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
Coefficient c      16-bit I/Q, Q5.11           lane memories, word 0 {c0, c1}, word 1 {c2, c3}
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

Each accepted sample gives one ``bt_`` word, in order, and ``bt_first`` repeats the sample's
``tx_first``.

Accumulation
~~~~~~~~~~~~

Covariance entries are the upper triangle of R in row order, entry e = 0..9 for (i, j) =
(0,0) (0,1) (0,2) (0,3) (1,1) (1,2) (1,3) (2,2) (2,3) (3,3). For one tone the contribution to
entry (i, j) is conj(b_i) b_j, with re = bi_I*bj_I + bi_Q*bj_Q and im = bi_I*bj_Q - bi_Q*bj_I
(exact, 25 bits), each shifted by ``COV_SHIFT`` = 1 (arithmetic, floor) before it is added.

For antenna a the contribution to cross-correlation entry i is conj(b_i) y_a, with
re = bi_I*y_I + bi_Q*y_Q and im = bi_I*y_Q - bi_Q*y_I, each shifted by ``XCORR_SHIFT`` = 5
(arithmetic, floor). All sums are 32 bits and wrap, so the order of accumulation never changes
the result.

Estimate and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~

With the active coefficients c_k of the tone's group and antenna, e = sum_k c_k b_k (no
conjugate) is formed exactly (re = cI*bI - cQ*bQ, im = cI*bQ + cQ*bI, summed over k), then
scaled as (e + 2^10) >>> 11. The cleaned parts are sat16(y_I - e_I) and sat16(y_Q - e_Q). A tone
leaves unchanged when its symbol is unmatched, when ``CANCEL`` is low at its admission, or when
its coefficient bank has not been written by a solve since reset.

Solver result
~~~~~~~~~~~~~

Because R is stored at half scale and p at 1/32 scale, the fixed-point solve returns
c = 2^15 (R + lambda I)^-1 p in the stored units, rounded and saturated to Q5.11. A pivot that is
not positive sets all coefficients of that group, on every antenna, to zero and counts one pivot
error.

Solver arithmetic
-----------------

The solver factors the loaded matrix A = R + lambda I of each group as A = U^H U, with U upper
triangular, and solves U^H y = p and then U c = y for every antenna. The Cholesky form is used
rather than L D L^H because every entry of U is bounded by the square root of a diagonal entry of
A, so after one block scale per group the factor, the intermediate vector and the coefficients all
fit fixed 24-bit words for any positive definite input. Only the reciprocal of each pivot's square
root has a wide range, and it is kept as a mantissa and an exponent. The reference model and the
RTL perform exactly the operations below.

Notation
~~~~~~~~

All values are two's-complement integers and every sum of products is exact (52 bits are enough
for every sum below). ``rnd_k(x)`` is floor((x + 2^(k-1)) / 2^k) for k >= 1 and x for k = 0, so
halves round up. ``sat_n(x)`` clips x to the n-bit signed range. Complex words are handled as
separate real and imaginary parts. For the stored upper triangle, A_ij with i < j is the stored
entry and A_ji is its conjugate.

Block scale
~~~~~~~~~~~

The loaded diagonal is D_i = re(R_ii) + lambda, formed in 34 bits from the signed 32-bit stored
part and the unsigned 32-bit load. The imaginary parts of the diagonal entries are ignored. With
P = max(D_0, ..., D_3), a group with P <= 0 is a pivot error. Otherwise m = floor(log2 P) and the
block exponent is s = 21 - m, between -11 and 21. A value x is normalized as::

    norm(x, t) = sat_24(floor((x * 2^(t + 13) + 2^12) / 2^13))

This is x * 2^t rounded half up. The solver uses

* A'_ii = norm(D_i, s) and A'_ij = norm(R_ij, s) per part, so the largest diagonal lies in
  [2^21, 2^22],
* p'_i = norm(p_i, s - 2) per part and antenna.

The same scale on both sides cancels, so c = 2^15 A'^-1 p' in these units.

=================  =====  ========  ======================================
Word               Bits   Fraction  Range (real value)
=================  =====  ========  ======================================
A', diagonal load  24     22        largest diagonal in [0.5, 1]
p'                 24     20        [-8, 8)
U (i < j)          24     23        [-1, 1)
y                  24     20        [-8, 8)
c'                 24     22        [-2, 2), coefficients are c' * 2^15
mu                 23     22        [1, 2), unsigned
e                  5      --        0 to 22
Pivot d            47     46        (0, 1]
=================  =====  ========  ======================================

Pivot reciprocal
~~~~~~~~~~~~~~~~

For a pivot 0 < d <= 2^46 the exponent is e = max(0, floor((45 - msb(d)) / 2)), where msb is
the position of the leading one, and u = d * 4^e lies in [2^44, 2^46]. The root
r = floor(sqrt(u)) is found one bit per cycle (restoring, 24 bits) and the mantissa is::

    mu = floor((2^45 - 1) / r)

The quotient is found one bit per cycle (23 bits). Then 1 / sqrt(d / 2^46) is mu * 2^(e - 22) to within one
part in 2^22.

Scaled result
~~~~~~~~~~~~~

A sum x is turned into a word with the reciprocal of pivot j as::

    S(x, j) = sat_24(rnd_22(mu_j * sat_24(rnd_(23 - e_j)(x))))

The exponent is applied in the first rounding, before the product, so that a large reciprocal
does not multiply a word that has already lost its low bits.

Sequence
~~~~~~~~

Columns j = 0 to 3, with the forward solve of each antenna a interleaved:

1. d_j = A'_jj * 2^24 - sum over k < j of (re(U_kj)^2 + im(U_kj)^2). If d_j <= 0 the group is a
   pivot error. Otherwise mu_j and e_j are formed from d_j.
2. For i > j, U_ji = S(A'_ji * 2^24 - sum over k < j of conj(U_kj) U_ki, j).
3. For every antenna, y_ja = S(p'_ja * 2^23 - sum over k < j of conj(U_kj) y_ka, j).

Back substitution, i = 3 down to 0, for every antenna:

4. c'_ia = S(y_ia * 2^25 - sum over k > i of U_ik c'_ka, i).
5. The coefficient is sat_16(rnd_7(c'_ia)) in Q5.11.

A pivot error sets all 16 coefficients of the group to zero. Note that a diagonal entry below
about 2^-22 of the largest one normalizes to zero and is reported as a pivot error, since the
diagonal load is meant to keep the matrix far from that.

Error bound
~~~~~~~~~~~

Each rounding above is at most half a unit of its word. To first order these errors act as a
perturbation E of A' and f of p' of a few units of 2^-23 per entry, and the computed coefficients
solve (A' + E) c = p' + f. With ||A'^-1|| = kappa / ||A'|| and ||A'|| at least the largest
normalized diagonal (at least 1/2), the coefficient error is at most about
2^15 * 2 kappa (||f|| + ||E|| ||c'||), which gives the first-order estimate::

    |c - 2^15 A^-1 p| <= 0.5 + kappa / 16 LSB

in each part of each coefficient, where kappa is the 2-norm condition number of A = R + lambda I.
It is an estimate, not a bound: the second-order terms are left out, and with a large diagonal
load and kappa near 1 the error can exceed it. The estimate applies while no coefficient of the
antenna saturates. A coefficient out of range voids it for the rest of that antenna, because the
saturated value enters every later back substitution. The model's probe (``python3
model/solver_error_probe.py``: 5,000 random groups of 448 tones, seed 20261228, a quarter of the
loads at 2^32 - 1 and a quarter from 2^24 up) found no saturated coefficient and no pivot error.
The largest error was 0.6934 LSB, at kappa 13.72 with a load of 99,500. (error - 0.5) / kappa
reached 0.0672, in the only group over the estimate: 0.5679 LSB against 0.5631 at kappa 1.0099,
with a load of 2^32 - 1. The model's own test (``model/test_solver.py``) still holds its 40 random
groups, with loads up to 2^22, to the estimate as a bar; they pass, and that group would not.

Against a floating-point fit of y = c^T b over the group's tones (with the load as ridge rows of
sqrt(2 lambda)) the accumulation adds its own error, because every tone's products are floored
before they are added. Each stored sum moves by less than one unit per tone and part, which bounds
the extra error by 2^15 N sqrt(2) (2 + 4 ||c'||) / lambda_min(A) LSB for N tones. It is the larger
term for groups of small basis terms, and it comes mostly from the floor of ``XCORR_SHIFT``. The
model test checks both bounds on every group. The largest error against the floating-point fit on
its test groups is 3.63 LSB of Q5.11.

The testbench checks the solver through the cleaned tones, which must match the reference model
bit for bit. Its solver run (``+test=solver``) includes four groups in which the two delayed terms
are equal and appear on a single tone, whose received value is zero. The last pivot of these groups
is then only the residue of the factorization's rounding, below 2^8, so e_3 is at least 19 and the
forward solve of the delayed terms rounds at 2^4. Their coefficients must still be zero. An error of
a few units in any product of that forward solve gives them values near full scale, and the applied
symbols show this because their delayed terms are independent there.

The pivot run (``+test=pivot``) solves with no diagonal load and has three failing groups. Group
5 has every term zero, so its block exponent finds no peak and its reads stop there. Group 12 has
term 0 zero and fails at the first pivot, while its lane reads are still arriving. Group 20 has
term 3 zero and fails at the last pivot. Each must leave zero coefficients and count one pivot
error, and every later group must be solved as before.

Schedule
~~~~~~~~

One start solves the 32 groups in order. For each group the four diagonal entries are read first
and the block exponent is formed. The ten entries are then read (each off-diagonal entry twice,
once per part) and normalized one part per cycle, followed by 32 lane reads (each entry four
times per part, one lane and part per read). The factorization starts once the covariance entries
are in place, and the lane reads complete during the first reciprocal. Coefficient word 1
({c2, c3}) is written once c2 is known for every antenna, and word 0 at the end of the group. A
failing group waits until all of its reads have been issued and returned, then writes both words
as zero and pulses ``pivot_error`` once, after the second write. A group whose first pivot fails
is still receiving its lane reads at that point. The multiply pipeline issues one real product
per cycle. A group takes at most 583 cycles, against the budget of ``SOLVE_GROUP_CYCLES`` = 600.

Sequencing
----------

Symbols
~~~~~~~

Both tone streams mark the first tone of a symbol (``pb_first``, ``rx_first``) and carry the
symbol's number in its slot (``pb_symbol``, ``rx_symbol``, 0 to 13). ``pb_`` delivers the 1,024
basis vectors of a symbol in tone order. A received symbol carries every tone index exactly once.
The full-rate contract is group-contiguous order: the 32 tones of each group (tone index / 32)
arrive together, in any order of groups and of tones inside a group. A tone whose group differs
from the previous tone's and was already seen in the same symbol sets the sticky ``ORDER`` flag.
This is checked on every symbol, matched or not. Such a symbol is processed to the same result at
a lower rate and without the latency bound.

Tones received after a core reset and before the first ``rx_first`` count as one unmatched symbol,
if there are any. They pass unchanged, are never accumulated, and are checked for ``ORDER``
from their second tone on. The rule of History banks that drops ``pb_`` symbols numbered outside one
to seven after an unmatched symbol applies only to a symbol that begins with ``rx_first``, so a
``pb_`` symbol of any number sent during these tones is kept and matched.

Symbol numbers 14 and 15 are outside the contract. The RTL matches them to history banks by tag
like any other number, treats them as out of sequence in a slot, and lets them trigger a pending
coefficient switch, since they exceed ``SWITCH_SYMBOL``.

History banks
~~~~~~~~~~~~~

The history holds two banks of 1,024 vectors. Each bank is free, filling with symbol n, or full
with symbol n. A ``pb_first`` vector starts filling a free bank (bank 0 if both are free), tagged
with ``pb_symbol``. The bank becomes full after its 1,024th vector, or when the next ``pb_first``
vector arrives while it is still filling. A ``pb_first`` vector that finds no free bank waits in
the input register. Vectors after a reset and before the first ``pb_first``, and vectors beyond
the 1,024th of a symbol, are accepted and dropped.

A received symbol is matched once, at its first tone, to a bank that is filling or full with its
number (bank 0 if both are). A ``pb_first`` vector still waiting for a free bank does not count.
The tones of a matched symbol wait while their bank is filling. A symbol with no such bank is
unmatched: its tones pass with a zero estimate, are left out of the accumulation, and the symbol
adds one to ``UNMATCHED``.

A bank is freed after the 1,024th read of its symbol. At the first tone of received symbol m, a
full bank tagged neither m nor m+1 (13 wraps to 0) is stale and is freed. This keeps a lagging
``pb_`` from deadlocking the history and frees a symbol that was cut short.

An unmatched symbol means that the received stream has overtaken ``pb_``, as when both streams
resume at the same symbol after a core reset and ``rx_first`` arrives a few cycles before
``pb_first``. While an unmatched symbol m that began with ``rx_first`` is in progress, until the
first tone of the next received symbol is admitted, a ``pb_first`` vector whose number is not one
to seven symbols after m (modulo 14) is dropped with the rest of its symbol, and at the first tone
of m a bank still filling with such a number stops filling and is freed. Dropped vectors are
accepted in every cycle, not once a tone interval, so ``pb_`` catches up within the symbol and
symbol m+1 is matched, its first tones waiting while its bank fills. Without this rule the vectors
of m would fill a bank that no tone reads, and ``pb_`` would stay a few cycles behind for good, so
that every later symbol passed unmatched. A matched symbol drops nothing, because after a slip
the same number can legitimately arrive on ``pb_`` again.

Slots and accumulation banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot opens at the first tone of a received symbol 0 and runs while the received symbol numbers
follow 0, 1, ..., 13. A symbol out of that sequence abandons the slot, which is not solved. A
symbol 0 that breaks the sequence abandons the open slot and opens a new one at once. Unmatched
symbols still advance the sequence. Matched tones of an open slot are accumulated.

The covariance and cross-correlation memories hold two banks, and every slot that opens takes the
next bank, abandoned slots included (bank A for the first after reset). The slot's last tone is
the 1,024th admitted tone of its symbol 13, counted and not taken from the tone index. A slot is
solvable when that tone has been admitted and at least one of its symbols was matched.

Flushes
~~~~~~~

Each partition sums a tone's contributions into one accumulator. The accumulator is live while it
holds sums not yet flushed. A flush is made before a tone if the accumulator is live and the tone
is the first of a slot (``bv_slot_first``) or accumulates into another group or bank. A flush is
made after a tone if the tone is the last of a slot (``bv_slot_last``) and the accumulator is then
live. A flush copies the sums to one of two holding registers and adds them into the group's words
in the bank by read-modify-write.

The first flush of a group in a slot writes instead of adding. This is tracked by one bit per
group and bank, and a slot's first tone clears its bank's bits. A flush captured in a
``bv_slot_first`` cycle belongs to the previous slot and uses that slot's bit before the clear. The
basis unit, the lanes and the top's count of holding registers all follow this rule.

Solve and coefficient switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A solvable slot is pending until every flush owed up to its last tone has completed in all five
partitions and the solver is idle. At that point ``SOLVE`` and ``DIAG_LOAD`` are sampled. With
``SOLVE`` high the solve starts, reads R from the basis unit and p from each lane over their
``sv_`` ports, and writes every lane's shadow coefficient bank. With ``SOLVE`` low the slot is not
solved.

The coefficient switch is armed when a solvable slot ends, and cancelled if ``SOLVE`` is low at
the start. An armed switch takes effect at the first tone of the next received symbol numbered
``SWITCH_SYMBOL`` or higher, matched or not. Admission holds that tone until the solve has
completed, which at full rate never happens. The solver writes only the shadow bank, and the switch
never occurs while a solve is pending or running. Until the first solve after reset a bank has
never been written and its tones leave unchanged.

The accumulation bank of a solvable slot stays locked until its solve completes (or until the start
is skipped because ``SOLVE`` is low). The first tone of the next slot that takes that bank waits
for it.

Admission
~~~~~~~~~

``rx_ready`` is a register output and depends only on state. It is high in one cycle of each tone
interval, on a free-running phase, when the pin register and the admission unit's input register
will be empty and the output FIFOs have room. The tone moves from the north-edge pin register into
the input register in the next cycle and waits there until the admit phase, and longer
if its history bank is still filling, if it opens a slot whose bank is locked, if it would switch
coefficients before the solve completes, or if a partition lacks a free holding register for the
flushes the tone causes.

Register map
------------

Registers are 32 bits at byte addresses. Addresses below 0x0100 are in the core domain and the
others in the ``reg_clk`` domain. Addresses that are not listed read zero and ignore writes. Bits
that are not listed read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 14 9 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5A51C001
     - Block identifier.
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000003
     - Bit 0 CANCEL, estimates are applied. Bit 1 SOLVE, solvable slots are solved. Other bits
       read zero.
   * - 0x0008
     - DIAG_LOAD
     - RW
     - 0x00000100
     - Diagonal load lambda, unsigned, in covariance units.
   * - 0x000C
     - STATUS
     - mixed
     - 0x00000000
     - Bit 0 ORDER and bit 1 PIVOT, sticky, write 1 to clear. Bit 2 COEF_BANK, the active
       coefficient bank. Bit 3 SOLVING, a solve is pending or running. Bit 4 SLOT_OPEN.
   * - 0x0010
     - UNMATCHED
     - RO, write clears
     - 0x00000000
     - Bits 15:0, unmatched symbols, saturating.
   * - 0x0014
     - PIVOT_ERRORS
     - RO, write clears
     - 0x00000000
     - Bits 15:0, groups with a pivot that is not positive, saturating.
   * - 0x0018
     - SLOTS_SOLVED
     - RO, write clears
     - 0x00000000
     - Bits 15:0, solves completed, wrapping.
   * - 0x0100
     - PLL_CTRL
     - RW
     - 0x00001A01
     - Bit 0 ENABLE. Bits 14:8 DIV_INT. A change resets the core and reaches the PLL 3 ``reg_clk``
       cycles later (see Resets).
   * - 0x0104
     - PLL_FRAC
     - RW
     - 0x00000AAB
     - Bits 15:0 DIV_FRAC. The output is ``ref_clk`` x (DIV_INT + DIV_FRAC / 65536).
   * - 0x0108
     - PLL_STATUS
     - mixed
     - 0x00000004
     - Bit 0 LOCK, synchronized, read only (it is also set at reset if the PLL is locked). Bit 1
       LOCK_LOST, sticky, write 1 to clear, set by every fall of the synchronized lock, the
       relock after a change of DIV_INT or DIV_FRAC and ENABLE low included, so software clears
       it after each such write. Bit 2 CORE_RESET, the core domain is in reset, read
       only.

CANCEL is read for each tone as it is admitted. The reference model takes it once per symbol, so
software changes it only between symbols. SOLVE and DIAG_LOAD are read when a solve would start.

Resets
------

Every reset enters through a two-stage ``zsic_sync`` on the clock that it resets, and all logic
behind it resets synchronously. ``rst_n`` and the PLL lock are synchronized on ``reg_clk`` and
merged there into one signal, ``core_run``, which feeds both the core reset synchronizer and
``PLL_STATUS.CORE_RESET``. On ``core_clk`` one register follows the core reset synchronizer and
gives the core reset; the synchronizer's output, one cycle ahead of it, goes to the stream ports'
pin registers, which close at the edge where the core enters reset with no gate between the reset
and a pin (release 1.1, below). Any ``reg_clk`` cycle in which ``rst_n`` or lock (outside test mode) is
seen low reloads a counter of 12 cycles. ``core_run`` rises 9 cycles after the last such cycle,
and ``CORE_RESET`` clears 4 cycles after that, so the core has left reset before the register side
sends it a request. The core therefore stays in reset for as long as lock is low, whether the PLL
is relocking, stopped by ``PLL_CTRL.ENABLE`` or not yet locked after power-up, and leaves it only
9 ``reg_clk`` cycles after lock returns. ``CORE_RESET`` reads 1 throughout, so an access to a core
address is acknowledged and reads zero, and software can always reach ``PLL_CTRL``.

A write that changes ``ENABLE``, ``DIV_INT`` or ``DIV_FRAC`` holds the core in reset at once, and
the new setting reaches the PLL 3 ``reg_clk`` cycles later. The core's reset synchronizer runs on
``core_clk``, so it must see the reset before the PLL stops or changes its clock. With the PLL
stopped the core therefore sits in reset with its stream ports closed, and it leaves reset 9
``reg_clk`` cycles after lock returns. Lock falls at such a change too, so ``LOCK_LOST`` is set. A
write of the value already held changes nothing. In test mode the settings are applied in the same
way, but the PLL is bypassed and the core reset does not follow them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 50 ns
     - The core domain resets. Core registers return to their reset values, tones in flight are
       dropped, history and accumulation state is cleared, both coefficient banks count as
       unwritten, and the stream ports close. The ``reg_clk`` registers keep their values.
   * - Loss of lock
     - One ``reg_clk`` period
     - As ``rst_n``, held for as long as lock is low, and ``LOCK_LOST`` is set.
   * - ``reg_rst_n``
     - 50 ns
     - The ``reg_clk`` logic resets. ``PLL_CTRL`` and ``PLL_FRAC`` return to their defaults,
       ``LOCK_LOST`` clears and the register port goes idle. The core is held in reset as by
       ``rst_n``.

Whatever its source, the core reset lasts at least 9 ``reg_clk`` cycles (90 ns, 90 ``core_clk``
cycles) and ``CORE_RESET`` stays high for at least 13. This clears the two-stage synchronizers on
both sides (2 cycles each) and the register after the core's (1 ``core_clk`` cycle), opens every clock gate held open by reset (2 ``core_clk`` cycles),
clears the crossing acknowledge and lets it reach the register side (1 ``core_clk`` and 2
``reg_clk`` cycles), and leaves more than 80 cycles for the pipelined copies of the reset in the
partitions. The minimum length of ``rst_n`` and ``reg_rst_n`` is 5 ``reg_clk`` cycles, so that the
register-clock logic has entered reset (at most 3 cycles after the fall) before the pin rises again.
A request raised after the rise is then served only once that logic has left reset. An access in
flight at the fall may still be acknowledged within those 3 cycles. A pulse shorter than its minimum
length may be missed. A loss of lock shorter than one
``reg_clk`` period may go unseen, and it is then missed by both domains alike, because the core
reset comes only from the synchronized lock.

At power-up ``reg_clk`` must run for three cycles before the PLL output starts, so that
``core_run`` is low before the first ``core_clk`` edge.

``reg_rst_n`` holds the core in reset because it returns the PLL settings to their defaults, which
changes the clock if they had been reprogrammed, and because the lock monitor is itself reset.

After a core reset each tone stream realigns at its next ``*_first``, accumulation restarts at
the next received symbol 0, and tones leave unchanged until the first solve completes. The tones
and samples in flight at the reset are lost, and the rest of an interrupted symbol is passed:
received tones leave unchanged, each with its ``cl_tone``, ``cl_first`` and ``cl_symbol``, and
``bt_`` words carry ``bt_first`` low until the next ``tx_first``. The demodulator places every
cleaned tone by ``cl_tone``, and the transform engine realigns its windows at ``bt_first``.

RTL freeze
----------

The RTL is frozen at commit d7c98ea, the last change that the first routed runs called for (the
south-edge output buffer, for the ``cl_ready`` path). Coverage at that point was measured over all
testbench runs with ``signoff run --only coverage`` at every level and is above 90% of lines and
branches at each. A later RTL change needs a reason from a report, a review or a failing test,
and is listed below with it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Commit
     - Change and reason
   * - 9f94855
     - History: ``pb_`` symbols that an unmatched received symbol has reached or passed are dropped,
       one vector a cycle (second review, case of ``rx_first`` ahead of ``pb_first`` after a core
       reset, which left every later symbol unmatched). New ports ``tx_first``, ``bt_first``,
       ``cl_tone``, ``cl_first`` and ``cl_symbol`` and the top's mark FIFO (second review, a
       core-only reset misaligned the demodulator and the transform engine). Assertions on the
       flush holding registers (second review, interleaved groups). Packed pipelines in the
       covariance unit (sign-off's ``rtl`` check of the basis unit, whose synthesis renamed the
       unpacked ones).
   * - b109e03
     - The admission unit's input register loads by enable instead of a clock gate (flat timing of
       the third pass: ``rx_valid`` missed the gate's earlier clock by 195.8 ps). PLL settings
       reach the PLL only after the core reset has been asserted (second review, PLL stopped by
       software: the directed test found the stream ports left open with the clock stopped).
   * - bfd0630
     - Broadcast: the second ``bv_`` register is held once per partition, each copy with its vector
       and flags (flat timing of the fourth pass: one register drove the ``bv_`` pins of all five
       partitions across about 250 um, and they missed their budgets at SS by 326.6 ps in
       ``u_lane1``, 234.1 ps in ``u_lane0``, 200.1 ps in ``u_lane3`` and 102.1 ps in ``u_basis``).
       No cycle is added, and the latency stays 13 cycles.
   * - bfd0630
     - The lanes' ``y_`` registers carry ``keep``, and the solver link holds the lane-side
       ``sv_addr`` and ``sv_read`` registers once per lane, also with ``keep`` (global-route
       congestion map of the routed top: synthesis had merged the equal registers, so one net ran
       from ``u_lane0/y_valid`` to ``u_lane1/y_valid`` and one address and read net to all four
       lanes).
   * - b0b6998
     - Lane: the 4-entry pairing FIFO (``u_pair``) is replaced by one holding register with a valid
       bit, and an assertion fires if a tone arrives while another is held (lane synthesis of this
       pass: 102 of the FIFO's 143 flip-flops were its three store entries, which the top-level
       bench never filled at four or five multipliers). A tone's vector reaches the lane's pins exactly 3
       cycles after the tone and frees the register in the cycle that the next tone can arrive
       at the shortest interval of 2 cycles (``CMACS`` = 5), so one entry is enough at every
       allowed size. The lane goes from 33,936 to 33,174 cells and from 3,232 to 3,122
       flip-flops. No cycle is added.
   * - b0b6998
     - The solver link also holds the lane-side ``sv_write``, ``sv_bank`` and ``sv_coef_bank``
       registers once per lane with ``keep`` (global-route congestion map of the routed top: each
       was one register net fanned out to all four lanes across the die). No cycle is added.
   * - b9b0181
     - Pin registers on every stream of the top. ``u_tx_slice``, ``u_pb_slice`` and ``u_rx_slice``
       (``zsic_input_slice``) take the input streams, and ``bt_`` leaves from ``u_bt_slice``. The
       south-edge buffer is renamed ``zsic_output_slice`` and serves ``cl_`` (``u_cleaned``) and
       ``bt_``. The admission unit and the history give the ``rx_`` and ``pb_`` pin registers their
       ready conditions one cycle ahead, so the full rate holds. The reasons are in the sign-off and
       flat timing reports of release 1.0. Func setup missed by 133.1 ps at SS at ``rx_valid`` into
       ``u_admission``, whose registers lay at the end of one 150 um wire stage of 188 ps. Flat
       timing put the basis unit's ``tx_`` pins 186.5 ps short of their budget after about 97 um of
       top wiring from the west edge. Func hold missed by 8.4 ps at FF at ``cl_ready`` into
       ``u_cleaned``, whose setup left no room for a delay cell, so that bank must sit at its pins.
       The latency goes from 13 to 14 cycles, and a ``bt_`` word comes 2 cycles later, 8 cycles
       after its sample on the latency's count.
   * - b9bad6f
     - The stream ports' ready and valid are pin registers with no gate after them. In release 1.1's
       first global route the worst setup path of the top ran from the core reset synchronizer in
       the east region, through the AND that gated ``pb_ready`` with ``core_rst_n``, to the pin
       (-75.6 ps at SS), and in the run before it the same AND on ``cl_valid`` missed by 86.5 ps.
       One register now follows the core reset synchronizer and gives the core reset, and the pin
       registers take the synchronizer's output, a cycle ahead of the core reset, into their next
       state, so they close at the edge where the core enters reset. The ports close one
       ``core_clk`` cycle later after a reset source falls (33 ns in place of 32 ns) and reopen one
       cycle later after it rises; Interface, Reset timing at the ports gives the new figures.
       The latency and the rate are unchanged. The bench's release window, set from that table,
       showed that its release row had been one ``reg_clk`` cycle long since release 1.0 (the
       ports reopen 10 to 11 cycles after the release, not 11 to 12; the bench had allowed 100 ns
       and so never saw it), and the row is corrected with the core cycles added.
