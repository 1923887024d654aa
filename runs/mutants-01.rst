Mutants after the reset-to-ready check
======================================

The mutant check draws 30 mutants over all modules and 20 more in control
logic, with the default seed. Before this change the bench caught 25 of the
30, one short of the bar of 26. One of the five survivors could be answered
with a test. It holds the first stage of the core reset synchronizer at 1,
so the core leaves reset one ``clk_core`` edge early. The interface gave no
exact reset-to-ready time, so no run could tell the two apart.

The interface now states the edge at which each ready output first rises
after a release between clock edges, as measured on the RTL: ``peak_ready``
is driven high by ``clk_core`` edge 259 and ``pose_ready`` by ``clk_pose``
edge 5 (Interface, section "Resets"). The bench counts the edges after every
release that it makes, the first one of each run and every one in the reset
runs, and fails on any other edge. The check was seen to fail with either
expected edge set one higher or one lower, at the first release and at
releases in mid-run. The mutant is now caught by every run.

Lines from the reports, before and after::

    OPEN  mutants      1 of 2 items passed, 199 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 14 (all): rtl/reset_sync.sv:14: u_reset_core.first_stage stuck at 1

    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 239 s
            all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
            14,all,caught,test=config,rtl/reset_sync.sv:14: u_reset_core.first_stage stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 25 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Releases checked, ``core_reset`` run
     - 0
     - 22 of ``rst_core_n``, 1 of ``rst_pose_n``
   * - Releases checked, ``pose_reset`` run
     - 0
     - 31 of ``rst_core_n``, 33 of ``rst_pose_n``
   * - Bench, twelve runs (``tb/run.sh``)
     - 9.7 s
     - 10.3 s
   * - Bench, twelve runs (sign-off, sum of the runs' wall times)
     - not measured
     - 10.8 s

Four mutants survive, and no test can see any of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - ``u_pose_sync.u_request_sync.q`` without its reset
     - Equivalent in functional mode. ``reset_sync`` releases the core only
       after two ``clk_core`` edges, and the first edge inside any core reset
       loads the flop with 0 from the first stage, which the reset clears.
       Until that edge every register that reads the flop is held in reset
       itself. Only a reset with no clock edge inside it could show the
       difference, and that can only pass through the scan bypass, while the
       tester holds both resets high in scan shift.
   * - Booth digit 111 marked negative in ``geometry_pipe`` (``recoded_b[4]``
       stuck at 0 in ``digit[1] && digit[0]``)
     - Equivalent. The digit is minus zero. Marked negative, its row holds all
       ones below the sign bit and sends a carry of one into the next row,
       which adds up to the same value as the unmarked row. A SAT proof on a
       copy of the multiplier rows found no input that gives another product.
   * - ``gate_interp`` bit 97 of ``low_centre`` inverted on the upper
       capture path
     - Equivalent on every reachable input. The mutant inverts bit 1 of line
       6's lower centre at each capture from the upper sample row. A load
       captures the lower rows first, which rewrites the bit, and then both
       upper rows, which invert it twice. The centres are read only after a
       complete load, and a load that a flush cuts short is rewritten before
       its centres are read. A k-induction proof of ``gate_interp`` against a
       copy that carries the mutant showed every window equal.
   * - Triangulation hold in ``row_load`` (``track_sequencer``) stuck off
     - Unreachable. ``pace_hold`` keeps ``peak_ready`` low for a sample row's
       beats while the previous sample row triangulates, and only a sample
       row's ``row_load`` starts a triangulation. When a sample row reaches
       ``row_load`` the triangulation is therefore always idle. A probe of the
       twelve runs saw the input hold active in every run and the
       ``row_load`` hold never needed.

The two proofs and the probe were run on copies outside the repository and
are not kept. The lock check was not compared in this run, because the
clone it ran in had no lock folder beside it. Gate-level runs were not made,
because there is no final netlist yet.
