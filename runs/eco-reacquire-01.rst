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

Release build final-24
----------------------

final-24 is the build of release 1.5 in ``/var/cache``'s build folder of the
rebuild, in three make runs. ``make signoff THREADS=12`` at e16f071, whose
flow inputs are release 1.4's, rebuilt release 1.4 from an empty build folder
and an empty home in one pass, and gave SIGNOFF PASS with ``record`` passing
against release 1.4's figures. At a2c4da3 ``make signoff THREADS=12
RECORD=1`` rebuilt no release 1.4 stage, made the change (266 s) and its
views, and stopped at the byte comparison of the two LEF views, which list
the same pins in another order. At f643e2a, which compares them pin by pin,
the same command wrote the source copy and the functional netlist, ran every
script on both databases and signed off both.

Release 1.4 rebuilt
~~~~~~~~~~~~~~~~~~~

The rebuild equals final-23. The base layer digest of its final database
equals the one committed from final-23's (``placement_sha256 3b365f97...``,
181,822 instances, with ``_37079_`` mirrored by the trunk stage's mirror
step as in final-23), ``runs/placed_cells.tcl`` gives the same cells by
kind, and sign-off and the scripts give the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - final-23
     - final-24, release 1.4
   * - Setup, hold (sign-off)
     - +0.0947, +0.0280 ns
     - +0.0947, +0.0280 ns
   * - Routed cells, area
     - 57,598, 1,009,460 um2
     - the same, kind for kind
   * - Power, sustained
     - 19.55 mW
     - 19.551 mW
   * - Trunks, skew
     - 740, 0.505 ns
     - 740, 0.505 ns
   * - Gate timing, setup and hold
     - 0.7861, 0.2392 ns
     - 0.7861, 0.2392 ns

The digest check was seen to stop the ECO stage on a copy of final-23's
database with ``_37079_`` mirrored back::

    < placement_sha256 3b365f97508b54be40a1b2f27632c4a9134c5321bf07655e3333351278023af8
    > placement_sha256 8ee7789c66f01cae258a5b70b0b5b7b360253787bc7a971bed498e64ced8a54f
    eco: the start database's base layers differ from release 1.4's, see .../start.list

The change
~~~~~~~~~~

The ECO stage took 36 spare cells from 10 modules and changed 80 nets, 31 of
them new. Every other net was held. The route left no violation, a second
route with 5 spare diodes on the pins over the antenna ratio left none, and
no cell was added, removed, moved or resized.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Module
     - Cells
     - Role
   * - r4c3
     - flop_a, mux2, buf, diode_a
     - Shadow ``REACQUIRE`` register, its load select, its output buffer
   * - config
     - nor2_a, buf
     - Shadow write enable decoded afresh, and its buffer
   * - r4c2
     - buf
     - Tap of the write data bit 8
   * - r2c3
     - buf
     - Repeater of the shadow bit to the packet entry
   * - parser
     - flop_a, mux2, buf
     - Active ``REACQUIRE`` register, its load select on ``apply``, its output buffer
   * - r4c4
     - inv_a, inv_b, nand2_a, nand2_b, nor2_b
     - Case bits of the gate interpolator cleared while ``REACQUIRE`` is active
   * - r1c1
     - nor2_a, nor2_b, inv_a, inv_b, nand3, buf
     - Decode of response addresses 0x00 and 0x04 without error
   * - r2c1
     - buf
     - Address bit 2 to the packet entry
   * - label
     - oai21, inv_a, inv_b, nand2_b, mux2, nor2_b, diode_a, diode_b
     - ``ID`` bits 0 and 1 at the packet entry, qualified by the frame marker for bit 0
   * - r0c2
     - mux2, nand2_b, buf, diode_a, diode_b
     - Bit 8 of a ``LINE_ENABLE`` response, and a tap of the frame marker

New wire on the 80 nets: Metal2 2,458.6 um, Metal3 5,550.8 um, Metal4
2,218.7 um, and none on Metal5. The longest changed net is
``eco_reacquire_address_bit_2``, 1,039.2 um, whose worst cumulative antenna
ratio is 419.10 on Metal4 at ``spare_label_inv_a/A`` against 108,888 with
the spare diode on that pin (200 without one). Read on final-23's database,
these candidate nets have wire on ``Via4`` or ``Metal5``, so the script takes
no load on them: the shadow gate's enable, the branches ``net27950`` and
``net26639`` of its two input terms, and the ``apply`` branches ``net26869``
and ``net26870``. No net with such wire was changed.

The two registers joined ``clknet_leaf_46_clk_core_regs`` (5 sinks to 6)
and ``clknet_leaf_28_clk_core_regs`` (4 to 5), and sit ahead of
``u_geometry_pipe.wait_pairs[4]`` and ``u_peak_parser.row_count[0]`` on
chain 4, which grows from 1,141 to 1,143 flops.

Clock gate setup from final-21 to final-23
------------------------------------------

The clock gate check's worst setup fell from 1.438 ns in final-21 to 0.786
ns in final-23 (and is 0.7704 ns on revision 2, where the ``apply`` tap adds
a load to the same gate's enable). Read on both final databases, the worst
gate is ``u_track_sequencer.u_frame_motion_gate.u_cell`` in both, from the
same start point ``result_code[0]``, with the same launch and capture clocks.
The difference is one hold delay cell::

    final-21  3    0.0192    0.1441    0.7588    3.1011 v hold35223/X (sg13g2_dlygate4sd3_1)
    final-21  1    0.0069    0.0778    0.1171    3.2193 ^ _35128_/Y (sg13g2_nand2_1)
    final-23  3    0.0165    0.1356    0.7106    3.0438 ^ hold35270/X (sg13g2_dlygate4sd3_1)
    final-23  3    0.0261    0.0987    0.1637    3.2084 v _29849_/Y (sg13g2_nor2_2)
    final-23  3    0.0239    0.1599    0.8218    4.0318 v hold35271/X (sg13g2_dlygate4sd3_1)

.. list-table:: The worst enable path at the slow corner
   :header-rows: 1

   * - Stage
     - final-21
     - final-23
   * - Launch clock to ``result_code[0]``
     - 2.0065 ns
     - 2.0082 ns
   * - Flop and cone to ``_35419_``
     - 2.5651 ns, one delay cell
     - 3.2963 ns, two delay cells in series
   * - ``_35419_`` to the gate's enable
     - 2.3066 ns
     - 2.2189 ns
   * - Required time
     - 8.3162 ns
     - 8.3094 ns
   * - Slack
     - 1.4380 ns
     - 0.7861 ns

``hold35271`` is absent from ``4_2_size`` and present from ``4_cts`` on in
final-23, so the clock stage's hold repair placed it. A replay of that
repair's first pass on each build's own ``4_2_size`` database repeated each
build's hold repair (737 and 856 endpoints, 545 and 518 cells). On final-23's
database, leaving out only the legalisation that release 1.4 added before the
repair's first read (``runs/cts-reads-01.rst``) brings back final-21's
arrangement, with or without the pose clock's input delay on ``scan_en``. The
earlier legalisation moves this cone's hold slack before repair by 0.014 to
0.021 ns (``_35413_/A`` from -0.099 to -0.117 ns), and the greedy repair then
buffers ``_29849_``'s output, which feeds the enable, instead of its input
branch. The spare cells and the scan enable change are not the cause. At the
fast corner the hold slack through ``_35413_/A`` is 0.54 ns, so the cell is
not needed there, but it was left, because release 1.4's flow stays as it is.
The same cell takes the active set's gate from 1.59 to 0.94 ns and the label
output's queue gate from 2.27 to 1.82 ns.

Sign-off of revision 2
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mlt_tracker.reacquire.toml`` in ``make signoff`` at
f643e2a::

    PASS  frozen       7 of 7 items passed, 220 s
    PASS  drc          3 of 3 items passed, 1957 s
    figures: ... synth_cells=39871 ... wire_length_um=3.5622e+06 power_mw=19.568 period_ns=7.35 setup_slack_ns=0.094633 hold_slack_ns=0.027947 ...
    SIGNOFF PASS mlt_tracker.reacquire: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (final-24)
     - Revision 2 (final-24)
   * - Setup, worst (slow, ``func``)
     - +0.0947 ns
     - +0.0946 ns, the same matcher path
   * - Setup on the new paths, slow and fast
     -
     - +0.853 and +4.809 ns (active register's D), +1.196 and +4.910 ns (``queue_entry[0]``), +1.712 and +5.144 ns (shadow register's D)
   * - Hold, worst (fast)
     - +0.0280 ns
     - +0.0279 ns, the same path
   * - Hold on the new paths, slow and fast
     -
     - +0.537 and +0.180 ns (shadow register's scan input), and +0.181 ns at the fast corner from the active register to ``step_case[0]``
   * - Frozen
     -
     - 0 cells added, removed, moved or resized; 80 nets routed again; base layers, pins, outline, ``Via4``, ``Metal5``, ``TopVia1``, ``TopMetal1`` unchanged
   * - Power, sustained and sensor rate
     - 19.55, 10.41 mW
     - 19.57, 10.43 mW
   * - IR drop, VDD and VSS
     - 0.061%, 0.053%
     - 0.061%, 0.053%
   * - Coverage, lines and branches
     - 99.0%, 98.7%
     - 99.03% (1,118 of 1,129), 98.74% (393 of 398)
   * - Worst data slew, slow
     - 0.4231 ns
     - 0.4231 ns, the same pin
   * - Clock skew and insertion, ``clk_core``
     - 0.505 ns, 1.804 to 2.309 ns
     - 0.505 ns, 1.804 to 2.309 ns, 7,996 clock pins
   * - Clock tree sink transition, typical and slow
     - 0.074, 0.119 ns
     - 0.074, 0.119 ns
   * - Gate timing, setup and hold
     - 0.7861, 0.2392 ns
     - 0.7704, 0.2395 ns

The sensor-rate figure is ``signoff run
signoff/mlt_tracker.reacquire.window.toml --only power`` with its own
``--out`` on the same build (``power_mw=10.426``). Every project script passed
on revision 2's database: the skew, trunk, clock tree, gate timing, floorplan
(36 used spare cells counted as the design's, 860 free), scan shift through
all 8,219 flops, the four-state check on the patched RTL, and the feed
points, which equal the committed ones. ``make mutant-proofs`` proved again
the four survivors on release 1.4's modules, which the patch leaves alone (9
passed, 0 failed).

What was not run
~~~~~~~~~~~~~~~~

The gate enable activity check (``make gate-activity``) was not run on the
patched RTL. The port trace was run from the scripts of
``scripts/port_trace`` directly before its make target was written, and with
seed 1 alone. Each tapped net was not tried alone with frozen ``layers`` and
LVS, because no net with wire on ``Via4`` or ``Metal5`` is tapped and no
branch is merged; the whole change passed both. The release build ran the
release 1.4 rebuild and revision 2 in separate make runs on one build folder,
as above, not in one pass from an empty folder.
