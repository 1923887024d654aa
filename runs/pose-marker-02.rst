pose-marker-02: the frame marker's pose with the 200 ns rule, on the bench
==========================================================================

Release 1.6 kept ``peak_ready`` within 320 cycles of every frame marker by
dropping a composition that was still under way when the marker was
processed. A pose whose twelfth word came 200 ns to about 500 ns before the
marker, or one sent right behind the marker of an empty frame, then went to
the next frame, and the 1.6 interface description asked the sender for 1 us.
The mend is commit 82fd765, on release 1.6's RTL (9af83d5). The bench and
model of commit c600ecd, written from the interface description with the
200 ns rule, were run on both (``tb/run.sh``, 15 runs).

Cause
-----

The composition takes 63 cycles on the shared geometry pipeline, and a
marker's own work, 16 projections accepted one every 16 cycles, took 300 to
301 cycles. A pose that reached the core 23 cycles before the marker would
have been composed about 40 cycles after it, and 40 + 300 is over 320. A
pose taken while the previous marker made its windows could not be composed
before them, and the two markers' work and the composition, about 663
cycles, do not fit in two budgets of 320.

Fix
---

* ``track_sequencer``: a marker is processed only once the motion of the
  pose that the core took before its acceptance has been composed
  (``motion_pending`` in ``marker_enable``). A composition may run while a
  marker waits, not while it makes its windows, and one whose pose a newer
  pose replaces is dropped (``op_abort`` on ``pose_arrived``). Because no
  pose is taken while a marker waits, a marker waits for one composition at
  most.
* ``geometry_pipe`` and ``reciprocal``: a projection or triangulation is
  accepted every 12 cycles. The reciprocal takes two quotient bits a cycle
  (8 cycles), the middle registers load at front step 12 and the depth's
  shift, sign and faults at step 14, counted past the last front step by
  ``depth_due``. The result words are unchanged, 27 cycles after a
  projection's accept and 31 after a triangulation's.

The marker's own work falls to 232 to 233 cycles, so one composition ahead
of it fits in 320.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Run or trial
     - 9af83d5
     - 82fd765
   * - pose_lead, twelfth word 200, 212, 309 and 412 ns before the marker
     - ``label beat 5f000000100000000, expected 5f000000100000001`` (pose
       bit 0 on the marker's beat), 300 to 301 cycles
     - pass, 275, 274, 259 and 245 cycles
   * - pose_lead, 513 and 609 ns
     - pass, 300 and 301 cycles
     - pass, 232 and 233 cycles
   * - pose_lead, 150 ns (either frame) and 20 ns after (next frame)
     - pass, 300 and 301 cycles
     - pass, 281 and 233 cycles
   * - pose_behind, a pose sent 0, 100 and 300 ``clk_pose`` cycles behind
       the marker of an empty frame, and two poses behind it
     - ``label beat 5f000000200000000, expected 5f000000200000001`` in all
       five variants
     - pass, 274 to 277 cycles for marker N
   * - The 13 runs of release 1.6
     - 12 fail at their first pose sent 200 ns ahead; rows passes
     - pass

The cycles are from the marker's acceptance to the rise of ``peak_ready``,
from the bench's marker budget monitor (seed 1; the trial leads land up to
7.35 ns past the stated figure, at the next ``clk_core`` edge). On 82fd765
the worst marker over all 15 runs is 296 cycles, at seeds 1 to 3. With the
bench of release 1.6 (1 us leads) the mended RTL passes all 13 runs.

A check of the bench against the old RTL with the 1 us waits put back and
the claims at 200 ns made the other 11 existing runs pass, so they failed on
the rule alone. ``pose_timing`` then still failed at its 400 ns trial, and
``pose_reset`` in its pose stream, where the old RTL gave a frame no motion
and the open outcome now gives it the held pose.

The budget monitor, the claim check and the held-pose check were each seen
to fail once on a changed bench (a budget of 270, a 150 ns lead stated as
applied, a 20 us bar for a held pose).

Other checks on 82fd765
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Geometry unit bench (``tests/unit/geometry/run.sh``)
     - pass, accepts at least 12 cycles apart, 0 ``op_ready`` rule breaks
   * - Geometry synthesis-only timing (``timing.sh``)
     - 1.621 ns slack (``front_step[1]`` to ``u_reciprocal.remainder[0]``),
       5,395 cells
   * - ``make xcheck``, ``make gate-activity``
     - pass; 112 gates with the new ``u_depth_gate``
   * - ``signoff --only lock,design,bench,coverage,mutants``
     - pass; mutants leave survivors 17, 22, 23 and 27 of all and a new
       control survivor 105 (``accumulate_2`` stuck at 1)
   * - Synthesis in the build of 82fd765
     - 40,004 cells (final-25: 39,846)

Not run here: the layout, which is ``final-27.rst``.
