Frozen outline after the memory clock fix, partial sign-off
===========================================================

This run took the placed database of ``final-01.rst`` through the clock tree
again with the branch search limited to nets ahead of every clock gate, then
global route, detailed route, fill and GDS, on twelve threads. The memory
branches now hang on ``clk_core_regs`` nets, for example::

    clock: u_point_sram_2.u_ram and its 48 capture flops hang on clknet_6_16_0_clk_core_regs through 6 leaf buffers

``signoff`` was run on it with every check but drc, coverage and mutants,
because a full run (drc alone took 37 minutes on ``final-01.rst``) did not fit
the session; the bench, coverage and mutants are those of ``make bench`` on
the same RTL. The project's scripts were run on the final database one by
one, not through ``make signoff``, because that target would have rebuilt
from the floorplan after a change to the chain tracer.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, rtl, gatesim (synthesized and final netlists)
     - pass
   * - power
     - 62.8 mW with the workload's activity
   * - ir (420 VDD and 406 VSS feed points)
     - VDD 0.09%, VSS 0.11% (1.32 mV)
   * - goals (row_cycles 36, row_latency 38, ir_drop_pct)
     - pass
   * - lvs, routing, antenna, grid, macros, placement, structure, crossings, corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
   * - slack
     - setup +0.031 ns; hold -0.0097 ns at fast in func and shift, 4 endpoints
   * - electrical
     - 6 pins over 0.45 ns at slow, worst 0.526 ns
   * - drc
     - not run on this database

Lines from the run::

    fail hold/func/fast_1p32V_m40C: -0.009711 ns (at least 0), u_cost_array.held_centre[119]$_DFFE_PP_/Q to u_cost_array.win_half[96]$_DFF_P_/SCD; 4 of 16700 endpoints miss
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_config_regs.g_shadow[21].u_gate.u_cell/GATE 0.5262 ns (at most 0.45)
    figures: synth_cells=44715 core_area_um2=3.1087e+06 cell_area_um2=1.1383e+06 wire_length_um=3.6583e+06 power_mw=62.838 setup_slack_ns=0.031127 hold_slack_ns=-0.009724

The project's scripts on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.756 to 2.174 ns, skew 0.418 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.160 to 1.325 ns, skew 0.165 ns
    clock trunks: 9 failures (of 568 nets above the leaf level)
    floorplan check: ok utilization 52.1% of the routed design (cells 1138264 um2, macros 481354 um2)
    scan_shift: PASS after 76 s

The IR feed points written from this database equal the committed ones. The
hold and slew misses are small and local, and are left to an ECO on this
routed database, which is the next work; so are the nine trunk nets. Not
run here: drc on this layout, and a full ``make signoff`` with ``--record``.
