gating-01: where the sensor-rate power of release 1.1 goes, and the gating plan
===============================================================================

Release 1.1 takes 39.42 mW in the bench's sensor-rate window (64 rows at 332
cycles), of which the clock tree takes 14.11 mW and the registers 24.51 mW.
The logic takes 0.79 mW. A row's work takes 36 of its 332 cycles, so the
power hardly follows the data. This record splits that power by unit,
register group and tree level, measures on the RTL how often each register
takes a new value in the same window, and derives the bound and the plan of
release 1.2.

Method
------

The power is sign-off's own analysis of the window, read with
``signoff run signoff/mlt_tracker.window.toml --only power`` and an ``--out``
of its own, on final-15: a clean build of release 1.1's commit ad54aed from an
empty build folder and an empty home at 12 threads (``make signoff
THREADS=12``, without ``RECORD``), which gave SIGNOFF PASS with its
``record`` check passing (``runs/final-15.rst``). Its routed DEF is byte for byte that of
final-14, and its window's ``power/instances.tsv`` is byte for byte that of
the window read on final-14 (39.424 mW). ``scripts/power_split.tcl`` reads that run's
``power/instances.tsv`` on the routed database and assigns every instance to
a unit, a register group and a tree level. A flop's group is the clock gate
that its clock passes, or "free". The memory capture flops form a group of
their own for each memory. The script fails when an instance of the table is
missing from the database, when a line cannot be read, or when the parts do
not add up to the table's total within 0.01 mW (it was seen to fail on a
table with one line cut short).

The activity is measured on the RTL by ``scripts/activity/run.sh``: the bench
runs ``+test=workload`` with a trace, and for every register that Yosys finds
in the RTL the script counts the ``clk_core`` rising edges of the window at
which the register takes a new value. The window holds 20,922 edges (282,836
to 436,613 ns). It closes right after the 64th row's last beat, so that row's
matching falls outside it and the fractions below are slightly low. The
window has no frame marker, pose or configuration packet, so every gate that
loads only on those reads 0.

Where the power goes
--------------------

.. list-table:: Window power of release 1.1 by unit (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Flop power
     - Tree cells
     - Tree power
     - Total with logic
   * - Cost array
     - 1,533
     - 7.287
     - 213
     - 2.323
     - 9.673
   * - Geometry pipeline
     - 861
     - 5.026
     - 131
     - 1.528
     - 6.972
   * - Gate interpolator
     - 859
     - 3.469
     - 201
     - 1.353
     - 4.894
   * - Greedy matcher
     - 456
     - 2.447
     - 14
     - 0.158
     - 2.670
   * - Sequencer
     - 800
     - 1.907
     - 157
     - 0.338
     - 2.269
   * - Label output
     - 299
     - 1.650
     - 9
     - 0.105
     - 1.786
   * - Memory capture flops (eight memories)
     - 312
     - 1.690
     - 57
     - 0.762
     - 2.483
   * - Configuration, pose port and crossing, parser, register file, resets
     - 3,097
     - 1.034
     - 882
     - 0.707
     - 1.812
   * - Tree shared by several units
     - 0
     - 0
     - 453
     - 6.839
     - 6.839
   * - Total
     - 8,217
     - 24.509
     - 2,117
     - 14.112
     - 39.424

The memories themselves read 0.017 mW from their power models, an estimate.
Register groups:

.. list-table:: Window power by register group
   :header-rows: 1

   * - Group
     - Flops
     - Flop power (mW)
     - Own tree (mW)
     - Total (mW)
   * - Free on ``clk_core``
     - 4,282
     - 22.582
     - 11.740
     - 34.322
   * - Memory capture flops, eight branches
     - 312
     - 1.690
     - 0.762
     - 2.452
   * - Behind the 63 gates of release 1.1
     - 3,584
     - 0.152
     - 0.034
     - 0.669 with the gates (0.114) and their feeds (0.368)
   * - Free on ``clk_pose``
     - 39
     - 0.085
     - 0.087
     - 0.171
   * - Tree above the groups
     - 0
     - 0
     - 1.007
     - 1.007

The free ``clk_core`` flops and their tree take 34.3 of the 39.4 mW. One free
scan flop takes 5.274 uW, almost all of it internal power at its clock pin,
and one flop behind a gate that stays closed takes 0.024 uW. The 63 gates of
release 1.1 hold 3,584 flops. Only 10 of them open in the window: the eight
window gates of the gate interpolator (0.61% of cycles) and the two banks of
the peak register file (0.9%).

By tree level, the last level of ``clk_core`` (900 cells, 8.09 mW) and the
one above it (543 cells, 2.94 mW) take most of the tree, because they drive
the register clock pins. The eight levels above take 1.64 mW.

What a gate costs
-----------------

A gate is not free. Its own clock pin and its feed buffer switch in every
cycle, whatever its enable:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (uW)
     - Read from
   * - Clock pin of a closed sg13g2_slgcp_1
     - 2.054
     - Mean of the 41 gates that stay closed
   * - Feed buffer (sg13g2_buf_4) and the delay buffers in front of it
     - 6.685
     - Mean of the 51 gates of ``clk_core``
   * - A closed gate in all
     - 8.739
     -
   * - A free register bit with its share of the free tree
     - 7.910
     - 34.322 mW over the RTL's 4,339 free ``clk_core`` bits, capture flops apart

A group of n bits that loads in a fraction f of the cycles saves
n x 7.910 x (1 - f) - 8.739 uW. The smallest group that pays for a gate is
therefore 2 bits at any fraction below a half. Every group of the plan is
16 bits or more, and its enable fraction is at most 0.11.

How often the registers load
----------------------------

.. list-table:: Free ``clk_core`` register bits of release 1.1 by load fraction
   :header-rows: 1

   * - Fraction of window cycles with a new value
     - Bits
   * - 0
     - 560
   * - Under 1%
     - 3,456
   * - 1 to 5%
     - 461
   * - 5 to 20%
     - 101
   * - Over 50%
     - 81

The 81 bits over 50% are the geometry pipeline's rings, which turned in every
cycle (``tn_ring``, 68%), the reciprocal's remainder and quotient bits, which
shifted in every cycle (100%), its ``phase`` and ``op_ready``. By unit, the
bit-weighted mean fraction is 0.4% in the cost array, 0.3% in the gate
interpolator, 1.0% in the matcher, 0.8% in the label output, 0.2% in the
sequencer and 9.3% in the geometry pipeline.

Bound
-----

``scripts/activity/power_bound.py`` prices each free register bit at 7.910
uW and clocks it only in its load fraction, behind a gate of 8.739 uW where
the gate pays. These stay clocked in every cycle: the memory capture flops
and their branches (on their memories' branches ahead of every gate), the
reset synchronizers, the pose crossing's synchronizer and handshake flops,
and the input stream's first stage (68 bits, which load on ``peak_valid``, a
port input). Counters that count in every cycle load in every cycle and are
priced so. Everything else that is not a free ``clk_core`` register, such as
the logic, the tree above the groups, the release 1.1 gates and ``clk_pose``,
stays at its measured 5.102 mW.

::

    power bound: a closed gate costs 8.739 uW (clock pin 2.054, feed 6.685); the smallest group it pays for is 2 bits
    power bound: fixed part (logic, memories, memory branches and capture flops, existing gates, tree above the groups, clk_pose) 5.102 mW
    power bound: always clocked, input stream first stage: 68 bits, 0.538 mW
    power bound: gated at their load fraction: 4184 bits in 354 groups, 3.601 mW with the gates
    power bound: groups too small to pay for a gate: 80 bits, 0.633 mW
    power bound: BOUND 9.929 mW

With one gate for each register of the RTL, 354 gates, the block would take
about 9.9 mW, a quarter of release 1.1's. The target of 19.7 mW is therefore
within reach. The bound treats the whole free tree as if it scaled with its
registers; the levels above the gates keep switching, so the real floor is
about 1 to 1.6 mW higher.

Plan
----

Registers that share a load condition share a gate, so the plan needs 48 new
gates, not 354. Each enable is the group's own load condition, from flops
through small logic. The registers that loaded in every cycle but are read
only while their unit works (the matcher's round carries, the cost array's
second pass, the rings, the multiplier and the divider, the interpolator's
step registers) are gated on the cycles in which their unit works. The
output stage, the input stream's first stage, the memory capture flops and
the synchronizers stay free. Measured on the gated RTL in the same window:

.. list-table:: New gates of the plan, measured on the gated RTL
   :header-rows: 1

   * - Gate
     - Enable
     - Bits
     - Enable fraction
     - Saving (uW)
   * - ``u_config_regs.u_response_gate``
     - ``request``
     - 64
     - 0.0000
     - 498
   * - ``u_cost_array.u_capture_gate``
     - ``start``
     - 325
     - 0.0030
     - 2554
   * - ``u_cost_array.u_first_gate``
     - ``first_pass``
     - 560
     - 0.0030
     - 4408
   * - ``u_cost_array.u_pass_gate``
     - ``start | first_pass``
     - 85
     - 0.0060
     - 660
   * - ``u_cost_array.u_second_gate``
     - ``second_pass``
     - 560
     - 0.0030
     - 4408
   * - ``u_gate_interp.g_slot[i].u_gate`` (4 gates)
     - ``capture_valid[1] && capture_slot[1] == i``
     - 480
     - up to 0.0004
     - 3760
   * - ``u_gate_interp.u_step_gate``
     - ``computing``
     - 89
     - 0.0489
     - 661
   * - ``u_geometry_pipe.g_word[i].u_gate`` (6 gates)
     - ``word_load[i]``
     - 96
     - up to 0.0063
     - 702
   * - ``u_geometry_pipe.u_back_gate``
     - ``back_stage[2]``
     - 44
     - 0.0063
     - 337
   * - ``u_geometry_pipe.u_front_x_gate``
     - ``front_x_load``
     - 16
     - 0.0063
     - 117
   * - ``u_geometry_pipe.u_front_y_gate``
     - ``front_step == 6'd10 && front_code == OP_TRIANGULATE``
     - 16
     - 0.0030
     - 117
   * - ``u_geometry_pipe.u_middle_gate``
     - ``front_step == 6'd16 && (front_code == OP_PROJECT || front_code == OP_TRIANGULATE)``
     - 65
     - 0.0063
     - 502
   * - ``u_geometry_pipe.u_multiply_gate``
     - ``front_step != 6'd0 || back_stage[7:1] != 7'd0 || inverse_done``
     - 73
     - 0.1057
     - 508
   * - ``u_geometry_pipe.u_operand_gate``
     - ``accept``
     - 156
     - 0.0062
     - 1218
   * - ``u_geometry_pipe.u_reciprocal.u_divide_gate``
     - ``start || busy``
     - 31
     - 0.1011
     - 212
   * - ``u_geometry_pipe.u_reciprocal.u_divisor_gate``
     - ``start``
     - 16
     - 0.0063
     - 117
   * - ``u_geometry_pipe.u_result_gate``
     - ``(front_code == OP_COMPOSE && front_step == 6'd26) || project_write || triangulate_write``
     - 44
     - 0.0063
     - 337
   * - ``u_geometry_pipe.u_ring_gate``
     - ``accept || front_step != 6'd0``
     - 240
     - 0.1005
     - 1699
   * - ``u_geometry_pipe.u_sum_gate``
     - ``accumulate_2``
     - 34
     - 0.0376
     - 250
   * - ``u_greedy_matcher.g_line[i].u_gate`` (8 gates)
     - ``third_cycle & ~line_matched[i]``
     - 136
     - up to 0.0230
     - 991
   * - ``u_greedy_matcher.u_carry_gate``
     - ``working``
     - 304
     - 0.0722
     - 2222
   * - ``u_label_output.u_held_gate``
     - ``row_load``
     - 155
     - 0.0030
     - 1214
   * - ``u_label_output.u_queue_gate``
     - ``packet_push``
     - 66
     - 0.0000
     - 513
   * - ``u_track_sequencer.g_column[i].u_gate`` (8 gates)
     - ``triangulation_collect & emit_select[i]``
     - 128
     - up to 0.0004
     - 942
   * - ``u_track_sequencer.u_operand_gate``
     - ``read_state == 2'd2``
     - 48
     - 0.0032
     - 370
   * - ``u_track_sequencer.u_result_gate``
     - ``res_valid``
     - 48
     - 0.0064
     - 368

::

    power bound: plan: 48 new gates over 3879 bits, 0.998 mW with the gates
    power bound: plan: 460 bits left free, 3.639 mW
    power bound: plan: ESTIMATE 9.739 mW

The estimate uses the prices above and leaves the tree above the gates as it
is, so it is no closer than the bound. The first gated build,
``runs/final-16.rst``, took 10.96 mW in the same window, 1.2 mW above the
estimate, most of it in the tree above the gates (design review DR-21).

Not checked
-----------

The window has no frame marker, pose or configuration packet, so the
configuration, pose and motion gates read 0 and their bounds say nothing
about a frame marker. The power models of the memories are estimates.
