Second routing pass
===================

The second pass carries the three fixes that the first pass's sign-off called for: memories two
rows apart, a buffer at every switching port, and the ECO stage on the routed database. The
partitions were rebuilt from floorplan to GDS with ``make gds-zsic_basis gds-zsic_lane`` and
``make views-zsic_basis views-zsic_lane`` (4 threads each). Slack is taken as in the first pass.

=====  ============  =========  =========  ========  ========  ==============  =========
Level  Stage         Setup WNS  Setup TNS  Hold      Overflow  Router markers  Run time
=====  ============  =========  =========  ========  ========  ==============  =========
Basis  placed        +93.5 ps   0          --        --        --              --
Basis  clock tree    +56.1 ps   --         +14.4 ps  --        --              293 s
Basis  global route  +21.4 ps   0          +9.7 ps   0         --              148 s
Basis  routed, ECO   +17.9 ps   0          +7.7 ps   --        0               2,443 s
Lane   placed        -43.9 ps   -152.8 ps  --        --        --              --
Lane   clock tree    -4.8 ps    --         +15.0 ps  --        --              309 s
Lane   global route  -21.6 ps   -193.7 ps  +13.4 ps  0         --              310 s
Lane   routed        -0.7 ps    -0.7 ps    +11.0 ps  --        0               1,966 s
Lane   ECO           +6.4 ps    0          +11.0 ps  --        0               48 s
=====  ============  =========  =========  ========  ========  ==============  =========

The memory gap removed every router marker. The port buffers cost the lane 44 ps at placement,
which the clock tree's repair recovered, and its last miss after routing (0.7 ps, into the
estimate's partial products from the broadcast input registers) went to the ECO, which swapped 11
cells to SLVT and left hold unchanged. The basis unit needed no swap. Insertion from the ``clk``
pin is 226.6 ps in the basis unit and 198.7 ps in the lane, with 31.9 ps and 25.6 ps of skew.
