Placement at PEAKS 10 with setup repair
========================================

This run took the RTL with the reworked cost array and matcher, ``PEAKS`` at
10, through detailed placement with ``repair_timing`` added after
``repair_design`` (both corners loaded, four threads). Synthesis gave 43,565
cells (708,000 um2), against 48,916 in the previous run, and the outline came
to a core of 2106.24 x 1406.16 um (die 2126.40 x 1428.84 um). After detailed
placement the block holds 62,618 standard cells, tie cells and repair
buffers included, at 50% utilization.

Lines from the reports (functional mode, ideal clocks)::

    3_4_place func slow
    max    clk_core       wns   -0.399  tns     -3.248  failing     15  worst line_cost[91]$_DFFE_PP_/D
    max    matcher        wns   -0.391  tns     -2.990  failing     10  worst u_greedy_matcher.tied_lines[6]$_DFF_PN0_/D
    max    memory_read    wns    0.940  tns      0.000  failing      0  worst point_read_data[34]$_DFF_P_/D
    min    memory_write   wns   -0.479  tns    -31.245  failing    125  worst u_point_sram_3.u_ram/A_DIN[39]
    3_4_place func fast
    min    memory_write   wns   -0.199  tns    -12.511  failing    117  worst u_point_sram_3.u_ram/A_DIN[39]
    [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Synthesized cells
     - 48,916
     - 43,565
   * - Setup WNS, slow corner (ns)
     - -1.33
     - -0.40
   * - Setup TNS (ns)
     - -69.3
     - -3.25
   * - Hold WNS, fast corner (ns)
     - -0.20
     - -0.20
   * - Core (um)
     - 2170.08 x 1447.74
     - 2106.24 x 1406.16

The remaining setup misses are all in the matcher: the round's last cycle
into ``tied_lines`` and the result write into ``line_cost``, each about 35
gates with placement buffers on the cost and mask fan-outs. The slack is
0.03 ns short of the trial target of -0.37 ns (5% of the period). Hold
misses are only on the memories' data inputs, which the plan budgets delay
cells for; hold repair belongs to the clock tree stage and was not run
here. The SRAM read paths keep +0.94 ns.

Not run in this record: clock tree, routing, power and IR analysis, DRC and
LVS. The run used the flow scripts committed with it, in a separate build
folder.
