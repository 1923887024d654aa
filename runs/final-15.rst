final-15: release 1.1 built again from a clean checkout
=======================================================

Release 1.2 starts from release 1.1's power at the sensor rate, so release
1.1 was built again from a clean checkout of its commit, ad54aed, to show
that it is still buildable and to read the window from a build whose
``record`` check passes.

The run was ``make signoff THREADS=12`` in a new clone of the repository at
ad54aed, from an empty build folder and an empty home, without ``RECORD``,
so that sign-off compares the build with release 1.1's recorded figures.

::

    PASS  slack        42 of 42 items passed, 114 s
    PASS  drc          3 of 3 items passed, 2501 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=43.863 period_ns=7.35 setup_slack_ns=0.060135 hold_slack_ns=0.004768 ...
    SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts gave the same verdicts as in final-14: the skew, clock
tree, trunk (572 nets), scan shift and four-state scripts pass, and the
floorplan check fails on the routed utilization of 50.0%, which
``signoff/pending`` lists.

Every stage repeated final-14: the synthesized netlist and the final DEF are
byte for byte those of final-14. The window of 64 rows at the sensor rate,
read with ``signoff run signoff/mlt_tracker.window.toml --only power`` and an
``--out`` of its own, gave 39.424 mW, and its ``power/instances.tsv`` is byte
for byte final-14's. ``runs/gating-01.rst`` splits that power.
