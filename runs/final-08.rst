Trunk repair with held patches: trunk check passes, one Metal2 notch left
========================================================================

This run continued the build of ``final-07.rst`` from its database after the
ECO, at commit 059f8ed, where the trunk repair holds the router's patches and
frees every layer near a trunk that failed again. Only ``flow/mlt_tracker``
files of that stage changed, so ``make signoff THREADS=11 RECORD=1`` ran the
trunk repair, fill, GDS, the views, the project's scripts and ``signoff``, and
nothing before them. The build folder was not emptied for this run, so it is
not a clean build; a clean build of this commit has not been run. A copy of
the locked limits was beside the clone, and ``signoff`` compared the lock.

The trunk rounds passed 319, 165, 69, 27, 9 and 2 failing trunks and then
none, and the signal route round the held trunks ended with 0 violations. The
stage took 954 s.

The project's scripts on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.505 to 2.021 ns, skew 0.516 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.107 to 1.253 ns, skew 0.146 ns
    clock trunks: PASS, 574 nets on Metal4 Metal5 at double width or more
    floorplan check: PASS
    scan_shift: PASS after 81 s
    xcheck: PASS

``signoff``::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst gate_half[44]$_DFF_PN0_/D 0.4503 ns (at most 0.45), _58053_/A1 0.4501 ns (at most 0.45)
    FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/Metal2: 1 ...: u_config_regs.g_shadow[9].shadow_clk at 612.600 712.335 um
    FAIL  drc          3 of 4 items passed, 2364 s
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (612.60, 712.54) in mlt_tracker
    SIGNOFF FAIL mlt_tracker (not signed off): 26 passed; failed: routing, drc, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-07.rst``
     - This run
   * - Trunk nets that break the rule
     - 1 of 574
     - 0 of 574
   * - Metal2 spacings (routing)
     - 3
     - 1, inside one trunk net
   * - Slew over 0.45 ns
     - 3 pins, worst 0.4503 ns
     - the same 3 pins
   * - Setup slack
     - +0.0198 ns
     - +0.0199 ns (``u_geometry_pipe.recoded_b[8]`` to ``coordinate[12]``)
   * - Hold slack
     - +0.0209 ns
     - +0.0212 ns
   * - IR drop, VDD and VSS; power
     - 0.082%, 0.113%; 62.41 mW
     - 0.082%, 0.113%; 62.41 mW

The two spacings beside held patches are gone. The one left is a notch of
0.04 um inside the trunk ``u_config_regs.g_shadow[9].shadow_clk``, at the
access to its buffer's input pin: a Metal2 jog from the Via1 landing at
(612.72, 712.32) um to a Via2 at (612.48, 713.16) um leaves a 0.04 um slot
between the jog and the landing. The same notch is in ``final-07.rst``, so it
comes from the route before the trunk repair or from a round that both runs
made alike. The router's own check did not report it, because the trunk was
held as separate rectangles in the signal route. It is left open in
``signoff/pending``.

The three slew misses are the same pins, at the same figures, as in
``final-07.rst``, so the trunk repair did not cause them. They are 0.1 to
0.3 ps over the limit at the slow corner. In ``final-07.rst`` they were not
among the pins above 0.30 ns that the second ECO round read in the flow's own
extraction, so the ECO did not upsize their drivers; why sign-off reads them
so much higher was not read. They are left open in ``signoff/pending``.

Not run: a clean build of commit 059f8ed, and ``signoff run --release``.
