Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added the R-cases, and writing the specification added the S-cases. Each
row gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. The status of each test is kept in the README
and in the run records, which say what was run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Costs A-P0 = 3, A-P1 = 2, B-P0 = 5, C-P1 = 1. A bid and grant round gives C-P1 and B-P0, where sequential greedy gives C-P1 and A-P0.
     - serious
     - A pair is assigned only when each chose the other among all free lines and peaks, ties by cost, line, rank.
     - Matcher unit bench (directed and random rows); bench run ``review``
   * - DR-2
     - The pose is absolute, but was used as the motion since the last frame. A scanner at rest at 10 degrees predicts column 986 for a line at 640.
     - serious
     - The motion R_new^T R_old, R_new^T (t_old - t_new) is composed when a pose arrives; points stay in camera coordinates.
     - Bench run ``review``, constant non-identity pose over several frames
   * - DR-3
     - Without a pose the early projection never ran and rows 0 and 8 kept stale points. A pose or a configuration arriving near the marker mixed two frames.
     - serious
     - Pose and configuration are decided at the marker, rows 0 and 8 are projected after it, every point is invalidated as it is read, and a newer pose replaces a held one.
     - Bench runs ``review`` and ``pose_timing``
   * - DR-4
     - In shift the reset synchronizer flops sit on a chain, so a 0 in the last stage resets the core in mid-shift.
     - serious
     - ``reset_sync`` passes the port reset through while ``scan_mode`` is 1.
     - Scan shift simulation with 0 in every synchronizer stage
   * - DR-5
     - A short row right after a row that needs eight rounds waits for the matcher and leaves after 44 cycles or more.
     - serious
     - ``peak_ready`` is held low while the matcher's remaining work on the previous row would break the bound.
     - Bench run ``review`` (back-to-back worst case); ``row_latency`` over every row of ``workload``
   * - DR-6
     - The SRAM read budget left out the capture setup and the unshared clock path derate; the SRAM inputs need 1.1 ns of hold.
     - serious
     - DOUT goes straight to flops in the wrapper, each SRAM clock sits on its capture flops' branch, hold cells are budgeted in the channels.
     - Routed timing at both corners on every SRAM path
   * - DR-7
     - Four 12-way selection levels take 7.0 to 7.7 ns against 7.35.
     - moderate
     - Rounds may take up to three cycles; the compare matrices are computed once a row so that the round is masking only.
     - Placed timing on the round loop
   * - DR-8
     - The plan's size summed to about 40,000 cells.
     - moderate
     - The geometry pipeline issues every four cycles on four multipliers.
     - Cell count at the first synthesis
   * - DR-9
     - sg13g2_slgcp_1 driving eight clock pins reaches 0.26 ns of transition.
     - moderate
     - Each clock gate drives one buffer that drives its sinks.
     - Clock transition at every corner after the clock tree
   * - DR-10
     - A frame marker right after row 1023 left before that row's labels.
     - moderate
     - Markers and responses wait until every earlier row has queued its labels.
     - Bench run ``review``
   * - DR-11
     - A pose reset just after the request rose cleared the bank, and the core took a pose of zeros.
     - moderate
     - The bank has no reset, ``pose_ready`` stays low after a pose reset until the acknowledge reads low, and a small depth or denominator gives an invalid result.
     - Bench runs ``pose_reset`` (reset in each cycle of a transfer) and ``review`` (point behind the camera)
   * - R-1
     - Empty rows and half-filled beats were undefined. A front end that skips an empty row shifts every later row number, and the unused half of a beat can win a line.
     - serious
     - Every row is sent, an empty row as one beat; intensity 0 marks an empty peak; a row without labels gives one tag-3 beat.
     - Bench run ``rows``
   * - R-2
     - A pose reset after six words leaves the sender's remaining words to be stored as the next pose's first words, and every later pose is mixed.
     - serious
     - The word count clears after 16 idle cycles; words of a pose come with shorter gaps and poses are separated by longer ones.
     - Bench run ``pose_reset``
   * - R-3
     - A pose finished 15 ns before its marker is seen by the core only after it, and is then used for the next frame, with a good flag.
     - serious
     - The interface gives a 200 ns lead for a pose to count, and forbids a pose before the previous frame's marker.
     - Bench run ``pose_timing``
   * - R-4
     - With every input registered, the label output register cannot follow ``label_ready`` and either repeats or loses a beat, and a one-beat row slips in before ``peak_ready`` falls.
     - serious
     - Handshake inputs are exempt: ``label_ready`` advances the output register directly, and the peak handshake feeds ``peak_ready``'s next state.
     - Bench runs ``backpressure`` and ``review``
   * - S-1
     - The composition's translation difference is 17 bits and the reciprocal is an unsigned 16-bit value, so 16 x 16 multipliers cannot hold the operands.
     - minor
     - The four multipliers are 17 x 17 signed.
     - Geometry unit bench
   * - S-2
     - The plan gave no minimum reset lengths.
     - minor
     - Four cycles of each reset's own clock, given in the interface.
     - Bench runs ``core_reset``, ``pose_reset``, ``both_resets``
   * - S-3
     - A frame cut short before row 1023 leaves its unreached sample rows' points from an older frame.
     - minor
     - Stated in the specification; the model keeps the same memories, so the bench predicts it.
     - Bench run ``rows``
   * - S-4
     - The plan's matcher chose mutually in rounds over pairwise compare matrices, which come to about 864 13-bit comparators (20,000 cells or more).
     - moderate
     - Each round takes the least free bid over all lines and peaks, three cycles a round, at most eight rounds; the result is the sequential greedy assignment by construction.
     - Matcher unit bench; bench runs ``review`` and ``random``
   * - S-5
     - At the first synthesis the cost array took 22,066 cells and the geometry pipeline 15,060, so the block came to 61,600 cells against about 31,000.
     - serious
     - The geometry pipeline uses one Booth multiplier and a serial divider, the cost array computes half the peaks in each of two passes, and ``PEAKS`` is 10. A marker's projections then take up to 320 cycles.
     - Cell count at synthesis and placement (run records)
   * - S-6
     - Sample row 1008, seven empty rows and row 1016 back to back: row 1016's labels waited for row 1008's triangulations and left 45 cycles after its last beat.
     - serious
     - A sample row's beats are held at the input while the previous sample row still triangulates.
     - Bench run ``latency_tail``

Release 1.1
-----------

The plan for release 1.1, which designs the clock tree for power and leaves
the RTL frozen, was read in the same way against the requirements and the
design as released at 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-12
     - With every leaf of the tree on sg13g2_buf_4 in place of sg13g2_buf_16, about 44,500 um2 of cells go, and the routed utilization of the frozen core falls to about 50.6%, below the floorplan check's band of 51 to 53%.
     - serious
     - The outline and the check stay as frozen. A miss is listed with its figure and cause, and nothing is added to fill the core.
     - Floorplan check on the routed 1.1 database
   * - DR-13
     - A release run without ``RECORD=1``, or at a commit that still holds 1.0's recorded figures, fails the ``record`` check, because the power and cell area move by more than 2%.
     - serious
     - The clean build records its figures, a commit that changes no flow input carries them and the documents, and sign-off and the release run follow at that commit without a rebuilt stage.
     - Release run with ``record`` passing
   * - DR-14
     - An sg13g2_buf_2 leaf sized to 0.25 ns at the slow corner reaches about 0.16 ns at the typical corner, over sign-off's 150 ps at the clock pins, and no later stage repairs a clock pin between 0.25 and 0.30 ns.
     - serious
     - Every level is sized to 0.175 ns slow and 0.105 ns typical on the clock tree stage's database, 30% inside both limits, and both are read again on the routed, extracted database.
     - ``scripts/clock_tree.tcl`` at both corners on the clock tree and final databases
   * - DR-15
     - A power baseline of 1.0 taken at an unpinned thread count, or from a sign-off configuration whose power window is moved to the sensor rate, would also move the IR analysis and the recorded power to the lighter activity.
     - serious
     - 1.0 is measured on a clean build of its flow inputs at 12 threads whose ``record`` check passes, and the sensor-rate window is read from a second configuration, run with ``--only power``, never recorded.
     - Window power of 1.0 and 1.1 from ``signoff/mlt_tracker.window.toml``
   * - DR-16
     - Passing the flow's leaf buffer setting to the tree builder would also resize the flow's own 111 buffers (clock gate feeds, memory branch leaves) and move the memory clock lead.
     - moderate
     - The builder gets a sink buffer setting of its own; the flow's buffers are sized from their own loads; the memory branch's stage delay is measured again on the sized tree; the memory lead stays within 0 to 0.15 ns.
     - Clock skew script's memory lead check on the 1.1 database

Release 1.2
-----------

The plan for release 1.2, which gates the registers by the activity of the
row, was read in the same way against the requirements and the design as
released at 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-17
     - The 312 memory capture flops load in every cycle, but their DOUT changes only after a read, so an activity count rates them low and they would be gated. The clock stage takes every flop on a DOUT net off its clock and onto the memory's branch ahead of every gate, which leaves the new gate with no load, and the step that gives each gate one buffer stops on an empty load list. The power bound would also count about 1.6 mW as saved that cannot be.
     - serious
     - The memory clocks and their capture flops stay ungated on their own branches ahead of every gate, and the power bound leaves them out.
     - Clock stage log naming all eight branches with their flops; memory lead check of ``scripts/clock_skew.tcl`` (0 to 0.15 ns); equivalence
   * - DR-18
     - The mutant check passes at 26 of 30, exactly its bar. A gate enable that is wider than its group's load condition and is held at 1 by a mutant changes no output, and sign-off's own proof gives up after about a minute, as it did for survivors 21, 22 and 25, so the check falls to 25 of 30 and the release fails.
     - serious
     - Each enable is its group's own load condition, and a gated register loses its hold mux. The bench, coverage and mutant checks run on the gated RTL before any build. A new survivor is read: an enable wider than its load condition is a design fault and is corrected, and one that changes no output is proved in ``make mutant-proofs``. A survivor that takes the check under its bar is listed, and neither the design nor the draw is changed to remove it.
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the gated RTL; CI
   * - DR-19
     - ``label_data`` loads on ``~label_valid | label_ready``. With ``label_ready`` kept out of every gate enable and the hold mux removed, a beat offered while ``label_ready`` is low is overwritten by the next line's beat, and registering ``label_ready`` repeats or loses a beat.
     - moderate
     - The output stage stays on the free clock. A register further in is gated on an enable from flops only where every extra load writes the value that it then keeps.
     - Bench runs ``backpressure`` and ``review`` on the RTL and both netlists
   * - DR-20
     - A gated register's clock passes three more cells than a free one's. Balancing the gated majority to its own centre leaves the free port registers and the memory branches outside the window (a 1.1 trial reached 0.684 ns against 0.6 ns).
     - moderate
     - One arrival window is taken over every register, gated and free. Each gate's feed is hung to its middle, and the memory branches are hung again against it.
     - ``scripts/clock_skew.tcl`` on the sized and final databases; sign-off's clock check on the port registers
   * - DR-21
     - The bound clocks each group only in its load cycles, but each gate's clock pin and feed buffer switch in every cycle. About 150 gates add about 2.5 mW, an eighth of the 19.7 mW target, so a bound without them can read under the target when no gated design can reach it.
     - moderate
     - The bound prices each gate's clock pin and feed buffer from the window's instance power, and the smallest group that pays for a gate follows from that price.
     - The bound against the window power of the first gated build

The plan for release 1.3, which recovers the cell area that the flow added
without need and fixes the outline at 52% for the RTL frozen at d21d017, was
read in the same way against the requirements and the design as released at
1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-22
     - The floorplan spreads the peak stream's pins over a share of the core width. On a die of about 2,089 um the last peak pin moves from 1049.4 to 1004.5 um and the pitch from 13.7 to 13.1 um, so the abutting front end, which cannot route over the block, no longer lines up.
     - serious
     - The peak stream's pins, ``clk_core`` and ``rst_core_n`` keep release 1.2's positions from the die's south-west corner. Only the label stream and the north edge's pins move, within the front end's order.
     - The floorplan check compares those 71 pins with the recorded positions: passed on final-21
   * - DR-23
     - The IR feed points of release 1.2 lie at x = 2107.98 and 2145.78 um and y = 1425 um, outside the new die, so the clean build's feed point check fails and the IR analysis reads sources that are not on the block's straps.
     - serious
     - The feed points are written again on the trial build of the final outline and committed with the outline before the release build. The integration notes give the chip's straps for the new die.
     - Feed point script and sign-off's IR check on final-21: passed, 378 points on each rail, drop 0.066% and 0.057%
   * - DR-24
     - Every repair buffer makes its own nets meet the limits, so on the routed database every one of them sits on nets with room, and removing a class judged there brings back a fanout of 40 or a slew over 0.45 ns.
     - moderate
     - Each class is judged on its original nets, on a copy of the database from before the pass that inserted it.
     - ``runs/area-01.rst``
   * - DR-25
     - The sizing stage moves each gate's feed on its own, so a feed buffer shared by two gates is undone, and two groups one level apart (about 0.24 ns at the slow corner) centred as a pair sit 0.12 ns off a window that was 0.598 ns of 0.6 ns.
     - moderate
     - A feed is shared only between groups of equal depth below their gates, and shared feeds move together. Most of the hold recovery is expected from the scan order.
     - ``runs/cts-share-01.rst`` (shared feeds left out, skew 0.633 ns in trial); final-21's skew 0.497 ns and 552 hold cells

The plan for release 1.4, which puts spare cells into the base layers, times
the scan enable network in the shift mode and traces two disagreeing timing
reads of the clock tree stage, was read in the same way against the
requirements and the design as released at 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-26
     - Spares put in at global placement break the flow's own stages. The scan stitch stage takes every scan flop and stops on a spare flop whose clock is tied, the repair stage's tie sharing cannot reconnect a dont_touch cell (ODB-0369, ODB-0370), ``global_connect`` skips one with only a warning (ODB-0383), so its supplies stay open until the grid check and LVS, and the landing checks' ``check_setup`` fails on about 100 unclocked spare flops.
     - serious
     - The modules are inserted at the end of the scan stitch stage, after the chains are traced. Their ties are shared there and kept out of the repair stage's sharing, ``global_connect`` runs before dont_touch is set, and the stage check accepts unclocked registers only on spare flops and prints their count.
     - CI's ``make flow-ci``: 112 of 112 spare flops listed as unclocked and accepted; a copy with one design flop's clock tied fails. No stage log of CI, final-22 or final-23 holds ODB-0369, ODB-0370 or ODB-0383.
   * - DR-27
     - The capture flops sit at the memories' data pins, up to 592 um from the first site outside a channel mouth, so 132 of the 312 capture flops are over 200 um from any module placed off the channels.
     - serious
     - Two modules stand on the centre line of each memory channel.
     - The floorplan check's distance from every register to its nearest module: 193.8 um on CI's database and 194.2 um on final-23's final database
   * - DR-28
     - With ``scan_en`` free in shift it is timed from ``clk_core`` alone, but it reaches 231 ``clk_pose`` flops and 12 ``clk_pose`` gates, and the two test clocks have no phase relation, so a ``clk_pose`` edge can fall inside its 20 ns change window while the target reads as met.
     - serious
     - Tester rule: ``scan_en`` changes only while both test clocks are low, within 20 ns of each clock's rising edge. It carries an input delay on each clock within the 50% tester budget, and the integration notes give the capture procedure beside the shift procedure.
     - ``signoff run --only timing,crossings`` with the new shift constraints (``runs/scan-enable-01.rst``): on release 1.3's database hold from ``clk_pose`` missed by 0.178 ns, which the flow now repairs; setup and hold met in both modes in final-23
   * - DR-29
     - A square grid of about 200 um with the channel and control-unit extras gives about 80 modules, 19,300 to 22,800 um2 against a cap of 14,900 um2, and about 52.7% routed utilization.
     - moderate
     - A staggered lattice, rows 190 um apart and modules 380 um apart, alternate rows offset by half, and the area band counts spare cells without their ties, which are given beside it.
     - The insertion step: 56 modules, 14,123 um2 of spare cells and 2,439 um2 of ties, farthest register 193.8 um before legalisation; routed utilization 52.5% in final-23
   * - DR-30
     - The kit's antenna ratio limit of 200 breaks at about 240 um of Metal1 to Metal5 wire on a spare input (0.24 um2 of gate), a fix may reach a module that far, and no diode can be added in metal.
     - moderate
     - Two open ``sg13g2_antennanp`` in every module.
     - ``runs/spare-trial-01.rst``: one freed input reached over 379 um, routed with every other wire held; the antenna check passed with ``base_layers`` kept, the worst cumulative ratio 167.70

The plan for release 1.5, revision 2 of the block in metal on release 1.4's
base layers (the reacquire bit and the ID), was read in the same way against
the requirements and the design as released at 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-31
     - The shadow ``REACQUIRE`` register has no clock net it can join. ``LINE_ENABLE``'s shadow gate drives one leaf buffer with exactly its 8 registers, the kit's fanout limit, its output is a trunk on Metal4 and Metal5, and the sg13g2_slgcp_1 alone reaches about 0.29 ns with a flop 190 um away.
     - serious
     - Both new registers go on an ungated ``clk_core`` leaf with at most 7 sinks and no wire on Metal5 near their module, and load through the module's ``mux2`` (the shadow gate's enable, and ``apply``). The enable is decoded afresh by a spare NOR2 and buffered. Each register is stitched into the chain of its own leaf.
     - ``runs/eco-reacquire-01.rst``: the clock tree script at both corners, the skew script, sign-off's fanout and transition items, ``equiv`` and the scan shift simulation on the revision 2 database
   * - DR-32
     - ``ID`` and the bit 8 readback sit on the configuration read mux into ``response_data``, the recurring worst setup path, whose cells are at their largest drive, and a spare cell adds 0.2 to 0.3 ns that no resizing can win back.
     - serious
     - The slack was read first (final-23: +0.42, +0.39 and +0.47 ns at ``response_data[0]``, ``[1]`` and ``[8]``, +2.13, +1.92 and +1.95 ns at the packet entry), and the change sits at the packet entry, where a decode of the registered address and error bits is exact. The patch has the same structure.
     - ``runs/eco-reacquire-01.rst``: revision 2's timing, ``equiv`` and ``rtl``; the bench's two writes to 0x04 on consecutive beats, with and without backpressure
   * - DR-33
     - "Every bench run identical except ``ID``" fails on a correct revision 2, because the configuration case writes 0xFFFFFFFF and 0xA5A5A5A5 to 0x04, whose responses gain bit 8.
     - moderate
     - The port trace lists every differing beat with its cause. Only ``ID`` reads and ``LINE_ENABLE`` responses that gain bit 8 may differ, each equal to the patched model's beat.
     - ``make reacquire-port-trace``: 12 runs, 22 beats differ (20 ``ID`` reads, 2 ``LINE_ENABLE`` bit 8), each the model's; a copy with one more response bit changed fails all 12
   * - DR-34
     - A base layer digest taken from a rebuild whose figures equal final-23's can approve another base, because the trunk stage's mirror step flips whichever cell stands nearest the router's last violation and every figure can stay the same.
     - moderate
     - The digest is written from final-23's own final database, and the ECO stage stops when the rebuilt base's digest differs.
     - ``scripts/base_digest.tcl`` on final-23 and on the rebuild, compared by the ECO stage; a copy with one cell mirrored stops it
   * - DR-35
     - The router routes a changed net again whole, also one that only loses a pin (a scan link that a new register splits), and a branch merge is unproven, so a tapped or split net with wire on ``Via4`` or ``Metal5`` fails the frozen ``layers`` item.
     - moderate
     - Changed nets are routed on Metal2 to Metal4. The ECO script passes over every candidate net with wire on ``Via4`` or ``Metal5`` and stops if a net that it must change has such wire. No branch is merged.
     - ``frozen`` with ``layers`` (``Via4``, ``Metal5``, ``TopVia1``, ``TopMetal1``) and LVS on the revision 2 database

The plan for release 1.6, the repair of the pose port and of the frame
marker's pose and budget, laid out anew, was read in the same way against the
requirements and the plan alone, with the bounds worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-36
     - A pose whose composition is dropped at marker N is composed again after the marker's windows, from about 258 to 321 cycles after the marker is processed. When frame N has no rows, marker N + 1 is accepted when ``peak_ready`` rises, about 290 cycles after, and the composition is dropped again, so the pose reaches frame N + 2, where the rule said N or N + 1.
     - moderate
     - No composition is dropped at a marker. A marker waits for the composition of the pose taken before it (DR-40), so the pose reaches frame N, or frame N + 1 when its twelfth word is less than 200 ns ahead of marker N.
     - The bench's pose timing section; its pose outcomes between the bounds are choices of the model
   * - DR-37
     - Pose O is held and composed, and pose Q's twelfth word comes 20 ns before marker N is accepted, so Q reaches the core after the acceptance and stays in the port. Marker N takes O, where the rule said that frame N gets no motion.
     - minor
     - The rule says that frame N then gets the pose held before Q, or no motion if none was held.
     - Interface description, Pose port
   * - DR-38
     - Rows of one beat with no bids, about 8 cycles apart, reach row 8b + 8 about 64 cycles after row 8b, while the windows of sample row 8(b + 2) are written about 150 cycles after it (214 with a composition ahead). The documents listed no reason for ``peak_ready`` to wait for them.
     - moderate
     - The block already holds ``peak_ready`` low until the next row's windows are loaded. The interface description's Timing lists it.
     - Interface description, Timing; the bench's rows run, which paces rows back to back
   * - DR-39
     - "A pose cut short by a reset of either side is discarded" is false for a core reset (the pose port is not reset by it), and "every frame is then predicted with no motion" when ``clk_pose`` stops is false for a pose that the core had already taken.
     - minor
     - Both sentences corrected; the first rise of ``peak_ready`` after a core reset stands for the previous marker in the sender rule, and a core reset between the twelfth word and the marker can lose the pose.
     - Interface description, Pose port and Resets
   * - DR-40
     - The composition's time and the marker's window work were not counted against the marker's 320 cycles: a pose that reached the core 23 cycles before the marker's acceptance, or one composed between the marker's projections at the sensor rate, kept ``peak_ready`` low for 342 to 366 cycles.
     - serious
     - A marker is processed only when the composition of the pose taken before its acceptance has ended. A composition may run while a marker waits but not while it makes its windows, and one for a replaced pose is dropped. The pipeline accepts a projection every 12 cycles, with a reciprocal of two bits a cycle, so the marker's own work takes about 233 cycles and one composition ahead of it fits in 320. The pose bound stays at 200 ns.
     - The bench's marker budget monitor over every armed marker; the runs pose_lead (twelfth word 200 ns to 609 ns before the marker) and pose_behind (a pose sent right behind the marker of an empty frame)

The mend of the marker's pose for release 1.7, in which a marker waits for
the composition of the pose taken before it and the pipeline accepts a
projection every 12 cycles, was read in the same way against the
requirements and the specification and interface description alone. No
legal input was found that breaks the 200 ns rule or the 320 cycles. The
findings are in the documents' wording.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-41
     - "Processed" named two moments. Pose P sent right behind marker N - 1 of an empty frame reaches the core about 38 cycles after the acceptance. The specification took it at once, but the interface's crossing list made step 2 wait until ``peak_ready`` rose, about 255 cycles later, and "a marker takes the held pose when it is processed", read as its end, handed P to frame N - 1.
     - moderate
     - Both documents name the marker's start (its wait ends, it takes the held pose) and its end (``peak_ready`` rises). The core takes no pose from the acceptance to the start, and a pose that reaches the core after the start is held for the next frame.
     - The bench's pose_behind run; its crossing check treats a marker as waiting until ``peak_ready`` rises, which is later than the start
   * - DR-42
     - The 320 cycles count from the end of the rows' work, which the ports do not show. A row 8b accepted at cycle 0 with a pose taken at 0 and the marker accepted at 2 leaves ``peak_ready`` low until about cycle 510.
     - minor
     - The specification derives a bound seen at the ports: about 530 cycles after the later of the marker's acceptance and the last row's, with ``label_ready`` held high.
     - Derived only; the bench checks the 320 cycles for markers whose rows have had time to finish
   * - DR-43
     - A configuration read, then a marker, with ``label_ready`` held low: the marker waits behind the response, so ``peak_ready`` stays low for as long as ``label_ready`` does.
     - minor
     - The 320-cycle rule holds with ``label_ready`` held high, as the 40-cycle bound does.
     - Interface description, Timing; the bench's late marker sections hold ``label_ready`` low and do not arm the budget
   * - DR-44
     - Twelfth word at t and ``rst_pose_n`` asserted at t + 10 ns, before the request rises: the pose is lost, where the pose rule named only a core reset.
     - minor
     - The rule names a reset of either side.
     - Interface description, Pose port; the bench's pose_reset run
   * - DR-45
     - The specification named a pose taken during the previous marker's windows as the worst case (about 270 to 295 cycles), where a pose replacing one under composition in the cycle before the acceptance gives about 300.
     - minor
     - The specification gives the replacement case.
     - The bench's pose_behind run with two poses behind the marker
