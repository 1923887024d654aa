final-16: the first gated build
===============================

final-16 is a clean ``make signoff THREADS=12 RECORD=1`` of commit 756913b,
the gated RTL of release 1.2 with the clock stage's first balancing of one
window (design review DR-20), from an empty build folder and an empty home.
It is the first build with the 48 new clock gates.

Result
------

The power target is met with room. The window of 64 rows at the sensor rate,
read with ``signoff run signoff/mlt_tracker.window.toml --only power`` and an
``--out`` of its own, gave 10.96 mW against 39.42 mW in release 1.1 and the
target of 19.7 mW. Over the sustained run sign-off's power analysis gave
20.02 mW against 43.86 mW.

.. list-table:: Window power (mW), from ``scripts/power_split.tcl``
   :header-rows: 1

   * - Group
     - final-15 (release 1.1)
     - final-16
   * - Registers (8,217 flops)
     - 24.51
     - 5.03
   * - Clock tree and clock gates
     - 14.11
     - 5.32
   * - Logic
     - 0.79
     - 0.60
   * - Memories (estimate)
     - 0.02
     - 0.02
   * - Total
     - 39.42
     - 10.96

The estimate of the plan was 9.74 mW (``runs/gating-01.rst``). The build is
1.2 mW above it, mostly in the tree above the gates (1.45 mW in the nets that
feed several groups), which the estimate left at its release 1.1 share, as
the bound's note expected (design review DR-21). The synthesized netlist has
39,966 cells where release 1.1's had 44,715, because the hold muxes went.

Sign-off failed on one setup path, and the project's clock tree check failed
on the sized tree's estimated wires, which stopped the project's scripts on
the routed block:

::

    FAIL  slack        41 of 42 items passed, 78 s
            fail setup/func/slow_1p08V_125C: -0.17946 ns (at least 0), config_address[2]$_DFFE_PP_/Q to response_data[1]$_SDFF_PP0_/D; 1 of 16944 endpoints miss, by 0.1795 ns in all
    clock skew: FAIL clk_core: 7994 clock pins, insertion 2.071 to 2.705 ns, skew 0.634 ns, over 0.6 ns skew or 2.7 ns insertion

Every other check that ran passed, among them lock, bench, coverage, mutants
(26 of 30, survivors 17, 23, 24 and 28), gatesim, equivalence, crossings,
electrical, corners, clocks, power, IR and LVS. The run was stopped during
DRC once the fix below was decided, so DRC was not read. On the routed,
extracted database the skew script gives 0.561 ns of skew and 1.839 to
2.399 ns of insertion delay, within both limits, and each memory clock leads
its capture flops by 0.031 to 0.064 ns.

Cause
-----

The tree builder takes the 99 clock gates of ``clk_core`` as macro sinks and
the free registers as a register tree, and balances the two with 88 delay
buffers, eight of them in series in front of the register tree's root. The
sizing stage then hung each gate's feed so that the mean of its registers met
the middle of the window over every register. Two things were left:

- A large group (the cost array's halves of 560 flops, the matcher's carries,
  the rings) spreads over about 0.3 ns below its gate, so its earliest
  registers set the start of the window at 2.071 ns while its mean sat in the
  middle.
- The free registers behind the delay chain set the end at 2.705 ns, over the
  2.7 ns target on estimated wires.

After routing, the gated trees, whose upper nets are double-width Metal4 and
Metal5 trunks, came out about 0.2 ns faster against the delay chain than the
estimate gave. The response register (64 flops behind
``u_config_regs.u_response_gate``) was clocked at 1.914 ns and its launch flop,
the input stage's ``config_address[2]``, at 2.334 ns, so the path lost 0.42 ns
of the cycle:

::

    2.3344 ^ config_address[2]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
    8.8756 v response_data[1]$_SDFF_PP0_/D (sg13g2_sdfrbpq_2)
    9.2638 ^ response_data[1]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_2)
   -0.1795   slack (VIOLATED)

Fix
---

The sizing stage now hangs each gate by the middle of its registers, halfway
between the earliest and the latest, so that a large group keeps both ends
inside the window, and takes the step twice because the window shrinks as
the gates move. Before that, it takes delay buffers out of the chain in front
of the register tree, one at a time, while the latest free register arrives
later than 90% of the insertion target. The gates are hung to the window's
middle afterwards, so the chain only moved the whole window later.

Run on final-16's placed database, with the rest of the clock stages:

.. list-table:: Sized and repaired tree on estimated wires (``scripts/clock_skew.tcl`` on ``4_cts.odb``)
   :header-rows: 1

   * - Variant
     - Insertion (ns)
     - Skew (ns)
   * - final-16, means, one pass
     - 2.071 to 2.705
     - 0.634
   * - Middles, two passes
     - 2.126 to 2.705
     - 0.579
   * - Middles, two passes, three delay buffers out of the chain (committed)
     - 1.938 to 2.535
     - 0.598

The committed variant gave the same figures at 4 and at 12 threads. These
were tried on the same database and dropped:

- ``-delay_buffer_derate 0`` on the builder changed nothing.
- Removing all 93 delay buffers of both clocks left the free registers
  spread over 1.372 to 2.389 ns (skew 0.991 ns).
- Removing the whole chain in front of each register tree left the gates
  unable to follow (skew 1.225 ns, and ``clk_pose`` 0.443 ns).
- ``-no_insertion_delay`` gave 1.138 ns.
- Weighing distance at 4,000 um a nanosecond in place of 2,000 gave
  0.664 ns.

The committed variant leaves only 2 ps under the limit on estimated wires, so
the next build's routed skew and the setup of the response path are read
before anything else. The build that follows is ``final-17.rst``.
