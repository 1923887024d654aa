Proofs of the four surviving mutants
====================================

The mutant check catches 26 of the 30 mutants drawn over all modules, with
the default seed, and 20 of the 20 in control logic. The four survivors are
the ones described in the record "Mutants after the reset-to-ready check".
Each was worked through again from the interface to find a case at the
ports that tells it apart. For three of them a proof now shows that there is
none, and it runs from ``make mutant-proofs``. The fourth keeps a written
argument with a simulation probe. The bench is unchanged, so the check's
figures are the same before and after.

The mutant check (``signoff run signoff/mlt_tracker.toml --only
lock,design,bench,coverage,mutants -j 3``) was run before the proofs were
added and again after, with the same figures and the same four survivors.
Lines from the second run::

    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 236 s
            all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
            note: survivor 17 (all): rtl/sync_cell.sv:12: u_pose_sync.u_request_sync.q is never reset
            note: survivor 21 (all): rtl/geometry_pipe.sv:367: u_geometry_pipe.recoded_b[4] stuck at 0 in 'digit[1] && digit[0]', in the logic of u_geometry_pipe.row_negative
            note: survivor 22 (all): rtl/track_sequencer.sv:113: '(match_row[2:0] == 3'd0) & triangulation_busy' stuck at 0, in the logic of u_label_output.row_load
            note: survivor 25 (all): rtl/gate_interp.sv:102: bit 97 of the value after 'if (!capture_slot[1][1]) begin' inverted in 'if (!capture_slot[1][1]) begin', in the logic of u_gate_interp.low_centre (Yosys's $mux, pin B, bit 97 of 128)

How the proofs work
-------------------

``tests/mutants/run.sh`` copies the RTL into ``build/mutant_proofs``, writes
the mutant into a renamed copy of its module, and compares the two copies.
Each edit must match exactly once, or the script stops. The form of each
mutant was read from the check's own mutated netlist, not guessed from its
one-line description. With ``--controls``, which ``make mutant-proofs``
passes, each proof is run a second time on a change that does alter the
outputs, and that run must end in a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Proof
     - Control that must fail
   * - 17, the second flop of the request synchronizer loses its reset and
       loads ``first_stage`` on every edge
     - ``pose_sync`` and the core ``reset_sync``, gold and mutant side by
       side with every output compared, from any start with ``rst_core_n``
       low, with the request and the reset free to change at any time
       between clock edges. PDR (SymbiYosys, ABC) proves it in 2 s.
     - ``scan_mode`` left free. A reset with no clock edge inside it then
       leaves the mutant's flop at its power-up value, and the mutant
       flags a pose and an acknowledge that the gold copy does not
       (counterexample at step 2).
   * - 21, Booth digit 111 of the third multiplier row marked negative
     - ``geometry_pipe`` and its mutant, every register cut into an input
       and an output, and every output and register input compared by SAT.
       The reset is tied off, because it loads the same constants in both.
       SAT finds no difference in 66 s.
     - ``recoded_b[4]`` stuck at 1 in the same term instead, which leaves
       digit 110 (minus one) unmarked (model found).
   * - 25, bit 1 of line 6's lower centre inverted at each capture of the
       upper sample row
     - ``gate_interp`` and its mutant from the all-zero state, which is its
       reset state, with every output compared. The line registers' clock
       gate is written as the load enable that it implements, in both
       copies. Signal correspondence merges the shared registers, then PDR
       proves the rest (424 registers left) in 32 s.
     - The bit inverted at the capture of slot 2 only, that is once in a
       load (counterexample in frame 17, after 12 s).

Lines from ``make mutant-proofs``::

    proof request_sync_mutant: PASS as expected
    proof request_sync_control: FAIL as expected
    proof booth_digit_mutant: PASS as expected
    proof booth_digit_control: FAIL as expected
    proof low_centre_mutant: PASS as expected
    proof low_centre_control: FAIL as expected
    6 passed, 0 failed

The six runs take 2 min 12 s, so CI does not run them.

Mutant 25 needed the enable form. With the clock gate modelled as always
open, PDR found a counterexample in which a band change stops the line
computation at line 6, ``line_index`` stays at 6, and the step registers
read the inverted bit during the next load. The real gate is closed then,
because ``step_valid`` is low, and the bit is restored by the fourth capture
before any line is computed again.

The triangulation hold (mutant 22)
----------------------------------

This one is argued, not proved. A sample row's beats are accepted only while
``pace_hold`` was low a cycle earlier, and ``pace_hold`` is high while the
row being filled is a sample row and the triangulation is busy. Once the
triangulation is idle it becomes busy again only at the ``row_load`` of a
sample row. Between the first beat of sample row 8b + 8 and its own
``row_load``, the only other row in the matcher is 8b + 7, because the
register file holds two rows. A frame marker waits for the triangulation to
finish and restarts the count at row 0. So when a sample row reaches
``row_load``, the triangulation is always idle, and the mutant's missing term
was always 0.

A PDR run on the parser, the sequencer and the geometry pipeline, with every
other unit left free, stopped after 600 s at frame 76 without a proof or a
counterexample. Most likely an inductive invariant has to relate the row
counters of the parser and the sequencer to the operations in flight in the
pipeline, and PDR found none in that time. A second run, with six more
assertions that tie the row being filled, the pending row and the matched
row together, also stopped at its limit of 720 s without either result.
Neither attempt is kept.

A probe on a copy of the RTL counted, in each of the twelve bench runs, the
cycles in which only the triangulation term of ``pace_hold`` was active, that
is a sample row waiting for the previous one's triangulation, and the cycles
in which a sample row could have left the matcher while the triangulation
was busy:

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs
   * - Cycles with only the triangulation term of ``pace_hold``
     - 169 to 48,523 in every run
   * - Cycles in which ``row_load`` needed its own hold
     - 0 in every run

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Survivors with a kept proof
     - 0
     - 3 (17, 21, 25)
   * - Survivors with a written argument only
     - 4
     - 1 (22)

Not checked
-----------

The proof of mutant 25 starts from all zeros, as the check's own proofs do.
The registers without a reset in ``gate_interp`` are written by every load
before any line is computed, so another start should not matter, but no run
covers it. Mutant 17 is proved from any start inside a reset. The proof of
mutant 22 did not finish, as described above. No gate-level run was made.
``make check`` was not run in full. Of its parts, ``make cases-check`` and
the sign-off bench, coverage and mutants were run, and pass.
