Zealandia-SIC integration notes
===============================

Zealandia-SIC is the transmit-leakage canceller of the 5G handset modem, delivered as the hard
block ``zsic`` in ASAP7 at 1.0 GHz. It forms basis terms from the transmit samples, fits them to
the leakage on the 1,024 guard-adjacent tones of each symbol by block least squares per 32-tone
group and 14-symbol slot, and subtracts the estimate from the received tones of four antennas.

The block contains two hardened partitions, the basis unit (``zsic_basis``, placed once as
``u_basis``) and the antenna lane (``zsic_lane``, placed four times as ``u_lane0`` to
``u_lane3``), three history SRAMs (fakeram7_2048x39) and the PLL hard macro (``zsic_pll``). The
function, formats and register map are given in the Zealandia-SIC specification, and the port
behaviour in the Zealandia-SIC interface.

The block
---------

Outline
~~~~~~~

The block is a rectangle with its wide side north and is placed R0. The transmit side (``tx_``,
``bt_``, ``pb_``) faces west, the received tones enter from the north, the cleaned tones leave to
the south, and the PLL, clocks, register port and test ports are on the east edge. The figures in
this section come from the floorplan stage of the seventh pass (flow of commit a8c9b5c) and were
read back from that pass's routed DEF.

==================  ==================================================================
Quantity            Value
==================  ==================================================================
Die                 411.264 x 289.440 um (119,036 um2), 1.421:1
Core                409.104 x 287.280 um, inset 1.08 um on every side
Orientation         R0, wide side north
Standard-cell rows  asap7sc7p5t, 0.270 um, 1,064 rows from y = 1.080 um, cut at every
                    macro and at the PLL's keep-out into 5,958 row segments
==================  ==================================================================

The width is the history region (86.4 um), the basis unit (58.752 um), two lane columns (84.672
um each), four channels of 10.368 um and the east strip (55.296 um). The height is that of the
basis unit (267.84 um, two lane rows of 129.6 um and an 8.64 um row channel between them), with
one 8.64 um band period of port registers below it and one and a half (12.96 um) above.

The hard instances lie as follows, from west to east.

===================================  ================  ============================  ===========
Instance                             Master            Lower-left corner (um)        Orientation
===================================  ================  ============================  ===========
``u_hist0.u_macro``                  fakeram7_2048x39  4.320, 60.480                 MY
``u_hist1.u_macro``                  fakeram7_2048x39  31.536, 60.480                MY
``u_hist2.u_macro``                  fakeram7_2048x39  58.752, 60.480                MY
``u_basis``                          zsic_basis        96.768, 8.640                 R0
``u_lane2``, ``u_lane3`` (south)     zsic_lane         165.888 and 260.928, 8.640    R0
``u_lane0``, ``u_lane1`` (north)     zsic_lane         165.888 and 260.928, 146.880  R0
``u_control.u_pll``                  zsic_pll          369.792, 120.960              R0
===================================  ================  ============================  ===========

No standard cell may be placed within 10 um of the PLL. Inside the block the keep-out is a placement
blockage from x = 359.792 um to the east edge and from y = 110.960 um to 170.960 um, and the rows
end at its west side. The PLL's east side lies 1.472 um inside the east edge, so 8.528 um of the
keep-out falls outside the block. The chip floorplan must keep the standard cells of the
neighbouring block out of that strip beside the east edge, between y = 110.960 um and 170.960 um.

Layers
~~~~~~

=============================  ================  ==========================================  ==========================================
Level                          Signal routing    Power                                       Pins
=============================  ================  ==========================================  ==========================================
``zsic``                       M1 to M7          M1 and M2 rails, M5 and M6 straps in the    Signals on M4 (east and west edges) and
                                                 top's own area, M7 across the block, M8     M5 (north and south edges). ``VDD`` and
                                                 and M9 mesh under the bumps                 ``VSS`` on M9, ``VDDA`` and ``VSSA`` on
                                                                                             M8 and M9 over the PLL
``zsic_basis``, ``zsic_lane``  M1 to M6          M5 and M6 straps                            Signals on M4 (west edge), and in the
                                                                                             lane also on M5 (north and south edges).
                                                                                             ``VDD`` and ``VSS`` on M6, reached from
                                                                                             the top's M7
``zsic_pll``                   none over it      ``VDDA`` and ``VSSA`` on M7 stripes         Signals on M4 on its west side
=============================  ================  ==========================================  ==========================================

A third of the M6 tracks over every partition is left to the top. The partitions' M6 is divided
into periods of 8.64 um (135 tracks of 0.064 um, the least common multiple of the row height and
the M4 and M6 pitches), and the lowest 45 tracks (2.88 um) of each period are left open in the
partition abstract. The top routes its broadcast, solver and clock nets across the partitions in
these bands. Every partition origin lies on a multiple of the period, so the bands line up at both
levels.

Over the PLL, M5 and M6 are blocked, M7 is blocked except over the PLL's own supply stripes, and
M8 and M9 carry only ``VDDA`` and ``VSSA``. No signal may be routed over the PLL.

Obstructions
~~~~~~~~~~~~

The block's abstract (``zsic.lef``) is written from the routed block with every layer that the
block uses covered over the whole outline, apart from the pin shapes. A neighbour therefore sees
M1 to M9 obstructed across the entire block, and no chip net may be routed over it. Chip power
reaches the block only through its bumps (see Supplies).

Pins
----

The block has 674 signal pins (269 west, 145 north, 145 south and 115 east) and the supply pins
given under Supplies. The bit counts are those of the Zealandia-SIC interface (Top-level ports).
A stream's handshake signal that runs against the stream's direction takes the stream's budget.
Budgets are for mode ``func``, and those of mode ``shift`` are given under Port budgets and timing
views.

.. list-table::
   :header-rows: 1
   :widths: 8 40 6 8 14 24

   * - Edge
     - Port group
     - Bits
     - Dir
     - Clock
     - Budget
   * - West
     - ``tx_valid``, ``tx_data[31:0]``, ``tx_first``
     - 34
     - in
     - ``core_clk``
     - input 450 ps
   * - West
     - ``tx_ready``
     - 1
     - out
     - ``core_clk``
     - output 450 ps
   * - West
     - ``bt_valid``, ``bt_data[127:0]``, ``bt_first``
     - 130
     - out
     - ``core_clk``
     - output 400 ps
   * - West
     - ``bt_ready``
     - 1
     - in
     - ``core_clk``
     - input 400 ps
   * - West
     - ``pb_valid``, ``pb_data[95:0]``, ``pb_first``, ``pb_symbol[3:0]``
     - 102
     - in
     - ``core_clk``
     - input 500 ps
   * - West
     - ``pb_ready``
     - 1
     - out
     - ``core_clk``
     - output 500 ps
   * - North
     - ``rx_valid``, ``rx_data[127:0]``, ``rx_tone[9:0]``, ``rx_first``, ``rx_symbol[3:0]``
     - 144
     - in
     - ``core_clk``
     - input 450 ps
   * - North
     - ``rx_ready``
     - 1
     - out
     - ``core_clk``
     - output 450 ps
   * - South
     - ``cl_valid``, ``cl_data[127:0]``, ``cl_tone[9:0]``, ``cl_first``, ``cl_symbol[3:0]``
     - 144
     - out
     - ``core_clk``
     - output 550 ps
   * - South
     - ``cl_ready``
     - 1
     - in
     - ``core_clk``
     - input 550 ps
   * - East
     - ``csr_req``, ``csr_we``, ``csr_addr[15:0]``, ``csr_wdata[31:0]``
     - 50
     - in
     - ``reg_clk``
     - input 4 ns
   * - East
     - ``csr_ack``, ``csr_rdata[31:0]``
     - 33
     - out
     - ``reg_clk``
     - output 4 ns
   * - East
     - ``ref_clk``
     - 1
     - in
     - clock
     - 38.4 MHz
   * - East
     - ``core_clk_out``
     - 1
     - out
     - forwarded ``core_clk``
     - see Clocking
   * - East
     - ``rst_n``, ``reg_rst_n``
     - 2
     - in
     - asynchronous
     - see Resets
   * - East
     - ``reg_clk``
     - 1
     - in
     - clock
     - 100 MHz
   * - East
     - ``scan_clk``
     - 1
     - in
     - clock
     - 100 MHz
   * - East
     - ``scan_en``, ``test_mode``
     - 2
     - in
     - static in each mode
     - --
   * - East
     - ``scan_in[11:0]``
     - 12
     - in
     - ``scan_clk``
     - input 4 ns in ``shift``
   * - East
     - ``scan_out[11:0]``
     - 12
     - out
     - ``scan_clk``
     - output 4 ns in ``shift``

The floorplan gives each group a region of its edge. The transmit side may use the whole west
edge. Each antenna's received and cleaned tones stay over its lane column, 2 um in from either
side of it, and the other north and south pins may use the whole edge. On the east edge the
register port lies below the PLL's keep-out, ``ref_clk`` and ``core_clk_out`` in the 10 um just
above it, and the resets, test and scan ports from 12 um above it to 2.16 um from the north-east
corner. The pin placer packs each group inside its region, so the spans below can move within these
regions from one pass to the next. Every pin is a 0.024 um wide shape on the die edge, reaching
0.084 um into the block. The spans below are those of the same floorplan stage of the seventh pass.

.. list-table::
   :header-rows: 1
   :widths: 8 50 6 24 12

   * - Edge
     - Ports
     - Bits
     - Span along the edge (um)
     - Layer
   * - West
     - ``tx_data``, bit 0 at the north end
     - 32
     - y 133.932 to 136.908
     - M4
   * - West
     - ``pb_data``, bit 0 at the north end
     - 96
     - y 137.196 to 146.316
     - M4
   * - West
     - ``bt_data``, bit 0 at the north end
     - 128
     - y 150.444 to 162.636
     - M4
   * - West
     - ``tx_valid``, ``tx_first``, ``tx_ready``, ``bt_valid``, ``bt_first``, ``bt_ready``,
       ``pb_valid``, ``pb_first``, ``pb_symbol``, ``pb_ready``
     - 13
     - y 132.780 to 147.852
     - M4
   * - North
     - ``rx_data`` of antennas 0 and 2 (over the west lane column)
     - 64
     - x 201.900 to 209.100
     - M5
   * - North
     - ``rx_data`` of antennas 1 and 3 (over the east lane column)
     - 64
     - x 262.956 to 269.292
     - M5
   * - North
     - ``rx_valid``, ``rx_ready``, ``rx_tone``, ``rx_first``, ``rx_symbol``
     - 17
     - x 200.076 to 210.348
     - M5
   * - South
     - ``cl_data`` of antennas 0 and 2 (under the west lane column)
     - 64
     - x 202.092 to 208.812
     - M5
   * - South
     - ``cl_data`` of antennas 1 and 3 (under the east lane column)
     - 64
     - x 262.956 to 269.004
     - M5
   * - South
     - ``cl_valid``, ``cl_ready``, ``cl_tone``, ``cl_first``, ``cl_symbol``
     - 17
     - x 201.036 to 209.964
     - M5
   * - East
     - ``csr_`` (below the PLL's keep-out)
     - 83
     - y 100.908 to 108.876
     - M4
   * - East
     - ``ref_clk`` (just above the keep-out)
     - 1
     - y 170.988
     - M4
   * - East
     - ``core_clk_out``
     - 1
     - y 173.676
     - M4
   * - East
     - ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``
     - 30
     - y 182.988 to 244.620
     - M4

No port faces the PLL. The antenna k tones belong to ``u_lane<k>``, with ``u_lane0`` and
``u_lane1`` in the north row and ``u_lane2`` and ``u_lane3`` in the south row.

Supplies
--------

========  =======  ============================================  ==================================
Net       Voltage  Serves                                        Pins in the abstract
========  =======  ============================================  ==================================
``VDD``   0.7 V    every standard cell, SRAM and partition       30 M9 straps, 2 um wide
``VSS``   0 V      as ``VDD``                                    27 M9 straps, 2 um wide
``VDDA``  0.7 V    the PLL only                                  4 M9 and 6 M8 straps over the PLL
``VSSA``  0 V      the PLL only                                  as ``VDDA``
========  =======  ============================================  ==================================

The block is fed from bumps on its own M9. The core bumps lie on an array of 25 um pitch whose
columns alternate between ``VDD`` and ``VSS``, starting with a ``VDD`` column at the west edge,
and whose rows start half a pitch (12.5 um) in from the south edge. Each bump has a 12 um pad on
the M9 straps below it. M8 and M9 are 0.4 ohm a square in the sign-off extraction and the rules
allow them 2 um at most, so each net has two 2 um M8 straps side by side every 25 um and three 2 um
M9 straps under every bump column (Zealandia-SIC specification, Clocking). The PLL has two bumps
of ``VDDA`` and two of ``VSSA`` over its own M8 and M9 straps, off the core array.

The bumps of the seventh pass's power grid (flow of commit a8c9b5c) are these. A column is given
by the x of its middle strap, or for the PLL by the middle of its four straps.

.. list-table::
   :header-rows: 1
   :widths: 10 36 44 10

   * - Net
     - Columns, x (um)
     - Rows, y (um)
     - Bumps
   * - ``VDD``
     - 8.18 + 50k for k = 0 to 8
     - 12.5 + 25j for j = 0 to 10, except y = 112.5, 137.5 and 162.5 at x = 408.18
     - 96
   * - ``VSS``
     - 33.18 + 50k for k = 0 to 7
     - 12.5 + 25j for j = 0 to 10, except y = 112.5, 137.5 and 162.5 at x = 383.18
     - 85
   * - ``VDDA``
     - 377.29 (straps from x = 371.49 to 383.09)
     - 128.46 and 153.46
     - 2
   * - ``VSSA``
     - 402.29 (straps from x = 396.49 to 408.09)
     - 128.46 and 153.46
     - 2

The core M9 straps east of x = 357 um are cut between y = 109.960 and 171.960 um to leave room for
the PLL's grid. The core bumps that would land there are left out (the exceptions in the table), and
the ``VDD`` bumps at x = 358.18 in those three rows reach only the west strap of their column
(x = 354.08). The easternmost ``VDD`` column has two straps (x = 404.08 and 408.18), because its
third would lie outside the die. Sign-off takes the IR drop with these bumps as its sources, given
as points 2 um apart where each pad meets its straps, so the chip's bump plan must place a bump of
the same net at each of them.

``VDDA`` and ``VSSA`` are never joined to the core grid, inside the block or outside it. They
need bumps and package routing of their own, and the chip must not connect them to ``VDD`` or
``VSS`` anywhere. The block's DEF gives them no port, but its abstract carries each as a pin on
the PLL's M8 and M9 straps, with the vias between them, and the chip's bump plan lands them on
those M9 straps. Inside the block each extracts as one net that touches no other supply
(``scripts/check_floorplan.py --routed zsic``, eighth pass).

Static IR drop of 3% per core rail is shared as 2% for the top and 1% inside a partition, and the
PLL supply is held to 2% from its own bumps. The analysis assumes 4 mW for each 2048x39, 1.5 mW for
each 256x64 and 1.0 mW for each 128x64, added at every level to what the memories' Liberty states,
and takes the PLL's 6 mW from its Liberty views, so the power and drop figures below are estimates.
They come from the sign-off runs of main's levels built again at 9d89b82, not from release 1.0's
build.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Quantity
     - Limit
     - Measured
     - Run
   * - Static IR drop, ``VDD``
     - 2% in the top (3% with the partitions)
     - 1.16%
     - ``signoff run signoff/zsic.toml --record`` at 9d89b82
   * - Static IR drop, ``VSS``
     - 2% in the top (3% with the partitions)
     - 1.74%
     - as above
   * - Static IR drop, ``VDDA``
     - 2%
     - 0.38%
     - as above
   * - Static IR drop, ``VSSA``
     - 2%
     - 0.44%
     - as above
   * - Static IR drop inside a partition
     - 1%
     - basis unit 0.267%, lane 0.387%
     - ``signoff run --record`` of each partition at 9d89b82
   * - Power, whole block, workload at TT
     - none
     - 200.8 mW
     - ``signoff run signoff/zsic.toml --record`` at 9d89b82
   * - Power of the partitions, counted in the whole block's figure
     - none
     - basis unit 34.68 mW, each lane 31.02 mW
     - ``signoff run --record`` of each partition at 9d89b82
   * - Power of the PLL from ``VDDA``, counted in the whole block's figure
     - none
     - 6 mW, the constant figure of the PLL views
     - --

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 14 34

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``core_clk``
     - PLL output pin ``u_control.u_pll/clk_out``, through the core clock mux
     - 1.0 GHz
     - All core logic and the partitions in mode ``func``
   * - ``core_clk_out``
     - ``core_clk`` forwarded to the east edge
     - 1.0 GHz
     - Neighbouring DSP blocks, which balance to it
   * - ``reg_clk``
     - Port, through the register clock mux
     - 100 MHz
     - Register port, reset and lock logic
   * - ``ref_clk``
     - Port beside the PLL
     - 38.4 MHz
     - PLL reference only
   * - ``scan_clk``
     - Port
     - 100 MHz
     - Replaces ``core_clk`` and ``reg_clk`` in test mode

The PLL multiplies ``ref_clk`` by DIV_INT + DIV_FRAC / 65536. After ``reg_rst_n`` the settings
are ENABLE = 1, DIV_INT = 26 and DIV_FRAC = 0x0AAB, which give 1.0 GHz from 38.4 MHz. They live
in ``PLL_CTRL`` and ``PLL_FRAC`` in the ``reg_clk`` domain, and a change holds the core in reset
until the PLL has locked again (Zealandia-SIC specification, Resets). The lock output is
asynchronous and is read as ``PLL_STATUS.LOCK``. PLL jitter is covered by the 30 ps of setup
uncertainty on ``core_clk``. The setup uncertainty on ``reg_clk`` is 300 ps, and the hold
uncertainty is 8 ps on every clock.

Two clock muxes, each a kit AO22x2 (its SLVT variant in the layout) with an INVx2 on its select,
choose the clocks. The core clock mux sits just outside the PLL's keep-out, level with ``clk_out``,
and passes either the PLL output or ``scan_clk``. The register clock mux passes either ``reg_clk``
or ``scan_clk``. When ``test_mode`` is high both select ``scan_clk``, the PLL is bypassed and its
lock no longer holds the core in reset. ``test_mode`` is static and must be held low in functional
operation, with ``scan_en`` low.

``reg_clk`` is asynchronous to ``core_clk``. Inside the block every crossing between them goes
through a ``zsic_sync`` synchronizer or carries data that the register port's handshake holds
stable. The chip must treat ``reg_clk`` and ``core_clk_out`` as asynchronous.

``core_clk_out`` leaves on the east edge just above the PLL's keep-out. In mode ``func`` it is
constrained as a generated clock of the PLL output pin, divided by 1. It is fed from a copy of the
nearest leaf buffer of the top's tree, so it arrives with the top's registers, and the top's
registers and the partitions' registers are balanced to the same mean arrival at SS. The port
budgets below are written against that mean arrival, so a neighbouring block that balances its
tree to ``core_clk_out`` sees the budgets as written. Insertion from the PLL pin to every sink and
to ``core_clk_out`` is limited to 595 ps at every corner, and skew across all levels to 100 ps
(Zealandia-SIC specification, Clocking). In test mode ``core_clk_out`` carries ``scan_clk`` and
is timed as a data output.

The arrivals below are from ``make clock-insertion`` (``scripts/flat_timing.py --insertion``) on
the eighth pass's sign-off netlists and SPEF. The mean is taken over
every register of the top and the partitions.

=======  ===============================================  =====================================
Corner   Insertion, PLL output pin to ``core_clk_out``    Mean insertion at the registers
=======  ===============================================  =====================================
SS       517.0 ps                                         520.4 ps
TT       412.7 ps                                         404.7 ps
FF       357.7 ps                                         341.7 ps
=======  ===============================================  =====================================

Resets
------

Both reset pins are asynchronous and active low. Each enters through a two-stage synchronizer on
the clock that it resets, and all logic behind it resets synchronously. The core reset reaches
the partitions as a synchronous ``rst_n`` from the top's reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 50 ns (5 ``reg_clk`` cycles)
     - The core domain resets. Tones in flight are dropped, history and accumulation state is
       cleared, both coefficient banks count as unwritten, and the stream ports close. The
       ``reg_clk`` registers keep their values.
   * - ``reg_rst_n``
     - 50 ns (5 ``reg_clk`` cycles)
     - The ``reg_clk`` logic resets. ``PLL_CTRL`` and ``PLL_FRAC`` return to their defaults,
       ``LOCK_LOST`` clears and the register port goes idle. The core is held in reset as by
       ``rst_n``.
   * - Loss of PLL lock
     - One ``reg_clk`` period
     - As ``rst_n``, held for as long as lock is low, and ``LOCK_LOST`` is set. Lock also falls
       at the relock that a change of ``DIV_INT`` or ``DIV_FRAC`` or ``ENABLE`` low commands, so
       ``LOCK_LOST`` is set then too, and software clears it after each such write.

Whatever its source, the core reset lasts at least 9 ``reg_clk`` cycles (90 ns), and
``PLL_STATUS.CORE_RESET`` stays high for at least 13. A pulse shorter than its minimum length may
be missed. The timing at the ports is as follows, in ``reg_clk`` cycles unless marked
(Zealandia-SIC interface, Reset timing at the ports).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Timing
   * - ``rst_n`` or ``reg_rst_n`` falls, until no stream port accepts a transfer
     - At most 3 cycles and 3 ``core_clk`` cycles (33 ns)
   * - ``rst_n`` or ``reg_rst_n`` rises, until stream transfers can resume
     - 10 to 11 cycles and 3 to 4 ``core_clk`` cycles (103 to 114 ns)
   * - ``CORE_RESET`` reads 1
     - From at most 3 cycles after the fall until 14 to 16 cycles after the rise
   * - ``reg_rst_n``, register logic in reset
     - From at most 3 cycles after the fall until 2 to 3 cycles after the rise

The resets are applied in this order:

1. At power-up, ``rst_n`` and ``reg_rst_n`` are held low and ``reg_clk`` is started. ``reg_clk``
   must run for three cycles before the PLL output starts, so that the core is held in reset at
   its first clock edge. In the PLL's model the output starts with ``ref_clk`` while ENABLE is
   high, and ENABLE has no defined value before ``reg_rst_n`` has acted, so ``reg_clk`` is started
   at least three cycles ahead of ``ref_clk``.
2. Both resets are held for at least 50 ns with ``reg_clk`` running. ``csr_req`` must be low
   while ``reg_rst_n`` is asserted, because the requester belongs to the ``reg_rst_n`` domain.
3. The resets may be released in either order. Stream transfers can resume 10 to 11 ``reg_clk``
   cycles and 3 to 4 ``core_clk`` cycles after the later release, once the PLL has locked. While
   lock is low the core stays in reset, until 10 to 11 ``reg_clk`` cycles after lock returns.
   Software can read ``PLL_STATUS.CORE_RESET`` before it accesses a core register.

In test mode ``rst_n`` or ``reg_rst_n`` is held low from power-up, and PLL lock no longer holds the
core in reset.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. ``csr_req`` rises with ``csr_we``,
``csr_addr`` and ``csr_wdata`` stable, ``csr_ack`` rises with ``csr_rdata``, ``csr_req`` falls,
and then ``csr_ack`` falls. Every access is acknowledged, including one to an unlisted address,
and ``csr_rdata`` is valid while ``csr_ack`` is high and zero for a write. Counted from the
first ``reg_clk`` cycle with ``csr_req`` high to the first with ``csr_ack`` high, addresses from
0x0100 up are served in the ``reg_clk`` domain in 1 cycle, and addresses below 0x0100 are core
registers reached through a crossing in 4 cycles (5 when ``csr_req`` rises in the first cycle that
shows the previous core access's ``csr_ack`` low). A core access while the core is in reset is
acknowledged in 1 cycle, reads zero and has no effect, and ``csr_ack`` falls 1 cycle after
``csr_req``. The register map is in the Zealandia-SIC
specification, Register map, and the handshake and its behaviour at a reset are in the
Zealandia-SIC interface, Register port.

Scan
----

The block has full scan on 12 chains. ``scan_clk`` shifts at 100 MHz with ``test_mode`` high,
which selects ``scan_clk`` in both clock muxes and bypasses the PLL, and with ``scan_en`` high,
which selects the scan input of every flip-flop and opens every clock gate. The scan ports are
budgeted at 4 ns in and out of ``scan_clk``. Chains 0 to 9 run through the partitions, two in
each, and chains 10 and 11 through the top's own flip-flops. Every scan flop has only an
inverting output, so each stage inverts and a chain's output parity equals its length modulo 2.
Chain 11 passes through a lockup latch between the top's ``core_clk`` and ``reg_clk``
flip-flops. The first stages of the synchronizers (``sync_first``) are not on the chains
(Zealandia-SIC interface, Test mode).

The chains hold 22,488 stages, one for each scan flop in the three netlists
(``scripts/scan_flush.py`` on the eighth pass's final netlist).

======  ================  ======  ======
Chain   Level             Length  Parity
======  ================  ======  ======
0       ``u_basis``       2,237   odd
1       ``u_basis``       2,236   even
2, 3    ``u_lane0``       1,561   odd
4, 5    ``u_lane1``       1,561   odd
6, 7    ``u_lane2``       1,561   odd
8, 9    ``u_lane3``       1,561   odd
10      top               2,694   even
11      top               2,833   odd
======  ================  ======  ======

Port budgets and timing views
-----------------------------

Top port budgets
~~~~~~~~~~~~~~~~

Each budget is the time used outside the block, counted from the mean arrival of the clock at the
top's own registers. The SDC expresses this with ``at_mean_arrival``, which gives the delay a
reference pin at the register whose clock arrival lies nearest that mean at every corner. Every
minimum delay is 0 ps. Every input is driven by a BUFx4_ASAP7_75t_R and every output drives 10
fF, with derates of 0.95 and 1.05 (0.90 and 1.10 on the SRAMs, whose views are typical only).

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Ports
     - ``func`` clock
     - ``func``
     - ``shift`` clock
     - ``shift``
   * - ``tx_`` inputs, ``tx_ready``
     - ``core_clk``
     - 450 ps in and out
     - ``scan_clk``
     - 450 ps in and out
   * - ``bt_`` outputs, ``bt_ready``
     - ``core_clk``
     - 400 ps in and out
     - ``scan_clk``
     - 400 ps in and out
   * - ``pb_`` inputs, ``pb_ready``
     - ``core_clk``
     - 500 ps in and out
     - ``scan_clk``
     - 500 ps in and out
   * - ``rx_`` inputs, ``rx_ready``
     - ``core_clk``
     - 450 ps in and out
     - ``scan_clk``
     - 450 ps in and out
   * - ``cl_`` outputs, ``cl_ready``
     - ``core_clk``
     - 550 ps in and out
     - ``scan_clk``
     - 550 ps in and out
   * - ``csr_``
     - ``reg_clk``
     - 4 ns in and out
     - ``scan_clk``
     - 4 ns in and out
   * - ``scan_in``, ``scan_out``
     - --
     - static, not timed
     - ``scan_clk``
     - 4 ns in and out
   * - ``core_clk_out``
     - generated clock
     - --
     - ``scan_clk``
     - 4 ns out
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - at most 1 ns to their synchronizers
     - asynchronous
     - at most 10 ns to their synchronizers
   * - ``scan_en``, ``test_mode``
     - --
     - held at 0
     - --
     - held at 1

Constraint files
~~~~~~~~~~~~~~~~

===========  ======  ======================================
Level        Mode    Files
===========  ======  ======================================
``zsic``     func    ``core.sdc`` and ``func.sdc``
``zsic``     shift   ``shift.sdc``
Partitions   func    ``core.sdc`` and ``func.sdc``
Partitions   shift   ``shift.sdc``
===========  ======  ======================================

``flow.sdc`` at each level is read by the implementation flow only, in place of the mode files. It
leaves ``scan_en`` and ``test_mode`` free, so it is not a sign-off mode and is not delivered.
``core.sdc`` and ``shift.sdc`` source ``/opt/signoff/sdc.tcl`` from the sign-off installation,
which defines ``at_mean_arrival``. A tool that reads these files needs that file at the same path.

Liberty views
~~~~~~~~~~~~~

=======  =======  ===========  ===============================================
Corner   Voltage  Temperature  Use
=======  =======  ===========  ===============================================
SS       0.63 V   100 C        setup and hold
TT       0.70 V   25 C         power
FF       0.77 V   0 C          hold
=======  =======  ===========  ===============================================

Setup and hold are checked at SS with 5% OCV, and hold also at FF. The fakeram Liberty files that
the kit ships are typical-only views, so every corner uses them with the wider derate, and
paths through the SRAMs are estimates.

The top's views (``zsic_slow``, ``zsic_typical`` and ``zsic_fast``) are timing models written from
the routed top with the parasitics that the flow extracted, in mode ``func``. ``core_clk`` starts
inside the block at the PLL, so every arc of a ``core_clk`` port is related to ``core_clk_out`` and
counted from the edge that leaves the block there. A parent design creates ``core_clk`` on
``core_clk_out`` with no further latency and reads the port timing as written. The register port's
arcs are related to ``reg_clk``. The models leave out the port drivers, the loads (apart from the
10 fF on ``core_clk_out``) and the derates, and they hold only the latest clock-to-output, so
output hold must be read from the flat timing reports. Mode ``shift`` has no model and is carried
by its SDC and the flat timing reports.

The partitions' views (``zsic_basis_slow``, ``_typical`` and ``_fast``, the same for
``zsic_lane``) are timing models written from each routed partition with its parasitics in mode
``func``, without the port drivers. The PLL's views (``zsic_pll_ss``, ``_tt`` and ``_ff``) are
written by the project and carry one timing arc, from ``ref_clk`` to ``lock``. None of the models
carries the 5% OCV derate, which the chip's timing must add.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port carries an input or output delay in the partition's own constraints, written
like the top's with ``at_mean_arrival`` on the partition's ``clk``. The delays, their references
and their derivations are tabulated by port group and mode in Zealandia-SIC partition budgets. An
integrator needs them only to time the block hierarchically from the partitions' Liberty views.
They stand in the partitions' delivered SDC, and flat timing across both levels checks them
against the top's paths (see Open items).

Black-boxed macros
------------------

The SRAMs and the PLL have no layout in the kit or in the project. The kit ships each fakeram as
an abstract and a typical-only Liberty file, and the project writes the PLL's abstract, Liberty
files and simulation model. The GDS therefore holds an empty cell under each of these names at
every placement, and sign-off's DRC and LVS take each as its abstract's pins and see no devices in
it.

==================  ==============  ===================================  ============
Macro               Level           Instances                            In the GDS
==================  ==============  ===================================  ============
fakeram7_2048x39    top             3 (``u_hist0`` to ``u_hist2``, MY)   empty cell
fakeram_256x64      ``zsic_basis``  4                                    empty cell
fakeram7_128x64     ``zsic_lane``   4 in each lane, 16 in all            empty cell
``zsic_pll``        top             1 (``u_control.u_pll``)              empty cell
==================  ==============  ===================================  ============

Before chip DRC and LVS the layout of each SRAM and of the PLL must be merged into these cells by
name. Each layout must match its abstract in outline, pin shapes, pin layers and obstructions.
For the PLL these are the signal pins on M4 at its west side, the ``VDDA`` and ``VSSA`` stripes on
M7 and M1 to M7 obstructed over the whole outline (Zealandia-SIC interface, PLL views and model).
Timing through the SRAMs rests on the typical-only views, and the PLL's analog behaviour (loop
bandwidth, phase noise, supply sensitivity) is not modelled, so the real macros' views must
replace these before chip sign-off.

Delivered views
---------------

``make handoff`` collects the views below in ``build/handoff``. The netlists and parasitics are
those that sign-off judged, so ``make signoff`` must have run first.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - Files
     - Content
   * - GDS
     - ``gds/zsic.gds``
     - The assembled block with both partitions' layouts and the empty macro cells
   * - LEF
     - ``lef/zsic.lef``, ``zsic_basis.lef``, ``zsic_lane.lef``, ``zsic_pll.lef``
     - The block's abstract, and the abstracts of the partitions (M6 bands open) and the PLL
   * - Liberty
     - ``lib/zsic_slow.lib``, ``zsic_typical.lib``, ``zsic_fast.lib``, ``zsic_basis_*.lib``,
       ``zsic_lane_*.lib``, ``zsic_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - The top, the partitions and the PLL at SS, TT and FF
   * - Netlist
     - ``netlist/zsic.v``, ``zsic_basis.v``, ``zsic_lane.v``
     - Routed netlist of each level
   * - SPEF
     - ``spef/SS/``, ``spef/TT/`` and ``spef/FF/``, each with ``zsic.spef``, ``zsic_basis.spef``
       and ``zsic_lane.spef``
     - Extracted parasitics of each level at each corner
   * - SDC
     - ``sdc/zsic/``, ``sdc/zsic_basis/`` and ``sdc/zsic_lane/``, each with ``core.sdc``,
       ``func.sdc`` and ``shift.sdc``
     - Constraints of each level by mode
   * - Reports
     - ``reports/flat-timing.log``, ``reports/clock-insertion.log``, ``reports/flat/``
     - Flat timing across both levels and insertion and skew from the PLL pin. ``flat/index.txt``
       lists the inputs and, for each mode at SS, TT and FF, a summary, the violating endpoints
       and the worst paths of every top port group and partition pin group.

The kit's standard-cell and SRAM views and the PLL's simulation model are not part of the
delivery. Chip timing reads either the top's Liberty view or the three netlists with their
parasitics, the kit's libraries and the PLL's views.

The collection is read back before it is used. ``scripts/check_handoff.py``, which ``make handoff``
runs last, checks that every file is present and not empty, that the abstract, the Liberty views and
the netlist of each level agree in port names, directions and widths (the abstract and Liberty views
for the PLL), and that each SPEF names its own level. ``scripts/check_gds_assembly.py`` reads the
GDS in KLayout and checks each partition reference at its DEF placement, the content of each
partition, the references to the SRAMs and the PLL, and the top cell's extent against the die.
``make integration-test`` places the delivered block as a macro in a parent outline in a fresh
OpenROAD session, supplies it with ``VDDA`` and ``VSSA`` on nets of their own, routes registers to
pins on every edge and times them with the SS view.

Open items
----------

Release 1.0 is not signed off. Both partitions give SIGNOFF PASS, also under the release bars. The
top gives SIGNOFF OPEN: routing, DRC, LVS, IR drop and every other check pass, and slack, clocks and
electrical are open, so its run under the release bars fails. Every open item stands with its
figure in the project's sign-off pending list, in the README and in the release notes, as below.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Item
     - Figure (release 1.0)
     - Limit
   * - Setup and hold (sign-off)
     - ``func`` setup -133.1 ps at SS (139 endpoints, ``rx_valid`` into ``u_admission``) and
       -13.9 ps at TT. ``func`` hold -8.4 ps at FF (29 endpoints, ``cl_ready`` into
       ``u_cleaned.spare_valid``). ``shift`` hold -14.7 ps at FF (38 endpoints, the same path).
       ``shift`` output hold -7.7 ps at ``core_clk_out``.
     - setup met at SS, hold at SS and FF
   * - Slew and capacitance
     - 28 pins over slew at SS, worst 630.6 ps at ``u_solver_link.lane_coef_bank[2]``, and one
       driver over capacitance (``hold6852``, 32.3 fF)
     - 320 ps, 23.0 fF
   * - Clock pin slew
     - 170.3 ps at TT, 118 of 5,534 pins over
     - 60 ps
   * - Global route
     - the route that the eighth pass's ECO starts from was detail-routed with 75 global-route
       overflow (61 on M7 under the supply straps over the lanes) and global-route setup at
       -119.4 ps. The router ended with no violations, and again after the hold round.
     - --
   * - Flat timing across both levels
     - ``func`` setup -131.8 ps at SS (``rx_valid``), ``func`` hold -1.0 ps at FF, ``shift`` hold
       -9.1 ps at SS and -6.6 ps at FF. 15 of 25 partition budget groups short at SS, the worst
       ``u_basis`` ``tx_`` at -186.5 ps.
     - every budget and path met
   * - Clock insertion and skew from the PLL pin
     - ``func`` 625.5 ps and 192.5 ps at SS, 513.7 ps and 163.6 ps at TT, 454.1 ps and 161.6 ps
       at FF. ``shift`` 702.9 ps at SS.
     - 595 ps and 100 ps
   * - Cell counts
     - basis unit 39,693, lane 33,170, top 22,668 (release build's synthesis)
     - estimates of 24,000, 19,000 and 11,000, not bars
