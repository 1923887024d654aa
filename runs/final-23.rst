final-23: release 1.4's build
=============================

final-23 is ``make signoff THREADS=12 RECORD=1`` from an empty build folder
and an empty home. It started at commit bdbd732, the first flow inputs with
the spare modules, the shift constraints that time ``scan_en``, the flow's
hold repair of ``scan_en`` from both clocks and the clock stage repair of
``cts-reads-01.rst``. Every stage up to the routed ECO ran once, and its
logs repeat those of the trial build final-22, run at eight threads, in the
spare insertion, the clock repair and the ECO's first read.

The trunk stage stopped
-----------------------

The trunk stage's last step routes the signals round the held trunks. It
kept one Metal2 spacing through 64 iterations and the stage stopped::

    trunks: route left 2 violations
    Error: trunk_repair.tcl, 314 trunks: violations remain after the signal route round the held trunks
    violation type: Metal Spacing
        srcs: net:clknet_4_2__leaf_u_peak_regfile.g_bank\[1\].bank_clk net:net31136
        bbox = (220.0400, 107.6000) - (220.2200, 107.6200) on Layer Metal2

``clknet_4_2__leaf_...`` is a trunk, held as it was routed, which ends on
the input of the leaf buffer ``clkbuf_leaf_76_...``. Beside that buffer stands
``_37079_`` (sg13g2_o21ai_1), whose ``A1`` pin is on ``net31136``, and the
router found no access to that pin that kept its spacing to the trunk. No
spare cell is near. On a copy of the stopped route, routing ``net31136``
again alone from new guides kept the violation (1 left after 16
iterations), and mirroring ``_37079_`` in place, which moves its pins and
keeps its footprint, with its four nets routed again, left none.

Commit 847097c routed the named nets again inside the signal route's own
session, and commit dab7b44 mirrored the cell there. Both kept the
violation, the second because the router reads the cells once a session and
did not see the new orientation::

    trunks: mirrored _37079_ at a violation on net31136
    trunks: 2 violations left, 4 nets of the mirrored cells routed again
    trunks: 2 violations left, 0 nets of the mirrored cells routed again

Commit 6ba290e moves the mirroring into a step of its own, which reads the
signal route's database in a new process, mirrors the signal cell nearest
each violation once, routes its nets again in up to 16 iterations and
repairs antennas. On a copy of the first stopped signal route it left no
violation::

    trunks: mirrored _37079_ at a violation on net31136
    trunks: 1 cells mirrored, 4 of their nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    trunks: 0 of 740 clock nets above the leaf level break the trunk rule
    trunks: route left 0 violations

Between bdbd732 and 6ba290e no input of any stage before the trunk stage
changed, so each time make ran the trunk stage again on the same build
folder, and then the stages after it. A build of 6ba290e from an empty folder
at twelve threads would repeat every earlier stage of this one, but that
was not run.

Routed database
---------------

The third trunk stage's signal route left the same single violation, and the
mirror step cleared it::

    trunks: mirror route of 5_4_trunks_signals into 5_4_trunks_mirrored
    trunks: 0 of 740 clock nets above the leaf level break the trunk rule
    trunks: route left 0 violations

Every script of ``make signoff-scripts`` passed on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.804 to 2.309 ns, skew 0.505 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.076 to 1.249 ns, skew 0.173 ns
    clock trunks: PASS, 740 nets on Metal4 Metal5 at double width or more
    clock tree: worst sink clock transition 0.074 ns at u_cost_array.win_centre[35]$_DFF_P_/CLK, target 0.105 ns, 0 pins over
    clock tree: worst sink clock transition 0.119 ns at u_cost_array.rest_column[41]$_DFF_P_/CLK, target 0.175 ns, 0 pins over
    clock tree: 112 spare flops with a tied clock, not clock sinks
    gate timing: 111 gates, worst setup slack 0.7861 ns at the slow corner, 0 delay cells on the enables
    gate timing: 111 gates, worst hold slack 0.2392 ns at the fast corner, 0 delay cells on the enables
    floorplan check: ok utilization 52.5% of the routed design (cells 1009460 um2 with spare cells 14123 um2 and their ties 2439 um2, macros 481354 um2)
    floorplan check: ok 71 front-end pins stand at their recorded positions
    floorplan check: note 56 spare modules, 896 spare cells of 14123 um2 and 336 ties of 2439 um2
    floorplan check: ok 8217 registers within 194.2 um of a spare module centre, the farthest u_config_regs.g_shadow[12].stored[20]$_DFF_PN0_
    floorplan check: ok 8 chains hold 8217 scan flops, each on its own clock; 112 spare flops with a tied clock are on none
    scan_shift: PASS after 52 s
    xcheck: PASS
    signoff-scripts: all passed

Each memory's clock leads its capture flops by 0.030 to 0.062 ns at the slow
corner, within the 0 to 0.15 ns that the read path allows. The gates' worst
setup slack fell from 1.438 to 0.786 ns, still positive, and was not traced.
The spare map view lists the 56 modules, and no stage log holds ODB-0369,
ODB-0370 or ODB-0383.

.. list-table:: Routed cells by kind (``runs/placed_cells.tcl``)
   :header-rows: 1

   * - Kind
     - final-21: cells
     - final-21: um2
     - final-23: cells
     - final-23: um2
   * - Synthesized cells
     - 39,955
     - 805,109
     - 39,955
     - 805,158
   * - Tie cells
     - 1,163
     - 8,441
     - 1,163
     - 8,441
   * - Port buffers
     - 173
     - 1,475
     - 173
     - 1,472
   * - Repair buffers
     - 11,805
     - 117,040
     - 11,845
     - 117,486
   * - Memory channel buffers
     - 212
     - 3,104
     - 212
     - 3,095
   * - Clock tree
     - 2,390
     - 48,169
     - 2,386
     - 48,091
   * - Hold cells
     - 552
     - 9,030
     - 523
     - 8,562
   * - Antenna diodes
     - 106
     - 577
     - 109
     - 593
   * - Spare cells (112 flops, 672 gates, 112 diodes)
     - 0
     - 0
     - 896
     - 14,123
   * - Spare tie cells
     - 0
     - 0
     - 336
     - 2,439
   * - Total
     - 56,356
     - 992,945
     - 57,598
     - 1,009,460

Of the 523 hold cells, 52 delay scan inputs, 288 flop data inputs, 274 of
them behind a clock gate, and 182 memory inputs. One delays a scan enable
input, on ``scan_en``'s network.

Sign-off
--------

``make signoff`` ended with SIGNOFF PASS and every script passing, so make
ended without error::

    setup/func/slow_1p08V_125C pass 0.094694 ns, u_greedy_matcher.digit[1].update_reaches[6] to u_greedy_matcher.active_second[0]
    hold/func/fast_1p32V_m40C pass 0.027956 ns, u_cost_array.win_centre[114] to u_cost_array.held_centre[114]
    hold/shift/fast_1p32V_m40C pass 0.027956 ns, the same path
    removal/shift/fast_1p32V_m40C pass 0.045145 ns, rst_pose_n to u_reset_pose.first_stage
    slew/shift/slow_1p08V_125C pass 0 pins over; worst wire32702/A 0.4231 ns (at most 0.45)
    deck pass ran 862 KLayout rules
    drop/VDD pass 0.06075 %, drop/VSS pass 0.052917 %
    figures: ... cell_area_um2=1.0095e+06 power_mw=19.551 period_ns=7.35 setup_slack_ns=0.094694 hold_slack_ns=0.027956 ...
    SIGNOFF PASS mlt_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The shift mode now times ``scan_en`` and every capture path at the tester
period, and all its checks passed: setup 6.397 ns at the slow corner, hold
0.028 ns at the fast one on a capture path, and the transition check on the
scan enable network (0.318 ns at a clock gate, ``scan-enable-01.rst``). The
crossing check passed with the new shift constraints (9 of 9). The run wrote
its figures into ``runs/signoff.csv`` of the build's checkout. The ECO's two
rounds reached +0.185 and +0.194 ns, the routes after them left +0.072 and
+0.08 ns, and sign-off read +0.0947 ns.

Power at the sensor rate, read with ``signoff run
signoff/mlt_tracker.window.toml --only power`` on the same build, is
10.411 mW (tree 4.77 mW) against final-21's 10.436 mW, and 19.551 mW over
the sustained run (tree 6.64 mW) against 19.58 mW.

.. list-table:: Against the release 1.4 targets
   :header-rows: 1

   * - Target
     - Required
     - final-23
   * - Registers within reach of a spare module
     - every register within 200 um
     - 8,217, the farthest at 194.2 um
   * - Spare cell area
     - 9,900 to 14,900 um2 without ties
     - 14,123 um2, and 2,439 um2 of ties
   * - Outline, die, pins and straps
     - release 1.3's
     - 2083.68 x 1389.12 um die, 71 front-end pins at their positions, 27 straps of each net on TopMetal1
   * - Routed utilization with the spare cells
     - 51 to 53%
     - 52.5%
   * - ``scan_en`` in the shift mode
     - timed on both clocks, transition at most 0.45 ns, setup and hold met
     - 0.318 ns slow and 0.122 ns fast at worst; setup and hold met
   * - Power at the sensor rate, and over the sustained run
     - at most 2% above 10.44 and 19.58 mW
     - 10.41 and 19.55 mW
   * - Hold cells
     - at most 552 and those of the scan enable network
     - 523, one of them on the scan enable network

Every other figure of release 1.3's table holds (README). The layout picture
of the final database is ``final-23.png``, made by
``scripts/layout_picture.py``, with the spare cells in green.

Release runs
------------

Commit 3f77b8a recorded this build's figures and changed no flow input. The
build's checkout was moved to it, and ``make signoff THREADS=12`` ran on the
same build folder. No stage ran again (no ``inputs of`` line), and every
script passed. Sign-off passed with the full deck::

    PASS  drc          3 of 3 items passed, 1648 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

Beside it, ``signoff run signoff/mlt_tracker.toml --release -j 12`` with an
``--out`` of its own gave::

    PASS  drc          3 of 3 items passed, 552 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars the command left the kit's extra DRC rules out, as
its note says, and the full deck ran in the sign-off of ``make signoff``.

Not run
-------

A build of the release's flow inputs from an empty folder at twelve threads
in one pass was not run (section The trunk stage stopped). The timing of a
change made with the spare cells was not read, and the kit's DRC and LVS
decks did not run on the spare trial's layout.
