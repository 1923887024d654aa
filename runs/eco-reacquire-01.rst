eco-reacquire-01: revision 2 in metal
=====================================

Revision 2 adds ``REACQUIRE`` (bit 8 of ``LINE_ENABLE``) and reads ``ID`` as
0x4D4C5402, with spare cells on release 1.4's base layers. This record covers
the test written first, the slack read before the patch, the functional
netlist, the seven ECO trials on final-23's database that shaped the script,
and the release build final-24, which rebuilt release 1.4 and made the change
on it. It ends with the trace of the clock gate check's setup fall from
final-21 to final-23.

Test first
----------

The patched model writes a ``reacquire`` section: an ``ID`` read, 0xFFFFFFFF
written to 0x04 and read back as 0x1FF, ``REACQUIRE`` set in mid-frame and
taking effect at the next marker on a frame whose acquisition windows favour
decoy peaks, the frame after it predicted from the points that it matched, a
core reset inside a reacquire frame, and two writes to 0x04 on consecutive
beats with ``label_ready`` high and with it toggling. The bench allows twelve
runs, so the section runs at the end of the ``config`` case (and alone as
``+test=reacquire`` in ``tb/run.sh``). The bench also checks directly that no
label of a reacquire frame is marked tracked, that every untracked label lies
in its line's acquisition window, that ``ID`` reads 0x4D4C5402 and that bits
31:9 of ``LINE_ENABLE`` read 0. On release 1.4's RTL the new test failed at
the first ``ID`` read::

    run: reacquire      FAIL    0.022 s  BENCH FAIL label beat 6000000004d4c5401, expected 6000000004d4c5402 (test=reacquire, cycle 309, stimulus line 3, expected line 0)
    run: config         FAIL    0.025 s  BENCH FAIL label beat 6000000004d4c5401, expected 6000000004d4c5402 (test=config, cycle 309, stimulus line 3, expected line 0)

Three more copies showed the direct checks acting where the model agreed with
a faulty RTL: release 1.4's RTL with the model's ``ID`` set back (``BENCH
FAIL ID reads 4d4c5401``), the revision without the window forcing (``label
1018b4050004006b marked tracked in a REACQUIRE frame``), and the revision that
forced only the tracked bit (``label 1018b4050000006b not in line 0's
acquisition window``). On the patched RTL all 13 runs of ``tb/run.sh``
passed, and sign-off's bench, coverage and mutants passed on the patched copy:
lines 99.03% (1,118 of 1,129) and branches 98.74% (391 of 396), against
99.01% and 98.72% for release 1.4, the same 11 lines and 5 branches missed;
four survivors, the same four as release 1.4's (``sync_cell``,
``geometry_pipe`` twice and ``track_sequencer``), in modules that the patch
leaves alone.

Where the change sits
---------------------

Before the patch was written, the slack at the configuration response and at
the label output's packet entry was read from sign-off's timing of final-23,
and again from the rebuilt release 1.4 database of final-24, with the same
figures:

.. list-table:: Setup slack at the slow corner
   :header-rows: 1

   * - Endpoint
     - Slack
   * - ``response_data[0]``, ``[1]``, ``[8]``
     - +0.4217, +0.3899, +0.4665 ns
   * - ``queue_entry[0]``, ``[1]``, ``[8]`` (packet entry)
     - +2.1256, +1.9216, +1.9494 ns

A spare cell with its wire adds 0.2 to 0.3 ns, and nothing may be resized, so
the change sits at the packet entry. The count of cells before the patch was
one module for each register with its select, the five-input decode with its
buffer in the module nearest the address registers, and the bit changes in
the modules around the packet entry, all within the 56 modules' stock.

Functional netlist
------------------

``make reacquire-registers`` compares the patched RTL's netlist, from release
1.4's synthesis script, with release 1.4's::

    register diff: 8217 registers in build/flow/1_synth.v, 8219 in build/reacquire/1_synth.v
    register diff: added reacquire$_DFFE_PN0P_ (sg13g2_dfrbpq_1)
    register diff: added reacquire_shadow$_DFFE_PN0P_ (sg13g2_dfrbpq_1)

No register is removed or renamed.

Trials on final-23's database
-----------------------------

Each trial ran ``flow/mlt_tracker/eco_reacquire.sh`` on a copy of final-23's
final database and sign-off's logic, timing and layout groups on the result.

.. list-table::
   :header-rows: 1

   * - Trial
     - What sign-off or the script found
     - Fix in the next trial
   * - 1
     - The script stopped: ``u_config_regs.g_shadow[3].u_gate.enable has wire on Via4 or Metal5``
     - Decode the shadow enable afresh with a spare NOR2 from the two terms that the gate's NOR2 reads
   * - 2
     - ``frozen``, ``equiv`` and ``antenna`` passed. Setup -0.025 ns at ``response_data[13]``: the tap on term A (``net27951``, a buf_2 on the read mux's critical path) rerouted it over 740 um, 125 fF. Fanout 9 on three nets. Transition 0.452 ns on a NAND2 output 270 um long. Routing: 8 Metal2 spacings and 1 short against held nets
     - Put the NOR2 beside term A's source and buffer its output; pass over nets at the fanout limit; take each cell near the pin that it drives. The short and most spacings came from the router's minimum-area patches, which the wire path iterator does not return, so they were not held: read them from the DEF
   * - 3, 4
     - Route left a short at a spare XOR2 under a held wire; the script now makes the change again with the cells at such places left free. Slack, ``equiv`` and ``frozen`` passed. Transition 0.687 ns on 12 pins: the write data branch ``net31510`` (a buf_1) reached the register over 480 um. Routing: 3 Metal2 spacings beside double-width clock wires
     - Take a branch only within 150 um of wire for each drive step of its driver, else put a spare buf_4 beside the nearest branch; widen held wires of 0.39 um or more by 0.03 um for the router, the step of the spacing table; clear bit 0 with a mux2, whose output is stronger than the XOR2's
   * - 5
     - Every item passed but one spacing, beside a clock net's patch written with ``TAPER``, which the patch reader passed over. The clock skew script failed on the result: a database read from DEF marks no master as sequential
     - Read ``TAPER`` patches and stop on any patch line that is not read; carry the sequential masters and the dont_touch cells over from the start database
   * - 6
     - The route step stopped once with ``invalid command name "NULL"`` after its antenna check, while the script was being edited; the same step on the same input ran clean afterwards
     - None beyond a check of each net's antenna count that stops with the net's name
   * - 7
     - ``routing`` passed: 0 opens, shorts and rule violations
     - Kept
