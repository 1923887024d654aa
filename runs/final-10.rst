Antenna repair in the trunk stage: one Metal2 notch left
========================================================

This run continued the clean build of ``final-09.rst`` at commit 50c26ca,
which adds antenna repair after the signal route of the trunk stage. Only
``flow/mlt_tracker/trunk_repair.tcl`` changed, so ``make signoff THREADS=12
RECORD=1``, in a fresh clone with a copy of that build's flow folder, ran the
trunk stage, finish, GDS, the views, the project's scripts and ``signoff``,
and nothing before them. The result is therefore not a clean build, but
every stage before the trunk stage is that of the clean build of 7d9862b,
and the inputs of every stage equal those of commit 50c26ca. A copy of the
locked limits was beside the clone.

The trunk rounds repeated those of ``final-09.rst`` exactly (324, 167, 72,
30, 8, 2, 0 failing trunks), and the same driver was upsized. The signal
route then found one antenna violation, inserted one diode and routed again
with no antenna violation and no routing violation::

    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    trunks: route left 0 violations

The stage took 1,264 s, against 963 s without the repair.

The project's scripts on the final database all passed::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.502 to 2.022 ns, skew 0.520 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.107 to 1.254 ns, skew 0.146 ns
    clock trunks: PASS, 574 nets on Metal4 Metal5 at double width or more
    floorplan check: ok utilization 52.0% of the routed design (cells 1134898 um2, macros 481354 um2)
    scan_shift: PASS after 74 s
    xcheck: PASS

``signoff``::

    PASS  antenna      1 of 1 items passed, 71 s
    PASS  electrical   19 of 19 items passed, 114 s
    PASS  slack        42 of 42 items passed, 117 s
    PASS  routing      6 of 6 items passed, 316 s
    PASS  ir           2 of 2 items passed, 510 s
    PASS  lvs          11 of 11 items passed, 601 s
    FAIL  drc          3 of 4 items passed, 2424 s
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1536.96, 280.39) in mlt_tracker
    SIGNOFF FAIL mlt_tracker (not signed off): 28 passed; failed: drc

The Metal2 notch inside ``net30481`` that ``final-09.rst`` describes is
unchanged, because that net's wire comes from the ECO's route and the trunk
stage did not move it (its 0.005 um jog at (1536.955, 280.56) um is still in
the final DEF). It is left open.

A trial after the run shows a fill that clears it. A 10 x 10 um clip of the
Metal2 drawing layer (10/0) round the spot, cut from this run's GDS with
KLayout, was checked with the kit's M2.b rule alone (``space(0.21.um,
euclidian)``), which reported the same pair. Each of four Metal2 fills of the
net then cleared it, the smallest being 0.010 x 0.045 um at x 1537.055 to
1537.065 and y 280.37 to 280.415 um, which straightens the wire's east edge
up to the Via2 landing. The fill was not made in the database, and the full
deck was not run on it. A scripted stage that fills such same-net pairs on
the routed database, judged by the kit's deck, is the next step.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-09.rst``
     - This run
   * - Antenna
     - 1 net at 213.91 against 200
     - clean
   * - DRC
     - 1 M2.b inside ``net30481``
     - the same M2.b, at the same place
   * - Setup slack (sign-off)
     - +0.0230 ns
     - +0.0230 ns (``u_geometry_pipe.recoded_b[12]`` to ``coordinate[12]``)
   * - Hold slack (sign-off)
     - +0.0089 ns
     - +0.0089 ns (``plane_nz[13]`` to ``u_config_regs.g_shadow[5].stored[13]`` SCD, fast corner)
   * - IR drop, VDD and VSS; power
     - 0.082%, 0.113%; 62.42 mW
     - 0.082%, 0.113%; 62.42 mW

Not run: a clean build of commit 50c26ca, and ``signoff run --release``,
because the run did not pass.
