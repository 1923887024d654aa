Trunk repair: own violations and a last slew repair
===================================================

``final-08.rst`` left two misses. The notch of 0.04 um inside the trunk
``u_config_regs.g_shadow[9].shadow_clk`` is not from the ECO's route. That
trunk's wire in ``5_3_eco.odb`` of ``final-07.rst`` has no such jog, and the
router made it in the first trunk round, whose own violation report names it
with no other net::

    violation type: Metal Spacing
        srcs: net:u_config_regs.g_shadow\[9\].shadow_clk
        bbox = (612.5800, 712.2050) - (612.6200, 712.4650) on Layer Metal2

The trunk then passed the trunk rule, so no later round routed it again, and
the signal route held it as fixed shapes, which the router does not check
against themselves. The same report names a Metal5 spacing between the trunk
``u_config_regs_g_shadow_11__u_gate_u_cell_clock`` and a VDD strap, which did
not reach sign-off in ``final-08.rst``.

The three slew misses are one net, ``u_config_regs.g_shadow[18].stored[5]``,
driven by an sg13g2_sdfrbpq_1 with three loads. On the final database of
``final-08.rst`` the flow's typical extraction reads 0.4098 ns at
``gate_half[44]`` D, the same extraction scaled to the slow corner with the
views' ratios reads 0.4490 ns, and sign-off reads 0.4503 ns. The ECO's second
round read this net below its 0.30 ns threshold before its last full route,
which lengthened the net.

Fixes in the trunk stage (commit 7d9862b):

- A trunk that a round routed and whose violations name only itself and
  supply nets is routed again in the next round, with every layer freed near
  its pins. A violation against an obstruction does not count, because the
  barred areas are obstructions.
- The signal route after the last round is always run, and first upsizes by
  one drive step every driver of a pin above 0.40 ns on the extraction scaled
  to the slow corner. Cells on trunks are kept. Only changed cells are
  legalised, and their nets are routed with the signals.
- The trunk check counts the router's patches, which the path iterator skips.

The stage ran on the ECO database of ``final-07.rst`` at 12 threads, followed
by the finish and GDS scripts run by hand and ``signoff run --only
routing,electrical,timing``. This test started with a first version that also
counted a short against the barred areas as a trunk's own, which marked
``u_peak_regfile.g_bank[0].bank_clk`` once. The committed version does not
count such shorts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-08.rst``
     - This run
   * - Trunks failing after each round
     - 319, 165, 69, 27, 9, 2, 0
     - 319, 165, 69, 27, 9, 2, 0
   * - Trunks routed again for their own violations
     - no such rule
     - 2 after round 1, 1 after round 2 (the short against the bars)
   * - Drivers upsized after the last round
     - none
     - 1 (``u_config_regs.g_shadow[18].stored[5]``, sdfrbpq_1 to sdfrbpq_2); three over 0.40 ns had no larger drive
   * - Worst slew, slow corner, scaled extraction
     - 0.4490 ns
     - 0.4429 ns (``_57811_`` Y, an a221oi_1)
   * - Stage time
     - 954 s
     - 989 s
   * - Trunk check
     - PASS, 574 nets
     - PASS, 574 nets, with patches
   * - ``routing`` (sign-off)
     - FAIL, 1 Metal2 spacing
     - PASS
   * - ``electrical`` (sign-off)
     - FAIL, 3 slew pins
     - PASS
   * - Setup and hold slack (sign-off)
     - +0.0199 ns, +0.0212 ns
     - +0.019893 ns, +0.021155 ns

Sign-off's own lines, with the pending rows of the two misses still listed::

    FAIL  electrical   19 of 20 items passed, 96 s
        fail pending/slew/*: nothing fails under the pending row mlt_tracker:electrical:slew/*: remove the row
    PASS  slack        42 of 42 items passed, 97 s
    FAIL  routing      6 of 7 items passed, 195 s
        fail pending/rules/Metal_Spacing/Metal2: nothing fails under the pending row ...: remove the row

The worst slew left is on a cell with no larger drive, 7 ps under the limit
on the scaled extraction. A ``drc`` run on two threads, started beside the
clean build, was stopped by its own time-out of 4,000 s without a verdict.
Not run on this database: a finished ``drc``, LVS and the rest of sign-off,
and a clean build.
