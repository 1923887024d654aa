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

.. list-table:: Routed cells by kind (``runs/placed_cells.tcl``)
   :header-rows: 1

   * - Kind
     - final-18: cells
     - final-18: um2
     - final-20: cells
     - final-20: um2
   * - Synthesized cells
     - 39,955
     - 805,038
     - 39,955
     - 805,080
   * - Tie cells
     - 6,474
     - 46,986
     - 1,163
     - 8,441
   * - Port buffers
     - 172
     - 1,457
     - 173
     - 1,475
   * - Repair buffers
     - 11,852
     - 116,670
     - 11,799
     - 116,994
   * - Memory channel buffers
     - 212
     - 3,114
     - 212
     - 3,114
   * - Clock tree
     - 2,389
     - 48,370
     - 2,391
     - 48,183
   * - Hold cells
     - 945
     - 15,422
     - 553
     - 9,047
   * - Antenna diodes
     - 90
     - 490
     - 106
     - 577
   * - Total
     - 62,089
     - 1,037,547
     - 56,352
     - 992,910

Of final-20's hold cells, 56 delay scan inputs (322 in final-18), 310 flop
data inputs, 295 of them behind a clock gate (464 and 455), and 187 memory
inputs (159). The feed points written
from the final database equal the committed ones.
The routed design fills 51.9% of the core, within the floorplan check's band,
with 992,910 um2 of cells against 1,037,550 um2 in final-18.

Sign-off
--------

Sign-off confirmed the miss on its own extraction::

    FAIL  slack        41 of 42 items passed, 91 s
            fail setup/func/slow_1p08V_125C: -0.073665 ns (at least 0), config_address[4]$_DFFE_PP_/Q to response_data[15]$_SDFF_PP0_/D; 1 of 16944 endpoints miss, by 0.07366 ns in all

Every other check passed, among them ir, lvs, routing, power, equiv,
mutants, coverage, gatesim, clocks, electrical, antenna and the kit's DRC
deck::

    PASS  drc          3 of 3 items passed, 1810 s
    SIGNOFF FAIL mlt_tracker (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The miss stands in ``signoff/pending`` as the flow on main's. The run wrote
its figures with ``RECORD=1`` into the build's own checkout, and
``runs/signoff.csv`` keeps release 1.2's, because this build is no release
build.

What is left
------------

Three causes remain open: the full route of every ECO round, which moves long
nets by more than the margin, the clock skew of the path, whose capture
register sits at the early end of the window, and the ECO's bar on new
buffers.
