pose-marker-01: the pose port and frame marker repair on the bench
=================================================================

Three faults were found at the ports of release 1.5. The RTL before the
repair is commit d8c478a (release 1.5's function on the main line), and the
repair is commit a25702c. The bench sections below were written from the
interface description's rules and run on both, with the cases that the model
writes (``tb/run.sh``, seed 1, 13 runs).

Causes
------

* ``pose_port``: ``valid_seen`` is ``pose_valid`` one edge late, so the
  count of 16 idle edges cleared the word count in the cycle that accepted
  the next word, and the accept branch, which came first, counted that word
  on from the cut pose. The word accepted in that cycle is now word 0, for
  the count, the bank's word index and the twelfth-word term of
  ``pose_ready``.
* ``pose_sync`` and ``track_sequencer``: the core took every pose that
  arrived before ``marker_go``, also one that reached it after the marker
  had been accepted, so a marker that waited behind the output queue or a
  sample row's work took the next frame's pose and lost its own. The core
  now takes no pose while an accepted marker waits.
* ``track_sequencer``: the 63-cycle composition ran on the geometry pipeline
  before the marker (``marker_enable`` waited for it) or between its
  projections. A marker now takes a held pose only once its motion is
  composed, drops a composition under way (``geometry_pipe`` stops its front
  steps), and no composition starts while a marker waits or makes its
  windows. Compositions go ahead of the rows' projections and triangulations,
  so a taken pose is ready within 0.79 us.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Section (run)
     - d8c478a, first failure
     - a25702c
   * - ``cut_pose`` (pose_reset): one word, then exactly 16 idle edges, then
       a full pose; also 15 and 17 idle edges, 5 and 11 words
     - ``label beat 011c8ddc4000000f8, expected 03591da8600140266``
     - pass
   * - ``mid_pose_reset`` (pose_reset): ``rst_pose_n`` for 4 to 8 edges after
       1, 2, 4, 6, 8, 10 and 11 words, the rest sent, the next pose 16 idle
       edges later
     - ``label beat 011c8ddc4000000f8, expected 03591da8600140266``
     - pass
   * - ``pose_stream`` (pose_reset): 16 idle edges between every pose over
       six frames
     - ``peak_ready low for more than 320 cycles after marker 1``
     - pass, 300 cycles at worst
   * - ``late_marker`` (pose_timing): ``label_ready`` held low so that marker
       N waits, pose N + 1 started after its acceptance, 12 frames exact
     - ``label beat 454725fc4002400e4, expected 454725fc4002401bf``
       (frame N predicted with pose N + 1)
     - pass
   * - ``late_marker_row`` (pose_timing): marker N behind sample row 16 of a
       short frame
     - ``label beat 4440207c5001c027c, expected 032b54c4700140098``
     - pass
   * - ``timed`` (pose_timing): leads from 2 us to 15 ns, and after the marker
     - ``peak_ready low for more than 320 cycles after marker 13``
     - pass, 301 cycles at worst
   * - ``sensor_rate`` and ``sensor_rate_busy`` (pose_timing): 12 peaks every
       332 cycles, the next pose started on the marker's acceptance
     - ``peak_ready low for more than 320 cycles after marker 1``
     - pass, 301 cycles at worst

Two further sections pass on both: ``steady_sender`` (three poses a frame, 16
idle edges apart, with no cut pose before them) and ``busy_rows`` (a pose
that lands during a sample row's work, with the marker 600 cycles later). On
d8c478a the runs ``pose_reset`` and ``pose_timing`` fail and the other 11
pass.

Cycles from a marker's acceptance to the rise of ``peak_ready`` in the
``timed`` section, by the lead of the pose's twelfth word over the marker:

.. list-table::
   :header-rows: 1

   * - Lead (ns)
     - 2010
     - 1010
     - 609
     - 410
     - 365
     - 284
     - 204
     - 105
     - 45
     - 20
     - after
   * - d8c478a
     - 301
     - 301
     - 300
     - 315
     - 322
     - 333
     - 342
     - 356
     - 365
     - 362
     - 362 to 363
   * - a25702c
     - 301
     - 301
     - 300
     - 301
     - 300
     - 300
     - 301
     - 300
     - 300
     - 300
     - 300 to 301

With the repair the pose was applied at a lead of 609 ns and left to the
next frame at 410 ns and below, inside the interval that the interface
description leaves open (the pose bound moved from 200 ns to 1 us). All 13
runs pass on a25702c with the new cases, ``row_cycles`` 36 and
``row_latency`` 38 as before, and the marker monitor's worst is 301 cycles
over 37 armed markers; seeds 2 to 9 and the three start-state modes pass as
well.

Seen and left
-------------

* A sender that keeps exactly 16 idle edges between every pose, across the
  markers, gets no pose applied, because each pose is replaced before the
  marker or lands inside the open interval. The rules allow it. Such a
  stream keeps the pipeline composing and paced rows of 12 peaks at about 49
  cycles a row, where 23 were seen without it, with the latency at 38.
* The ``steady_sender`` and ``busy_rows`` sections do not fail on d8c478a.
  The cut pose sections and the marker monitor are the ones that catch the
  faults.
