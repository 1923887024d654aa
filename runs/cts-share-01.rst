cts-share-01: shared feeds for clock gates whose groups copy into one another
=============================================================================

In release 1.2 every clock gate hangs on the free tree on its own. The gate's
clock pin is the only load of its own net (``<gate>_clock``), driven by its
own feed buffer (``<gate>_clock_buffer``, ``sg13g2_buf_2`` on all 111 gates
of final-18), whose input the sizing stage hangs on a free tree net. Below
the gate come its buffer and one to four more levels. Two groups that copy
into one another therefore hang on different branches of the free tree, and
the fast corner's clock derate gets little credit back. This trial
put such gates on one feed, as the release 1.3 plan proposes, only where
their groups have the same levels below the gate (design review, DR-25). It
broke the skew target and added hold cells, so the clock stage was left as
it was.

Copies and hold cells on final-18
---------------------------------

Final-18's ``4_cts.odb`` was read at the fast corner with estimated clock
wires. A group copies into another when a path through logic alone runs from
one of its flops to the data input of a flop of the other. There are 262
such ordered pairs of gates, 90 of them through buffers only. The 907 hold
cells that the clock stage's repair inserts divide as follows, by the
shortest path through each.

.. list-table::
   :header-rows: 1

   * - Endpoint of the hold cell
     - Cells
   * - Data input, group A to group B
     - 288 (33 pairs)
   * - Scan input, group A to group B
     - 320
   * - Memory input
     - 144
   * - Other data and scan inputs
     - 155

On those 288 data inputs the capture clock arrives late at a median 0.199 ns
after the launch clock arrives early. At the fast corner a gate's clock pin
arrives 0.05 to 0.13 ns later on the late path than on the early one (0.10 ns
on average), so a shared feed would give back about that much on a pair. The
pairs that carry the cells almost never have equal depth:

.. list-table::
   :header-rows: 1

   * - Launch groups to capture group
     - Levels below the gates
     - Cells
   * - ``u_config_regs.g_shadow[n]`` to ``u_config_regs.u_active_gate``
     - 2 (one shadow 3) to 4
     - 254
   * - ``u_gate_interp.g_line[n]`` to ``u_cost_array.u_capture_gate``
     - 2 or 3 to 5
     - 29
   * - ``u_geometry_pipe.u_middle_gate`` to ``u_back_gate``, ``u_capture_gate`` to ``u_pass_gate``
     - 3 to 2, 5 to 3
     - 3
   * - ``u_config_regs.g_shadow[35]`` to ``u_config_regs.u_response_gate``
     - 2 to 2
     - 2

Only 2 of the 288 cells lie between groups of equal depth. The deeper groups
are balanced by hanging their feeds earlier in the tree. At the slow corner
the active gate's clock pin arrives at 1.379 ns and the 36 shadow gates' at
1.573 to 1.945 ns, so one feed for a shadow gate and the active gate would
put their groups 0.19 to 0.57 ns apart, against a window of 0.598 ns of
0.6 ns.

Trial
-----

The clock stage grouped the gates of equal depth and the same clock whose
groups copy into one another, at most 8 gates to a feed and within 300 um
(the builder's distance between buffers). It found 72 such copies and hung
25 gates on 8 shared feeds, for example::

    clock: u_config_regs.g_shadow\[27\].u_gate.u_cell, u_config_regs.g_shadow\[31\].u_gate.u_cell, u_config_regs.g_shadow\[35\].u_gate.u_cell, u_config_regs.u_response_gate.u_cell share one feed
    clock: u_peak_regfile.g_bank\[0\].u_gate.u_cell, u_peak_regfile.g_bank\[1\].u_gate.u_cell share one feed
    clock: 8 feeds shared by more than one gate

The sizing stage moved the gates of a shared feed together, to the middle of
all their registers. Two shared feeds found no net near enough::

    clock: left the feed of u_geometry_pipe.g_word\[0\].u_gate.u_cell, u_geometry_pipe.g_word\[1\].u_gate.u_cell, u_geometry_pipe.g_word\[2\].u_gate.u_cell, u_track_sequencer.u_result_gate.u_cell 0.160 ns from the centre, with no nearer net
    clock: left the feed of u_peak_regfile.g_bank\[0\].u_gate.u_cell, u_peak_regfile.g_bank\[1\].u_gate.u_cell 0.133 ns from the centre, with no nearer net
    clock: after balancing, registers of clk_core arrive at 1.958 to 2.566 ns: 770 free at 1.958 to 2.429, 99 gates with middles at 2.166 to 2.545

The stages ran from ``3_4_place.odb`` of final-18 at three threads. The same
stages without the change, also at three threads, gave final-18's figures
exactly, so the comparison below is between two runs on one input.

.. list-table::
   :header-rows: 1

   * - At the clock tree stage
     - Release 1.2 flow
     - Shared feeds
   * - Hold cells
     - 907
     - 969
   * - On data inputs, group A to group B
     - 288
     - 288
   * - On scan inputs, group A to group B
     - 320
     - 392
   * - Between gates on one shared feed
     - 4 on those pairs
     - 0
   * - clk_core insertion and skew
     - 1.938 to 2.535 ns, 0.598 ns
     - 1.938 to 2.571 ns, 0.633 ns (FAIL)
   * - clk_pose insertion and skew
     - 1.182 to 1.368 ns, 0.185 ns
     - 1.182 to 1.368 ns, 0.185 ns
   * - Memory clock lead over the capture flops
     - 0.035 to 0.054 ns
     - 0.035 to 0.054 ns
   * - Worst sink clock transition, slow and typical
     - 0.132 and 0.104 ns
     - 0.132 and 0.104 ns
   * - Worst repeater input transition, slow and typical
     - 0.195 and 0.138 ns
     - 0.167 and 0.137 ns
   * - Clock tree cells
     - 2,498
     - 2,484
   * - Setup and hold WNS after repair
     - 0.00 and +0.03 ns
     - 0.00 and +0.03 ns
   * - Design area
     - 1,510,951 um2
     - 1,512,038 um2

The skew script failed::

    clock skew: FAIL clk_core: 7994 clock pins, insertion 1.938 to 2.571 ns, skew 0.633 ns, over 0.6 ns skew or 2.7 ns insertion

The latest registers are those of ``g_shadow[8]`` and ``g_shadow[9]``
(2.571 ns), which share no feed. With fewer feeds on the free tree the
balancing ended differently. ``g_shadow[8]``'s feed went to
``delaynet_20_clk_core`` in the first pass, not to release 1.2's
``delaynet_24_clk_core``, and was left 0.156 ns from the centre with no
nearer net, a miss that release 1.2's run did not report. The share removed the 4 hold cells on the pairs that it joined, but
the scan inputs between other groups gained 72, and the direct copies that
carry the hold cells kept their 288, because their groups differ in depth.

Result
------

The share cannot reach the direct copies that cost the hold cells, and on
the pairs that it can reach it breaks the 0.6 ns window. The clock stage
keeps one feed for each gate. Giving the shadow groups two more levels so
that they match the active group would cost buffers on 36 gates and was not
tried. Not run: global route and the later stages, the typical and fast
timing reports of the clock tree stage, and a routed or extracted check of
either tree. Every figure comes from the placement estimate of the clock
wires.
