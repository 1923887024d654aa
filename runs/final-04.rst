Routed ECO in two rounds
========================

This run continued the build of ``final-03.rst`` from its routed database
before the ECO, with ``make signoff THREADS=12 RECORD=1`` at commit aa104e1.
The ECO ran in two rounds, each in its own process: a second round in the
session of the first stopped in ``repair_timing``::

    [ERROR EST-0104] inconsistent parasitics state

and placement estimates made before reading the extraction gave the same
error in the first round. Each round took about 920 s, most of it in the
route from new guides.

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs
     - Result in the flow's extraction
   * - 1
     - three clock gate enables' drivers upsized, 40 hold buffers (48 endpoints under 0.03 ns)
     - no pin over the limit; three pins at 0.45 ns on the net of ``pose_bank[141]`` Q
   * - 2
     - ``pose_bank[141]`` to ``sg13g2_sdfrbpq_2``, two gates upsized, no hold buffer
     - no pin over the limit; worst hold 0.00 ns at a memory address input, which the flow holds to 0.2 ns more than sign-off does

Sign-off on the result:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.080 ns (``config_address[0]`` to ``response_data[0]``), hold +0.0086 ns (``ky[13]`` to ``u_config_regs.g_shadow[2].stored[14]`` SCD), in func and shift at both corners
   * - electrical
     - 2 pins over 0.45 ns at slow: ``u_pose_port.g_word[3].u_gate.u_cell/GATE`` and its driver ``_71173_/Y`` at 0.4705 ns
   * - lvs, routing, antenna, ir, power, bench, coverage, mutants and the rest
     - pass
   * - drc
     - pass, 862 KLayout rules, 2,239 s
   * - ir, power
     - VDD 0.091%, VSS 0.110%; 62.85 mW
   * - result
     - ``SIGNOFF OPEN``: 27 checks passed, electrical open

The project's scripts on the final database::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.602 to 2.041 ns, skew 0.438 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.108 to 1.264 ns, skew 0.156 ns
    clock trunks: 11 failures
    floorplan check: ok utilization 52.1% of the routed design (cells 1139215 um2, macros 481354 um2)
    scan_shift: PASS after 73 s
    xcheck: PASS

The enable of ``u_pose_port.g_word[3]`` read 0.35 ns after the first route
and 0.33 ns after the second in the flow, under the upsizing threshold of
0.38 ns, and then 0.47 ns in sign-off after the second route. A new route
thus moves single long nets by a third, so the threshold was lowered to
0.30 ns for the next run.
