Clock tree power, trials at the clock tree stage
================================================

Release 1.0's tree took 32.71 mW of the block's 62.42 mW at the workload's
activity, and 1,945 of its 2,056 buffers were sg13g2_buf_16. The builder had
no sink buffer given, so it took sg13g2_buf_16 for every leaf, and it hung 659
balancing loads on ``clk_core``. These trials designed the tree again on
final-11's placed database (``3_4_place.odb`` of the clean build of commit
15a627e, whose flow inputs are release 1.0's). Each trial ran the clock tree
stages alone at four or eight threads and was judged there, before any
route, with ``scripts/clock_tree.tcl`` at the typical and slow corners and
``scripts/clock_skew.tcl`` at the slow corner.

The power column is the tree report's estimate at the typical corner: every
buffer, clock gate and balancing load of both trees, on estimated wires, with
the clock gates' activity read from final-11's sign-off workload run (the gates
keep their names, because the RTL is frozen). On final-11's own clock tree
stage database it gives 35.00 mW, where sign-off gave 32.71 mW on the routed,
extracted block, so the estimate reads about 7% high there.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Cells
     - Power (mW)
     - Worst clock pin, typical (ns)
     - Skew, insertion (ns)
     - Verdict
   * - 1.0
     - Stock: no sink buffer, root sg13g2_buf_16, 659 balancing loads
     - 2,784
     - 35.00
     - 0.123, 2 pins over 0.105
     - 0.517, 1.650 to 2.168
     - the tree report fails it (2 pins over the typical target)
   * - a
     - Sink sg13g2_buf_4, tree sg13g2_buf_8, root sg13g2_buf_16, no loads
     - 2,126
     - 18.70
     - 0.120, 2 pins over
     - 0.527, 1.756 to 2.283
     - 691 sg13g2_buf_16 are left: the builder's branch-point buffers take the root's cell
   * - b
     - a with balancing loads
     - 2,794
     - 21.09
     - 0.120, 2 pins over
     - 0.693
     - fails skew; the loads cost 2.4 mW and balance nothing
   * - c
     - Sink and tree sg13g2_buf_4
     - 2,138
     - 18.39
     - 0.169, 16 pins over (slow 0.238)
     - 0.690, up to 2.659
     - fails both targets
   * - e
     - a, then every buffer sized down to the smallest cell that meets both targets
     - 2,126
     - 12.53
     - 0.112, 48 pins over
     - 0.825, up to 2.943
     - fails skew and insertion: 1,686 sg13g2_buf_2 slow the free registers' tree
   * - i
     - e with sg13g2_buf_4 as the smallest cell
     - 2,126
     - 15.03
     - 0.100, none over
     - 0.827, up to 2.953
     - fails skew and insertion
   * - g
     - Root and branch points sg13g2_buf_8, buffers only enlarged where a target is missed
     - 2,131
     - 16.61
     - 0.100, none over
     - 0.684, 1.856 to 2.540
     - fails skew: the gated registers spread beyond the free ones
   * - h
     - g with root and branch points sg13g2_buf_4
     - 2,132
     - 15.62
     - 0.100, none over
     - 1.166, up to 3.148
     - fails skew and insertion
   * - j
     - i with root and branch points sg13g2_buf_8
     - 2,131
     - 15.05
     - 0.100, none over
     - 1.088, up to 3.103
     - fails skew and insertion
   * - k
     - g, and each clock gate's feed hung again to meet the free registers' window
     - 2,117
     - 16.46
     - 0.100, none over
     - 0.560, 1.920 to 2.480
     - meets every target at the clock tree stage
   * - m
     - k as committed (53879a0): no feed hung on another gate's feed, memory stage delay 0.24 ns
     - 2,117
     - 16.48
     - 0.100, none over (slow 0.142 of 0.175)
     - 0.532, 1.920 to 2.452
     - meets every target; memories lead their capture flops by 0.035 to 0.054 ns

Two more were stopped at the sizing stage. One size for every buffer of a level
(trial f) put 1,715 buffers back on sg13g2_buf_16, because the heaviest net of
each level decides it. Trial l, i with the gate balancing, hung two gates'
feeds on each other's outputs and lost the clock of 899 registers, which is
why the committed flow leaves every net that feeds a clock gate out of the
candidates.

Findings
--------

The builder's own tree with small leaves (a) already halves the estimate,
from 35.0 to 18.7 mW. What is left is the 101 sg13g2_buf_16 at the branch
points just above the leaves (3.8 mW with the clock gates of that level),
which the builder builds from the root buffer's cell, and the leaves
themselves (750 sg13g2_buf_4, 8.5 mW, of which 4.8 mW is the switching of the
register clock pins and leaf wires and cannot be saved by sizing).

Making the levels smaller than the builder built them slows the free
registers' tree unevenly: trials e, i, h and j all miss the 0.6 ns skew, and
e and i also miss the 2.7 ns insertion delay. The builder balances the 51
clock gates of ``clk_core`` against its own estimate of the register tree
through chains of up to six delay buffers, so any change below it shifts the
gated registers as groups. In trial g the free registers arrived within 1.920
to 2.361 ns, but the reference gate's registers came at 1.856 ns and the
configuration shadows' up to 2.540 ns:

::

    u_track_sequencer.u_reference_gate.u_cell     192   1.856  1.910
    port (free registers)                        4610   1.920  2.362
    u_config_regs.g_shadow[3].u_gate.u_cell         8   2.537  2.540

The sizing stage therefore ends by hanging each gate's feed buffer again on
the free tree net nearest in time to where its registers meet the middle of
that window, and removes the delay buffers left driving nothing. In trial m
this moved 43 feeds and removed 14 buffers, and skew came to 0.532 ns.

Tool notes
----------

Resizing a cell drops the estimated wires of the nets at its pins, and
``sta::find_delays`` then times those nets with pin capacitance alone. The
first sizing pass (trial d) therefore took sg13g2_buf_2 for 1,931 buffers
that the saved database then showed at up to 0.47 ns. The sizing stage now
estimates the nets at each resized cell's pins again with
``est::estimate_parasitic_net``, which takes about 1 ms where a full
``estimate_parasitics`` takes 6 to 9 s.
