mutants-05: surviving mutants of the mended pipeline
====================================================

The mend of commit 82fd765 (``pose-marker-02.rst``) changed the geometry
pipeline's timing. ``signoff run signoff/mlt_tracker.toml --only
lock,design,bench,coverage,mutants`` passed on it with the survivors 17, 22,
23 and 27 of the default draw, the same four as release 1.6, and a new
survivor in the control draw::

    note: survivor 105 (control): rtl/geometry_pipe.sv:442: u_geometry_pipe.accumulate_2 stuck at 1

Survivor 105 loads the sum register in every cycle. Since the middle
registers load at step 12 and the depth at step 14, every read of the sum
through ``dot_word`` (the Xp, ray and T0 loads, ``front_fault``, the depth at
step 14, and the compose's result words and translation) falls in the cycle
after a cycle in which ``accumulate_2`` is high, where the loaded value is
the same. In release 1.6 the middle registers read the sum two cycles after
its load, which the bench caught. One read falls outside the rule: after a
reset or a dropped compose, ``base_1`` (not reset) can still select the sum
for the next operation's first product, but that product is never used.

``tests/mutants`` was brought up to the new RTL (commit below): the word
load control's edit matches ``front_last`` at 12, the triangulation hold
proof counts front steps 1 to 12, the depth steps and the whole reciprocal
time, ``op_abort`` is wired in its wrapper, and the new ``sum_load`` proof
tracks whether the mutant's sum and product still hold the design's values
at every read. Its control moves the projection's Xp load to step 9, two
cycles after its sum loads. ``bash tests/mutants/run.sh --controls`` (``make
mutant-proofs``), 4 min 17 s::

    proof request_sync_mutant: PASS as expected, 3 s
    proof request_sync_control: FAIL as expected, 3 s
    proof booth_digit_mutant: PASS as expected, 218 s
    proof booth_digit_control: FAIL as expected, 3 s
    proof triangulation_hold_mutant: PASS as expected, 10 s
    proof triangulation_hold_control: FAIL as expected, 4 s
    proof word_load_mutant: PASS as expected, 0 s
    proof word_load_control: FAIL as expected, 2 s
    proof sum_load_mutant: PASS as expected, 5 s
    proof sum_load_control: FAIL as expected, 5 s
    11 passed, 0 failed

Before the rewrite the triangulation hold proof failed on its count
invariant in frame 34, and the word load control stopped at its edit. The
Booth digit proof took 218 s where ``mutants-04.rst`` gave about 84 s, with
the proof unchanged. The sum load proof states five load conditions of
``geometry_pipe.sv`` again, and the script stops when one of them no longer
occurs exactly once; that stop was seen on a copy with the ``front_y`` gate
moved to step 11.
