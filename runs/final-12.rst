final-12: clean build of the designed clock tree
================================================

``make signoff THREADS=12 RECORD=1`` ran on a clean checkout of commit
53879a0 with an empty build folder and an empty home. Its stages took
1 h 50 min in all (``logs/times.txt``), and sign-off took 41 min after the
project's scripts, 40.7 min of it the kit's DRC deck. The placement is release 1.0's: every stage up to ``3_4_place``
repeats final-11, and the clock tree stages built the same tree as trial m
of ``cts-power-01.rst``, cell for cell.

Results
-------

Sign-off failed on one check, and two of the project's scripts failed::

    FAIL  electrical   17 of 19 items passed, 109 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_config_regs.g_shadow[18].u_gate.u_cell/GATE 0.5071 ns (at most 0.45), _71414_/Y 0.5064 ns (at most 0.45)
    SIGNOFF FAIL mlt_tracker (not signed off): 28 passed; failed: electrical; ...
    signoff-scripts: FAIL clock_trunks floorplan

Every other check passed, DRC with the kit's full deck (862 rules) among
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-11 (release 1.0)
     - final-12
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
   * - Tree cells: buffers, clock gates, balancing loads
     - 2,784
     - 2,117
   * - Setup slack (ns)
     - +0.0230
     - +0.0602
   * - Hold slack (ns)
     - +0.0089
     - +0.0048 (shift mode, fast corner)
   * - Hold buffers in the final database
     - 535
     - 444
   * - Clock skew and insertion, ``clk_core``, slow corner, project's script (ns)
     - 0.520, 1.502 to 2.022
     - 0.472, 1.653 to 2.124
   * - Worst clock pin transition at the typical corner (ps)
     - not read
     - 90.8
   * - Placed cells
     - 68,149
     - 67,410
   * - Cell area (um2), routed utilization
     - 1,134,898, 52.0%
     - 1,073,891, 50.0%
   * - Static IR drop, worse rail
     - 0.113%
     - 0.059%

The window figures come from ``signoff/mlt_tracker.window.toml``, run with
``--only power`` and its own ``--out`` on each build, never recorded. For 1.0
that build is final-11, the clean build at 12 threads of release 1.0's flow
inputs, whose ``record`` check passed against 1.0's ``runs/signoff.csv``.

Misses
------

Slew. ``_71414_`` (sg13g2_nor2_2) drives the enable of the configuration
shadow 18's clock gate across 305 um, and reached 0.507 ns after the trunk
stage's signal route. The trunk stage read it at 0.510 ns, but its repair
only upsizes, and sg13g2_nor2_2 is the largest cell of its family::

    resize: _71414_ (sg13g2_nor2_2) has no larger drive
    resize: 0 drivers upsized

Trunks. Two gated trunks, ``clknet_0_u_config_regs.g_shadow[9].shadow_clk``
and ``...g_shadow[8]...``, kept failing the trunk rule from round 6 to the
last round 9. Their pins lie within a few microns of each other, so only one
is routed in a round, and the repair took shadow 9 first in every round:
shadow 8 was never routed again. Shadow 9 itself kept a 4.5 um Metal3 jog
between two Metal4 tracks, 1.4 um beside its driver's pin, inside the 3.0 um
Metal3 window that the repair opens round each pin.

Utilization. The routed cells take 50.0% of the core with the memories,
against the floorplan check's band of 51 to 53%. The tree lost 58,700 um2 of
cells, and the outline stays as frozen at RTL freeze, as the plan's review
said it would (design review, DR-12). This miss stays.

Fix
---

Commits f6516fc and 4ec3f74 changed the trunk stage only. Trunks that were routed and
failed again are taken last, so a neighbour whose windows meet theirs gets
its round. A trunk that failed again gets Metal3 windows of 1.5 um, not
3.0 um, so that it cannot jog on Metal3 beside a pin. After its upsizing, the
stage buffers each net still over 0.45 ns whose driver has no larger cell,
with an sg13g2_buf_4 beside the driver. On final-12's round 9 database, the
reordered round passed shadow 8, and the narrow windows then passed shadow
9. The first signal route with the new buffer on ``_71414_`` left no
violation, but also no wire on the net from the driver to the buffer: the
detailed router routes only nets with guides, and the new net had none. The
first build with f6516fc, continued from final-12's ECO database, stopped
there in its views, whose read-back found the driver unannotated::

    views: FAIL slow parasitics leave loaded drivers unannotated, see build/views/check/annotation_slow.txt
     _71414_/Y

Commit 4ec3f74 wraps the stage's edits in an incremental global route. The
signal route on the same database then left every net with a wire and no
violation, and the trunk stage was built again from final-12's ECO database
with that commit.
