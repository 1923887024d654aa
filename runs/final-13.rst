final-13: final-12 continued with the trunk stage's fix
=======================================================

``make signoff THREADS=12`` ran at commit 4ec3f74 on a copy of final-12's
build folder, so every stage up to the routed ECO (``5_3_eco``) is
final-12's, and the trunk stage and everything after it ran again with the
changes of ``final-12.rst``. This is not a clean build, and it was run
without ``RECORD=1``.

The trunk stage passed every trunk in nine rounds, against two left after
nine in final-12::

    trunks: 1 of 572 clock nets above the leaf level break the trunk rule
    trunks: 0 of 572 clock nets above the leaf level break the trunk rule
    trunks: buffered the net of _71414_/Y at 0.5099 ns

Sign-off passed every check but ``record``, which compares the run's figures
with ``runs/signoff.csv``, still release 1.0's::

    PASS  electrical   19 of 19 items passed, 117 s
    PASS  drc          3 of 3 items passed, 2334 s
    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 1.0739e+06, recorded as 1.1349e+06 (within 2.27e+04)
            fail power_mw: 43.863, recorded as 62.42 (within 1.25)
    SIGNOFF FAIL mlt_tracker (not signed off): 29 passed; failed: record; ...

That miss is the one that the plan's review foresaw (design review, DR-13):
a release records its own figures. Of the project's scripts, the trunk,
skew, clock tree, scan shift, four-state and feed point scripts passed, and
the floorplan check failed on the routed utilization of 50.0%, which stays
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-12
     - final-13
   * - Setup slack (ns)
     - +0.0602
     - +0.0601
   * - Hold slack, removal slack (ns)
     - +0.0158, +0.0048
     - +0.0158, +0.0048
   * - Worst data slew (ns)
     - 0.5071
     - 0.4396
   * - Trunks that break the rule
     - 2 of 572
     - 0 of 572
   * - Clock tree power, block power (mW)
     - 14.32, 43.86
     - 14.32, 43.86
   * - Cell area (um2), placed cells
     - 1,073,891, 67,410
     - 1,073,905, 67,411
   * - DRC (862 rules)
     - clean
     - clean

Not run: the sensor-rate window on this build, and a clean build of 4ec3f74,
which release 1.1 needs.
