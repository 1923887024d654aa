final-17: the second gated build
================================

final-17 is a clean ``make signoff THREADS=12 RECORD=1`` of commit ff0b361,
the gated RTL with the clock stage of ``final-16.rst``'s fix (gates hung by
the middle of their registers in two passes, and three delay buffers taken
out of the chain in front of the register tree), from an empty build folder
and an empty home.

Result
------

Sign-off gave SIGNOFF PASS (29 passed; ``record`` was not compared, because
``RECORD=1`` wrote the figures), among them the setup path that failed in
final-16 and DRC on the kit's deck of 862 rules:

::

    PASS  slack        42 of 42 items passed, 96 s
    PASS  drc          3 of 3 items passed, 2143 s
    figures: ... synth_cells=39958 ... cell_area_um2=1.0381e+06 wire_length_um=3.5128e+06 power_mw=19.805 period_ns=7.35 setup_slack_ns=0.006793 hold_slack_ns=0.011903 ...
    SIGNOFF PASS mlt_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup is +0.0068 ns, on ``config_address[3]`` to
``response_data[1]`` at the slow corner, the path of final-16, now met with
little room. The worst hold is +0.0119 ns at the fast corner, removal
+0.0399 ns in shift. The worst data transition is 0.4067 ns at the slow
corner, at a configuration shadow gate's enable. The static drop is 0.047% on
VDD and 0.045% on VSS. Sign-off counts 39,955 cells, buffers and ties aside.
Coverage is 99.0% of lines and 98.7% of branches.

``make signoff`` itself failed before the project's scripts on the routed
block: the clock tree stage's report, which reads the sized tree on
estimated wires at the typical corner, found one clock pin over its target.

::

    clock tree: over target 0.162 ns at u_geometry_pipe.back_fault$_DFFE_PP_/CLK, driven by clkbuf_5_15__f_clk_core_regs/X (sg13g2_buf_16), 3 loads, 139.2 fF
    clock tree: FAIL 1 clock pins over the typical target

The scripts were then run by hand on the routed database, each as
``make signoff-scripts`` runs it:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Skew and insertion (extracted, slow corner)
     - PASS: ``clk_core`` 1.716 to 2.295 ns, skew 0.579 ns; ``clk_pose`` 1.086 to 1.240 ns, 0.154 ns; every memory leads its capture flops within 0 to 0.15 ns
   * - Clock trunks
     - PASS, 758 nets on Metal4 and Metal5 at double width or more
   * - Clock tree, typical and slow
     - PASS, worst clock pin 0.078 ns typical and 0.124 ns slow
   * - Clock gate enables (new)
     - PASS, 111 gates, worst setup 1.547 ns at the slow corner, worst hold 0.123 ns at the fast corner, no delay cell on any enable
   * - Scan shift through all 8 chains, through the gates in shift
     - PASS
   * - Four-state reset check
     - PASS
   * - Feed points
     - PASS, equal to the committed table
   * - Floorplan
     - FAIL: routed utilization 48.9%, outside 51 to 53% (``signoff/pending``)

Hold was read first. The final database holds 971 hold buffers
(``sg13g2_dlygate4sd3_1``, counted by name in the final DEF), where final-14
held 444, and none of them is on a clock gate's enable. They have not yet
been split by endpoint.

Power
-----

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - Group
     - final-15 (release 1.1), sensor rate
     - final-17, sensor rate
   * - Registers (8,217 flops)
     - 24.51
     - 5.03
   * - Clock tree and clock gates
     - 14.11
     - 5.11
   * - Logic
     - 0.79
     - 0.60
   * - Memories (estimate)
     - 0.02
     - 0.02
   * - Total
     - 39.42
     - 10.75

The window was read with ``signoff run signoff/mlt_tracker.window.toml
--only power`` and an ``--out`` of its own (10.753 mW) and split with
``scripts/power_split.tcl``. The 458 free flops of ``clk_core`` and their
tree take 4.44 mW of it, the memory capture flops with their branches about
2.6 mW, and the tree above the gates 1.34 mW. A closed gate costs 5.98 uW
with its smaller feed buffer, where release 1.1's cost 8.22 uW. Over the
sustained run sign-off's power analysis gave 19.8 mW, against 43.86 mW.

Cause and fix of the stage failure
----------------------------------

The buffer that drives ``back_fault`` is one the tree builder placed 574 um
from the three loads that it drives. The sizing stage had made it
sg13g2_buf_16, the largest size, and the transition still missed the typical
target on estimated wires. The routed, extracted tree met every target, so
only the stage's check failed. The sizing stage now sizes the tree again
after the balancing, and moves a buffer that still misses at the largest
size to the centre of its loads. On final-17's placed database this moved
four buffers (18 to 768 um), and the stage's checks pass: skew 0.598 ns on
estimated wires, worst clock pin 0.104 ns typical and 0.132 ns slow. That
change is in commit 18d1d22, so the next clean build is the release
candidate; final-17 is not.

What was not run
----------------

The hand-off views were written by ``make views`` in this build and not
compared with the block. ``make port-trace`` and ``make mutant-proofs`` ran
on the same RTL before the build (``runs/mutants-04.rst``).

Picture
-------

``runs/final-17.png`` shows the routed block, made by
``scripts/layout_picture.py`` from final-17's final database: memories in
dark blue, the clock tree in black and each unit's registers in colour.
