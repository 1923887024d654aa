Frozen outline to GDS and the first full sign-off
=================================================

This run started from synthesis in a clean clone on the frozen core
(2158.56 x 1440.18 um, 100 um channels, channels closed to global placement
and tie cells moved to their loads), on eight threads, and reached GDS.
``make signoff THREADS=12`` then wrote the hand-off views, ran the project's
scripts on the final database and started ``signoff`` on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figure
   * - Synthesis
     - 48
     - 44,723 cells, 719,041 um2
   * - Global placement
     - 215
     - channels empty of logic
   * - Placement repair
     - 1,669
     - 186 placement buffers out, 212 channel buffers in, 6,474 tie cells moved
   * - Clock tree
     - 70
     - setup 0.00 ns, hold +0.03 ns after repair, 52% utilization
   * - Global route
     - 282
     - no overflow, 13 extra iterations; antennas 53 -> 0 in three rounds
   * - Detailed route
     - 1,074
     - no violation, no antenna left
   * - Finish and GDS
     - 13
     - 68,369 cells and 140,002 fillers

The project's scripts on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.755 to 2.174 ns, skew 0.418 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.160 to 1.325 ns, skew 0.165 ns
    clock trunks: reading the routed wires of 568 clock nets above the leaf level
    clock trunks: 12 failures
    floorplan check: ok utilization 52.1% of the routed design (cells 1139570 um2, macros 481354 um2)
    scan_shift: PASS after 64 s
    xcheck: PASS

The floorplan check first stopped on the chain trace, which did not follow
the hold repair's delay cells (sg13g2_dlygate4sd3_1); with that fixed it
passed on the same database. The 12 trunk failures are Metal2 and Metal3
segments of 15 to 27 um on clock nets above the leaf level, beyond the
14.4 um that pin access is allowed.

Sign-off read setup met in both modes at both corners, and, among others::

    OPEN  slack        hold/func/fast_1p32V_m40C: -0.008871 ns, u_cost_array.held_centre[119]$_DFFE_PP_/Q to u_cost_array.win_half[96]$_DFF_P_/SCD; 3 of 16700 endpoints miss
    OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst u_config_regs.g_shadow[33].u_gate.u_cell/GATE 0.5089 ns (at most 0.45)
    OPEN  power        the workload test=workload fails on the final netlist: BENCH FAIL label beat 059c7c28200200107, expected 059c7c2820024008d
    OPEN  equiv        96 of 8218 registers' next states differ from the synthesised netlist: point_read_data[100], ...
    OPEN  equiv        2 of 1488 macro inputs differ from the synthesised netlist: u_point_sram_3.u_ram/A_CLK, u_point_sram_2.u_ram/A_CLK
    PASS  lvs, routing, antenna, grid, macros, placement, structure, crossings, corners, parasitics, mutants

The functional miss came from the clock tree script: it had hung the branch
of u_point_sram_2 and _3 and their capture flops on
``clknet_5_1_0_u_config_regs.active_clk``, a net behind the configuration's
clock gate, so those memories were clocked only while the gate was open.
Earlier trees had picked ungated nets by chance. The script now offers only
nets ahead of every clock gate. The hold miss is a scan path from a free
register into a register behind a gate, whose clock comes 0.2 ns later; the
buffer now in front of every clock gate adds to that. The figures of this
run were not recorded in ``runs/signoff.csv``, because its netlist is wrong.
