Zealandia-SIC design review
===========================

The plan was reviewed against the requirements before any design work. Each finding below
carries its failing case, its severity, the fix taken into the specification (or the reason for
none), and the test or run that covers it. Bench runs are named by their plusargs in
``design.json``; flow runs by their make target.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Solving R c = p with R = sum b b^H gives the conjugate problem. With b1 = (1, 1), b2 = (1, j)
       and y equal to the first term, the solve returns (2+j, -2j) and the residual rises to 12.
     - high
     - R = sum conj(b) b^T and p = sum conj(b) y, the normal equations of y = c^T b
       (specification, Number formats and Solver arithmetic).
     - ``python3 model/test_solver.py``: the review's case solves to exactly (1, 0) with zero
       residual, and random groups with complex cross terms match a floating-point least-squares fit
       within 3.63 LSB of Q5.11. A conjugate solve fails 41 of 44 checks.
   * - 2
     - Admission that depends on the waiting tone cannot be registered. Stride order waits 7 cycles a
       tone and latency reaches 19.
     - high
     - ``rx_ready`` is registered and depends on state only. Two flush holding registers per
       partition. Group-contiguous order is the full-rate contract; other orders are flagged and run
       slower. Latency counts from the ``rx_`` handshake.
     - Bench ``+test=workload`` (ascending, full rate, ``FIGURE latency_cycles``) and
       ``+test=order`` (stride, random and shuffled-group symbols, ORDER flag).
   * - 3
     - Nothing throttled ``pb_``. With ``cl_ready`` low for 3,000 cycles, or ``pb_valid`` high from
       reset, ``pb_`` laps the history. A lagging ``pb_`` was read from a stale count.
     - high
     - History banks are free, filling or full and tagged with their symbol. ``pb_ready`` is low
       while no bank is free. A bank is freed after its 1,024th read.
     - Bench ``+test=flow``: ``pb_valid`` high from reset (``pb_`` stops at two symbols ahead),
       ``cl_ready`` low for 6,144 cycles, and a slow ``pb_`` that lags the received stream.
   * - 4
     - A core reset alone in mid-traffic restarted the history count while the transform engine was
       at tone 500, so every later tone read the wrong vector.
     - high
     - Both tone streams carry ``*_first`` and ``*_symbol``. The block realigns at the next first
       tone, passes unmatched symbols through, and restarts accumulation at symbol 0.
     - Bench ``+test=resets``: a core reset in mid-traffic on both streams, checked against the model
       through realignment.
   * - 5
     - No coefficient fetch was planned. The first tone of a group reached the lane before its
       coefficients could be read, so it was cleaned with the previous group's.
     - high
     - The group travels on ``y_`` ahead of the vector, two coefficients per word, and two coefficient
       register sets in each lane.
     - Bench ``+test=workload``: distinct coefficients in every group and every cleaned tone checked,
       the first of each group included. ``tests/lane/run.sh`` does the same at the lane's pins.
   * - 6
     - Flushes ran only on a change of group, so a slot that ended and the next that began in one group
       carried sums across the slot boundary. A bank switch inside one group kept the old
       coefficients.
     - medium
     - Flush on a change of slot or group and after a slot's last tone. Refetch on a change of group
       or coefficient bank.
     - Bench ``+test=order``: a slot that ends and the next that begins in one group, and a symbol
       that starts in its predecessor's last group.
   * - 7
     - A 3 ns glitch on PLL lock gave a 3-cycle core reset that the register side missed, and an
       access in flight was repeated or never acknowledged.
     - medium
     - Lock is sampled on ``reg_clk``, latched as sticky status and stretched to the core reset's
       minimum length. The core side accepts a request only after seeing it low since its reset.
     - Bench ``+test=pll``: a lock glitch, and a core reset, in each cycle of a register access.
   * - 8
     - Logic behind a closed clock gate kept its power-up state through a synchronous reset, so the
       first flush wrote unknown sums.
     - medium
     - Every clock gate is held open while its domain's reset is asserted, and the reset's minimum
       length covers the gate.
     - Bench ``+test=reset_min`` (both resets at their minimum length from a random start) and
       ``scripts/fourstate.sh`` (no control output unknown after reset).
   * - 9
     - An insertion split of 400 ps in the top and 150 ps in a partition cannot close at SS, since a
       partition's tree with its pin buffer and clock gate takes 190 to 270 ps.
     - high
     - At most 300 ps in the top's tree to a partition's clock pin and at most 280 ps inside a
       partition, with the top's own sinks delayed to the partitions' mean arrival (specification,
       Clocking).
     - Flow runs ``make cts-zsic_basis`` and ``make cts-zsic_lane`` measure insertion inside each
       partition. The top's share is measured at the first full pass.
   * - 10
     - Reserving every third M6 track leaves no room for a partition M6 strap wider than the minimum.
     - medium
     - One contiguous band of a third of the tracks in each period of the partitions' M6 strap pitch,
       with partition origins on that period (specification, Floorplan).
     - ``scripts/check_floorplan.py`` on each placed partition (reserved tracks blocked and free of
       partition shapes) and on the partition abstracts.
   * - 11
     - The locked cell figures are twice the estimates, and sign-off accepts 1.5 times that.
     - medium
     - None. The locked figure is a ceiling, since synthesis settings alone move the count by half.
       The estimate stays the size target, ``CMACS`` is set to come nearest it, and counts are
       reported against it.
     - The first synthesis of each level for each ``CMACS`` tried, in the run record on synthesis.
   * - 12
     - The port entries gave one direction per interface, so the ready signals had no budget.
     - medium
     - Each interface's entry gives both directions, scan ports get 4 ns in mode ``shift``, and a last
       entry gives the driver and load of the clock, reset and test ports.
     - ``signoff run signoff/zsic.toml --early`` in CI (``make ci``).

Second review
-------------

A second review worked five cases through the specification as it stood at RTL freeze. Each case
was then turned into a directed test and run on the design. Two found faults that needed RTL
changes (listed under RTL freeze in the specification), one was a gap in the ports, one was
already handled, and one did not hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - After a core reset both streams resume at the same symbol, with ``rx_first`` a few cycles
       ahead of ``pb_first``. The symbol passes unmatched, its vectors fill a bank that no tone
       reads, and ``pb_`` stays a few cycles behind, so every later symbol passes unmatched and
       nothing is cancelled again.
     - high
     - While an unmatched symbol m is in progress, ``pb_`` symbols that are not one to seven ahead
       of m are dropped, one vector a cycle, and a bank still filling with one is freed
       (specification, History banks). ``pb_`` then catches up within the symbol and m+1 is
       matched. The review's own fix (drop m+1 and m+2 too) fails the pivot and solver runs, whose
       ``pb_`` legitimately runs further ahead.
     - Bench ``+test=resets``: a 3-cycle lead after a core reset, symbol 6 matched without waiting,
       exact ``UNMATCHED``, and the next solved slot applied. The RTL at freeze hung in this run.
   * - 14
     - A core-only reset (loss of lock) loses the tones and samples in flight. ``cl_`` and ``bt_``
       carried no position, so the demodulator and the transform engine misplaced every later
       tone and sample.
     - high
     - New ports ``cl_tone``, ``cl_first`` and ``cl_symbol`` repeat the received tone's marks, and
       ``tx_first`` is carried to ``bt_first``. The rest of an interrupted symbol is passed with its
       marks (specification, Resets).
     - Every bench run checks the marks of every cleaned tone and ``bt_`` word, across both resets of
       ``+test=resets``.
   * - 15
     - The core reset could end while the PLL was unlocked or stopped, and a core register access
       would then hang the register port.
     - high
     - Already handled for the register port: lock low reloads the reset counter, so the core stays
       in reset and ``CORE_RESET`` reads 1 until lock returns. The directed test found that a PLL
       stopped by ``ENABLE`` froze the core clock before the core saw the reset, leaving the stream
       ports open. A settings change now resets the core first and reaches the PLL 3 ``reg_clk``
       cycles later (specification, Resets).
     - Bench ``+test=pll``: PLL stopped for 2 us with ports checked closed, a register access while
       stopped, ``CORE_RESET`` held until lock at power-up and at restart.
   * - 16
     - Tones in interleaved group order (0, 32, 64, ...) overflow the partitions' two flush holding
       registers, since the partitions never stall.
     - medium
     - Already handled: admission reserves holding registers per partition when a tone is admitted
       and releases them after write-back. Assertions in the basis unit's and the lanes' flush
       units now fail on a flush with both holding registers full.
     - Bench ``+test=solver`` and ``+test=order``: stride symbols in a solved slot, coefficients
       checked bit-exact, at 12.0 cycles a tone. The assertion fires with admission's check removed.
   * - 17
     - One history write per tone interval cannot sustain one tone every three cycles, since the
       handovers between filling and draining a bank add cycles (3.003 a tone).
     - --
     - None needed: the case does not hold. A bank's last read and the next symbol's first write
       share one tone interval on separate phases of the macro, as do its last write and the first
       read of the next symbol, so the handovers cost no cycle.
     - Bench ``+test=workload``: 107,517 cycles over 35,839 tones (exactly 3), with ``pb_`` held
       back for 69,621 cycles (69,620 with the release 1.1 pin registers), so the bank loop binds. A one-interval delay per symbol fails it.

Release 1.1 review
------------------

The release 1.1 change (top clock distribution and port registers) was reviewed against the
requirements and the whole plan, with the release 1.0 records for facts. Rows 18 to 22 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A trunk on M7 at double width runs across the layer's direction (M7 is vertical in ASAP7)
       and at a width that the layer's width table does not allow (0.032, 0.16 and 0.288 um on M6
       and M7), so about 265 um of trunk would be DRC markers. Over the basis unit the M6 centre
       line is the partition's.
     - high
     - The trunk runs on M6 with double spacing at the minimum width, at the height of the reserved
       M6 band across the basis unit (y 138.24 to 141.12 um), and the branches run on M7
       (specification, Clocking).
     - Clock tree stage of the top and its record runs/clock_tree.rst, with the picture of trunk
       and branches; ``signoff run`` at the top, checks ``routing`` and ``drc``, both passed on the
       routed top (runs/clock_tree.rst, First sign-off of the routed top).
   * - 19
     - With the incoming ready registered at an output stream's pin register, ``cl_ready`` low in
       cycle c and high in c+1 and c+2 sends tone A in c+1 and again in c+2 (1,025 tones in the
       symbol). Advancing on the stale ready instead loses a word when ``cl_ready`` falls.
     - high
     - The port's ready drives the pin register's load enables and skid select directly, and only
       the ready sent upstream is registered (specification, Derived sizes and margins).
     - Bench ``+test=stalls``, both seeds: ``cl_ready`` and ``bt_ready`` follow a 97-cycle pattern
       of every four-run combination of one or two cycles low and high, for 60 periods in symbol 0
       and again in symbol 22, with every source at full rate. Every cleaned tone and ``bt_`` word
       is checked once, in order, against the model, and tones must still be taken at one per tone
       interval. A registered ready in ``zsic_output_slice`` fails the run.
   * - 20
     - A no-enable pin register in front of the basis unit's registered ``tx_ready`` copies that
       ready one cycle late. With ``bt_ready`` low and ``tx_valid`` high from cycle 0, samples 2
       and 3 are refused by the basis unit after the port took them, and two samples and their
       ``bt_`` words are lost.
     - medium
     - Each input stream enters a register slice at its pins, whose ready is registered from its
       own state, and whose data enables never come from the port's valid. ``tx_`` and ``pb_`` get
       two entries, and ``rx_`` one, since admission forms its ready a cycle ahead (specification,
       Derived sizes and margins).
     - Bench ``+test=stalls``, both seeds: ``tx_valid`` and ``pb_valid`` high from the first cycle
       after the power-up reset, with ``bt_ready`` and ``cl_ready`` low until ``tx_`` and ``rx_``
       are refused for 16 cycles, and the specification's limit of 6 outstanding samples checked
       in every run. Then, at full rate and again with the cleaned tones backed up into admission,
       each sink stalled and each source's valid dropped for one, two and three cycles from each
       phase of the tone interval. At full rate ``pb_`` and ``rx_`` take a word on one phase only,
       so their gaps start there. The review's pin register fails the run, with samples 2 and 3
       lost and more than 6 outstanding.
   * - 21
     - In mode ``shift`` the register-clock mux also selects ``scan_clk``, so the register clock's
       144 sinks join the core's tree. Left on their own short tree they sit about 300 ps ahead of
       the core's sinks (release 1.0 read a 351 ps shift hold miss before it delayed them).
     - medium
     - The register clock's tree gets delay stages after its mux until its registers' mean arrival
       of ``scan_clk`` lies within a stage of the core registers' (specification, Clocking). In
       ``func`` that tree is asynchronous to the core.
     - ``make clock-insertion`` in mode ``shift`` over every sink of both trees; shift hold at FF
       in ``signoff run`` and ``make flat-timing``. On the routed top the register clock's
       ``pll_applied`` registers are the earliest sinks in shift at FF (281.7 ps, skew 99.1 ps
       against 100 ps), and the one shift hold miss is at ``core_clk_out`` (runs/clock_tree.rst,
       First sign-off of the routed top).
   * - 22
     - Shift insertion counts from the ``scan_clk`` port, about 90 um from the mux, so release 1.0
       read a constant 77.4 ps more in ``shift`` than in ``func``; a func tree at the 500 ps gate
       reads about 577 ps in shift.
     - medium
     - The shift gate is the func gate plus the port's measured offset, and ``scan_clk`` enters at
       the foot of its pin region, the nearest point to the clock mux outside the PLL's keep-out,
       through one buffer (specification, Floorplan and Clocking).
     - ``make clock-insertion`` (and ``make clock-insertion-cts`` and ``-groute`` at those stages)
       in mode ``shift`` at SS, TT and FF. On the routed top the port's offset read 27.9 ps at SS,
       and shift insertion 584.9 ps against the limit of 595 ps plus that offset (runs/clock_tree.rst,
       First sign-off of the routed top).
