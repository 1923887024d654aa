final-20: release 1.3's second clean build, resumed after the routed ECO
========================================================================

final-20 was started as a clean ``make signoff THREADS=12 RECORD=1`` of
commit 5740a14 from an empty build folder and an empty home, with the routed
ECO's setup repair allowed every move but buffer removal. Up to detailed
route it repeated final-19 exactly. The first ECO round then stopped::

    [WARNING RSZ-0075] makeBufferedNet failed for driver cost\[628\]$_DFF_P_/Q
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43419_/Y' and net '_13673_' at grid (1558800, 126000): found route to 1 pins, expected 5
    Error: eco.tcl, 114 RSZ-0074

The resizer rebuffers a net from its global route, and the incremental route
that the ECO opens holds no complete guide for a net that it has not routed.
Commit ecb7273 allows sizing and pin swaps only. The same checkout was moved
to ecb7273 and ``make signoff THREADS=12 RECORD=1`` run again in the same
build folder. Only the ECO and the stages after it ran again, because no
input of an earlier stage had changed (``flow: inputs of 5_3_eco changed``).
This is therefore not a clean build, and its sign-off is not a release
build's.

Routed ECO
----------

With pin swaps the repair passes the path in each round, but the full route
that follows each round moves it back::

    round 1:     0* | ... |   -0.193 | ... |     13 | response_data\[18\]$_SDFF_PP0_/D
                 final | ... |    0.075 | ... |      1 | response_data\[18\]$_SDFF_PP0_/D
                 [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
                 [INFO RSZ-0043] Swapped pins on 20 instances.
    round 2:     0* | ... |   -0.067 | ... |      9 | response_data\[18\]$_SDFF_PP0_/D
                 final | ... |    0.097 | ... |      1 | response_data\[18\]$_SDFF_PP0_/D
    eco: after round 2
    response_data[15]$_SDFF_PP0_/D (sg13g2_sdfrbpq_2)    8.58    8.67   -0.09 (VIOLATED)
    u_cost_array.held_centre[33]$_DFF_P_/D (sg13g2_sdfrbpq_2)    0.86    0.89    0.03 (MET)

Each full route moved the worst path by about 0.14 ns, more than the ECO's
margin of 0.1 ns. The paths end at ``response_data``, free registers of the
response stage clocked early, and start at ``config_address``, gated
registers clocked late, through the configuration read mux. The ECO added 6
hold cells and upsized 52 and 33 drivers for slew. Its cells take
992,888 um2 after the second round, 51.9% of the core.

What is left
------------

The trunk repair, fill, GDS, views, the project's scripts and sign-off were
still running when this record was written, so their figures are not given
here. The setup miss was read on the ECO's slow-scaled extraction, which
reads as sign-off does, and nothing after the ECO repairs setup.

Three causes remain open: the full route of every ECO round, which moves long
nets by more than the margin, the clock skew of the path, whose capture
register sits at the early end of the window, and the ECO's bar on new
buffers.
