Clock trunks routed alone before the signals
============================================

``final-05.rst`` passed ``signoff`` but its trunk check failed on eleven clock
nets above the leaf level, each with a Metal2 or Metal3 run of 17 to 42 um.
These trials looked for the cause and built the new stage ``5_2_trunks``
(``flow/mlt_tracker/route_trunks.tcl`` and ``trunks.tcl``). Every trial
started from the globally routed database of ``final-05.rst``, on six or
eight threads. The trunk figures are from ``scripts/clock_trunks.tcl``.

The strays were first read from the final database of ``final-05.rst``.
They were not beside the TopMetal1 strap columns, whose via stacks block
Metal2 to Metal5, and most of them joined two pins of one net (for example
``clknet_7_122__leaf_clk_core_regs``, a 26.6 um Metal3 run between two leaf
buffers 29 um apart). The trunks were then routed with every other net hidden
from the router, as special nets without guides. Eight trunks still strayed,
so signal crowding is not the cause. A Metal3 run between two pins needs two
vias at each end, while the climb to Metal5 needs four, and outside its first
iterations the router does not hold to the guides.

.. list-table::
   :header-rows: 1

   * - Trial
     - Set-up
     - Result
     - Trunk nets off Metal4 and Metal5
   * - 1
     - trunks alone, nothing barred
     - 0 violations in 87 s
     - 8
   * - 2
     - Metal2 and Metal3 barred outside 4.5 um windows round every trunk pin, 1.89 um bands
     - 0 violations
     - 1 (``clknet_leaf_4_clk_core``, 22.9 um of Metal2)
   * - 3
     - windows of 3 um, 1.26 um bands
     - 0 violations
     - 1 (the same net, 25.4 um)
   * - 4
     - trial 3, then the stray net routed again with only its own windows open, the other trunks held
     - stopped at the router's write-back (segmentation fault in ``dbITerm::setAccessPoint``); with the saved pin access cleared first, 0 violations
     - 0
   * - 5
     - signals routed around the trunks of trial 4, held as fixed shapes
     - 36 Metal2 shorts left after six iterations
     - not read
   * - 6
     - Metal2 windows of 0.6 um, Metal3 windows of 3 um
     - 0 violations
     - 0

The stray in trials 2 and 3 ran along a cluster of configuration clock gates,
where the windows of neighbouring trunks join into one column. Routing that
net again with only its own windows open cured it.

Trial 5 ended with shorts such as::

    violation type: Short
        srcs: net:net32949 net:u_config_regs_g_shadow_30__u_gate_u_cell_clock
        bbox = (1113.9800, 594.9950) - (1114.1800, 595.2850) on Layer Metal2

A trunk's Metal2 wire ran over a neighbouring cell's pin and took its only
access, which the signal route could not change with the trunk held. With
Metal2 open only for the via landing (trial 6), no trunk strayed and the
second pass was not needed.

Two faults of the tools were met on the way. A held trunk that kept its
guides stopped the router (``[ERROR DRT-0218] Guide is not connected to
design``), so a held trunk's guides are removed. The router reads the design
once a session, so a second route in one session with other nets hidden saw
the first session's nets and stopped the same way. The trunk route therefore
has its own stage, and each stage or ECO round holds the same trunks in every
route it runs.

The full detailed route with the held trunks (``make drt``, eight threads)
then gave::

    [INFO DRT-0199]   Number of violations = 13519.
    [INFO DRT-0199]   Number of violations = 2465.
    [INFO DRT-0199]   Number of violations = 1650.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 0.
    clock trunks: PASS, 568 nets on Metal4 Metal5 at double width or more

Eight antenna violations on signal nets were repaired in one more route
(0 violations). The stages took 108 s and 949 s, against 964 s for the
detailed route of ``final-05.rst``.

The first ECO with these trunks held them as they were routed before the
repair. Its round-1 route stopped improving at 11 to 22 violations (Metal2
shorts and spacings, one Via1 cut spacing) for 40 iterations, beside cells
that the repair had moved or added, and was stopped. Each ECO round now saves
its repaired placement and runs a new global route with the trunks routed
alone, then the signal route around them, each in a process of its own. The
round-1 route of ``final-06.rst`` then gave 1541, 30 and 0 violations.

The sign-off of that run (``final-06.rst``) found 33 shorts and 116 Metal2
spacings between signal wires and the held trunks' via stacks, which the
router had not seen. The route stages on the main line were therefore
returned to the flow of ``final-05.rst``; the trunk stage and its fix are on
the branch ``trunk-first``.
