final-26: release 1.6's build
=============================

final-26 is ``make signoff THREADS=12 RECORD=1`` with an empty home, in the
build folder of final-25. Synthesis, the floorplan, the scan swap, the power
grid and global placement were taken from final-25, built at 92871c1 from an
empty folder, whose inputs for those stages are the same as this build's.
The scan stitch stage and every stage after it ran at commit 744955a (spare
fill over the placed registers), and the clock sizing stage and every stage
after it ran again at commit 673baa9 (gates of the slowest capture groups
hung late), at twelve threads. A first run of the clock sizing stage at
296fd8b was stopped in global route and not used (``final-25.rst``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - final-25
     - final-26
   * - Spare modules at scan stitch
     - 56, farthest register 201.4 um (fail)
     - 56, farthest register 191.4 um
   * - Clock stage, gates hung late
     - (no such step)
     - 8 gates, the response gate 0.273 ns later
   * - Clock stage, repair's last read
     - +0.0043 ns setup, +0.0301 ns hold
     - +0.0042 ns setup, +0.0301 ns hold
   * - Global route
     - -0.44 ns, TNS -13.4 ns
     - -0.34 ns, TNS -9.4 ns
   * - Routed ECO, before round 1
     - +0.053 ns (``response_data[5]``)
     - +0.07 ns (``u_greedy_matcher.tied_lines[2]``), ``response_data[11]`` +0.09 ns
   * - Routed ECO, after round 2
     - -0.06 ns (``response_data[3]``)
     - +0.08 ns (``tied_lines[2]``), hold +0.03 ns
   * - Trunk stage
     - 781 trunk nets, 0 violations
     - 782 trunk nets, 0 violations
   * - Stage times
     - repair 1,633 s, detailed route 995 s, ECO 1,978 s, trunks 995 s
     - repair 1,325 s, detailed route 824 s, ECO 1,829 s, trunks 1,228 s

Sign-off
--------

``signoff run signoff/mlt_tracker.toml`` in ``make signoff`` gave SIGNOFF
PASS, 29 checks passed, the full DRC deck of 862 rules among them::

    PASS  slack        42 of 42 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 287 s
    PASS  mutants      2 of 2 items passed, 350 s
    PASS  drc          3 of 3 items passed, 1602 s
    SIGNOFF PASS mlt_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - final-25
     - final-26
   * - Setup, func, slow
     - -0.0505 ns, ``config_address[0]`` to ``response_data[3]``
     - +0.0774 ns, ``cost[186]`` to ``u_greedy_matcher.tied_lines[2]``
   * - Hold, fast
     - +0.0049 ns
     - +0.0115 ns, a configuration shadow flop's scan input
   * - Shift setup, slow
     - +6.400 ns
     - +6.428 ns
   * - Worst data slew, slow
     - 0.4084 ns
     - 0.4354 ns at ``point_read_data[58]``'s scan input
   * - Power over the sustained run
     - 19.76 mW, tree 6.86 mW
     - 19.77 mW, tree 6.87 mW
   * - IR drop, VDD and VSS
     - 0.049%
     - 0.0495%, 0.043%
   * - Coverage, lines and branches
     - (old bench)
     - 99.03%, 98.76%
   * - Mutants
     - (old bench)
     - 26 of 30, 20 of 20 in control; survivors 17, 22, 23 and 27
   * - Cells, synthesized and placed
     - 39,838 and 57,589
     - 39,838 and 57,606 (1,011,657 um2, 52.6%)

The four surviving mutants are those that ``make mutant-proofs`` proves to
change no output (9 of 9 with the controls on the repaired RTL).

Project scripts on the final database
-------------------------------------

Every script of ``make signoff-scripts`` passed::

    clock skew: ok clk_core: 7996 clock pins, insertion 1.921 to 2.513 ns, skew 0.592 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.140 to 1.283 ns, skew 0.143 ns
    clock trunks: PASS, 782 nets on Metal4 Metal5 at double width or more
    clock tree: worst sink clock transition 0.100 ns at label_data[2]$_SDFFCE_PP0P_/CLK, target 0.105 ns, 0 pins over
    clock tree: worst sink clock transition 0.163 ns at label_data[2]$_SDFFCE_PP0P_/CLK, target 0.175 ns, 0 pins over
    gate timing: 111 gates, worst setup slack 1.0807 ns at the slow corner, 0 delay cells on the enables
    gate timing: 111 gates, worst hold slack 0.2061 ns at the fast corner, 0 delay cells on the enables
    floorplan check: ok utilization 52.6% of the routed design (cells 1011657 um2 with spare cells 14123 um2 and their ties 2439 um2, macros 481354 um2)
    floorplan check: ok 8219 registers within 192.9 um of a spare module centre, the farthest u_track_sequencer.reference[58]$_DFF_PN0_

The skew of ``clk_core`` is read on wires scaled to the slow corner. It is
0.592 ns against the target of 0.6 ns, 8 ps inside it, where final-25 had
0.507 ns: hanging eight gates late widened the register window from 0.481 to
0.503 ns at the clock stage, and routing widened it further. This margin is
the smallest of the build.

Cells by kind (``runs/placed_cells.tcl``): 57,606 placed cells of
1,011,657 um2, of which 39,835 synthesized, 1,152 tie cells, 173 port
buffers, 11,803 repair buffers, 212 memory channel buffers, 2,402 clock tree
cells, 697 hold cells, 100 antenna diodes, 896 spare cells and 336 spare
ties. final-25 held 663 hold cells, and final-23, release 1.4, 523. 438 of
final-26's sit on the data inputs of registers behind clock gates and 144 on
memory inputs.

Power at the sensor rate, ``signoff run signoff/mlt_tracker.window.toml
--only power`` on this build: 10.664 mW (release 1.4: 10.41 mW).

Not run
-------

* The stages up to global placement did not run again in this build's own
  folder state; they are final-25's, built from an empty folder with the
  same inputs. A build of 673baa9 from an empty folder in one pass was not
  run.
* The spare cell trial in metal (``flow/mlt_tracker/spare_trial.sh``) was
  not run on this build.
