cts-early-01: free leaves moved twice, and the read mux's registers hung early
==============================================================================

Final-20 missed setup at sign-off by 0.0737 ns on the configuration read mux,
from ``config_address[4]`` to ``response_data[15]`` (``final-20.rst``). The
launch register's clock passed three leaf buffers in series and arrived at
2.438 ns in sign-off's slow corner, while the capture register, behind the
response gate, arrived at 1.814 ns. The three leaves had been hung on one
another by the sizing stage's balancing of the free leaves:

.. code-block:: text

   clock: moved the feed of the free leaf clkbuf_leaf_101_clk_core_regs (-0.175 ns from the centre) from clknet_4_3_0_clk_core_regs to clknet_leaf_100_clk_core_regs
   clock: moved the feed of the free leaf clkbuf_leaf_100_clk_core_regs (-0.155 ns from the centre) from clknet_4_3_0_clk_core_regs to clknet_leaf_99_clk_core_regs
   clock: moved the feed of the free leaf clkbuf_leaf_99_clk_core_regs (-0.150 ns from the centre) from clknet_4_3_0_clk_core_regs to clknet_leaf_81_clk_core_regs

The open nets are timed once before the moves, so a leaf hung on the net of a
leaf that moves later in the same pass is moved twice. ``balance_free`` now
offers no net whose own leaf moves in the pass. A second step then gives the
slowest launch registers a little useful skew: a free register that is not a
port register or a memory capture flop, and whose outputs have less than
0.2 ns of setup slack at the slow corner, is hung on the open tree net nearest
the window's earliest arrival, while its own input keeps 0.5 ns.

Trial
-----

Final-20's ``4_1_tree.odb`` (commit ecb7273's flow) was copied, and the sizing
and repair stages were run again with the new ``clock_size.tcl`` at 4 and
8 threads. The figures are the stage's own log, the ``cts`` target's skew
script and the stage report at the slow corner, all on estimated wires.

.. code-block:: text

   clock: hung 8 free leaves and registers of clk_core again
   clock: after the free leaves, registers of clk_core arrive at 2.071 to 2.516 ns: 770 free at 2.071 to 2.350, 99 gates with middles at 2.197 to 2.455
   clock: moved the feed of the register config_address\[4\]$_DFFE_PP_, with -0.185 ns of output slack, (0.236 ns from its target) from clknet_leaf_101_clk_core_regs to clknet_leaf_102_clk_core_regs
   clock: hung 15 registers of clk_core early for their output paths
   clock skew: ok clk_core: 7994 clock pins, insertion 2.058 to 2.531 ns, skew 0.473 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - final-20
     - Trial
   * - Free registers after the last balancing (sizing stage's measure)
     - 2.071 to 2.613 ns
     - 2.071 to 2.350 ns
   * - Address registers ``config_address[*]`` (slow corner, estimated wires)
     - 2.046 to 2.560 ns
     - 2.051 to 2.150 ns
   * - Skew of ``clk_core`` after the clock stage
     - 0.521 ns
     - 0.473 ns
   * - Worst setup of ``clk_core`` after the clock stage's repair
     - -0.075 ns (``line_peak[16]``), 17 endpoints
     - -0.124 ns (``response_data[15]``), 18 endpoints

The 15 registers were three of the address registers, four of the geometry
pipeline's ``front_step`` bits, seven of the label output's ``remaining``
bits and ``emit_select[0]``. The window did not move.

The placed setup figure became worse, not better. The clock stage's repair
sees the path as met in its own session (worst slack 0.00 ns), which carries
both corners and the clock layer's wire resistance, and it left
``config_address[4]`` at ``sg13g2_sdfrbpq_1`` with a 0.32 ns output slew, where
final-20's repair had sized it to ``sg13g2_sdfrbpq_2``. The launch is 0.15 ns
earlier, but the data path is 0.28 ns longer at this stage. The routed ECO
sizes this path again on the extracted wires, so the trial was not taken past
the clock stage. The difference between the two sessions' views was not
traced.

The routed ECO's setup margin was raised from 0.1 to 0.2 ns in the same
change, because in final-20 the full route after each ECO round took the
repaired path 0.14 and 0.19 ns below what the round had reached. Both changes
go into the next clean build, which decides them.
