final-21: release 1.3's clean build
===================================

final-21 is a clean ``make signoff THREADS=12 RECORD=1`` of commit ad237b3
from an empty build folder and an empty home. It differs from final-20 in
two flow inputs, both from ``cts-early-01.rst``. The clock sizing stage no
longer hangs a free leaf on the net of a leaf that moves in the same pass,
and it hangs the free launch registers of the slowest paths early in the
window. The routed ECO repairs setup to 0.2 ns in place of 0.1 ns. Up to the
clock tree the build repeated final-20 exactly, and its sizing stage repeated
the trial's log line for line::

    clock: hung 15 registers of clk_core early for their output paths
    clock: after hanging registers early, registers of clk_core arrive at 2.071 to 2.516 ns: 770 free at 2.071 to 2.350, 99 gates with middles at 2.197 to 2.455

Routed ECO
----------

The detailed route left the read mux at -0.091 ns, where final-20's had left
it at -0.193 ns. The first round repaired it to +0.202 ns by sizing 41 cells and
swapping pins on 25, and the full route that followed took it back by
0.11 ns. The second round started from +0.094 ns on the matcher's
``tied_lines[0]`` and left +0.10 ns after its route::

    round 1:     0* | ... |   -0.091 | ... |     20 | response_data\[15\]$_SDFF_PP0_/D
                 final | ... |    0.202 | ... |      0 | response_data\[18\]$_SDFF_PP0_/D
    round 2:     0* | ... |    0.094 | ... |      8 | u_greedy_matcher.tied_lines\[0\]$_DFF_PN0_/D
                 final | ... |    0.178 | ... |      1 | u_greedy_matcher.tied_lines\[0\]$_DFF_PN0_/D
    eco: after round 2
    u_greedy_matcher.round_minimum[6]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.51    8.42    0.10 (MET)
    response_data[15]$_SDFF_PP0_/D (sg13g2_sdfrbpq_2)    8.58    8.45    0.13 (MET)

The ECO added 5 hold buffers and upsized 61 and 33 drivers for slew. The
trunk stage found no trunk off its rule after the ECO's route (0 of 743).

.. list-table::
   :header-rows: 1

   * - Stage
     - final-20
     - final-21
   * - Read mux after detailed route
     - -0.193 ns
     - -0.091 ns
   * - After the first round's repair, and after its route
     - +0.075, -0.067 ns
     - +0.202, +0.094 ns
   * - After the second round's repair, and after its route
     - +0.097, -0.09 ns
     - +0.178, +0.10 ns
   * - Sign-off, worst setup at func/slow
     - -0.0737 ns
     - +0.1166 ns

Routed database
---------------

Every script of ``make signoff-scripts`` passed on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.823 to 2.321 ns, skew 0.497 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.077 to 1.240 ns, skew 0.164 ns
    clock skew: ok u_point_sram_1.u_ram clock leads its 48 capture flops by 0.052 to 0.065 ns
    clock trunks: PASS, 743 nets on Metal4 Metal5 at double width or more
    clock tree: worst sink clock transition 0.074 ns at u_cost_array.rest_column[57]$_DFF_P_/CLK, target 0.105 ns, 0 pins over
    clock tree: worst sink clock transition 0.120 ns at u_cost_array.rest_column[57]$_DFF_P_/CLK, target 0.175 ns, 0 pins over
    gate timing: 111 gates, worst setup slack 1.4380 ns at the slow corner, 0 delay cells on the enables
    gate timing: 111 gates, worst hold slack 0.2300 ns at the fast corner, 0 delay cells on the enables
    floorplan check: ok utilization 51.9% of the routed design (cells 992945 um2, macros 481354 um2)
    floorplan check: ok 71 front-end pins stand at their recorded positions
    floorplan check: ok 8 chains hold 8217 scan flops, each on its own clock
    scan_shift: PASS after 58 s
    xcheck: PASS
    signoff-scripts: all passed

Each memory's clock leads its capture flops by 0.030 to 0.065 ns at the slow
corner, within the 0 to 0.15 ns that the read path allows. The skew of
``clk_core`` fell from final-20's 0.561 ns to 0.497 ns, because no free
register is moved twice.

.. list-table:: Routed cells by kind (``runs/placed_cells.tcl``)
   :header-rows: 1

   * - Kind
     - final-18: cells
     - final-18: um2
     - final-21: cells
     - final-21: um2
   * - Synthesized cells
     - 39,955
     - 805,038
     - 39,955
     - 805,109
   * - Tie cells
     - 6,474
     - 46,986
     - 1,163
     - 8,441
   * - Port buffers
     - 172
     - 1,457
     - 173
     - 1,475
   * - Repair buffers
     - 11,852
     - 116,670
     - 11,805
     - 117,040
   * - Memory channel buffers
     - 212
     - 3,114
     - 212
     - 3,104
   * - Clock tree
     - 2,389
     - 48,370
     - 2,390
     - 48,169
   * - Hold cells
     - 945
     - 15,422
     - 552
     - 9,030
   * - Antenna diodes
     - 90
     - 490
     - 106
     - 577
   * - Total
     - 62,089
     - 1,037,547
     - 56,356
     - 992,945

Of the 552 hold cells, 55 delay scan inputs (322 in final-18), 310 flop data
inputs, 297 of them behind a clock gate (464 and 455), and 187 memory inputs
(159). ``runs/hold_paths.tcl`` on the views' fast extraction puts 258 of them
on direct copies between two gated groups, clocked a median 0.130 ns apart.

Sign-off
--------

Setup and hold passed at every corner in both modes::

    func slow_1p08V_125C setup +0.116625 ns, u_greedy_matcher.line_select[14] to u_greedy_matcher.tied_lines[2]
    func fast_1p32V_m40C hold  +0.022156 ns, acquire_centre[88] to u_config_regs.g_shadow[27].stored[0] (scan input)
    FAIL  slack        42 of 43 items passed, 90 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row mlt_tracker:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  drc          3 of 3 items passed, 1792 s
    figures: ... cell_area_um2=9.9294e+05 wire_length_um=3.5449e+06 power_mw=19.58 period_ns=7.35 setup_slack_ns=0.11663 hold_slack_ns=0.022156 ...
    SIGNOFF FAIL mlt_tracker (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The only failure is the pending row of final-20's setup miss, which the
command rejects once nothing fails under it. The row is removed in the
commit that records this build, and that commit changes no flow input. Every
other check passed, the kit's DRC deck (1,792 s), LVS, IR drop (VDD 0.066%,
VSS 0.057%), antennas, equivalence, coverage and mutants among them. The run
wrote its figures into ``runs/signoff.csv`` of the build's checkout.

Power at the sensor rate, read with ``signoff run
signoff/mlt_tracker.window.toml --only power`` on the same build, is
10.436 mW against final-18's 10.76 mW, and 19.58 mW over the sustained run
against 19.81 mW. ``scripts/power_split.tcl`` on the window gives 4.24 mW to
the free registers with their tree, 2.47 mW to the memory capture flops with
their branches, 1.70 mW to the gated groups with their gates and feed buffers
and 1.42 mW to the tree above the groups.

.. list-table:: Against the release 1.3 targets
   :header-rows: 1

   * - Target
     - Required
     - final-21
   * - Routed utilization
     - 51 to 53%, 1.5:1
     - 51.9%, die 2083.68 x 1389.12 um
   * - Die area
     - at most 2,975,000 um2
     - 2,894,482 um2
   * - Routed cell area
     - at most 1,002,000 um2
     - 992,945 um2
   * - Hold cells
     - fewer than 945
     - 552
   * - Power at the sensor rate, and over the sustained run
     - at most 2% above 10.76 and 19.81 mW
     - 10.44 and 19.58 mW

The layout picture of the final database is ``final-21.png``, made by
``scripts/layout_picture.py``.

Release runs
------------

Commit a6b606f removed the pending row, recorded this build's figures and
changed no flow input. The build's checkout was moved to it, and ``make
signoff THREADS=12`` ran on the same build folder. No stage ran again (no
``inputs of`` line), every script passed, and sign-off passed::

    PASS  slack        42 of 42 items passed, 87 s
    PASS  drc          3 of 3 items passed, 1836 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run, ``signoff run signoff/mlt_tracker.toml --release -j 12``,
on the same build::

    PASS  drc          3 of 3 items passed, 510 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run
-------

The clock stage's own timing reports (``make cts``) are not part of
``make signoff`` and were not read for this build.
