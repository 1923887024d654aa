final-18: release 1.2's build
=============================

final-18 is a clean ``make signoff THREADS=12 RECORD=1`` of commit 9cf4cff,
whose flow inputs are those of 18d1d22 (the clock stage sizes the tree again
after balancing and moves a buffer that misses at the largest size to its
loads), from an empty build folder and an empty home. The flow took 1 h 43 min
to the views, and the scripts and sign-off 44 min more, most of it the kit's
DRC deck.

Result
------

Sign-off gave SIGNOFF PASS (29 passed; ``record`` was not compared, because
``RECORD=1`` wrote the figures):

::

    PASS  slack        42 of 42 items passed, 78 s
    PASS  drc          3 of 3 items passed, 2030 s
    figures: ... synth_cells=39958 ... cell_area_um2=1.0375e+06 wire_length_um=3.5127e+06 power_mw=19.807 period_ns=7.35 setup_slack_ns=0.012903 hold_slack_ns=0.009844 ...
    SIGNOFF PASS mlt_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every script of ``make signoff-scripts`` passed on the routed database but
the floorplan check, which fails on the routed utilization as listed in
``signoff/pending``, so ``make`` ended with an error. This time the clock
tree stage's checks passed on estimated wires, the worst clock pin at
0.104 ns against the typical target of 0.105 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-17
     - final-18
   * - Setup, slow corner
     - +0.0068 ns, ``config_address[3]`` to ``response_data[1]``
     - +0.0129 ns, the same path
   * - Hold, fast corner
     - +0.0119 ns
     - +0.0098 ns, ``alive_second[20]`` to a window flop's scan input
   * - Removal
     - +0.0399 ns in shift
     - +0.0402 ns in shift, ``rst_pose_n`` to its first synchronizer stage
   * - Worst data transition, slow corner
     - 0.4067 ns
     - 0.3839 ns, at a configuration shadow gate's enable
   * - ``clk_core`` on estimated wires (clock tree stage)
     - 1.938 to 2.535 ns, skew 0.598 ns (checked by hand)
     - 1.938 to 2.535 ns, skew 0.598 ns
   * - ``clk_core``, extracted, slow corner
     - 1.716 to 2.295 ns, skew 0.579 ns
     - 1.721 to 2.278 ns, skew 0.557 ns
   * - ``clk_pose``, extracted, slow corner
     - 1.086 to 1.240 ns, skew 0.154 ns
     - 1.083 to 1.254 ns, skew 0.170 ns
   * - Worst clock pin, typical and slow, routed
     - 0.078 and 0.124 ns
     - 0.077 and 0.128 ns
   * - Clock gate enables, setup slow and hold fast
     - 1.547 and 0.123 ns
     - 1.739 and 0.129 ns
   * - Clock trunks on Metal4 and Metal5 at double width
     - 758 nets
     - 758 nets
   * - Hold cells
     - 972
     - 945
   * - Cell area, routed
     - 1,038,100 um2
     - 1,037,550 um2
   * - Routed utilization (floorplan check)
     - 48.9%
     - 48.9%
   * - Static drop, VDD and VSS
     - 0.047% and 0.045%
     - 0.047% and 0.045%
   * - Power, sustained run
     - 19.805 mW
     - 19.807 mW
   * - Power, sensor-rate window
     - 10.753 mW
     - 10.761 mW

The skew, trunk, clock tree (typical and slow), clock gate, scan shift
(every chain, through the gates in shift), four-state and feed point
scripts passed. Coverage is 99.0% of lines and 98.7% of branches, the mutant
check 26 of 30 and 20 of 20 with survivors 17, 23, 24 and 28, and DRC clean
on the kit's deck of 862 rules. Sign-off counts 39,955 cells, buffers and
ties aside.

Hold cells
----------

``runs/placed_cells.tcl`` now follows each hold cell to its endpoint and says
whether that flop's clock passes a clock gate. In release 1.1's database
(final-15) and in final-18:

.. list-table::
   :header-rows: 1

   * - Endpoint of the hold cell
     - final-15 (1.1)
     - final-18 (1.2)
   * - Data input of a free register
     - 6
     - 0
   * - Data input of a register behind a clock gate
     - 10
     - 455
   * - Data inputs of gated and free registers together
     - 0
     - 9
   * - Scan input of a flop
     - 281
     - 322
   * - Memory input
     - 147
     - 159
   * - Total
     - 444
     - 945

The new hold cells are on the data inputs of gated registers.
``runs/hold_paths.tcl`` reports the shortest path through each hold cell at
the fast corner, on the final database and the views' fast SPEF, and
``runs/hold_paths.py`` sorts those paths by endpoint and by whether the
launch and capture clocks pass a clock gate. Skew is the capture clock's
arrival less the launch clock's, with the grade, and a direct path has no
cell between the two flops but hold cells.

.. list-table:: Hold paths at the fast corner
   :header-rows: 1

   * - Endpoint, launch to capture
     - final-15 (1.1): paths, median skew
     - final-18 (1.2): paths, median skew
     - final-18: direct paths, median data delay without hold cells
   * - Data input, gated to gated
     - 4, 0.131 ns
     - 300, 0.212 ns
     - 297, 0.139 ns
   * - Data input, other
     - 9
     - 18
     - 5
   * - Scan input, gated to gated
     - 63, 0.133 ns
     - 341, 0.192 ns
     - 341, 0.131 ns
   * - Scan input, other
     - 225
     - 142
     - 139
   * - Memory input
     - 143
     - 144
     - 0
   * - Total
     - 444
     - 945
     -

Nearly all of the new data-input hold cells sit on direct copies from one
gated register to another (a pipeline stage that takes the previous stage's
value), whose capture clock arrives about 0.2 ns after the launch clock at
the fast corner. In release 1.1 those registers had hold muxes, which gave
such a copy the mux's delay. The gated groups also hang on different
branches of the tree, balanced to one window at the slow corner, and the two
clocks share no path below the clock pin, so the fast corner's aging derate
of 4% on clock cells gives no credit back. The scan chains, stitched by
location, link more gated registers of different groups than in release
1.1, which accounts for most of the new scan-input hold cells. The hold
cells take about 15,400 um2 (944 of ``sg13g2_dlygate4sd3_1`` and one
resized to ``sg13g2_buf_1``), 1.5% of the routed cell area, and none is on a
clock gate's enable.

Power
-----

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - Group
     - final-15 (1.1), sensor rate
     - final-18, sensor rate
     - final-14 (1.1), sustained run
     - final-18, sustained run
   * - Registers (8,217 flops)
     - 24.51
     - 5.03
     - 25.01
     - 8.97
   * - Clock tree and clock gates
     - 14.11
     - 5.12
     - 14.32
     - 6.87
   * - Logic
     - 0.79
     - 0.60
     - 4.42
     - 3.86
   * - Memories (estimate)
     - 0.02
     - 0.02
     - 0.11
     - 0.11
   * - Total
     - 39.42
     - 10.76
     - 43.86
     - 19.81

The window was read with ``signoff run signoff/mlt_tracker.window.toml
--only power -j 2`` and an ``--out`` of its own (10.761 mW) and split with
``scripts/power_split.tcl``: a closed gate of ``clk_core`` costs 5.99 uW
with its feed buffer, a free scan flop 5.53 uW, and a flop behind a gate
that never opens 0.018 uW. The sustained run's figures are sign-off's own.

Release steps
-------------

Commit a6d34e2 recorded this run and changed no flow input. At that commit,
on the same build, ``make signoff THREADS=7`` rebuilt no stage (only the
clock tree stage's reports ran again, as they always do) and gave SIGNOFF
PASS with ``record`` passing against the recorded figures, and the release
run gave SIGNOFF PASS with ``record`` passing too. The two ran side by side,
with seven cores each::

    make signoff:
    signoff-scripts: FAIL floorplan
    PASS  drc          3 of 3 items passed, 2159 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/mlt_tracker.toml --release -j 7:
    PASS  drc          3 of 3 items passed, 590 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The full deck of 862 rules passed in both runs of ``make signoff``. All
three sign-off runs printed the same figures line.

What was not run
----------------

The hand-off views were written by ``make views`` in this build. Their
read-back in ``build/views/check`` gives the input figures of the
integration notes, and they were not timed at a chip. The hand-off SDC of
both modes and corners was searched for commands that disable or change a
clock gating check, and holds none, so the gates keep the Liberty's own
checks. The timing models carry no clock gating arc, since no port reaches
a gate's enable in the functional mode. ``make port-trace``
and ``make mutant-proofs`` ran on the same RTL before the build
(``runs/mutants-04.rst``). The hold paths were read after the build, and
no path was timed without its hold cells.

Picture
-------

``runs/final-18.png`` (also ``runs/routed.png``) shows the routed block, made
by ``scripts/layout_picture.py`` from final-18's final database: memories in
dark blue, the clock tree in black and each unit's registers in colour.
