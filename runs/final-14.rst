final-14: clean build of release 1.1
====================================

``make signoff THREADS=12 RECORD=1`` ran on a clean checkout of commit
4b31b6c, whose flow inputs are those of 4ec3f74, with an empty build folder
and an empty home. Its stages took 107 min in all (``logs/times.txt``), the
project's scripts about 5 min, and sign-off 41 min, 34.8 min of it the kit's
DRC deck. This is the build of release 1.1.

Every stage up to the routed ECO (``5_3_eco``) repeats final-12, log for log
once times are set aside, because only the trunk stage changed since. The
trunk stage then repeated final-13's nine rounds and its one slew buffer::

    trunks: 1 trunks to route again after round 8
    trunks: 0 trunks to route again after round 9
    trunks: buffered the net of _71414_/Y at 0.5099 ns

Every figure that sign-off reports equals final-13's, and the layout picture
is the same, byte for byte, as final-12's.

Results
-------

Sign-off passed, and wrote its figures to ``runs/signoff.csv``::

    PASS  electrical   19 of 19 items passed, 86 s
    PASS  drc          3 of 3 items passed, 2086 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1.0739e+06 wire_length_um=3.6558e+06 power_mw=43.863
             period_ns=7.35 setup_slack_ns=0.060135 hold_slack_ns=0.004768 ...
    SIGNOFF PASS mlt_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the project's scripts, the trunk, skew, clock tree (typical and slow),
scan shift, four-state and feed point scripts passed. The floorplan check
failed on its one known miss, so ``make`` ended with an error after
sign-off::

    floorplan check: FAIL utilization 50.0% of the routed design is not within 1 point of 52%
    clock trunks: PASS, 572 nets on Metal4 Metal5 at double width or more
    clock skew: ok clk_core: 7994 clock pins, insertion 1.653 to 2.124 ns, skew 0.472 ns
    scan_shift: PASS after 64 s
    signoff-scripts: FAIL floorplan

The miss stays listed in ``signoff/pending`` (``floorplan_utilization``),
with the outline as frozen, as the plan's review decided (design review,
DR-12).

The sensor-rate window was read on this build with
``signoff run signoff/mlt_tracker.window.toml --only power`` and an
``--out`` of its own: 39.42 mW, the tree 14.11 mW, in 193 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-11 (release 1.0)
     - final-14 (release 1.1)
   * - Clock tree power, sustained workload (mW)
     - 32.71
     - 14.32
   * - Block power, sustained workload (mW)
     - 62.42
     - 43.86
   * - Clock tree power, sensor-rate window (mW)
     - 32.25
     - 14.11
   * - Block power, sensor-rate window (mW)
     - 57.75
     - 39.42
   * - Setup slack (ns)
     - +0.0230
     - +0.0601
   * - Hold slack, removal slack (ns)
     - +0.0089, +0.0450
     - +0.0158, +0.0048
   * - Hold buffers in the final database
     - 535
     - 444
   * - Worst data slew (ns)
     - 0.4201
     - 0.4396
   * - Trunks that break the rule
     - 0 of 574
     - 0 of 572
   * - Clock skew and insertion, ``clk_core``, slow corner (ns)
     - 0.520, 1.502 to 2.022
     - 0.472, 1.653 to 2.124
   * - Cell area (um2), routed utilization
     - 1,134,898, 52.0%
     - 1,073,905, 50.0%
   * - Placed cells
     - 68,149
     - 67,411
   * - IR drop, VDD and VSS
     - 0.082%, 0.113%
     - 0.054%, 0.059%
   * - DRC (862 rules)
     - clean
     - clean

Views
-----

``make views`` wrote the hand-off views from this database and read them
back in the same build. Each Liberty model matched the block without the
grade at 344 port figures within 0.005 ns, the largest difference 1.0 ps at
the slow corner and 1.1 ps at the fast corner, both on ``label_data[25]``.
Read per port from ``build/views/check/model_slow.txt`` and
``model_fast.txt``, the model is optimistic against the graded block by at
most 0.355 ns of input setup (``label_ready``) and 0.217 ns of input hold
(``peak_data[58]``) at the slow corner, and 0.105 ns (``peak_valid``) and
0.074 ns (``peak_data[58]``) at the fast corner. With the hand-off SDC's
derates on the model's arcs, the outputs are at most 26 ps optimistic at the
fast corner (``scan_out[5]``) and at the slow corner at most 12 ps
pessimistic and 0.1 ps optimistic. Read the same way, final-11's slow-corner
outputs are at most 12 ps pessimistic (``label_data[44]``), where
``final-11.rst`` gives 2 ps. The abstract and the wrapper check read as in
final-11: 178 signal pins in the abstract and both models, TopMetal1
obstructed in 172 rectangles over 85.74% of the die, nothing on TopMetal2.

``scripts/integration_figures.tcl`` read this build in 71 s on four
threads. Its figures equal final-12's, except the ungraded skew of
``clk_core`` at the slow corner (0.425 against 0.426 ns) and the wire on
Metal2, Metal3 and Metal5, which the trunk stage's last route moved by
under 0.04%. The final database holds 444 hold buffers
(``sg13g2_dlygate4sd3_1``), counted by name.

Release steps
-------------

Commit ad54aed recorded this run and changed no flow input. At that commit,
on the same build, ``make signoff THREADS=7`` rebuilt no stage (only the
clock tree stage's reports ran again, as they always do) and gave SIGNOFF
PASS with ``record`` passing against the recorded figures, and the release
run gave SIGNOFF PASS with ``record`` passing too::

    make signoff:
    signoff-scripts: FAIL floorplan
    PASS  drc          3 of 3 items passed, 2064 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/mlt_tracker.toml --release:
    PASS  drc          3 of 3 items passed, 590 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run ran 590 of the deck's rules and left the kit's extra rules
out, as its note says for a release of over 10,000 cells. The full deck of
862 rules passed in both runs of ``make signoff``. All three runs printed the
same figures line. The two release steps ran side by side, with seven cores
each.
