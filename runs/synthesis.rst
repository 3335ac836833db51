First synthesis of each level
=============================

``CMACS`` sizes both partitions, and the planned cells are the estimates: lane 19,000, basis unit
24,000, top 11,000 of its own. Each level was synthesized by the project's ORFS synthesis
(``make synth-LEVEL``, SS libraries, LVT, RVT and SLVT allowed, DFFHQx4 not used) at both usable
values of ``CMACS``. Value 3 gives a tone interval of 4 cycles and misses the throughput target, so
it was not synthesized. Counts are all cells of ``synth_stat.txt``, macros included.

=========  ==========  ===================  ===================  ==============================
Level      Planned     ``CMACS`` = 4        ``CMACS`` = 5        Run
=========  ==========  ===================  ===================  ==============================
Basis      24,000      38,590               41,667               ``make synth-zsic_basis``
Lane       19,000      34,013               33,673               ``make synth-zsic_lane``
Top own    11,000      19,268               19,377               ``make synth-zsic``
=========  ==========  ===================  ===================  ==============================

The first synthesis of the top gave 28,029 cells with the first solver (17,973 cells of its own).
The top's count above is with the solver restructured for timing (about 12,200 cells). The top's
logic depends on ``CMACS`` only through the tone interval. The partitions' counts were taken on the
RTL of their first synthesis; on the RTL of the second placement pass (commit f3abf83) they are
39,600 (basis) and 33,705 (lane) at ``CMACS`` = 4.

Weighted by instances (one basis unit, four lanes) the partitions come to 174,600 cells at 4 and
176,400 at 5, and the basis unit alone is nearer its estimate at 4, so ``CMACS`` stays at 4. The
counts lie 1.6 to 1.8 times over the estimates and under the locked ceilings (48,000 and 38,000,
which sign-off accepts up to 1.5 times). The multipliers dominate: four 12 x 12 complex
multiply-accumulators in the basis unit take about 17,300 cells, and the lane's sixteen 16 x 12
real products about 20,400. Cell counts are estimates, and no logic was added or removed to move
them.
