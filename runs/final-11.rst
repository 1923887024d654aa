Clean build of 15a627e: sign-off passes, and passes under the release bars
==========================================================================

This run is the clean build of commit 15a627e, which adds the finish stage's
notch fill (specification, section "Implementation flow") to the flow of
``final-10.rst``. A fresh clone with an empty build folder ran ``make signoff
THREADS=12 RECORD=1``, with an empty home folder and a copy of the locked
limits beside the clone so that ``signoff`` compared the lock. The flow,
views, scripts and ``signoff`` took 8,550 s (2 h 23 min, 03:06 to 05:29).

The flow reached GDS and the views without a stop, and every stage repeated
its figures of ``final-09.rst`` and ``final-10.rst``: the ECO rounds upsized
54 and 32 drivers and added 17 hold buffers, the trunk rounds passed 324,
167, 72, 30, 8 and 2 failing trunks and then none, one driver was upsized
after the last round, and the signal route found the antenna of
``final-09.rst``, inserted one diode and left no violation::

    [INFO ANT-0002] Found 1 net violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO ANT-0002] Found 0 net violations.
    trunks: route left 0 violations

The finish stage found the Metal2 notch of ``net30481`` (net id 53892) that
``final-09.rst`` and ``final-10.rst`` left, closed it with a box of the same
net, 0.010 x 0.045 um on its east side, and found no notch when it read the
layers again (DEF units, 1 nm)::

    notch: level 2, 747684 shapes, 1 notches at 210 nm
    notch: level 2 net 53892 notch (1536855,280370;1537060,280415) filled with (1536855,280370;1537065,280415)
    notch: level 3, 376848 shapes, 0 notches at 210 nm
    notch: level 4, 81099 shapes, 0 notches at 210 nm
    notch: level 5, 57153 shapes, 0 notches at 210 nm
    notch: 1 found, 1 filled, 0 left
    finish: patched net30481 on level 2 at 1536855 280370 1537065 280415
    notch: level 2, 747685 shapes, 0 notches at 210 nm

The project's scripts on the final database all passed::

    clock skew: ok clk_core: 7994 clock pins, insertion 1.502 to 2.022 ns, skew 0.520 ns
    clock skew: ok clk_pose: 231 clock pins, insertion 1.107 to 1.254 ns, skew 0.146 ns
    clock trunks: PASS, 574 nets on Metal4 Metal5 at double width or more
    floorplan check: ok utilization 52.0% of the routed design (cells 1134898 um2, macros 481354 um2)
    floorplan check: ok die 2178.72 x 1452.48 um, aspect 1.5000
    floorplan check: PASS
    scan_shift: PASS after 77 s
    xcheck: PASS
    power sources: VDD has 28 TopMetal1 straps and 420 crossings at a 100.0 um pitch
    power sources: VSS has 29 TopMetal1 straps and 406 crossings at a 100.0 um pitch
    signoff-scripts: all passed

``signoff`` then failed on one item only, the pending row of the notch,
because nothing failed under it. The kit's deck ran its 862 rules and found
no violation::

    PASS  lvs          11 of 11 items passed, 521 s
    FAIL  drc          3 of 4 items passed, 2281 s
        fail pending/rule/M2.b: nothing fails under the pending row mlt_tracker:drc:rule/M2.b: remove the row
    SIGNOFF FAIL mlt_tracker (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Commit c5f87a0 removed that row and the ``clean_build`` row from
``signoff/pending``. Between 15a627e and c5f87a0 only ``signoff/pending``,
``runs/`` and ``doc/`` changed, and none of them is an input of a flow stage.
In the same clone, fast-forwarded to c5f87a0, two commands ran side by side
on the same build:

- ``make signoff THREADS=8 RECORD=1`` rebuilt no stage, ran the views and the
  project's scripts again, which passed as above, and ran ``signoff``, whose
  deck again ran all 862 rules::

      PASS  drc          3 of 3 items passed, 2301 s
      SIGNOFF PASS mlt_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- ``signoff run signoff/mlt_tracker.toml --release -j 7 --out
  build/signoff/release``::

      PASS  drc          3 of 3 items passed, 796 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS mlt_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars the command left the kit's extra DRC rules out by its
own choice, as its note says, and ran 590 of the 862 rules, so the DRC result
of the full deck is the one of ``make signoff``. The ``record`` check
compared the run's figures with ``runs/signoff.csv``, which the build's
``--record`` had written with the same 17 figures as ``final-10.rst``.

Figures of the run, from sign-off's report::

    setup/func/slow_1p08V_125C 0.023021 ns, u_geometry_pipe.recoded_b[12]$_DFF_P_/Q to u_geometry_pipe.coordinate[12]$_DFF_P_/D
    hold/func/fast_1p32V_m40C 0.008943 ns, plane_nz[13]$_DFF_PN0_/Q to u_config_regs.g_shadow[5].stored[13]$_DFF_PN0_/SCD
    slew/func/slow_1p08V_125C 0 pins over; worst wire40165/A 0.4201 ns (at most 0.45)
    drop/VDD 0.081583 %, drop/VSS 0.113 %; 62.42 mW on the run test=workload at typ_1p20V_25C
    lines 99.028 %, 1121 of 1132; branches 98.837 %, 425 of 430
    mutants all 26 of 30 caught, control 20 of 20 caught
    placed_cells 68149, cell_area_um2 1134898, die 2178.72 x 1452.48 um, utilisation 51.99 %
    bench_row_cycles 36 (at most 332), bench_row_latency 38 (at most 40)

The mutant check passed at 26 of 30, against its bar of 85%, and 20 of 20 in
control logic. Four mutants of the default draw survived the bench.
``mutants-02.rst`` proves that three of them change no output, so that no
test at the ports can catch them, and gives a written argument for the
fourth::

    note: survivor 17 (all): rtl/sync_cell.sv:12: u_pose_sync.u_request_sync.q is never reset
    note: survivor 21 (all): rtl/geometry_pipe.sv:367: u_geometry_pipe.recoded_b[4] stuck at 0 in 'digit[1] && digit[0]', in the logic of u_geometry_pipe.row_negative
    note: survivor 22 (all): rtl/track_sequencer.sv:113: '(match_row[2:0] == 3'd0) & triangulation_busy' stuck at 0, in the logic of u_label_output.row_load
    note: survivor 25 (all): rtl/gate_interp.sv:102: bit 97 of the value after 'if (!capture_slot[1][1]) begin' inverted in 'if (!capture_slot[1][1]) begin', in the logic of u_gate_interp.low_centre (Yosys's $mux, pin B, bit 97 of 128)

The views of ``make views`` were written from this database and read back in
the same build. The netlist, SPEF and SDC of each corner and mode were read
again by OpenSTA. Each Liberty model was linked in OpenSTA under the wrapper
in ``tests/cases/views`` and its port timing compared with the block's own
at its corner without the grade: 344 port figures at each corner agree
within the script's 0.005 ns, the largest difference being 1.1 ps at the
slow corner and 1.0 ps at the fast corner, both on ``label_data[25]``. The
resets, ``scan_en`` and ``scan_mode`` are set apart, as the integration notes
explain (``build/views/check/model_slow.txt`` and ``model_fast.txt``).
Read per port from the same files, the model is optimistic against the
graded block by at most 0.345 ns of input setup (``label_ready``) and
0.188 ns of input hold (``peak_data[36]``) at the slow corner, and 0.100 ns
and 0.071 ns at the fast corner. With the hand-off SDC's derates on the
model's arcs the outputs come within 22 ps of the graded block at the fast
corner and 2 ps on the pessimistic side at the slow corner.
OpenROAD read the abstract and both models on the same wrapper and found the
abstract's size equal to the die and its 178 signal pins in both models. The abstract
obstructs TopMetal1 in 172 rectangles over 85.74% of the die and holds nothing
on TopMetal2. The figures of the integration notes were read from this build
by ``scripts/integration_figures.tcl`` (97 s on one thread). They equal those
of ``final-09.rst`` except ``clk_pose``'s insertion delay, 1 ps lower at
either end at the slow corner and at the late end at the fast corner without
the grade, and its port net's transition, 0.143 against 0.144 ns, which the
antenna diode and the trunk stage's last route moved.

The layout picture, ``scripts/layout_picture.py`` on this run's final
database, is identical byte for byte to that of ``final-10.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-10.rst``
     - This run
   * - DRC (kit's deck)
     - 1 M2.b inside ``net30481``
     - clean
   * - Antenna
     - clean
     - clean
   * - Setup slack (sign-off)
     - +0.0230 ns
     - +0.0230 ns
   * - Hold slack (sign-off)
     - +0.0089 ns
     - +0.0089 ns
   * - IR drop, VDD and VSS; power
     - 0.082%, 0.113%; 62.42 mW
     - 0.082%, 0.113%; 62.42 mW
   * - Verdict
     - SIGNOFF FAIL (drc)
     - SIGNOFF PASS, and SIGNOFF PASS with ``--release``

Also run in this session, on the RTL: ``PEAKS=10 bash
tests/unit/matcher/timing.sh``, the synthesis-only margin check of the
matcher, which failed as before. Eight of its 18 matcher register groups are
under the 2.3 ns margin, the worst ``matcher.tied_lines`` at 1.176 ns, and
``matcher_margin`` stays open in ``signoff/pending`` with that figure. The
script's own default is ``PEAKS`` = 12, so it was given the block's value.
