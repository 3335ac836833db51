Floorplan figures
=================

These are the floorplans built by the second placement pass on the RTL of commit f3abf83
(``make views-zsic_basis``, ``make views-zsic_lane``, then ``make place-zsic``). The outlines
follow from the first synthesis at 53% utilization, so they move with the cell count.
Coordinates are in um, lower-left corners, with the die origin at 0, 0.

Shared grids
------------

=============================  ==============================================
Grid                           Value
=============================  ==============================================
Site and row                   0.054 x 0.270
M6 track pitch                 0.064
Band period                    8.640 (135 M6 tracks)
Reserved M6 band               2.880 (45 tracks) at the bottom of each period
Width and origin step          1.728
Core inset from the die edge   1.080
=============================  ==============================================

Outlines
--------

============  ==================  ==================  ===========  ==================================
Level         Die                 Core                Utilization  Memories
============  ==================  ==================  ===========  ==================================
Basis unit    58.752 x 267.840    56.592 x 265.680    52.3%        4 fakeram_256x64, R0, column at
                                                                   x 40.608, y 49.680 to 217.680
Lane          86.400 x 129.600    84.240 x 127.440    52.9%        4 fakeram7_128x64, R0, column at
                                                                   x 68.256, y 21.600 to 108.000
Top           414.720 x 285.120   412.560 x 282.960   64.3%        3 fakeram7_2048x39, MY, at
                                                                   x 4.320, 31.536, 58.752, y 58.320
============  ==================  ==================  ===========  ==================================

The basis unit is 31 band periods tall and a lane 15, so two lane rows and one period of channel
match the basis unit. The top's outline is 1.45:1. Utilization is taken at the floorplan stage,
before taps, scan and repair, and the top's figure includes its partitions and macros.

Partition origins
-----------------

=========  ===========  =================  ===========
Instance   Module       Origin             Orientation
=========  ===========  =================  ===========
u_basis    zsic_basis   96.768, 8.640      R0
u_lane0    zsic_lane    165.888, 146.880   R0
u_lane1    zsic_lane    262.656, 146.880   R0
u_lane2    zsic_lane    165.888, 8.640     R0
u_lane3    zsic_lane    262.656, 8.640     R0
u_pll      zsic_pll     373.248, 120.960   R0
=========  ===========  =================  ===========

Every partition origin lies on a whole number of band periods in y. The channels between the
columns are 10.368 wide and the channel between the lane rows is 8.640. The history region is
86.4 wide, and the east region runs from 349.056 to the die edge. The PLL keep-out is 10 on
every side, and the rows end at its west edge.

Power straps
------------

Offsets count from the core edge.

=====  ==========================================  =====================================================
Layer  Partition grid                              Top grid
=====  ==========================================  =====================================================
M1-M2  0.018 followpins, pitch 0.54                0.018 followpins, pitch 0.54
M5     0.120, spacing 0.072, pitch 3.456, at 0.6   as in the partitions, outside them
M6     0.544, pitch 8.64, at 2.76, so VDD starts   0.288, spacing 0.096, pitch 8.64, at 4.32, outside
       3.84 and VSS 6.72 into each band period,    the partitions
       pins on M6
M7     none                                        0.544, spacing 0.416, pitch 10.368, at 2.592
M8     none                                        1.6, spacing 10.9, pitch 25.0, at 6.25
M9     none                                        1.6, pitch 50.0, at 6.25, one strap under every bump
                                                   column, VDD and VSS alternating
=====  ==========================================  =====================================================

The bumps form a 25 um array. Over the PLL, M8 and M9 carry only ``VDDA`` and ``VSSA`` (1.6 wide,
pitch 40, in a grid of its own).
