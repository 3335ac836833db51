Clocks, resets and the register port
------------------------------------

The PLL (``u_pll``) multiplies ``ref_clk`` by DIV_INT + DIV_FRAC / 65536 from ``PLL_CTRL`` and
``PLL_FRAC``. The defaults (26 and 0x0AAB) give 1.0 GHz from 38.4 MHz. A clock mux after the PLL
drives ``core_clk``, and a second one drives the register clock. Both select ``scan_clk`` while
``test_mode`` is high. Each mux is a kit AO22x2 cell with an INVx2 on its select, because the
kit has no mux cell and the constraints and the clock tree need one fixed output pin.

Every reset enters through a two-stage ``zsic_sync`` on the clock that it resets, and all logic
behind it resets synchronously. ``rst_n`` and the PLL lock are synchronized on the register clock
and merged there into one signal, ``core_run``, which feeds both the core reset synchronizer and
the register side's view of the core reset (``PLL_STATUS.CORE_RESET``). Any cycle in which
``rst_n`` is seen low or lock is seen low (outside test mode) reloads a counter of 12 cycles.
``core_run`` rises 9 cycles after the last such cycle, and ``CORE_RESET`` clears 4 cycles after
that, so the core has left reset before the register side sends it a request.

Reset lengths and effects
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle counts are of ``reg_clk`` (10 ns) unless marked, and ``core_clk`` is taken at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Minimum at source
     - Effect on its own domain
     - Effect on the other domain
   * - ``rst_n``
     - 20 ns (2 cycles)
     - ``core_rst_n`` is low from at most 3 cycles and 2 ``core_clk`` cycles after the fall until
       11 to 12 cycles after the rise.
     - Core registers read zero while ``CORE_RESET`` is 1, from the fall until 14 to 16 cycles
       after the rise. Register-clock registers keep their values.
   * - Loss of PLL lock
     - One ``reg_clk`` period (10 ns)
     - As for ``rst_n``, counted from the last cycle in which lock is seen low.
     - As for ``rst_n``. ``LOCK_LOST`` is set.
   * - ``reg_rst_n``
     - 20 ns (2 cycles)
     - Register-clock logic is in reset from at most 3 cycles after the fall until 2 to 3 cycles
       after the rise. ``PLL_CTRL`` and ``PLL_FRAC`` return to their defaults and ``LOCK_LOST``
       clears.
     - The core is held in reset as by ``rst_n``, until 11 to 12 cycles after the rise.

Whatever its source, ``core_rst_n`` stays low for at least 9 ``reg_clk`` cycles, which is 90 ns
or 90 ``core_clk`` cycles, and ``CORE_RESET`` stays high for at least 13 cycles. The shortest core
reset measured in the control testbench is exactly 90 ``core_clk`` cycles. This length clears the
two-stage synchronizers on both sides (2 cycles each), opens every clock gate held open by reset
(2 ``core_clk`` cycles), clears the crossing acknowledge and lets it reach the register side
(1 ``core_clk`` cycle and 2 ``reg_clk`` cycles), and leaves more than 80 cycles for pipelined
copies of ``core_rst_n`` in the partitions.

A loss of lock shorter than one ``reg_clk`` period can be missed. It is then missed by both
domains alike, since the core reset comes only from the synchronized lock. A ``rst_n`` or
``reg_rst_n`` pulse shorter than 20 ns may likewise be missed.

``reg_rst_n`` holds the core in reset because it returns the PLL settings to their defaults, which
changes the clock if they had been reprogrammed, and because the lock monitor is itself reset.
For the first two ``core_clk`` cycles after the PLL starts, ``core_rst_n`` shows the power-up
state of its synchronizer. It is low from then until the release.

``core_rst_n`` is a register output on ``core_clk``. Logic that must hold ``*_ready`` and
``*_valid`` low in the same cycle as the reset starts gates them with ``core_rst_n``. Registered
handshake outputs with a synchronous reset are low from the cycle after.

Test mode
~~~~~~~~~

``test_mode`` is static. When it is high, both clock muxes select ``scan_clk``, and PLL lock no
longer holds the core in reset. The resets still pass through their synchronizers. In shift, the
second synchronizer stages are on the scan chains and the first stages (``sync_first``) are not, so
the reset nets carry shift data, which has no effect because ``scan_en`` selects the scan input of
every flip-flop and opens every clock gate.

Register port timing
~~~~~~~~~~~~~~~~~~~~

``csr_req``, ``csr_we``, ``csr_addr`` and ``csr_wdata`` are sampled on the rising edge of the
register clock, and ``csr_ack`` and ``csr_rdata`` change on it. Addresses below 0x0100 are core
registers, and all others are served in the register-clock domain.

===============================================================  =====================================
Step                                                             ``reg_clk`` cycles
===============================================================  =====================================
``csr_req`` sampled high to ``csr_ack`` high, register clock     1
``csr_req`` sampled high to ``csr_ack`` high, core register      3 at 1.0 GHz
``csr_req`` sampled high to ``csr_ack`` high, core in reset      1
``csr_req`` sampled low to ``csr_ack`` low                       1
Start of the next core access after ``csr_ack`` falls            0 or 1
===============================================================  =====================================

``csr_rdata`` is valid while ``csr_ack`` is high and is zero for a write. A write to a sticky bit
or counter in the same ``core_clk`` cycle as the event that sets or counts it leaves the bit set or
the count at one.

Crossing to the core registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core access is a four-phase level handshake between ``cross_req`` on the register side and
``cross_ack`` on the core side, each synchronized by a ``zsic_sync``. The address, direction and
write data are held on the register side and taken by the core only after it sees the request.
Read data is held on the core side and taken only after the register side sees the acknowledge.

===  ==========  ===================================================================================
#    Side        Event
===  ==========  ===================================================================================
1    register    ``csr_req`` at a core address, with ``CORE_RESET`` low and the synchronized
                 acknowledge low: the words are loaded and ``cross_req`` rises
2    core        The synchronized request is seen in the idle state and the words are captured
3    core        The register is read or written, the read data is loaded and ``cross_ack`` rises
4    register    The synchronized acknowledge is seen: ``csr_rdata`` is loaded, ``csr_ack`` rises
                 and ``cross_req`` falls
5    core        The synchronized request is seen low, ``cross_ack`` falls and the core side is idle
6    register    ``csr_req`` falls and ``csr_ack`` falls. The next core access waits for the
                 synchronized acknowledge to be low
===  ==========  ===================================================================================

After its own reset the core side waits to see the request low before it goes idle, so a request
left high by an access that the reset cut short is not taken again.

What an access sees at each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ================================  ==================================================
Case                                 Register-clock register           Core register
===================================  ================================  ==================================================
Access starts while ``CORE_RESET``   Normal                            Acknowledged after 1 cycle, reads zero, no effect
is 1
Core reset starts during a core      Not affected                      Acknowledged in the next cycle and reads zero. The
access (steps 1 to 4)                                                  core may have performed it just before its reset,
                                                                       which removes the effect.
First access after ``CORE_RESET``    Normal                            Normal, performed once
falls
``reg_rst_n`` falls during an        Abandoned with no acknowledge.    Abandoned. The core may perform it in the 2 cycles
access                               ``csr_ack`` may still change in   before the reset takes hold, and the core reset
                                     the first 2 cycles                that follows removes the effect.
First access after ``reg_rst_n``     Taken in the first cycle after    Reads zero until ``CORE_RESET`` falls
rises                                the rise and acknowledged once
                                     the register clock logic leaves
                                     reset
===================================  ================================  ==================================================

The requester of the register port belongs to the ``reg_rst_n`` domain, so ``csr_req`` is low
while ``reg_rst_n`` is asserted. A request held high through the reset is taken as a new access.

A write to ``PLL_CTRL`` or ``PLL_FRAC`` that changes a setting makes the PLL relock, which is a
loss of lock. Writing ``ENABLE`` low stops ``core_clk`` and holds the core in reset until the PLL
is enabled and locked again. Rewriting the current values has no effect.

PLL views and model
~~~~~~~~~~~~~~~~~~~

The abstract, timing views and simulation model of ``zsic_pll`` are written by the project.

===================  =====================================================================================
View                 Content
===================  =====================================================================================
``zsic_pll.lef``     40 x 40 um block. Signal pins on M4 at the west edge, on every tenth M4 track from
                     ``ref_clk`` (north) through ``clk_out``, ``lock``, ``enable``, ``div_int[6:0]`` to
                     ``div_frac[0]`` (south), between y = 14.2 um and 26.7 um. ``VDDA`` and ``VSSA`` as
                     four 0.544 um M7 stripes each, alternating at 4.992 um, for vias from the M8 grid
                     above. M1 to M7 obstructed over the whole outline.
``zsic_pll_ss.lib``  SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), in ns and pF. 6 mW of
and TT, FF           leakage from ``VDDA`` at every corner. Input pins of 1 fF (``ref_clk`` 2 fF). No
                     timing arcs: ``core_clk`` is created on ``clk_out``, ``lock`` is asynchronous, and the
                     settings are static.
``zsic_pll.sv``      ``clk_out`` with period ``ref_clk`` period / (DIV_INT + DIV_FRAC / 65536) while
(simulation model)   ``enable`` is high. ``lock`` rises once the settings have been stable for 32 reference cycles
                     and is low while ``zsic_tb_pkg::pll_force_unlock`` is high.
===================  =====================================================================================

The pins lie on the M4 tracks when the PLL origin is placed on a multiple of 0.048 um in y, and the
stripes lie on the M7 tracks when it is placed on a multiple of 0.064 um in x. The views are
generated by ``macros/zsic_pll/make_views.py`` and checked by
``openroad -no_splash -exit macros/zsic_pll/check_views.tcl``, which reads them with the ASAP7
technology LEF, places the PLL, checks the outline, pin sides, tracks and obstructions, and reads
each Liberty file in OpenSTA and reports its power.
