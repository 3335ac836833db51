Layout checks on routed databases
=================================

``scripts/check_floorplan.py`` holds a level's database to the floorplan targets. With
``--routed`` it also takes the database as routed and filled (by default ``build/LEVEL/final.odb``)
and fails plainly when no routed wire is in it. At the top it then extracts the analog supplies
from the layout (``--gds``, by default ``final.gds`` beside the database) with
``scripts/check_layout.py``, which runs under the klayout Python module. The targets that sign-off
does not measure are held as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule and method
   * - ``slvt``
     - At most 25% of the cells of each level are SLVT. Taps, fill, decap and macros are left out,
       and clock tree buffers count.
   * - ``slvt with partitions``
     - The same share over all levels at the top, with each partition's database (found beside the
       top's, under the partition's name) counted once for every instance.
   * - ``utilization``
     - Starting utilization of a partition, from its synthesized netlist and taps against the core,
       as at the floorplan. The netlist must have as many flip-flops as the database, so that it is
       the netlist that the database was built from. Clock tree cells, fill and decap are reported
       apart, and fill and decap are not counted in the placed figure.
   * - ``channels``
     - Gaps between partition instances, unchanged, since fill and clock buffers do not move them.
   * - ``pll keep-out``
     - No instance of any kind (cell, tap, fill, decap, macro, partition) within 10 um of the PLL,
       and the ring inside the die is held by a hard blockage or halo.
   * - ``pll routing``
     - Blockages on M1 to M7 over the PLL. No signal or clock wire, via or special wire over it up
       to M7 except where it reaches a pin, no partition abstract over it, and no core supply shape
       over it on any layer.
   * - ``reserved m6 bands``
     - No partition shape (wire or via of any net, pin, macro pin or obstruction, metal fill)
       overlaps a band of ``bands.txt``. The partition's abstract beside the database must be the
       size of the die and leave the bands open too.
   * - ``clock pin slew``
     - Not applicable while no SDC under ``constraints/`` sets ``set_max_transition -clock_path``.
       Such a limit makes the check fail until the measurement exists.
   * - ``analog supply``
     - Connectivity of M1 to M9 through V1 to V8 is extracted from the GDS, with layer numbers read
       from the kit's layer map and the stack from its technology LEF. The PLL is empty in the GDS,
       so its ``VDDA`` and ``VSSA`` pins are added from its abstract as placed in the database. Each
       analog net is seeded from those pins and from the shapes that the DEF names after it. It
       fails when its extracted net carries any other label or touches a shape named ``VDD``,
       ``VSS`` or the other analog net.

Faults
------

Each check was seen to fail on a damaged copy (``tests/faults``, planted through
``plant_layout.py``), with the clean copy passing the same check. The copies were the placed
databases of the second placement pass and a GDS streamed from the placed top with the
partitions' GDS merged, as the flow's ``gds.sh`` does.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Fault
     - Damage
     - Failing line
   * - ``lane_slvt_over``
     - 4,415 RVT cells swapped for SLVT
     - ``FAIL slvt: SLVT 9360 of 35999 cells, 26.0% ... over the specification's 25%``
   * - ``top_slvt_lanes``
     - lane at 33% SLVT, the top's own cells unchanged
     - ``FAIL slvt with partitions: all levels: SLVT 54224 of 202883 cells, 26.7%``
   * - ``lane_netlist_stale``
     - one flip-flop taken out of ``synth.v``
     - ``FAIL utilization: ... synth.v has 3231 flip-flops and the database 3232``
   * - ``top_keepout_fill``
     - filler cell 2.16 um north of the PLL
     - ``FAIL pll keep-out: 1 instance within 10 um of u_control.u_pll (1 fill)``
   * - ``top_pll_via``
     - a lone M4 to M5 via over the PLL
     - ``FAIL pll routing: via_over_pll runs over u_control.u_pll on M4``
   * - ``top_pll_abstract``
     - ``u_lane1`` moved 2 um over the PLL
     - ``FAIL pll routing: the abstract of u_lane1 (zsic_lane) has metal on M1 over u_control.u_pll``
   * - ``top_pll_strap``
     - VDD strap on M8 across the PLL
     - ``FAIL pll routing: VDD has a shape on M8 over u_control.u_pll``
   * - ``lane_band_via``
     - a lone M5 to M6 via in the fourth band
     - ``FAIL reserved m6 bands: via_on_band on the band from 25.920 to 28.800 um``
   * - ``lane_band_abstract``
     - abstract's VDD pin moved into a band
     - ``FAIL reserved m6 bands: pin VDD of zsic_lane.lef on the band from 120.960 to 123.840 um``
   * - ``lane_wires_removed``
     - every wire removed, checked as routed
     - ``FAIL reserved m6 bands: no routed wires in ...``
   * - ``lane_clock_slew``
     - ``set_max_transition -clock_path`` in a copy of the lane's SDC
     - ``FAIL clock pin slew: clock-path slew is limited ...`` (``n/a`` before)
   * - ``top_supply_strap``
     - M8 patch from a VDD strap to the VDDA strap in the GDS
     - ``FAIL analog supply: VDDA carries the labels VDD``
   * - ``top_supply_pin``
     - VSS-named M7 wire over the PLL's first VDDA pin in the GDS
     - ``FAIL analog supply: VDDA touches VSS on M7``

``lane_wires_removed`` needs a routed source. On a placed one its clean run fails as well, and it
ends with exit 2. The other 29 Python faults, the older ones included, were caught on the placed
copies. The seven lane faults were then run again on a copy of the first routed lane
(``build/zsic_lane/final.odb``), checked with ``--routed``, and all seven were caught, this one
included.

Results
-------

Only the lane was routed when the checks were written. The top's figures are from its placed
database and a GDS streamed from it, so the supply extraction has not yet seen signal routing.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - SLVT
     - Starting utilization
     - Other
   * - zsic_basis
     - placed
     - 13.0% of 38,692
     - 52.8%
     - 279 abstract shapes on M6 clear of the 31 bands
   * - zsic_lane
     - placed
     - 13.7% of 35,999
     - 53.3%
     - 135 abstract shapes on M6 clear of the 15 bands
   * - zsic_lane
     - routed
     - 18.8% of 39,316
     - 53.3%
     - 1,428 shapes on M6 (618 of signal nets) clear of the bands; clock tree 122 um2 and fill
       3,921 um2 apart; 14 s
   * - zsic
     - placed
     - 8.3% of 20,195 own, 13.1% of 202,883 over all levels
     - --
     - VDDA and VSSA one piece each, 13 shapes on M7 and M8, touching no other supply (25 s)

The routed lane's abstract was the one written from its placed database, which has the same die
and bands. The lane's SLVT share rose by 5 points through the clock tree (SLVT buffers) and timing
repair.

The keep-out check used to fail the top because the 10 um ring runs past the east edge of the die,
where no blockage can be. The ring is now clipped to the die.

Not covered
-----------

The supply extraction sees the memories and the PLL only as far as the GDS and the PLL's abstract
show them. Both are empty cells, so a short inside them is not seen, and a core shape that meets
the PLL's obstruction without touching a pin is caught only by ``pll routing`` on the database.
Clock pin slew is not measured, because no SDC limits it. The routed top, its GDS and the abstract
written from the routed lane have not been checked yet.
