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
the south, and the PLL, clocks, register port and test ports are on the east edge. The figures
below are from the floorplan of the sixth pass (floorplan stage of the top, commit 6be85cd).

==================  ===========================================
Quantity            Value
==================  ===========================================
Die                 407.808 x 293.760 um, 1.39:1
Core                405.648 x 291.600 um, inset 1.08 um on every side
Orientation         R0, wide side north
Standard-cell rows  asap7sc7p5t, 0.270 um
==================  ===========================================

The hard instances lie as follows, from west to east.

===================================  ================  ============================  ===========
Instance                             Master            Origin (um)                   Orientation
===================================  ================  ============================  ===========
``u_hist0.u_macro``                  fakeram7_2048x39  4.320, 62.640                 MY
``u_hist1.u_macro``                  fakeram7_2048x39  31.536, 62.640                MY
``u_hist2.u_macro``                  fakeram7_2048x39  58.752, 62.640                MY
``u_basis``                          zsic_basis        96.768, 8.640                 R0
``u_lane2``, ``u_lane3`` (south)     zsic_lane         165.888 and 260.928, 8.640    R0
``u_lane0``, ``u_lane1`` (north)     zsic_lane         165.888 and 260.928, 146.880  R0
``u_control.u_pll``                  zsic_pll          366.336, 120.960              R0
===================================  ================  ============================  ===========

No standard cell may be placed within 10 um of the PLL. Inside the block the keep-out is a placement
blockage from x = 356.336 um to the east edge and from y = 110.960 um to 170.960 um. The PLL's
east side lies 1.472 um inside the east edge, so 8.528 um of the keep-out falls outside the
block. The chip floorplan must keep the standard cells of the neighbouring block out of that strip
beside the east edge, between y = 110.960 um and 170.960 um.

Layers
~~~~~~

=============================  ================  ==========================================  ==========================================
Level                          Signal routing    Power                                       Pins
=============================  ================  ==========================================  ==========================================
``zsic``                       M1 to M7          M1 and M2 rails, M5 and M6 straps in the    Signals on M4 (east and west edges) and
                                                 top's own area, M7 across the block, M8     M5 (north and south edges). ``VDD`` and
                                                 and M9 mesh under the bumps                 ``VSS`` on M9
``zsic_basis``, ``zsic_lane``  M1 to M6          M5 and M6 straps                            Signals on M4 (west edge) and M5 (north
                                                                                             and south edges). ``VDD`` and ``VSS`` on
                                                                                             M6, reached from the top's M7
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

The block has 674 signal pins. The edges are those of the floorplan script
``flow/zsic/floorplan.tcl``, and the bit counts those of the Zealandia-SIC interface (Top-level
ports). A stream's handshake signal that runs
against the stream's direction takes the stream's budget. Budgets are for mode ``func``, and
those of mode ``shift`` are given under Port budgets and timing views.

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

Along each edge the pins are placed as below. The spans over the lanes are those of the fifth
pass's floorplan, and the east-edge spans follow from the PLL's position at y = 120.960 um.

.. list-table::
   :header-rows: 1
   :widths: 10 50 26 14

   * - Edge
     - Ports
     - Span along the edge (um)
     - Layer
   * - West
     - ``tx_``, ``bt_`` and ``pb_``, each data bus as one ordered group
     - whole edge
     - M4
   * - North
     - ``rx_data`` of antennas 0 and 2 (over the west lane column)
     - x 167.888 to 248.560
     - M5
   * - North
     - ``rx_data`` of antennas 1 and 3 (over the east lane column)
     - x 262.928 to 343.600
     - M5
   * - North
     - ``rx_valid``, ``rx_ready``, ``rx_tone``, ``rx_first``, ``rx_symbol``
     - whole edge
     - M5
   * - South
     - ``cl_data`` of antennas 0 and 2, and of antennas 1 and 3, as on the north edge
     - as ``rx_data``
     - M5
   * - South
     - ``cl_valid``, ``cl_ready``, ``cl_tone``, ``cl_first``, ``cl_symbol``
     - whole edge
     - M5
   * - East
     - ``csr_`` (below the PLL's keep-out)
     - y 2.160 to 108.960
     - M4
   * - East
     - ``ref_clk``, ``core_clk_out`` (just above the keep-out)
     - y 170.960 to 180.960
     - M4
   * - East
     - ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``
     - y 182.960 to 291.600
     - M4

No port faces the PLL. The antenna k tones belong to ``u_lane<k>``, with ``u_lane0`` and
``u_lane1`` in the north row and ``u_lane2`` and ``u_lane3`` in the south row.

Supplies
--------

========  =======  ============================================  ===============================
Net       Voltage  Serves                                        Pins in the abstract
========  =======  ============================================  ===============================
``VDD``   0.7 V    every standard cell, SRAM and partition       M9 straps
``VSS``   0 V      as ``VDD``                                    M9 straps
``VDDA``  0.7 V    the PLL only                                  none, M8 and M9 straps over the
                                                                 PLL
``VSSA``  0 V      the PLL only                                  as ``VDDA``
========  =======  ============================================  ===============================

The block is fed from a bump array of 25 um pitch on its own M9. The columns alternate between
``VDD`` and ``VSS``, starting with a ``VDD`` column at the west edge, and the rows start half a
pitch (12.5 um) in from the south edge. Each bump has a 12 um pad on the M9 straps below it. M8
and M9 are 0.4 ohm a square in the sign-off extraction and the rules allow them 2 um at most, so
each net has two 2 um M8 straps side by side every 25 um and three 2 um M9 straps under every bump
column (Zealandia-SIC specification, Clocking). No core bump lies over the PLL and its keep-out.
The PLL has two bumps of ``VDDA`` and two of ``VSSA`` over its own M8 and M9 straps. The power
grid stage writes the position of every bump into ``signoff/zsic_bumps.toml``, and sign-off takes
the IR drop with these bumps as its sources, so the chip's bump plan must place a bump of the
same net at each of them.

``VDDA`` and ``VSSA`` are never joined to the core grid, inside the block or outside it. They
need bumps and package routing of their own, and the chip must not connect them to ``VDD`` or
``VSS`` anywhere. They carry no pin in the abstract, because the PLL's straps are left without
pins until its bumps are drawn, so the chip's bump plan has to land them on the straps over the
PLL.

Static IR drop of 3% per core rail is shared as 2% for the top and 1% inside a partition, and the
PLL supply is held to 2% from its own bumps. The IR analysis assumes 4 mW for each 2048x39, 1.5
mW for each 256x64 and 1.0 mW for each 128x64.

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - Quantity
     - Limit
     - Measured
   * - Static IR drop, ``VDD``
     - 2% in the top (3% with the partitions)
     - 4.68%, not met (fourth pass, unfinished route; the grid has been strengthened since)
   * - Static IR drop, ``VSS``
     - 2% in the top (3% with the partitions)
     - 3.23%, not met (fourth pass, as above)
   * - Static IR drop, ``VDDA``
     - 2%
     - 4.77%, not met (fourth pass, with ``VDDA`` shorted to register-port nets in the unfinished route)
   * - Static IR drop, ``VSSA``
     - 2%
     - 6.41%, not met (fourth pass, as above)
   * - Power, whole block, workload at TT
     - none
     - 185.7 mW (fourth pass, ``signoff run``)
   * - Power, PLL from ``VDDA``
     - none
     - 6 mW, the constant figure of the PLL views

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

Two clock muxes, each a kit AO22x2 with an INVx2 on its select, choose the clocks. The core clock
mux sits just outside the PLL's keep-out, level with ``clk_out``, and passes either the PLL
output or ``scan_clk``. The register clock mux passes either ``reg_clk`` or ``scan_clk``. When
``test_mode`` is high both select ``scan_clk``, the PLL is bypassed and its lock no longer holds
the core in reset. ``test_mode`` is static and must be held low in functional operation, with
``scan_en`` low.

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
(Zealandia-SIC specification, Clocking). In test mode ``core_clk_out`` carries
``scan_clk`` and is timed as a data output.

=======  ==================================================
Corner   Insertion, PLL output pin to ``core_clk_out``
=======  ==================================================
SS       544.4 ps (fourth pass, ``make clock-insertion``)
TT       439.8 ps (fourth pass)
FF       380.1 ps (fourth pass)
=======  ==================================================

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
     - As ``rst_n``, held for as long as lock is low, and ``LOCK_LOST`` is set.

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
     - At most 3 cycles and 2 ``core_clk`` cycles (32 ns)
   * - ``rst_n`` or ``reg_rst_n`` rises, until stream transfers can resume
     - 11 to 12 cycles and 2 ``core_clk`` cycles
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
3. The resets may be released in either order. Stream transfers can resume 11 to 12 ``reg_clk``
   cycles and 2 ``core_clk`` cycles after the later release, once the PLL has locked. While lock
   is low the core stays in reset, and it leaves reset 9 ``reg_clk`` cycles after lock returns.
   Software can read ``PLL_STATUS.CORE_RESET`` before it accesses a core register.

In test mode ``rst_n`` or ``reg_rst_n`` is held low from power-up, and PLL lock no longer holds the
core in reset.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. ``csr_req`` rises with ``csr_we``,
``csr_addr`` and ``csr_wdata`` stable, ``csr_ack`` rises with ``csr_rdata``, ``csr_req`` falls,
and then ``csr_ack`` falls. Every access is acknowledged, including one to an unlisted address,
and ``csr_rdata`` is valid while ``csr_ack`` is high and zero for a write. Addresses from 0x0100
up are served in the ``reg_clk`` domain in 1 cycle, and addresses below 0x0100 are core registers
reached through a crossing in 3 cycles. A core access while the core is in reset is acknowledged
after 1 cycle, reads zero and has no effect. The register map is in the Zealandia-SIC
specification, Register map, and the handshake and its behaviour at a reset are in the
Zealandia-SIC interface, Register port.

Scan
----

The block has full scan on 12 chains. ``scan_clk`` shifts at 100 MHz with ``test_mode`` high,
which selects ``scan_clk`` in both clock muxes and bypasses the PLL, and with ``scan_en`` high,
which selects the scan input of every flip-flop and opens every clock gate. The scan ports are
budgeted at 4 ns in and out of ``scan_clk``. Every scan flop has only an inverting output, so each
stage inverts and a chain's output parity equals its length modulo 2. Chain 11 passes through a
lockup latch between the ``core_clk`` and ``reg_clk`` flip-flops. The first stages of the
synchronizers (``sync_first``) are not on the chains (Zealandia-SIC interface, Test mode).

The chains hold 22,467 stages, one for each scan flop in the three netlists
(``make scan-flush-zsic``, fourth pass).

======  ================  ======  ======
Chain   Level             Length  Parity
======  ================  ======  ======
0       ``u_basis``       2,237   odd
1       ``u_basis``       2,236   even
2, 3    ``u_lane0``       1,616   even
4, 5    ``u_lane1``       1,616   even
6, 7    ``u_lane2``       1,616   even
8, 9    ``u_lane3``       1,616   even
10      top               2,463   odd
11      top               2,603   odd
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
leaves ``scan_en`` and ``test_mode`` free, so it is not a sign-off mode. ``core.sdc`` and
``shift.sdc`` source ``/opt/signoff/sdc.tcl`` from the sign-off installation, which defines
``at_mean_arrival``. A tool that reads these files needs that file at the same path.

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

The partitions' Liberty views (``zsic_basis_slow``, ``_typical`` and ``_fast``, the same for
``zsic_lane``) are timing models written from each routed partition with its parasitics in mode
``func``, without the port drivers. The PLL's views (``zsic_pll_ss``, ``_tt`` and ``_ff``) are
written by the project and carry one timing arc, from ``ref_clk`` to ``lock``. The top has no
Liberty model, because its core clock starts inside at the PLL. Its interface timing is carried by
its SDC and by the flat timing reports.

Delivered views
~~~~~~~~~~~~~~~

``make handoff`` collects the views below.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - View
     - Files
     - Content
   * - GDS
     - ``gds/zsic.gds``
     - The assembled block with both partitions' layouts
   * - LEF
     - ``lef/zsic.lef``, ``zsic_basis.lef``, ``zsic_lane.lef``, ``zsic_pll.lef``
     - The block's abstract, and the abstracts of the partitions and the PLL
   * - Liberty
     - ``lib/zsic_basis_*.lib``, ``zsic_lane_*.lib``, ``zsic_pll_*.lib``
     - Partitions and PLL at three corners. There is no model of the top.
   * - Netlist
     - ``netlist/zsic.v``, ``zsic_basis.v``, ``zsic_lane.v``
     - Routed netlist of each level
   * - SPEF
     - ``spef/zsic.spef``, ``zsic_basis.spef``, ``zsic_lane.spef``
     - Extracted parasitics of each level
   * - SDC
     - ``sdc/*.sdc``, ``sdc/zsic_basis/``, ``sdc/zsic_lane/``
     - Constraints of the top and of each partition, by mode
   * - Reports
     - ``flat-timing.log``, ``clock-insertion.log``
     - Flat timing across both levels, and insertion and skew from the PLL pin, when ``make
       signoff`` has run

The kit's standard-cell and SRAM views are not part of the delivery. Chip timing reads the three
netlists with their parasitics, the kit's libraries and the views above.

Partition budgets
~~~~~~~~~~~~~~~~~

A partition's budgets are input and output delays on ``core_clk``, which its constraints create on
its ``clk`` port (1,000 ps). They are written with ``at_mean_arrival``, so each budget is the
time used outside the partition, counted from the mean arrival of ``clk`` at the partition's own
registers. Before the clock tree is built the delays stand on the ideal clock. The top's tree
balances the partitions' registers and the top's registers to the same mean arrival at SS, so a
partition budget and the top's path to it share one reference. Every minimum delay is 0 ps. In
mode ``shift`` every port of a partition but ``clk`` and ``scan_en`` is budgeted at 4 ns in and
out of ``scan_clk`` on ``clk``, with ``scan_en`` held at 1. Flat timing across both levels checks the budgets against the
top's paths.

The budgets of the basis unit (``zsic_basis``) are these.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Ports
     - Input
     - Output
     - Derivation
   * - ``rst_n``, ``scan_en``
     - 300 ps
     - --
     - ``rst_n`` comes from the top's reset synchronizer and ``scan_en`` from the die port.
       ``scan_en`` is held by case analysis in both sign-off modes. The specification gives no
       derivation of the 300 ps beyond leaving the partition the rest of the period.
   * - ``tx_valid``, ``tx_data[31:0]``, ``tx_first``, and ``tx_ready``
     - 560 ps
     - 550 ps
     - The die's 450 ps plus the wire across the history region, 110 ps for the inputs and 100 ps
       for ``tx_ready``.
   * - ``bt_valid``, ``bt_data[127:0]``, ``bt_first``, and ``bt_ready``
     - 500 ps
     - 500 ps
     - 100 ps above the die's 400 ps, for the wire across the history region. No finer derivation
       is written down.
   * - ``bv_valid``, ``bv_data[95:0]``, ``bv_group[4:0]``, ``bv_bank``, ``bv_accumulate``,
       ``bv_slot_first``, ``bv_slot_last``, and ``bv_credit``
     - 250 ps
     - 400 ps
     - Launched by the basis unit's own copy of the second broadcast register in the top's channel
       (Zealandia-SIC specification, Derived sizes and margins). The fourth pass's flat timing missed
       this budget by up to 102.1 ps, from one register for all partitions, which led to the copies.
   * - ``sv_read``, ``sv_bank``, ``sv_addr[8:0]``, and ``sv_rdata[63:0]``
     - 250 ps
     - 300 ps
     - The top registers the solver port once in each direction. The solver has about 1,000 cycles
       a group, so the budgets are not tight; no finer derivation is written down.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 300 ps
     - 300 ps
     - Scan shifts at 10 ns; the budget is the same as the reset's and leaves most of the period
       to the top's 4 ns port budgets. No finer derivation is written down.

The budgets of the antenna lane (``zsic_lane``) are these.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Ports
     - Input
     - Output
     - Derivation
   * - ``rst_n``, ``scan_en``
     - 300 ps
     - --
     - As in the basis unit.
   * - ``y_valid``, ``y_data[31:0]``, ``y_group[4:0]``, ``y_coef_bank``, ``y_apply``
     - 300 ps
     - --
     - Launched by the lane's own ``y_`` register in the top's channel. No finer derivation is
       written down.
   * - ``bv_valid``, ``bv_data[95:0]``, ``bv_group[4:0]``, ``bv_bank``, ``bv_accumulate``,
       ``bv_slot_first``, ``bv_slot_last``, and ``bv_credit``
     - 300 ps
     - 400 ps
     - Launched by the lane's own copy of the second broadcast register in the top's channel.
       The fourth pass's flat timing missed this budget by up to 326.6 ps (``u_lane1``), from one
       register for all partitions, which led to the copies.
   * - ``cl_valid``, ``cl_data[31:0]``, and ``cl_ready``
     - 650 ps
     - 700 ps
     - Written as the die's 550 ps plus the wire across the south lane, 150 ps for the outputs
       and 100 ps for ``cl_ready``. These pins now meet the top's south-edge output
       buffer, whose ready to the lanes is a register, and no longer the die port.
   * - ``sv_read``, ``sv_write``, ``sv_bank``, ``sv_coef_bank``, ``sv_addr[6:0]``,
       ``sv_wdata[63:0]``, and ``sv_rdata[63:0]``
     - 250 ps
     - 300 ps
     - As in the basis unit.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 300 ps
     - 300 ps
     - As in the basis unit.

Black-boxed macros
------------------

The SRAMs and the PLL have no layout in the kit or in the project. The kit ships each fakeram as
an abstract and a typical-only Liberty file, and the project writes the PLL's abstract, Liberty
files and simulation model. The GDS therefore holds an empty cell under each of these names at
every placement, and DRC and LVS of the block see no devices in them.

==================  ==============  ===================================  ============
Macro               Level           Instances                            In the GDS
==================  ==============  ===================================  ============
fakeram7_2048x39    top             3 (``u_hist0`` to ``u_hist2``)       empty cell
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

Open items
----------

The block is not signed off. The partitions pass sign-off; the top does not, and the figures above
that come from the fourth pass describe a top whose detailed routing was stopped unfinished. The
open items, each with its figure, are listed in the project's sign-off pending list and README.
The ones that matter to integration are these.

* The top's route: the fifth pass's global route overflows by 639 and was not detail-routed.
* Clock insertion from the PLL pin and skew across the levels: 655.1 ps and 244.4 ps at SS on the
  fourth pass's route, against 595 ps and 100 ps.
* Static IR drop at the top and on the PLL supply, above 2% on the fourth pass's route.
* Flat timing across the levels, which fails on the fourth pass's route.
* The top has no Liberty model yet, so its interface timing is given by the budgets above and the
  constraints by mode.
