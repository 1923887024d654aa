Runs
====

Each row is a run of the flow that decided something. The records beside
this table give the tool's own lines, the diagnosis and what followed. Setup
figures are at the slow corner with the grade derates, hold at the fast
corner; clocks are ideal before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
     - Record
   * - First RTL, PEAKS 12
     - detailed placement
     - -3.07
     - -1191.9
     - not read
     - not routed
     - not run
     - 61,512 synthesized
     - 3,206,900
     - ``place-01.rst``
   * - Geometry reworked, PEAKS 12
     - detailed placement
     - -1.33
     - -69.3
     - -0.20
     - not routed
     - not run
     - 48,916 synthesized, 71,180 placed
     - 3,141,700
     - ``place-01.rst``
   * - PEAKS 10, cost array and matcher reworked, setup repair
     - detailed placement
     - -0.40
     - -3.25
     - -0.20
     - not routed
     - not run
     - 43,565 synthesized, 62,618 placed
     - 2,961,700
     - ``place-02.rst``
   * - PEAKS 12, clock tree and global route trial
     - global route
     - -0.857
     - -56.76
     - -0.007
     - 0
     - not run
     - 48,916 synthesized
     - 3,141,700
     - ``cts-grt-01.rst``
   * - PEAKS 10, matcher third cycle reworked
     - detailed placement
     - -0.090
     - -0.21
     - not repaired
     - not routed
     - not run
     - 719,041 um2 synthesized
     - 2,961,700
     - ``place-03.rst``
   * - PEAKS 10, old matcher, first routed trial with sign-off
     - GDS
     - -0.674 (sign-off)
     - -10.35 (sign-off)
     - +0.022 at global route
     - 0
     - clean
     - 1,120,500 um2 routed
     - 2,961,700
     - ``route-01.rst``
   * - PEAKS 10, reworked matcher
     - global route, stopped
     - not read
     - not read
     - not read
     - not cleared after 174 iterations
     - not run
     - not read
     - 2,961,700
     - ``grt-02.rst``
   * - PEAKS 10, memory inputs split by channel
     - global route, stopped
     - not read
     - not read
     - not read
     - not cleared after 80 iterations
     - not run
     - 1,118,500 um2 after the clock tree
     - 2,992,600
     - ``grt-03.rst``
   * - Frozen outline, channels closed to placement (two runs)
     - global route, stopped
     - -0.01 after the clock tree
     - -0.01
     - +0.03 after the clock tree
     - not cleared after 100 and 143 iterations
     - not run
     - 1,131,900 um2 after the clock tree
     - 3,108,700
     - ``grt-04.rst``
   * - Frozen outline to GDS, full sign-off (memory clock behind a gate)
     - GDS, sign-off
     - met (sign-off)
     - 0
     - -0.009 (sign-off)
     - 0
     - clean
     - 44,723 synthesized, 68,369 routed
     - 3,108,700
     - ``final-01.rst``
   * - Memory clock fix, partial sign-off
     - GDS, sign-off without drc
     - +0.031 (sign-off)
     - 0
     - -0.0097 (sign-off)
     - 0
     - not run
     - 44,715 synthesized, 68,369 routed
     - 3,108,700
     - ``final-02.rst``
   * - Routed ECO trials on the database of ``final-02.rst`` (three trials)
     - detailed route
     - not read
     - not read
     - +0.01 (flow extraction)
     - 0
     - not run
     - 46 to 283 cells changed
     - 3,108,700
     - ``eco-01.rst``
   * - First ``make signoff`` with the routed ECO (one round)
     - GDS, sign-off
     - +0.071 (sign-off)
     - 0
     - +0.0125 (sign-off)
     - 0
     - clean
     - 44,715 synthesized, 1,139,129 um2 routed
     - 3,108,700
     - ``final-03.rst``
   * - Routed ECO in two rounds
     - GDS, sign-off
     - +0.080 (sign-off)
     - 0
     - +0.0086 (sign-off)
     - 0
     - clean
     - 44,715 synthesized, 1,139,215 um2 routed
     - 3,108,700
     - ``final-04.rst``
   * - ECO upsizing from 0.30 ns
     - GDS, sign-off
     - +0.059 (sign-off)
     - 0
     - +0.0154 (sign-off)
     - 0
     - clean
     - 44,715 synthesized, 1,139,507 um2 routed
     - 3,108,700
     - ``final-05.rst``
   * - Trunk route trials on the database of ``final-05.rst`` (six trials)
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - not run
     - 44,715 synthesized
     - 3,108,700
     - ``trunks-01.rst``
   * - Trunks routed first and held, two-round ECO
     - GDS, sign-off
     - -0.053 (sign-off)
     - -0.135
     - +0.0047 (sign-off)
     - 0
     - 118 (shorts to held trunk vias)
     - 44,715 synthesized, 1,139,122 um2 routed
     - 3,108,700
     - ``final-06.rst``
   * - Synthesis by unit, and placed cells by kind on the database of ``final-05.rst``
     - synthesis
     - not read
     - not read
     - not read
     - not routed
     - not run
     - 49,561 by unit, 44,715 flat, 68,386 placed
     - 3,108,700
     - ``size-01.rst``
   * - Trunk check with the 3.0 um rule on the databases of ``final-05.rst`` and ``final-06.rst``
     - check only
     - not read
     - not read
     - not read
     - 0
     - not run
     - 44,715 synthesized
     - 3,108,700
     - ``trunks-02.rst``
   * - Trunk repair trials on the database of ``final-05.rst`` after its ECO (five trials)
     - detailed route, then routing, LVS and DRC of trial 1
     - not read
     - not read
     - not read
     - 0
     - clean (trial 1)
     - 44,715 synthesized
     - 3,108,700
     - ``trunks-03.rst``
   * - Hand-off views of the database of ``final-05.rst``
     - views
     - +0.0411 (views' own parasitics)
     - not read
     - +0.0155
     - 0
     - not run
     - 44,715 synthesized
     - 3,108,700
     - ``views-01.rst``
   * - Clean build, 1.5:1 die, trunk rule of ``trunks-02.rst`` and trunk repair
     - GDS, sign-off
     - +0.0198 (sign-off)
     - 0
     - +0.0209 (sign-off)
     - 0
     - 3 (Metal2 spacing beside held patches)
     - 44,715 synthesized, 1,134,820 um2 routed
     - 3,108,700
     - ``final-07.rst``
   * - Trunk repair with held patches, continued from the ECO database of ``final-07.rst``
     - GDS, sign-off
     - +0.0199 (sign-off)
     - 0
     - +0.0212 (sign-off)
     - 0
     - 1 (Metal2 notch inside a trunk)
     - 44,715 synthesized, 1,134,820 um2 routed
     - 3,108,700
     - ``final-08.rst``
   * - Trunk repair with own violations and a last slew repair, continued from the ECO database of ``final-07.rst``
     - trunk repair, GDS; routing, electrical and timing of sign-off
     - +0.0199 (sign-off)
     - 0
     - +0.0212 (sign-off)
     - 0
     - 0 (sign-off routing; DRC deck not run)
     - 44,715 synthesized
     - 3,108,700
     - ``trunks-04.rst``
   * - Clean build of 7d9862b, trunk stage with own-violation rounds and a last slew repair
     - GDS, sign-off
     - +0.0230 (sign-off)
     - 0
     - +0.0089 (sign-off)
     - 0
     - 1 (M2.b inside a signal net); 1 antenna
     - 44,715 synthesized, 1,134,893 um2 routed
     - 3,108,700
     - ``final-09.rst``
   * - Antenna repair in the trunk stage, continued from the ECO database of ``final-09.rst``
     - GDS, sign-off
     - +0.0230 (sign-off)
     - 0
     - +0.0089 (sign-off)
     - 0
     - 1 (M2.b inside a signal net)
     - 44,715 synthesized, 1,134,898 um2 routed
     - 3,108,700
     - ``final-10.rst``
   * - Clean build of 15a627e, notch fill in the finish stage; release run of 1.0 (sign-off at c5f87a0)
     - GDS, views, sign-off, sign-off with ``--release``
     - +0.0230 (sign-off)
     - 0
     - +0.0089 (sign-off)
     - 0
     - 0
     - 44,715 synthesized, 68,149 placed, 1,134,898 um2 routed
     - 3,108,700
     - ``final-11.rst``
   * - Clock tree trials on final-11's placement, committed plan (trial m, commit 53879a0)
     - clock tree, global route
     - -0.02 (tree), -0.59 (global route)
     - -0.02 (tree), -11.61 (global route)
     - +0.03
     - 0
     - not routed
     - 2,117 tree cells (2,784 in 1.0)
     - 3,108,700
     - ``cts-power-01.rst``
   * - Clean build of 53879a0, the designed clock tree
     - GDS, views, sign-off (FAIL: two data pins' slew; trunk and floorplan scripts)
     - +0.0602 (sign-off)
     - 0
     - +0.0048 (sign-off)
     - 0
     - 0
     - 44,715 synthesized, 67,410 placed, 1,073,891 um2 routed
     - 3,108,700
     - ``final-12.rst``
   * - final-12 continued from its ECO database at 4ec3f74 (trunk stage's fix)
     - GDS, views, sign-off (FAIL only on ``record``, which holds 1.0's figures)
     - +0.0601 (sign-off)
     - 0
     - +0.0048 (sign-off)
     - 0
     - 0
     - 44,715 synthesized, 67,411 placed, 1,073,905 um2 routed
     - 3,108,700
     - ``final-13.rst``
   * - Clean build of 4b31b6c (flow inputs of 4ec3f74), release 1.1
     - GDS, views, sign-off (PASS; floorplan script FAIL on utilization, listed)
     - +0.0601 (sign-off)
     - 0
     - +0.0048 (sign-off)
     - 0
     - 0
     - 44,715 synthesized, 67,411 placed, 1,073,905 um2 routed
     - 3,108,700
     - ``final-14.rst``
   * - Release steps at ad54aed on final-14's build (``make signoff``, ``--release``)
     - sign-off only, no stage rebuilt (PASS twice, ``record`` passing; floorplan script FAIL, listed)
     - +0.0601 (sign-off)
     - 0
     - +0.0048 (sign-off)
     - 0
     - 0
     - as final-14
     - 3,108,700
     - ``final-14.rst``
   * - Clean build of ad54aed, release 1.1 built again (final-15)
     - GDS, views, sign-off (PASS, ``record`` passing; floorplan script FAIL on utilization, listed)
     - +0.0601 (sign-off)
     - 0
     - +0.0048 (sign-off)
     - 0
     - 0
     - as final-14, DEF byte for byte the same
     - 3,108,700
     - ``final-15.rst``, ``gating-01.rst``
   * - Clean build of 756913b, the first gated build (final-16)
     - GDS, views, sign-off (FAIL: one setup path, -0.1795 ns; clock tree check FAIL on the sized tree's estimated skew of 0.634 ns; stopped during DRC)
     - -0.1795 (sign-off)
     - -0.18
     - not read
     - 0
     - not read
     - 39,966 synthesized
     - 3,108,700
     - ``final-16.rst``
   * - Clean build of ff0b361, the second gated build (final-17)
     - GDS, views, sign-off (PASS; ``make signoff`` stopped on the clock tree stage's typical transition at one pin on estimated wires; routed scripts run by hand pass but the floorplan check, listed)
     - +0.0068 (sign-off)
     - 0
     - +0.0119 (sign-off)
     - 0
     - 0
     - 39,958 synthesized (sign-off), 1,038,100 um2 routed
     - 3,108,700
     - ``final-17.rst``
   * - Clean build of 9cf4cff (flow inputs of 18d1d22), release 1.2 (final-18)
     - GDS, views, sign-off (PASS; every routed script passes but the floorplan check on utilization, listed)
     - +0.0129 (sign-off)
     - 0
     - +0.0098 (sign-off)
     - 0
     - 0
     - 39,958 synthesized (sign-off), 62,089 placed, 1,037,550 um2 routed
     - 3,108,700
     - ``final-18.rst``
   * - Release steps at a6d34e2 on final-18's build (``make signoff``, ``--release``)
     - sign-off only, no stage rebuilt (PASS twice, ``record`` passing; floorplan script FAIL, listed)
     - +0.0129 (sign-off)
     - 0
     - +0.0098 (sign-off)
     - 0
     - 0
     - as final-18
     - 3,108,700
     - ``final-18.rst``
   * - Area of release 1.2's routed database by kind and repair pass (area-01)
     - analysis of final-18
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 62,089 placed, 1,037,547 um2
     - 3,108,700
     - ``area-01.rst``
   * - Shared feeds for clock gates whose groups copy into one another
     - clock tree on final-18's placement (skew FAIL, 0.633 ns; left out)
     - 0.00
     - 0.00
     - +0.03
     - not routed
     - not run
     - 969 hold cells at the clock tree stage, against 907
     - 3,108,700
     - ``cts-share-01.rst``
   * - Routed ECO on the corner-scaled extraction, on final-18's detailed route
     - first ECO round
     - +0.113 (slow-scaled extraction)
     - 0
     - +0.015 (fast-scaled extraction)
     - 0
     - not run
     - 1,037,771 um2 after the round
     - 3,108,700
     - ``eco-02.rst``
   * - Trial R: shared tie cells and scan order on release 1.2's outline
     - global route
     - -0.48 (global route estimate)
     - -11.8
     - +0.03
     - 0
     - not run
     - 56,407 placed, 993,266 um2
     - 3,108,700
     - ``area-02.rst``
   * - Trial O: the 1.3 outline
     - global route (clock stage run again with its fixes)
     - -0.47 (global route estimate)
     - -15.0
     - +0.02
     - 0
     - not run
     - 56,271 placed, 991,561 um2 (51.9%)
     - 2,839,237
     - ``area-02.rst``
   * - Clean build of a64dfee, release 1.3's first (final-19)
     - routed ECO, stopped in the trunk stage
     - -0.06 (ECO, slow-scaled extraction)
     - -0.09
     - +0.02 (ECO, fast-scaled extraction)
     - 0
     - not run
     - 993,030 um2 after the ECO (51.9%)
     - 2,839,237
     - ``final-19.rst``
   * - Clean build of 5740a14, resumed at the ECO with ecb7273 (final-20)
     - routed ECO stopped with RSZ-0074; resumed to sign-off (slack FAIL; every project script passes)
     - -0.0737 (sign-off)
     - -0.074
     - +0.03 (ECO, fast-scaled extraction)
     - 0
     - see record
     - 992,888 um2 after the ECO (51.9%)
     - 2,839,237
     - ``final-20.rst``
   * - Free leaves withheld from their own pass, read mux registers hung early, on final-20's placement
     - clock tree stage (skew 0.473 ns; taken into the next clean build)
     - -0.124
     - -0.472
     - -0.005
     - not routed
     - not run
     - 2,499 clock tree cells
     - 2,839,237
     - ``cts-early-01.rst``
   * - Clean build of ad237b3, release 1.3 (final-21)
     - release: SIGNOFF PASS at a6b606f on the same build, and in the release run; every project script passes
     - +0.1166 (sign-off)
     - 0.000
     - +0.0222 (sign-off)
     - 0
     - clean (862 rules)
     - 56,356 placed, 992,945 um2 (51.9%)
     - 2,839,237
     - ``final-21.rst``
   * - Clock stage repair read after legalising, on final-21's sized tree
     - clock tree stage (both reads +0.0006 ns; taken into the next build)
     - +0.0006
     - 0.000
     - +0.130
     - not routed
     - not run
     - 558 hold buffers at the stage
     - 2,839,237
     - ``cts-reads-01.rst``
   * - Shift constraints with ``scan_en`` free, read on final-21's routed database
     - sign-off timing and crossings only
     - +0.1166 (func); shift setup met
     - 0.000
     - -0.178 (shift, ``scan_en`` from ``clk_pose``)
     - 0
     - not run
     - 1,939 buffers on ``scan_en``
     - 2,839,237
     - ``scan-enable-01.rst``
   * - Trial build of 12e932a with the spare modules, eight threads (final-22)
     - routed ECO, stopped in its second round
     - -0.46 (global route)
     - -12.0 (global route)
     - +0.03 (global route)
     - 0
     - 0 (detailed route)
     - 56 spare modules, 896 cells and 336 ties
     - 2,839,237
     - ``final-22.rst``
   * - One spare NAND2 and one spare flop used in metal, on final-22's detailed route
     - frozen base layers, routing and antennas: PASS
     - not read
     - not read
     - not read
     - 0
     - 0
     - 0 cells added, moved or resized; 5 nets rerouted
     - 2,839,237
     - ``spare-trial-01.rst``
   * - Build of bdbd732 from an empty folder, trunk stage run again at 847097c, dab7b44 and 6ba290e, release 1.4 (final-23)
     - release build: SIGNOFF PASS, every project script passes
     - +0.0947 (sign-off)
     - 0.000
     - +0.0280 (sign-off)
     - 0
     - clean (862 rules)
     - 57,598 placed, 1,009,460 um2 (52.5%) with 1,232 spare cells and ties
     - 2,839,237
     - ``final-23.rst``
   * - Revision 2 trials 1 to 7 on copies of final-23's final database
     - ECO: the last passed logic, timing, layout and routing
     - -0.025 in trial 2, met from trial 4
     - 0.000
     - met
     - 0
     - 9 Metal2 violations in trial 2, 3 in trial 4, 1 in trial 5, 0 in trial 7
     - 36 spare cells used
     - 2,839,237
     - ``eco-reacquire-01.rst``
   * - Release 1.4 rebuilt from an empty folder at e16f071, revision 2 made at a2c4da3 and f643e2a (final-24, release 1.5)
     - release build: SIGNOFF PASS on both configurations, every project script passes on both
     - +0.0946 (revision 2), +0.0947 (1.4)
     - 0.000
     - +0.0279, +0.0280
     - 0
     - clean (862 rules), both
     - 57,598 placed, none added; 36 spare cells used
     - 2,839,237
     - ``eco-reacquire-01.rst``, ``final-24.png``
   * - Build of 92871c1 from an empty folder, the repaired RTL with revision 2's function (final-25)
     - sign-off: setup -0.0505 ns at one endpoint; the floorplan check failed at scan stitch, passed on the final database
     - -0.0505 (sign-off)
     - -0.050
     - +0.0049 (sign-off)
     - 0
     - clean (862 rules)
     - 39,846 synthesized; 1,011,256 um2 of cells, 52.6% routed utilization with the spare cells
     - 2,839,237
     - ``final-25.rst``
   * - Build of 673baa9 on final-25's placement, scan stitch onward at 744955a, clock sizing onward at 673baa9, release 1.6 (final-26)
     - release build: SIGNOFF PASS, every project script passes
     - +0.0774 (sign-off)
     - 0.000
     - +0.0115 (sign-off)
     - 0
     - clean (862 rules)
     - 39,838 synthesized, 57,606 placed, 1,011,657 um2 (52.6%) with 1,232 spare cells and ties
     - 2,839,237
     - ``final-26.rst``, ``final-26.png``
   * - Bench of the mended frame marker's pose on 9af83d5 and 82fd765
     - bench: pose_lead and pose_behind fail on 9af83d5 and pass on 82fd765; markers 232 to 296 cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - 5,395 cells in the geometry unit's synthesis-only check
     - not run
     - ``pose-marker-02.rst``, ``mutants-05.rst``
   * - Build of 82fd765 from an empty folder, the mended frame marker (final-27, first pass)
     - sign-off: slew 0.459 ns at one net, over 0.45 ns; every project script passed
     - +0.1394 (sign-off)
     - 0.000
     - +0.0264 (sign-off)
     - 0
     - clean (862 rules)
     - 39,996 synthesized, 57,428 placed
     - 2,839,238
     - ``final-27.rst``
   * - Trunk stage onward again at 7ece318, release 1.7 (final-27)
     - release build: SIGNOFF PASS, every project script passes
     - +0.1394 (sign-off)
     - 0.000
     - +0.0264 (sign-off)
     - 0
     - clean (862 rules)
     - 39,996 synthesized, 57,429 placed, 1,009,001 um2 (52.5%) with 1,232 spare cells and ties
     - 2,839,238
     - ``final-27.rst``, ``final-27.png``
