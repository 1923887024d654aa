final-25: first build of the repaired RTL
=========================================

final-25 is ``make signoff THREADS=12 RECORD=1`` from an empty build folder
and an empty home at commit 92871c1, the first commit with the repaired pose
port and frame marker (``pose-marker-01.rst``), revision 2's function in the
RTL, and the skew and integration scripts that scale the extracted wires.
Its bench and cases were those of that commit, older than the new tests, so
its sign-off bench result is not the release's. It decided two fixes of the
flow.

Spare reach at global placement
-------------------------------

The floorplan check, which CI runs on the scan stitch database, failed on a
point memory capture flop that global placement had put in the halo of a
window memory, east of the core's centre::

    floorplan check: FAIL 8219 registers within 201.4 um of a spare module centre, the farthest point_read_data[51]$_DFF_P_, over 200.0 um

The flop stood at (1650.6, 992.0) um, 5.4 um west of ``u_gate_sram_2``, and
the nearest module centre (r6c4) was 201.4 um away. The spare stage adds
modules until every point of a 10 um grid is within 190 um of one, but the
grid leaves out the memories and their halos, so the register was never
sampled. The same check on the final database passed at 195.1 um, because
the repair stage moves the capture flops to their memories' data pins.
Commit 744955a samples every register where global placement put it as well.
On the next build the scan stitch database holds the same 56 modules (7 to
fill) and the check passes::

    floorplan check: ok 8219 registers within 191.4 um of a spare module centre, the farthest pose_bank[143]$_DFF_P_

Setup at the configuration read mux
-----------------------------------

Every project script passed on the final database (skew 0.507 ns and
insertion 1.918 to 2.425 ns for ``clk_core`` on wires scaled to the slow
corner, 781 trunk nets on Metal4 and Metal5, gate timing 1.037 ns of setup,
floorplan at 52.6% routed utilization). Sign-off failed setup on one path::

    fail setup/func/slow_1p08V_125C: -0.050479 ns (at least 0), config_address[0]$_DFFE_PP_/Q to response_data[3]$_SDFF_PP0_/D; 1 of 16948 endpoints miss, by 0.05048 ns in all

The routed ECO's first round read +0.03 ns on the path and its second round,
which routes every signal again, -0.06 ns. The launch register hung at
2.072 ns of insertion, where the clock stage's early hang had put the free
window's earliest arrival, and the response registers, behind their own
gate, captured at 1.808 ns, 0.26 ns before it. Moving the launch further was
not possible, so commit 673baa9 adds a step to the clock stage that hangs a
gate late when one of its registers has under 0.2 ns of input slack and all
keep 0.7 ns at their outputs, within the window. On this build's tree it
moves the response gate 0.273 ns later and eight gates in all, and the
window grows from 2.135-2.616 ns to 2.148-2.651 ns::

    clock: moved the feed of the gate u_config_regs.u_response_gate.u_cell, with -0.311 ns of input slack and 4.240 ns of output slack, (-0.273 ns from its target) from delaynet_63_clk_core to clknet_leaf_4_clk_core

A first attempt, commit 296fd8b, raised the bar for hanging launch registers
early from 0.2 to 0.4 ns of output slack. It moved three more registers but
not ``config_address[0]``, which was already at the earliest arrival, and
was taken back.

.. list-table::
   :header-rows: 1

   * - Stage
     - final-25
   * - Synthesized cells
     - 39,846
   * - Clock stage, repair's last read
     - +0.0043 ns setup, +0.0301 ns hold
   * - Global route
     - -0.44 ns, TNS -13.4 ns
   * - Routed ECO, before round 1
     - +0.053 ns (``response_data[5]``)
   * - Routed ECO, after round 2
     - -0.06 ns (``response_data[3]``)
   * - Sign-off setup, func, slow
     - -0.0505 ns, one endpoint
   * - Stage times
     - repair 1,633 s, detailed route 995 s, ECO 977 + 1,001 s, trunks 995 s

Skew and insertion on scaled wires
----------------------------------

``scripts/clock_skew.tcl`` now scales the extracted wires to the slow corner
before it times the tree, as the flow's extraction and sign-off do, and
``scripts/integration_figures.tcl`` extracts and scales a SPEF for each
corner. On final-25's final database, the script of commit a25702c, which
timed the slow corner on typical wires, and the scaled one read:

.. list-table::
   :header-rows: 1

   * - Clock
     - Typical wires (a25702c)
     - Scaled to the slow corner (92871c1)
   * - ``clk_core``
     - 1.824 to 2.334 ns, skew 0.510 ns
     - 1.918 to 2.425 ns, skew 0.507 ns
   * - ``clk_pose``
     - 1.117 to 1.239 ns, skew 0.123 ns
     - 1.139 to 1.279 ns, skew 0.139 ns

The integration figures on the same database, each corner on its own scaled
SPEF, give ``clk_core`` 1.918 to 2.425 ns at the slow corner and 0.703 to
0.945 ns at the fast one, both graded.

Not run
-------

The release's bench, cases and gate-level runs were not run on this build.
Its sign-off ran the bench of commit 92871c1, whose pose timing run still
expected a pose 200 ns before its marker to be applied, and failed there as
that bench should on the repaired RTL.
