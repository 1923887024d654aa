First make signoff with the routed ECO
======================================

This run built the block in an empty build folder from a clone of the
repository, on ten threads to detailed route and twelve after it. The clone
was moved from commit c4ea910 to ba28f19 after detailed route; the new commit
changed only the ECO, finish and trunk-check files, so no earlier stage ran
again. ``make signoff THREADS=12 RECORD=1`` then ran the ECO (one round),
fill, GDS, the views, the project's scripts and ``signoff`` in full, and
wrote ``runs/signoff.csv``.

Stage times in seconds::

    1_synth 55   3_1_global_place 199   3_3_repair 1586   4_cts 76
    5_1_grt 283  5_2_drt 964            5_3_eco 1032      6_final 6   6_gds 9

The routed database before the ECO equals that of ``final-02.rst`` in the
figures read: the same nine trunk nets left their layers, and the ECO found
the same three slow enables and 48 hold endpoints under 0.03 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.071 ns (``config_address[0]`` to ``response_data[0]``), hold +0.0125 ns (``ky[13]`` to ``u_config_regs.g_shadow[2].stored[14]`` SCD), in func and shift at both corners
   * - electrical
     - 5 pins over 0.45 ns at slow, worst ``pose_bank[111]`` SCD 0.497 ns and ``held_pose[141]`` D 0.497 ns
   * - drc
     - pass, 862 KLayout rules, 2,569 s
   * - lvs, routing, antenna
     - pass; 208,438 instances, 68,715 nets and 180 ports compared
   * - ir
     - VDD 0.091%, VSS 0.109% (1.31 mV)
   * - power
     - 62.85 mW with the workload's activity
   * - goals
     - row_cycles 36, row_latency 38, ir_drop_pct 0.109
   * - bench, coverage, mutants
     - pass; lines 99.0%, branches 98.8%; mutants 26 of 30 and 20 of 20
   * - every other check
     - pass
   * - result
     - ``SIGNOFF FAIL``: drc, slack and record failed only because their pending rows no longer had a miss under them; electrical open

The project's scripts on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.756 to 2.174 ns, skew 0.418 ns
    clock trunks: 12 failures
    floorplan check: ok utilization 52.1% of the routed design (cells 1139129 um2, macros 481354 um2)
    scan_shift: PASS after 76 s
    xcheck: PASS

``scripts/clock_skew.tcl`` timed estimated Metal4 clock wires in this run,
even on the routed database. It was then changed to time the extracted wires
of a routed database, and run again by hand on this run's final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.599 to 2.042 ns, skew 0.443 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.107 to 1.265 ns, skew 0.157 ns

The five slow pins sit on nets that the ECO's hold repair had buffered. The
resizer saw no wire on those new nets, and the route from new guides then
gave them up to 0.497 ns; the net of ``pose_bank[141]`` Q is one of them. The
ECO stage was given a second round that extracts the rerouted design and
upsizes such drivers (``final-04.rst``). The trunk failures rose from 9 to 12
with the new route; their cause is in the detailed router, which joins nearby
pins of a trunk net on Metal2 or Metal3 outside its guides.
