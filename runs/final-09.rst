Clean build of 7d9862b: one antenna and one Metal2 notch left
=============================================================

This run is a clean build of commit 7d9862b: a fresh clone, an empty build
folder, and ``make signoff THREADS=12 RECORD=1``, with a copy of the locked
limits beside the clone so that ``signoff`` compared the lock. It took
9,542 s (2 h 39 min). The commit holds the trunk stage of ``trunks-04.rst``,
which routes again any trunk with a violation of its own and upsizes slow
drivers after the last trunk round, and the trunk check that counts the
router's patches.

The flow reached GDS and the views without a stop. The trunk rounds passed
324, 167, 72, 30, 8 and 2 failing trunks and then none. After the last round
one driver was upsized (``u_config_regs.g_shadow[18].stored[5]``, the net of
the slew misses in ``final-08.rst``), and the worst slew on the extraction
scaled to the slow corner was 0.4216 ns.

The project's scripts on the final database all passed::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.502 to 2.022 ns, skew 0.520 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.108 to 1.254 ns, skew 0.146 ns
    clock trunks: PASS, 574 nets on Metal4 Metal5 at double width or more
    floorplan check: ok utilization 52.0% of the routed design (cells 1134893 um2, macros 481354 um2)
    scan_shift: PASS after 74 s
    signoff-scripts: all passed

``signoff`` failed on two items::

    FAIL  antenna      0 of 1 items passed, 74 s
        fail nets: 1 nets break an antenna rule: net39146 on Metal4 at u_pose_port.g_word[0].u_gate.u_cell/SCE (ratio 213.91, at most 200.00)
    PASS  electrical   19 of 19 items passed, 111 s
    PASS  routing      6 of 6 items passed, 372 s
    PASS  lvs          11 of 11 items passed, 676 s
    FAIL  drc          3 of 4 items passed, 2528 s
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1536.96, 280.39) in mlt_tracker
    SIGNOFF FAIL mlt_tracker (not signed off): 27 passed; failed: antenna, drc

The antenna miss is a scan enable net to a pose clock gate and a pose bank
flop. The trunk stage's own check at its end found the same net (``Found 1
net violations``) and went on, because the stage had no antenna repair. The
ECO's route repairs antennas after each route, but the trunk stage's signal
route, which moves the signals that the trunk rounds freed, did not. Commit
50c26ca adds the ECO's repair loop to that route.

The DRC miss lies inside one signal net, ``net30481``, at its Via1 and Via2
stack beside ``_70518_``. The router's path there has a 0.005 um Metal2 jog
(``( 1536955 280560 ) ( 1536960 * )``), so the wire runs 0.005 um off the
via centre, and the Via2 landing is 0.01 um wider than the Via1 landing. The
deck reports a corner-to-corner pair from (1536.855, 280.37) to
(1537.06, 280.415), 0.2099 um against 0.21 um. The geometry is already in the
ECO's database (``5_3_eco.odb``), so it comes from the ECO's full route, and
neither the router's own check nor sign-off's ``routing`` sees it. Such
Metal2 jogs of at most 0.01 um occur 482 times in this database, and only this
one breaks the rule, so rerouting every net with one is not a sound fix. It
is left open.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-08.rst``
     - This run
   * - Build
     - continued from the ECO database of ``final-07.rst``
     - clean, commit 7d9862b
   * - Setup slack (sign-off)
     - +0.0199 ns
     - +0.0230 ns (``u_geometry_pipe.recoded_b[12]`` to ``coordinate[12]``)
   * - Hold slack (sign-off)
     - +0.0212 ns
     - +0.0089 ns at the fast corner (``plane_nz[13]`` to a configuration shadow flop's scan input)
   * - Slew over 0.45 ns
     - 3 pins
     - none
   * - Trunk check
     - PASS, 574 nets
     - PASS, 574 nets, patches counted
   * - Antenna
     - clean
     - 1 net at 213.91 against 200
   * - DRC
     - 1 M2.b (notch inside a trunk)
     - 1 M2.b (inside a signal net)
   * - IR drop, VDD and VSS; power
     - 0.082%, 0.113%; 62.41 mW
     - 0.082%, 0.113%; 62.42 mW

The hold margin fell from +0.0212 ns to +0.0089 ns, on a scan path at the
fast corner. Its cause was not read.

Not run: ``signoff run --release``, because the run did not pass.
