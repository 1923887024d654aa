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

Routed database
---------------

The trunk repair, fill, GDS and views followed, and every script of
``make signoff-scripts`` passed on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.813 to 2.374 ns, skew 0.561 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.076 to 1.248 ns, skew 0.171 ns
    clock trunks: PASS, 746 nets on Metal4 Metal5 at double width or more
    clock tree: worst sink clock transition 0.073 ns at insert_data[52]$_DFFE_PP_/CLK, target 0.105 ns, 0 pins over
    clock tree: worst sink clock transition 0.116 ns at u_cost_array.rest_column[57]$_DFF_P_/CLK, target 0.175 ns, 0 pins over
    gate timing: 111 gates, worst hold slack 0.2337 ns at the fast corner, 0 delay cells on the enables
    floorplan check: ok utilization 51.9% of the routed design (cells 992910 um2, macros 481354 um2)
    floorplan check: ok 71 front-end pins stand at their recorded positions
    floorplan check: ok 8 chains hold 8217 scan flops, each on its own clock
    scan_shift: PASS after 57 s
    xcheck: PASS
    signoff-scripts: all passed

The feed points written from the final database equal the committed ones.
The routed design fills 51.9% of the core, within the floorplan check's band,
with 992,910 um2 of cells against 1,037,550 um2 in final-18.

What is left
------------

The setup miss was read on the ECO's slow-scaled extraction, which reads as
sign-off does, and nothing after the ECO repairs setup.

Three causes remain open: the full route of every ECO round, which moves long
nets by more than the margin, the clock skew of the path, whose capture
register sits at the early end of the window, and the ECO's bar on new
buffers.
