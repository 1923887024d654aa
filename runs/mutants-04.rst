mutants-04: the mutant proofs on the gated RTL of release 1.2
==============================================================

Release 1.2 clocks most registers through ``clock_gate`` instances. A gated
register is written as ``always_ff @(posedge NAME_clk)``, and its load
condition has moved into the gate's ``.enable``. The sign-off's mutant check
on this RTL still catches 26 of 30, which is its bar, with four survivors.
Three of them are the mutants of release 1.1 under new numbers, and one is
new. Release 1.1's survivor 25 (the lower window centre of ``gate_interp``)
is no longer drawn, because the hold multiplexer that it inverted was
replaced by one gated clock per capture slot.

Lines from ``signoff run signoff/mlt_tracker.toml --only
design,bench,mutants -j 3 -v`` on the working copy::

    PASS  bench        16 of 16 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 222 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent); see build/signoff/mlt_tracker/mutants/mutants.csv
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
            note: survivor 17 (all): rtl/sync_cell.sv:12: u_pose_sync.u_request_sync.q is never reset
            note: survivor 23 (all): rtl/geometry_pipe.sv:401: u_geometry_pipe.recoded_b[4] stuck at 0 in 'digit[1] && digit[0]', in the logic of u_geometry_pipe.row_negative
            note: survivor 24 (all): rtl/track_sequencer.sv:114: '(match_row[2:0] == 3'd0) & triangulation_busy' stuck at 0, in the logic of u_label_output.row_load
            note: survivor 28 (all): rtl/geometry_pipe.sv:629: 'front_code == OP_COMPOSE' stuck at 1 in 'front_code == OP_COMPOSE && front_step == 6'd38', in the logic of u_geometry_pipe.word_load

.. list-table::
   :header-rows: 1

   * - Survivor
     - Release 1.1
     - Proof
   * - 17, the request synchronizer's second flop without its reset
     - 17
     - ``request_sync``, unchanged
   * - 23, Booth digit 111 of the third multiplier row marked negative
     - 21
     - ``booth_digit``
   * - 24, the triangulation term of ``row_load`` held at 0
     - 22
     - ``triangulation_hold``
   * - 28, the compose test of result word 1's load held at 1
     - new
     - ``word_load``, new
   * - not drawn
     - 25
     - ``low_centre``, retired

Gates written as load enables
-----------------------------

Before the Booth digit, triangulation hold and word load proofs read the
RTL, ``tests/mutants/gates_as_enables.py`` rewrites their copies. For each ``clock_gate`` instance it removes the gate and writes
every block clocked by the gated clock on the gate's own clock:

.. list-table::
   :header-rows: 1

   * - Gated RTL
     - Proof copy
   * - ``always_ff @(posedge g_clk) begin``
     - ``always_ff @(posedge clk) if (EXPR) begin``
   * - ``always_ff @(posedge g_clk or negedge rst_n) begin if (!rst_n) ... end else ...``
     - ``always_ff @(posedge clk or negedge rst_n) begin if (!rst_n) ... end else if (EXPR) ...``

``EXPR`` is the gate's ``.enable`` text. A gated register takes D exactly in
the cycles in which the enable is high at the rising edge of ``clk``. The
gate's latch is open while ``clk`` is low and holds the enable through the
high phase, so with ``scan_en`` low gated_clk rises in those cycles and in no
other, and the two forms load in the same cycles. The asynchronous reset
reaches the flop past the gate, and the rewritten reset branch still runs
whenever the reset is asserted. The proofs therefore model the functional
mode only, as the bench does.

The form ``if (!rst_n || (EXPR))`` around the whole block, which is the same
logic, is refused by ``read_slang``::

    error: simple if-else pattern expected in modeling an asynchronous load on a flip-flop

so the enable goes on the else branch instead. The script stops with a
``FAIL`` line when a gated clock is used in any other way (an ``assign``, a
port, another edge), when a gate drives no ``always_ff``, when a reset block
does not test ``!rst_n`` first, or when two gates in one file drive clocks of
the same name. Every run of ``tests/mutants/run.sh`` first rewrites the 17
RTL files other than ``clock_gate.sv`` (35 gates, 42 blocks) and elaborates ``mlt_tracker`` from the
copies with ``read_slang``, without ``clock_gate.sv``, so that a gate left
behind stops the elaboration::

    run: gates as enables on every RTL file
    check rewrite: PASS, the rewritten block elaborates

``clock_gate_open.sv`` is removed. Each proof that read it now uses the
rewrite, because an open gate loads a gated register in every cycle. With
open gates, the release 1.1 triangulation hold proof failed on the new RTL
on its invariant in frame 14, in under 2 s. That counterexample was not
traced further.

How each survivor is proved
---------------------------

``request_sync`` (17) is unchanged. It reads the real ``clock_gate`` and the
gate cell's model in SymbiYosys's multiclock mode, because ``pose_sync``
holds the pose on a gated clock.

``booth_digit`` (23) cuts every register of ``geometry_pipe`` and both
copies into an input and an output and compares every output and register
input by SAT. The copies are rewritten, so each compared register input is
the register's next state with its enable. The edit text still matches
line 401 of the new ``geometry_pipe.sv``.

``triangulation_hold`` (24) keeps its method, its cutpoints (``clearing``
and ``marker_busy``) and its invariant. ``geometry_pipe``, ``reciprocal``
and ``track_sequencer`` are rewritten. The wrapper ties the new ``scan_en``
of ``geometry_pipe`` to 0 and leaves the sequencer's new ``emit_select``
free, like the other units' outputs. No hierarchical name of the invariant
changed, because it reads no result word.

``word_load`` (28) is new and follows the triangulation hold. The mutant's
``word_load[1]`` is ``front_step == 6'd38 || ...`` where the design's is
``(front_code == OP_COMPOSE && front_step == 6'd38) || ...``. The proof
shows on the unchanged ``geometry_pipe`` that ``front_step == 6'd38``
implies ``front_code == OP_COMPOSE`` in every reachable state, with every
input free, the core reset asserted in the first cycle and free after it,
and the registers without reset (``front_code`` among them) starting at any
value. The two loads are then equal in every cycle, so no output can
differ. ``front_code`` is behind ``u_operand_gate``, so the copy is
rewritten. The model goes through ``tests/mutants/model.ys`` and ABC's
``fold; strash; scorr; pdr``. PDR proves the implication alone, so no
helper invariant is asserted. The control sets ``front_last`` to 62 for
every code, so a projection counts past step 16.

Results
-------

Lines from ``make mutant-proofs`` in the working copy::

    check rewrite: PASS, the rewritten block elaborates
    proof request_sync_mutant: PASS as expected, 4 s
    proof request_sync_control: FAIL as expected, 2 s
    proof booth_digit_mutant: PASS as expected, 84 s
    proof booth_digit_control: FAIL as expected, 1 s
    proof triangulation_hold_mutant: PASS as expected, 41 s
    proof triangulation_hold_control: FAIL as expected, 3 s
    proof word_load_mutant: PASS as expected, 0 s
    proof word_load_control: FAIL as expected, 1 s
    9 passed, 0 failed

The whole target took 2 min 20 s. From the proof tools' logs:

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutant run
     - Control run
   * - ``request_sync``
     - ``DONE (PASS, rc=0)``, 2 s of PDR
     - ``DONE (FAIL, rc=2)``, failed assertion at step 2
   * - ``booth_digit``
     - ``no model found: SUCCESS!``, 83 s of SAT
     - ``model found: FAIL!``
   * - ``triangulation_hold``
     - ``Property proved.  Time =    39.50 sec``
     - ``Output 0 of miter "model" was asserted in frame 42.  Time =     1.90 sec``
   * - ``word_load``
     - ``Property proved.  Time =     0.18 sec``
     - ``Output 0 of miter "model" was asserted in frame 41.  Time =     0.15 sec``

Both controls of the ABC proofs fail on the target itself (output 0), not on
an invariant. An earlier run of the same set gave the same verdicts, with
70 s for the Booth digit and 42 s for the triangulation hold.

.. list-table::
   :header-rows: 1

   * - Proof on the release 1.2 RTL
     - Release 1.1 scripts
     - Now
   * - ``request_sync``
     - PASS, control FAIL
     - PASS, control FAIL
   * - ``booth_digit``
     - ERROR, ``unknown module 'clock_gate'``
     - PASS, control FAIL
   * - ``low_centre``
     - stops the script, edit text not found
     - retired
   * - ``triangulation_hold``
     - FAIL (invariant, frame 14), control FAIL
     - PASS, control FAIL
   * - ``word_load``
     - none
     - PASS, control FAIL

Retirement of the lower centre proof
------------------------------------

``bash tests/mutants/run.sh --controls low_centre`` with the release 1.1
scripts on the new RTL stopped at its first edit, before any proof ran::

    FAIL: .../low_centre_mutant/gate_interp_mutant.sv: expected one 'high_centre[2 * m + capture_slot[1][0]] <= read_data[m][15:0];
            end
          end', found 0

The capture that the mutant inverted no longer exists, and the check no
longer draws the mutant, so the proof has nothing to show. It is removed
from the default list with ``low_centre.ys`` and ``low_centre_proof.sv``.
Release 1.1 keeps it in the repository's history.

Not checked
-----------

The rewrite is argued above and not proved. An equivalence run of the gated
``reciprocal`` with the gate cell's model against its rewritten copy, in the
multiclock mode, was stopped undecided after 10 minutes of PDR and is not
kept. Every proof covers the functional mode only. No gate-level run was
made. The sign-off's mutant check is unchanged and still counts 26 of 30
caught, because a proof does not make the bench catch a mutant.
