Release 1.0 build
=================

The release was built from a clean clone of the repository on this machine (15 cores, 47 GB), with
an empty build folder and each level's thread count pinned (3 for each partition, 8 for the top).
The clone was made at commit 9c3b5b8, which built both partitions and the top through global
route. It was then brought to commit dc3faef, which changes no input of those stages, so ``make``
kept them and built the partitions' GDS and the top's detailed route, ECO and GDS. During the
top's detailed route it was brought to commit 61d82b4, which adds only the ``release`` target to the
Makefile. ``make -j 4 signoff``, ``make handoff``, ``make release`` and ``make integration-test``
ran at 61d82b4. The later commits change only
documents and records.

Stage times
-----------

Each stage runs in an OpenROAD session of its own, and its log ends with its elapsed time and peak
memory. The table gives the times in minutes, with the peak memory where it passed 4 GB.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - ``zsic_basis``
     - ``zsic_lane``
     - ``zsic``
   * - synthesis
     - 1.3
     - 1.2
     - 0.7
   * - floorplan, taps, grid, scan
     - 0.8
     - 0.7
     - 1.8
   * - global and detailed placement
     - 3.3
     - 2.3
     - 4.2
   * - clock tree
     - 1.2
     - 1.6
     - 5.4
   * - global route
     - 1.3
     - 2.9
     - 45.7
   * - detailed route
     - 40.8 (13.3 GB)
     - 31.9 (10.8 GB)
     - 89.9 (22.5 GB)
   * - ECO and route report
     - 1.3
     - 1.1
     - 121.2 (25.0 GB)
   * - abstract, timing views and GDS
     - 1.0
     - 0.9
     - 0.5
   * - total
     - 51.0
     - 42.5
     - 269.4

The partitions build side by side, and the top's floorplan waits for both views, so the build takes
about 5.3 hours of wall time with ``make -j 3``. The basis unit's detailed route was stopped once in
the session that built it, to keep memory for another run, and the time above is that of its
complete rerun.

Sign-off and release bars
-------------------------

``make -j 4 signoff`` took 55.3 minutes on the finished build: the three ``signoff run`` calls one
after another (basis unit and lane about 5 minutes each, the top 30 minutes, its DRC last at
1,766 s), then the project's own checks four at a time. Its last lines::

    zsic_basis: SIGNOFF PASS zsic_basis: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    zsic_lane: SIGNOFF PASS zsic_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    zsic: SIGNOFF OPEN zsic (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, faults
    fourstate: PASS
    scan_flush: zsic PASS, 12 chains, 22488 stages, 22488 scan flops
    check_floorplan zsic: 12 passed, 0 failed, 1 not applicable
    CLOCK INSERTION FAIL
    FLAT TIMING FAIL
    make signoff elapsed 3320.60 s

The lock check reads N/A in the clone, which has no locked limits beside it. In the project's own
checkout the same databases pass it (2 of 2 in the release runs below). Every figure of the three
sign-off reports equals that of the eighth pass's reports, except the time of the RTL simulation.
Flat timing and clock insertion give the eighth pass's figures line for line::

    mode   corner  setup WNS ps  setup TNS ps  hold WNS ps  hold TNS ps  ports failing  partition groups failing  latency stages failing  unannotated  verdict
    func   SS      -131.8        -13804.2      4.3          0.0          3/12           15/25                     2/16                    0            FAIL
    func   FF      44.6          0.0           -1.0         -3.6         1/12           11/25                     0/16                    0            FAIL
    shift  SS      922.0         0.0           -9.1         -9.1         0/14           14/30                     0/16                    0            FAIL
    shift  FF      923.6         0.0           -6.6         -118.2       1/14           17/30                     0/16                    0            FAIL

Clock insertion and skew from the PLL pin (``make clock-insertion``)::

    mode   corner  sinks  max insertion ps  min insertion ps  skew ps  clock cells  verdict
    func   SS      22375  625.5             433.0             192.5    5555         FAIL
    func   TT      22375  513.7             350.1             163.6    5555         FAIL
    func   FF      22375  454.1             292.5             161.6    5555         FAIL
    shift  SS      22519  702.9             510.4             192.5    5558         FAIL
    shift  TT      22519  570.9             385.1             185.8    5558         FAIL
    shift  FF      22519  500.6             305.4             195.1    5558         FAIL

The index of the flat timing reports, which ``scripts/flat_timing.py`` writes beside them and the
hand-off carries, is kept as runs/flat_timing_release_1_0.txt. It names the commit, netlists, SPEF
and SDC that the reports were made from, and the worst slack of every top port group and partition
pin group in each mode at SS, TT and FF.

``make release`` applies the release bars. The partitions were judged while the top's detailed route ran
(``make release RELEASE_LEVELS="zsic_basis zsic_lane"``, 13.5 minutes) and the top after its
sign-off (``make release RELEASE_LEVELS=zsic``, 34.7 minutes)::

    zsic_basis: SIGNOFF PASS zsic_basis: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    zsic_lane: SIGNOFF PASS zsic_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    zsic: SIGNOFF FAIL zsic (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, faults

The same release runs on the eighth pass's databases in the project's checkout, with the lock
compared, gave SIGNOFF PASS for both partitions (29 passed each) and, for the top, ``SIGNOFF FAIL
zsic (not signed off): 28 passed; failed: slack, clocks, electrical``.

Hand-off and integration test
-----------------------------

``make handoff`` took 3.2 minutes: the top's abstract, its Liberty views at SS, TT and FF in a
session each, and the collection, which it reads back::

    check_gds_assembly: 4 passed, 0 failed
    pass ports zsic: 41 ports (674 bits) agree in lef/zsic.lef, lib/zsic_slow.lib, lib/zsic_typical.lib, lib/zsic_fast.lib, netlist/zsic.v
    pass ports zsic_basis: 25 ports (355 bits) agree in lef/zsic_basis.lef, lib/zsic_basis_slow.lib, lib/zsic_basis_typical.lib, lib/zsic_basis_fast.lib, netlist/zsic_basis.v
    pass ports zsic_lane: 28 ports (327 bits) agree in lef/zsic_lane.lef, lib/zsic_lane_slow.lib, lib/zsic_lane_typical.lib, lib/zsic_lane_fast.lib, netlist/zsic_lane.v
    pass ports zsic_pll: 6 ports (27 bits) agree in lef/zsic_pll.lef, lib/zsic_pll_ss.lib, lib/zsic_pll_tt.lib, lib/zsic_pll_ff.lib
    check_handoff: 6 passed, 0 failed

The collection holds 826 MB. Its top Liberty views, abstract, netlist and SS parasitics equal those
collected by hand from the eighth pass's database. ``make integration-test`` then placed the
delivered block in the parent outline in a fresh OpenROAD session (5.1 minutes)::

    rx_valid       north       321.0      230.9
    cl_data[0]     south       806.0      116.1
    worst setup slack 321.0 ps, worst hold slack 116.1 ps (SS, extracted parasitics)
    integration: PASS

Comparison with the eighth pass
-------------------------------

The release build was compared file by file with the eighth pass's build.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Result
   * - final netlist of each level, partitions' LEF and SS, TT and FF Liberty
     - equal byte for byte
   * - final DEF and SPEF of each level, and the top's routed SPEF before the ECO
     - equal but for the date line
   * - final GDS of each level
     - equal in KLayout's layout comparison (the files differ only in their time stamps)
   * - detailed route and ECO logs of the top
     - the same violation count at every step of every iteration. The eighth pass's ECO log has one
       line more, from a clock-net repeater search that found no net, which was run in that pass
       and taken out again before the flow was committed.
   * - sign-off reports of the three levels
     - every figure equal but the RTL simulation time

The top's routed database from the detailed-route stage differs in a few thousand bytes of the
OpenROAD database file, while its parasitics are equal, and that was not traced further.
