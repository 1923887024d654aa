Clean build with the 1.5:1 die and the trunk repair: three Metal2 spacings
==========================================================================

This run is ``make signoff THREADS=11 RECORD=1`` from a clean clone of commit
13fc455 with an empty build folder. It is the first full build with the die
at 2178.72 x 1452.48 um (1.5:1) around the frozen core, the trunk rule of
``trunks-02.rst`` and the trunk repair stage ``5_4_trunks`` of
``trunks-03.rst``. The clone had no copy of the locked limits beside it, so
``signoff`` reported the lock comparison as not applicable. The build took
2 h 47 min to the end of ``signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - 3_3_repair
     - worst setup -0.09 ns at placement, as in ``place-03.rst``
     - 1,846 s
   * - 5_1_grt
     - worst setup -0.57 ns on the routed estimate (final-05: -0.50 ns)
     - 
   * - 5_2_drt
     - 0 router violations
     - 947 s
   * - 5_3_eco, two rounds
     - 42 drivers upsized in round 1; 0 router violations in each route
     - 1,060 s, 1,131 s
   * - 5_4_trunks
     - 319 of 574 trunk nets broke the rule after the ECO; nine rounds left 1; signal route 0 violations
     - 1,024 s

The trunk rounds passed 319, 165, 69, 28, 10, 3, 1, 1 and 1 failing trunks,
and stopped after three rounds without progress. The last trunk,
``u_peak_regfile.g_bank[0].bank_clk``, joins a clock gate's ``GCLK`` and the
input of the buffer that it drives, 2.5 um apart across a row boundary. In
each round the router crossed the 0.3 um bar between the two pins' windows on
Metal2 rather than climb::

    violation type: Short
        srcs: obstruction:  obstruction:  net:u_peak_regfile.g_bank\[0\].bank_clk
        bbox = (430.4600, 244.8850) - (430.6600, 245.1850) on Layer Metal2

The project's scripts on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.505 to 2.021 ns, skew 0.516 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.107 to 1.253 ns, skew 0.146 ns
    clock trunks: FAIL u_peak_regfile.g_bank\[0\].bank_clk joins two pins on Metal1 Metal2 (...)
    clock trunks: 1 failures
    floorplan check: ok die 2178.72 x 1452.48 um, aspect 1.5000
    floorplan check: PASS
    scan_shift: PASS after 76 s
    xcheck: PASS

``signoff`` failed on three checks::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst gate_half[44]$_DFF_PN0_/D 0.4503 ns (at most 0.45), _58053_/A1 0.4501 ns (at most 0.45)
    FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/Metal2: 3 ...: clknet_4_3__leaf_u_peak_regfile.g_bank[1].bank_clk and net36383 at 419.520 174.905 um, delaynet_4_clk_core and net28694 at 1113.120 1036.767 um, u_config_regs.g_shadow[9].shadow_clk at 612.600 712.335 um
    FAIL  drc          3 of 4 items passed (3 M2.b at the same places)
    SIGNOFF FAIL mlt_tracker (not signed off): 25 passed; failed: routing, drc, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - final-05
     - This run
   * - Setup slack
     - +0.059 ns (matcher round loop)
     - +0.0198 ns (``u_geometry_pipe.recoded_b[8]`` to ``coordinate[12]``)
   * - Hold slack
     - +0.0154 ns
     - +0.0209 ns
   * - Worst slew
     - 0.439 ns
     - 0.4503 ns (3 pins over)
   * - Trunk nets that break the rule (rule of ``trunks-02.rst``)
     - 325 of 568
     - 1 of 574
   * - IR drop, VDD and VSS
     - 0.091%, 0.110%
     - 0.082%, 0.113%
   * - Power
     - 62.85 mW
     - 62.41 mW
   * - Utilization, die
     - 52.1%, 2178.72 x 1462.86 um
     - 52.0%, 2178.72 x 1452.48 um

Cause of the spacings. Each Metal2 spacing lies beside a router patch, a
small rectangle that the router adds for minimum area. The trunk repair holds
every other net by its shapes as read with the wire path iterator, which
leaves patches out, so a trunk round or the final signal route could place a
wire too close to a held net's patch. The design holds 106,236 patches. At
``delaynet_4_clk_core`` the held trunk's Metal2 patch (1113.02 to 1113.22,
1036.83 to 1037.40 um) stood 0.125 um from the Via2 landing of ``net28694``.
The fix reads the patches from the wire's own encoding and holds them too. The
stubborn trunk is handled by freeing every layer of the signal wires near a
trunk that failed again in the round before. On this run's database after its
ninth round, that routed the last trunk in two rounds, and the signal route
ended with 0 violations (15 min on four threads).

The setup slack moved from the matcher round loop to the geometry pipeline,
which the new placement changed, and the matcher still meets setup. The slew
misses are by at most 0.3 ps at the slow corner. Their cause was not read in
this run, and they were not among the ECO's slow drivers at 0.30 ns.

The run record ``final-08.rst`` continues this build from its ECO database
with both fixes.
