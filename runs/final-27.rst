final-27: release 1.7's build
=============================

final-27 is ``make signoff THREADS=10 RECORD=1`` with an empty home. Its
first pass built commit 82fd765, the mended frame marker
(``pose-marker-02.rst``), from an empty build folder in one run, and failed
sign-off on two slow transitions. Commit 7ece318 changed the trunk stage,
and the second pass, in the same folder, ran the trunk stage and every
stage after it again. No input of an earlier stage changed between the two.

Slow transitions after the trunk stage
--------------------------------------

The first pass gave SIGNOFF FAIL on the electrical check alone::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst place28056/A 0.459 ns (at most 0.45), _44150_/Y 0.4575 ns (at most 0.45)

Both pins are on one net. ``_44150_``, a NAND2 at its largest drive in the
configuration and point read mux, drives 314 um to the placement buffer
``place28056`` in front of ``u_track_sequencer.operand_point[13]``. The
routed ECO's second round read the net over the limit after its route and
left it to the trunk stage, whose slew pass upsizes drivers over 0.40 ns
and buffers nets over 0.45 ns. That pass reads the last trunk round's
database, in which the rounds had ripped the net up in part to clear the
trunks' windows, so it read short::

    5_3_eco_slow              *D_NET *29 0.0887805
    5_4_trunks_round8_slow    *D_NET *29 0.0392875
    5_4_trunks_signals_slow   *D_NET *29 0.0890765

Commit 7ece318 extracts the stage's input as well, where every signal is
routed, and judges drivers on both extractions. In the second pass the step
found the net and buffered it beside its driver::

    resize: _44150_ (sg13g2_nand2_2) has no larger drive
    trunks: buffered the net of _44150_/Y at 0.4549 ns
    trunks: 1 cells upsized or moved, 1 of their nets to route again

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - final-26 (release 1.6)
     - final-27
   * - Synthesized cells
     - 39,838
     - 40,004 in the flow, 39,996 in sign-off's count
   * - Clock stage
     - 8 gates hung late; window 2.148 to 2.651 ns
     - 10 registers hung early, 1 gate late (``u_geometry_pipe.u_depth_gate``); window 2.168 to 2.618 ns
   * - Global route, repair's last read
     - -0.34 ns, TNS -9.4 ns
     - -0.611 ns (``u_gate_interp.step_half[12]``), TNS -31.1 ns, no overflow
   * - Routed ECO, before round 1
     - +0.07 ns
     - +0.01 ns (``u_gate_interp.step_half[8]``)
   * - Routed ECO, after round 2
     - +0.08 ns, hold +0.03 ns
     - +0.14 ns (``line_peak[0]``), hold +0.01 ns (``u_point_sram_3`` ``A_REN``)
   * - Trunk stage
     - 782 trunk nets, 0 violations
     - 736 trunk nets, 0 violations, eight rounds
   * - Stage times (first pass)
     - repair 1,325 s, detailed route 824 s, ECO 1,829 s, trunks 1,228 s
     - repair 1,530 s, detailed route 994 s, ECO 2,253 s, trunks 1,472 s, 8,708 s for the whole make run

The gate interpolator's step registers were the worst endpoints at global
route. The clock stage had left their gate ``u_gate_interp.u_step_gate``
0.146 ns short of its late target with no nearer net, and the routed ECO
closed them at +0.10 ns.

Sign-off
--------

``signoff run signoff/mlt_tracker.toml`` in the second pass's ``make
signoff`` gave SIGNOFF PASS, 29 checks passed, the full DRC deck of 862
rules among them, with the bench and cases of commit 7ece318 (15 runs in
``tb/run.sh``, 12 in sign-off's list)::

    PASS  electrical   19 of 19 items passed, 91 s
    PASS  slack        42 of 42 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 483 s
    PASS  drc          3 of 3 items passed, 1810 s
    SIGNOFF PASS mlt_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-26 (release 1.6)
     - final-27, first pass
     - final-27
   * - Setup, func, slow
     - +0.0774 ns
     - +0.1394 ns
     - +0.1394 ns, ``config_address[0]`` to ``response_data[27]``
   * - Hold, fast
     - +0.0115 ns
     - +0.0264 ns
     - +0.0264 ns, ``update_reaches[3]`` to ``line_peak[2]``'s scan input
   * - Shift setup, slow
     - +6.428 ns
     - +6.343 ns
     - +6.343 ns
   * - Worst data slew, slow
     - 0.4354 ns
     - 0.459 ns (fail)
     - 0.4356 ns at ``_40088_/A``
   * - Power over the sustained run
     - 19.77 mW, tree 6.87 mW
     - 19.16 mW, tree 6.64 mW
     - 19.18 mW, tree 6.64 mW
   * - Power at the sensor rate
     - 10.66 mW, tree 5.02 mW
     - (not run)
     - 10.41 mW, tree 4.86 mW
   * - IR drop, VDD and VSS
     - 0.0495%, 0.043%
     - 0.051%
     - 0.051%, 0.045%
   * - Coverage, lines and branches
     - 99.03%, 98.76%
     - 99.04%, 98.77%
     - 99.04%, 98.77%
   * - Mutants
     - 26 of 30, 20 of 20 in control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20; survivors 17, 22, 23, 27 and 105 (control)
   * - Cells, synthesized and placed
     - 39,838 and 57,606
     - 39,996 and 57,428
     - 39,996 and 57,429 (1,009,001 um2, 52.5%)

The first pass's sign-off ran the bench of 82fd765, the bench of release
1.6 with its 1 us pose leads. The five surviving mutants are those that
``make mutant-proofs`` proves to change no output (``mutants-05.rst``).

Project scripts on the final database
-------------------------------------

Every script of ``make signoff-scripts`` passed in both passes. The second
pass::

    clock skew: ok clk_core: 7996 clock pins, insertion 2.036 to 2.483 ns, skew 0.447 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.099 to 1.272 ns, skew 0.173 ns
    clock trunks: PASS, 736 nets on Metal4 Metal5 at double width or more
    clock tree: worst sink clock transition 0.078 ns at u_gate_interp.g_line[0].stored_tracked$_DFF_P_/CLK, target 0.105 ns, 0 pins over
    clock tree: worst sink clock transition 0.124 ns at u_gate_interp.g_line[0].stored_tracked$_DFF_P_/CLK, target 0.175 ns, 0 pins over
    gate timing: 112 gates, worst setup slack 1.0945 ns at the slow corner, 0 delay cells on the enables
    gate timing: 112 gates, worst hold slack 0.1627 ns at the fast corner, 0 delay cells on the enables
    floorplan check: ok utilization 52.5% of the routed design (cells 1009001 um2 with spare cells 14123 um2 and their ties 2439 um2, macros 481354 um2)
    floorplan check: ok 8219 registers within 193.4 um of a spare module centre, the farthest gate_half[80]$_DFF_PN0_

The skew of ``clk_core`` on wires scaled to the slow corner is 0.447 ns,
where final-26 had 0.592 ns. The clock stage hung one gate late, where
final-26 hung eight.

Cells by kind (``runs/placed_cells.tcl``): 57,429 placed cells of
1,009,001 um2, of which 39,993 synthesized, 1,149 tie cells, 173 port
buffers, 11,690 repair buffers, 212 memory channel buffers, 2,369 clock tree
cells, 534 hold cells (final-26: 697), 77 antenna diodes, one trunk slew
buffer, 896 spare cells and 336 spare ties.

Power at the sensor rate, ``signoff run signoff/mlt_tracker.window.toml
--only power`` on this build: 10.41 mW.

Not run
-------

* The build is not one pass: the trunk stage and every stage after it ran
  again at 7ece318. A build of 7ece318 from an empty folder in one pass was
  not run.
* The spare cell trial in metal (``flow/mlt_tracker/spare_trial.sh``) was
  not run on this build.
