mutants-03: a proof for the triangulation hold (mutant 22)
==========================================================

Survivor 22 of the mutant check holds the term
``(match_row[2:0] == 3'd0) & triangulation_busy`` of the sequencer's
``row_load`` at 0. ``mutants-02.rst`` left it with a written argument only,
because two PDR runs on a comparison of the design and the mutant ended at
their time limits. It now has a kept proof in ``make mutant-proofs``, with a
control that must fail.

Method
------

The proof does not compare two copies. It shows on the unchanged RTL that
the term is 0 in every reachable state in which the rest of ``row_load``
(``match_busy & (match_finished | matcher_done) & row_free``) is 1. The
mutant's ``row_load`` then equals the design's in every cycle, whichever of
its loads the mutant reaches, so no output can differ.

The model holds the real ``peak_parser``, ``track_sequencer``,
``geometry_pipe`` and ``reciprocal``. The peak stream and the outputs of
every other unit are free inputs, so the proof covers whatever the matcher,
label output, configuration and pose port do. The model is lowered by the
same script as the other proofs (``tests/mutants/model.ys``) and proved with
ABC's ``fold; strash; scorr; pdr``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Reason
   * - The core reset is asserted in the first cycle and free after it
     - Resets in mid-traffic are then covered. The reset is lowered to a
       synchronous one, which is sound because the reset synchronizer
       releases it at a ``clk_core`` edge in the functional mode.
   * - Registers without a reset start at any value
     - Every state after a later reset is then inside the starting set.
   * - ``scan_en`` tied to 0, clock gates open
     - The functional mode. The gates clock only the sequencer's pose and
       motion registers, which hold operands and reach no assertion.
   * - ``clearing`` and ``marker_busy`` of the sequencer left free
     - Cutting a signal only adds behaviour. Without the cut, the 256-cycle
       memory clear and the marker's 16 projections come before any
       counterexample, and the control was undecided after 195 s of BMC
       (frame 355) and 197 s of PDR (frame 48). The script stops if either
       name is not found.

One invariant is asserted beside the target and proved with it: the
sequencer's ``triangulation_outstanding`` equals the number of
triangulations in flight in the pipeline, each counted in the one stage
that holds it, from the pipeline's front stage to the sequencer's result
register. Without it PDR had no result after 300 s. Nothing is assumed
about it.

The control removes the term
``(window_row[2:0] == 3'd0) & triangulation_busy`` from ``pace_hold`` in a
copy, so that a sample row can fill while the one before it is still
triangulated.

Results
-------

Lines from ``bash tests/mutants/run.sh --controls triangulation_hold`` and
from ABC's logs::

    proof triangulation_hold_mutant: PASS as expected
    proof triangulation_hold_control: FAIL as expected
    Property proved.  Time =    49.00 sec
    Output 0 of miter "model" was asserted in frame 40.  Time =     1.50 sec

The control fails on the target itself. ``make mutant-proofs`` gave
``8 passed, 0 failed`` in 3 min 11 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Survivors with a kept proof
     - 3 (17, 21, 25)
     - 4 (17, 21, 22, 25)
   * - Survivors with a written argument only
     - 1 (22)
     - 0

Not checked
-----------

The proof covers the functional mode only, as the mutant check's bench
does. No gate-level run was made. The sign-off's mutant check itself is
unchanged and still counts 26 of 30 caught, because a proof does not make
the bench catch a mutant.
