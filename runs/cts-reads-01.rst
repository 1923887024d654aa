cts-reads-01: the clock stage's repair read its timing before legalising
=========================================================================

In final-21 the clock stage's repair ended with a worst setup slack of
0.00 ns, while the stage report of the same ``4_cts.odb`` at func/slow gave
-0.124 ns on the configuration read mux (``config_address[4]`` to
``response_data[15]``). The repair's last figure was taken before
``detailed_placement``. The session's timing does not follow a legalisation
until the wires are estimated again, so the figure that the log printed was
that of the unlegalised placement.

Cause
-----

Final-21's ``4_2_size.odb`` was copied and the repair was run again at
4 threads. It repeated final-21's log line for line. Probes were added after
each step, and the wires were estimated again before each read::

    probe: after repair, incremental    endpoint 0.0235  clk_core worst 0.0019 at cost[242]$_DFF_P_/D
    probe: after repair, estimated      endpoint 0.0235  clk_core worst 0.0019 at cost[242]$_DFF_P_/D
    probe: after legalising             endpoint 0.0235  clk_core worst 0.0019 at cost[242]$_DFF_P_/D
    probe: after legalising, estimated  endpoint -0.1242  clk_core worst -0.1242 at response_data[15]$_SDFF_PP0_/D

The legalisation took 0.148 ns from the read mux in two parts.
``detailed_placement`` sets every cell to its row's orientation, so it undid
the mirroring of the placement stage (21,300 cells in MY or R180 before, none
after, HPWL +2%). Running ``optimize_mirroring`` after it gave back 0.073 ns.
The other 0.075 ns came from cells that the legalisation moved out from under
the repair's new and resized cells. On the path itself ``_53742_`` moved
11.9 um and four cells moved 0.5 to 3.8 um.

The other differences between the two sessions were read one at a time on
final-21's ``4_cts.odb``. Each was compared with the stage report's session
over the 1,023 endpoints within 0.5 ns of failing.

.. list-table::
   :header-rows: 1

   * - Difference
     - Read mux at slow
     - Largest change at any endpoint
   * - Both corners loaded in place of the slow one
     - 0.0000 ns
     - 0.0000 ns
   * - ``free_scan_controls``
     - 0.0000 ns
     - 0.0003 ns
   * - ``set_propagated_clock`` and a second read of the constraints
     - 0.0000 ns
     - 0.0000 ns
   * - The repair's whole session
     - +0.0001 ns
     - 0.0014 ns
   * - ``set_wire_rc -clock -layer Metal4`` as written
     - 0.0000 ns
     - 0.0000 ns
   * - The same, when it takes effect
     - -0.071 ns
     - -0.113 to +0.068 ns
   * - Wires estimated before the constraints are read
     - 0.0000 ns
     - +0.058 ns (``peak_ready``)

The repair's clock wire setting had no effect, because ``read_constraints``
sources the platform's ``setRC.tcl``, which sets the clock wire RC again.
Both corners get the slow grade, and the slow corner's setup is unchanged by
the fast one. The port budgets are measured when the constraints are read,
which both sessions do before any wire is estimated.

Fix
---

The repair now legalises before its first estimate, so it starts from the
orientation that the later stages keep. It then repairs setup and hold,
legalises, estimates the wires again and reads both checks, and repeats
this until the legal placement meets both, up to four passes. The unused
``set_wire_rc -clock`` line is removed::

    clock repair: pass 1 legalised, worst setup -0.6424 ns, worst hold 0.0305 ns
    clock repair: pass 2 legalised, worst setup -0.0761 ns, worst hold 0.0305 ns
    clock repair: pass 3 legalised, worst setup 0.0006 ns, worst hold 0.0305 ns

The first pass's legalisation cost ``u_greedy_matcher.round_minimum[10]``
0.64 ns, and the third pass's legalisation moved nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-21
     - Trial
   * - Repair's last read, worst setup at both corners
     - +0.0019 ns (before legalising)
     - +0.0006 ns (after legalising)
   * - Stage report, worst setup at func/slow
     - -0.1242 ns (``response_data[15]``), 18 endpoints
     - +0.0006 ns (``cost[67]``), 0 endpoints
   * - Read mux ``response_data[15]`` at func/slow
     - -0.1242 ns
     - +0.0156 ns
   * - Worst hold in the stage report at func/slow
     - +0.120 ns
     - +0.130 ns
   * - Design area after the stage
     - 1,465,872 um2
     - 1,466,631 um2
   * - Hold buffers inserted
     - 545
     - 558

Both reads of the trial's ``4_cts.odb`` agree to 0.0003 ns at every endpoint
within 0.5 ns of failing.

Not checked
-----------

The trial was not taken past the clock stage, so its effect on the routed
ECO and on sign-off is not known. The fast corner's stage report and the
shift mode were not read. The mirroring is not restored at this stage, because
``global_route.tcl`` legalises again after its own repair and would undo it. The wires at the port budgets'
reference registers are not estimated when the constraints are read, which
moved ``peak_ready`` by 0.058 ns in one trial. Sign-off reads its constraints
after extraction. Both points are left for a later change.
