scan-enable-01: the scan enable network timed in the shift mode
================================================================

Until release 1.3 both modes held ``scan_en`` by case analysis, so sign-off
never timed the net that reaches every scan flop and the test enable of
every clock gate. This run times it on release 1.3's routed database
(final-21, commit a6b606f) with the new shift constraints, which hold only
``scan_mode`` at 1 and give ``scan_en`` the tester's input delay on both
clocks. Nothing was built again: the run reads final-21's database with the
constraints of commit 2c1ffde and its later change to the synchronizers'
bounds.

Commands, each in a checkout whose ``build`` is final-21's build folder::

    signoff run signoff/mlt_tracker.toml --only timing,crossings --out OUT -j 8
    SCAN_ENABLE_DB=OUT/layout/final.odb SCAN_ENABLE_SPEF=OUT/parasitics/slow_1p08V_125C.spef \
        SCAN_ENABLE_CORNER=slow openroad -no_init -exit runs/scan_enable.tcl

First read
----------

With the first draft of the constraints, in which the synchronizers' bounds
still ended at their cells, setup failed on two paths::

    fail setup/shift/slow_1p08V_125C: -17.258 ns (at least 0), scan_en to
        u_pose_port.u_acknowledge_sync.first_stage$_DFF_PN0_/SCE; 2 of 25270 endpoints miss

The acknowledge bound (``set_max_delay 7.35 -from [get_clocks clk_core]``)
also took ``scan_en``'s input delay on ``clk_core`` to the first stage's scan
enable, and the request bound did the same from ``clk_pose``. Both bounds now
end at the first stages' data pins, so ``scan_en`` is timed against the
tester period there as everywhere else.

A draft that gave ``scan_en`` a minimum input delay of 20 ns, to state that
it changes only while both clocks are low, was rejected by sign-off's
constraint check, because the tester budget's minimum is 0::

    fail input_delay/shift: scan_en: [20, 20] ns as written at slow_1p08V_125C (min at most 0, max at least 20)

The input delay is therefore 0 to 20 ns on each clock.

Second read
-----------

With the committed constraints, crossings, transition, capacitance and
fanout, and setup pass in both modes at every corner. Hold fails only from
``scan_en`` as launched by ``clk_pose``::

    fail hold/shift/slow_1p08V_125C: -0.17807 ns (at least 0), scan_en to
        u_geometry_pipe.to_ring[0][35]$_DFF_P_/SCE; 5 of 25076 endpoints miss, by 0.5077 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.13286 ns (at least 0), scan_en to
        u_geometry_pipe.to_ring[0][35]$_DFF_P_/SCE; 31 of 25076 endpoints miss, by 0.9095 ns in all

The pose tree is small, so the mean arrival of ``clk_pose`` (0.41 ns at the
fast corner) lies well ahead of the clock at the core's gated registers
(0.70 ns at the geometry pipeline's ring gate), and a change that the tester
makes on ``clk_pose``'s edge reaches those flops before their clock. The
flow repaired ``scan_en``'s hold only from ``clk_core``. Its sessions now give
``scan_en`` the pose clock's input delay as well (``free_scan_controls``), so
that hold repair sees both clocks.

.. list-table:: The scan enable network of final-21
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Worst transition at a scan flop (8,217)
     - 0.3343 ns
     - 0.1280 ns
   * - Worst transition at a clock gate (111)
     - 0.3349 ns
     - 0.1290 ns
   * - Worst hold slack from ``clk_pose``
     - -0.178 ns, 5 endpoints
     - -0.133 ns, 31 endpoints

The network holds 1,939 buffers (665 sg13g2_buf_1, 1,166 sg13g2_buf_2, 92
sg13g2_buf_4 and 16 sg13g2_buf_8) and no hold cell. Both transitions lie within the 0.45 ns limit. The
worst clock gate pin is ``u_config_regs.g_shadow[11].u_gate.u_cell/SCE`` at
the slow corner. The 0.55 to 0.58 ns that the routed ECO's own session of
final-21 read on two clock gate enable nets of the configuration shadow
registers are not on this network. Its log names the gates' functional
enable pins (``u_config_regs.g_shadow[12].u_gate.u_cell/GATE`` at 0.58 ns),
which sg13g2_nor2 cells drive, not the test enable pins that ``scan_en``
drives, and sign-off's transition check passed on them in both modes.

In the release build
--------------------

The release build, final-23, repaired ``scan_en``'s hold from both clocks in
the flow's sessions. Read with ``runs/scan_enable.tcl`` on its final database
and sign-off's extraction at each corner:

.. list-table:: The scan enable network of final-23
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Worst transition at a scan flop (8,217)
     - 0.3174 ns (``u_config_regs.g_shadow[14].stored[7]``)
     - 0.1200 ns (``cost[752]``)
   * - Worst transition at a clock gate (111)
     - 0.3184 ns (``u_config_regs.g_shadow[11].u_gate``)
     - 0.1218 ns (``u_config_regs.u_response_gate``)

The network holds 1,937 buffers (665 sg13g2_buf_1, 1,165 sg13g2_buf_2, 91
sg13g2_buf_4 and 16 sg13g2_buf_8) and one hold cell, an
sg13g2_dlygate4sd3_1, which the routed cell count (``runs/placed_cells.tcl``)
also gives as the only hold cell on a scan enable pin. Sign-off's timing of
the shift mode on that build is in ``final-23.rst``.
