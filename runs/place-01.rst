Placement runs at 136 MHz on the first full RTL
================================================

The first synthesis of the full RTL gave 61,600 cells, twice the target of
about 31,000. By unit the cost array took 22,066 and the geometry pipeline
15,060 (typical-corner mapping in a hierarchical count), against plans of
8,500 and 4,500. Global placement of that netlist took 564 s on four threads,
so the size also threatened the 20-minute landing budget.

Cause and fix
-------------

The geometry pipeline issued on four pipelined 17 x 17 multipliers and
computed the reciprocal with a seed table and two Newton steps, far more
than a load of 16 operations a band needs. It was moved onto one Booth
multiplier with a serial restoring divider (6,048 cells). The cost array
computed all 96 distances at once; it now computes half the peaks in each of
two passes (12,230 cells), for one more cycle before the matcher starts. A
frame marker's projections then take about 276 cycles, so the interface
allows ``peak_ready`` low for up to 320 cycles after a marker.

The placement run below used the netlist synthesized at 17:46, which had the
new geometry pipeline and the old cost array.

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL
     - Geometry reworked
   * - Synthesized cells (flow script, without ABC buffers)
     - 61,512
     - 48,916
   * - Die (um)
     - 2212.32 x 1485.54
     - 2190.24 x 1470.42
   * - Setup WNS at placement, slow corner with grade derates (ns)
     - -3.07
     - -1.33
   * - Setup TNS (ns)
     - -1191.9
     - -69.3
   * - Hold WNS at the fast corner (ns)
     - not read
     - -0.20

Lines from the timing report of the second run (3_4_place, slow corner,
ideal clocks, repair_design only, no repair_timing)::

    worst slack max -1.33
    tns max -69.27
    Startpoint: u_greedy_matcher.alive_second[7]$_DFF_P_
    ... about 40 gates, many of them placement buffers on the free masks ...
    Endpoint: u_greedy_matcher.line_free[7]$_DFFE_PN1P_
    -1.329   slack (VIOLATED)

and at the fast corner::

    worst slack min -0.20
    u_point_sram_1.u_ram/A_DIN[29] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    -0.197   slack (VIOLATED)

The worst setup paths are the matcher round loop, from the third cycle's
elimination through the free masks. The hold misses are the point memories'
data inputs, as the plan predicted; no hold repair was run at placement. The
SRAM read paths passed with +0.66 ns at ideal clocks. Not run: repair_timing,
clock tree, routing.

What followed: the matcher's round is being restructured so that the free
mask update leaves the end of the round, and repair_timing was added to the
placement stage.
