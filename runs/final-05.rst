ECO upsizing from 0.30 ns: first SIGNOFF PASS
=============================================

This run continued the build of ``final-03.rst`` from its routed database
before the ECO, at commit e3dec4d, where the ECO upsizes every driver of a
pin above 0.30 ns in the flow's extraction. ``make signoff THREADS=8
RECORD=1`` ran the ECO, fill, GDS, the views and the project's scripts, and
then ``signoff``. That first ``signoff`` pass found electrical clean and
failed it only because its pending row had no miss under it; it was stopped
after three minutes, the row was removed, and ``signoff run
signoff/mlt_tracker.toml -j 14 --record`` was run again by hand on the same
build.

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Time
   * - 1
     - 50 drivers upsized, 40 hold buffers (48 endpoints under 0.03 ns); 27 drivers over 0.30 ns had no larger drive
     - 1,227 s
   * - 2
     - 26 drivers upsized, no hold buffer; 26 drivers had no larger drive
     - 1,231 s

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.059 ns (``u_greedy_matcher.tied_lines[2]`` to ``u_greedy_matcher.round[1]``, the matcher round loop), hold +0.0154 ns (``ky[13]`` to ``u_config_regs.g_shadow[2].stored[14]`` SCD), in func and shift at both corners
   * - electrical
     - pass; worst slew 0.439 ns at ``_59393_/B2`` (limit 0.45 ns)
   * - drc
     - pass, 862 KLayout rules, 2,058 s
   * - ir, power
     - VDD 0.091%, VSS 0.110% (1.32 mV); 62.85 mW
   * - lvs, routing, antenna, bench, coverage, mutants and the rest
     - pass
   * - result
     - ``SIGNOFF PASS mlt_tracker: 28 passed``

The project's scripts on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.603 to 2.044 ns, skew 0.441 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.106 to 1.263 ns, skew 0.157 ns
    clock trunks: 11 failures
    floorplan check: ok utilization 52.1% of the routed design (cells 1139507 um2, macros 481354 um2)
    scan_shift: PASS after 70 s
    xcheck: PASS

Many slow drivers are complex gates that the kit offers in one drive only
(``sg13g2_o21ai_1``, ``sg13g2_a221oi_1``); the stage leaves them as they are
and relies on the next route. The worst slew is 0.011 ns under the limit, so
a buffer after such a gate is the next step if one of them moves over it. The trunk check still fails on
eleven nets, which the sign-off command does not measure.
