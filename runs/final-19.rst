final-19: release 1.3's first clean build, stopped after the routed ECO
=======================================================================

final-19 was a clean ``make signoff THREADS=12 RECORD=1`` of commit a64dfee
from an empty build folder and an empty home: release 1.3's shared tie cells,
scan order, clock stage fixes and outline, with the routed ECO on the
corner-scaled extraction and setup repaired by sizing alone. It was stopped
in the clock trunk stage, because the ECO had left setup missed on the
configuration read mux, and no sign-off ran.

Up to global route it repeated trial O exactly (``runs/area-02.rst``): 1,163
tie cells, 217,775 um of scan links with 676 between gates, and the same
clock stage moves, although O ran on eight threads and this build on twelve.
The clock window at the clock tree stage was the same, and global route had
no overflow.

The ECO's setup repair read the slow-scaled extraction of the detailed route
at -0.193 ns and took it to -0.012 ns by resizing 34 cells. The full route
that followed put the same path back at -0.050 ns, and the second round
resized 20 cells without moving the worst one::

    0* | ... |   -0.050 | ... |      8 | response_data\[18\]$_SDFF_PP0_/D
    final | ... |   -0.050 | ... |      3 | response_data\[18\]$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

    eco: after round 2
    response_data[18]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    8.54    8.59   -0.06 (VIOLATED)
    response_data[15]$_SDFF_PP0_/D (sg13g2_sdfrbpq_2)    8.58    8.62   -0.03 (VIOLATED)

The path runs from ``config_address[4]``, a gated register whose clock
arrives late (2.461 ns with the grade), through 3.3 ns of the configuration
read mux to ``response_data[18]``, a free register clocked early (1.815 ns).
Its a221oi_1, o21ai_1 and nand3_1 cells have no larger drive in the kit, so
sizing alone had nothing left. On this build's first ECO round, the same
repair with pin swaps reached +0.035 ns, and with every move but buffer
removal +0.100 ns. Commit 5740a14 lets the ECO use every move but buffer
removal, and the next clean build runs with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-19
   * - Cell area after the ECO
     - 993,030 um2, 51.9% of the core
   * - Hold after the ECO, fast-scaled extraction
     - +0.02 ns (``u_cost_array.held_centre[33]``)
   * - Hold cells added by the ECO
     - 6
   * - Drivers upsized for slew (0.33 ns)
     - 52 and 33
   * - Run time to the end of the ECO
     - 4,569 s

The trunk repair, fill, GDS, views, the project's scripts and sign-off were
not run on this build.
