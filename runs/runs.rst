Runs
====

One row per run that decided something. Timing is at SS with 5% derates and 30 ps of setup
uncertainty. Placement runs have ideal clocks, so hold is not yet judged; no run has reached
global routing, so overflow and DRC are not yet measured. Records of each run are beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``make synth-<level>``, CMACS 4 and 5
     - all
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 38,590 / 34,013 / 28,029 cells
     - synthesis
   * - solver restructure, Yosys and OpenSTA without wires
     - solver
     - synthesis
     - +84 ps
     - 0
     - --
     - --
     - --
     - 12,178 cells
     - solver_closure
   * - ``make place-zsic_basis`` (first pass)
     - basis
     - detailed placement
     - +31.6 ps
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 5,243 um2 cells, 55.8%
     - placement_first_pass
   * - ``make place-zsic_lane`` (first pass)
     - lane
     - detailed placement
     - -56.7 ps
     - -5.5 ns
     - not run
     - 0.099 (placement)
     - not run
     - 4,948 um2 cells, 60.0%
     - placement_first_pass
   * - ``make place-zsic`` (first pass)
     - top
     - detailed placement
     - -195.6 ps
     - -83.6 ns
     - not run
     - 0.099 (placement)
     - not run
     - 4,123 um2 own cells, 65.7%
     - placement_first_pass
