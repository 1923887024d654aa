Trunk-first route to sign-off: trunks pass, shorts to the held vias
===================================================================

This run continued the build of ``final-05.rst`` from its globally routed
database at commit d7a922f, where the clock trunks are routed alone in a
stage of their own (``runs/trunks-01.rst``) and held as fixed shapes while
the signals are routed, in the route stage and in each ECO round. ``make
signoff THREADS=12 RECORD=1`` ran the trunk stage, the detailed route, two
ECO rounds, fill, GDS, the views, the project's scripts and ``signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - 5_2_trunks
     - 568 trunks, 0 router violations, none below Metal4 beyond pin access
     - 70 s
   * - 5_2_drt
     - 0 router violations; trunk check PASS
     - 592 s
   * - 5_3_eco, two rounds
     - 44 and 32 drivers upsized, hold buffers for 29 endpoints; 0 router violations in each route
     - 725 s, 705 s

The project's scripts all passed on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.597 to 2.037 ns, skew 0.440 ns
    clock trunks: PASS, 568 nets on Metal4 Metal5 at double width or more
    floorplan check: PASS
    scan_shift: PASS after 59 s
    xcheck: PASS

``signoff`` failed on four checks::

    FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.053223 ns (at least 0), u_greedy_matcher.tied_lines[2]$_DFF_PN0_/Q to u_greedy_matcher.round[1]$_DFFE_PN0P_/D; 3 of 16896 endpoints miss, by 0.1348 ns in all
    FAIL  routing      4 of 9 items passed
        fail rules/Metal_Spacing/Metal2: 116 ... _00560_ and clknet_0_u_peak_regfile.g_bank[1].bank_clk at 262.080 320.252 um ...
        fail shorts: 33 shorts: clknet_leaf_11_clk_core to net37260 on Metal2 at 1261.920 380.650 um ...
    FAIL  lvs          10 of 11 items passed (31 shorts)
    FAIL  drc          3 of 5 items passed (116 M2.b, 2 M4.b)
    SIGNOFF FAIL mlt_tracker (not signed off): 24 passed; failed: routing, drc, lvs, slack

Every short and spacing is between a signal wire and a held trunk. At
``clknet_0_clk_core`` (955.7, 516.2 um) the signal ``_19848_`` runs on
Metal3 over the trunk's Via2 landing, and at ``clknet_leaf_11_clk_core`` the
signal ``net37260`` runs on Metal2 through the trunk's via stack. The router
reported no violation, so it read the held vias, which were stored as via
shapes of the special net, without their metal enclosures. The bloated
Metal4 and Metal5 rectangles were respected, but for two Metal4 spacings.

The setup miss is on the matcher round loop, which met by +0.059 ns in
``final-05.rst``; the routes differ throughout, and the shorts load some nets.
Hold was +0.0047 ns at the fast corner, power 62.62 mW, IR drop 0.109%.

The fix, holding every via as rectangles on its own layers, is on the branch
``trunk-first`` (commit 40ae4f2) and has not been run. Because this flow
signs off worse than that of ``final-05.rst``, the route stages on the main
line were returned to the flow of ``final-05.rst``, and the trunk check stays
a listed miss there.
