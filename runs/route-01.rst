First routed trial and sign-off run
===================================

This trial took the PEAKS 10 netlist with the old matcher (``place-02.rst``)
through the clock tree, global route with repair, detailed route, fill and
GDS on eight threads, in its own build folder, and then ran ``signoff`` on
it in full. It was made to find the flow's faults before the final run, and
it found six.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - no overflow after 15 extra iterations; Metal2 50.6%, Metal3 49.5%,
       Metal4 13.7%, Metal5 14.9%
   * - Global route timing, func slow
     - setup -0.491 ns (matcher -0.546 ns), 18 endpoints
   * - Global route timing, func fast
     - hold +0.022 ns
   * - Detailed route
     - 808 s, no violation left
   * - Fill
     - 130,256 filler cells

The trunk script failed on the globally routed database::

    clock trunks: FAIL clock_branch_u_point_sram_3 runs on Metal3 away from its pins

A fresh global route of the clock tree database kept that branch on Metal4
and Metal5, so the stray came from the incremental reroute after repair.
Global route now routes again from scratch after its repair.

The sign-off run (old matcher, 6 cores) read, among others::

    OPEN  antenna      5 nets break an antenna rule: net27391 on Metal4 at _54596_/A (ratio 212.92, at most 200.00) ...
    OPEN  electrical   slew/func/slow_1p08V_125C: 134 pins over; worst _50776_/A1 0.8146 ns (at most 0.45)
    OPEN  electrical   fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_pose_sync.held_clk/X 16 (at most 8)
    OPEN  slack        setup/func/slow_1p08V_125C: -0.67397 ns, ... to u_greedy_matcher.tied_lines[3]$_DFF_PN0_/D
    OPEN  slack        removal/shift/fast_1p32V_m40C: -0.02248 ns, rst_pose_n to u_reset_pose.first_stage$_DFF_PN0_/RESET_B
    OPEN  ir           drop/VDD: power.sources: ['TopMetal1', 2107.98, 1425.0] lies on no wire of VDD
    PASS  lvs, gatesim, rtl, equiv, routing, crossings, structure, placement, grid, macros, power

The ir check read 61.8 mW and a VSS drop of 0.08% at the 392 VSS points.
Fixes that followed, all in the flow: antenna repair after detailed route,
slew and capacitance repaired with 30% and 20% margin, one more buffer level
on clock nets over the fanout limit, the reset ports' removal checks in the
hold repair, and feed points kept 5 um inside the strap ends. The setup
miss belongs to the old matcher, which ``place-03.rst`` replaced. DRC had
not finished when this record was written.
