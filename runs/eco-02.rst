eco-02: routed ECO on the corner-scaled extraction
==================================================

In release 1.2 the routed ECO read one typical extraction for both corners,
while sign-off scales that extraction to each corner. The two readings differ
most at the slow corner. On final-18's detailed route (``5_2_drt``) the ECO's
typical read put the worst setup path at +0.16 ns, and the slow-scaled
extraction read alone at the slow corner puts the same path at -0.14 ns::

    response_data[1]$_SDFF_PP0_/D (sg13g2_sdfrbpq_2)    8.63    8.47    0.16 (MET)       typical, final-18 round 1
    response_data[1]$_SDFF_PP0_/D (sg13g2_sdfrbpq_2)    8.70    8.84   -0.14 (VIOLATED)  slow-scaled

The ECO therefore left this path alone, and final-18 passed sign-off by
0.0129 ns on it.

Change
------

``flow/mlt_tracker/eco.tcl`` now extracts each round's input twice, scaled to
the slow and to the fast corner as sign-off scales them, and reads each
extraction into its own corner. Before the slew and hold repairs, setup is
repaired at the slow corner by sizing alone, to a margin of 0.1 ns::

    repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning

The resized cells, the upsized slew drivers and the new hold buffers are
legalised together in one detailed placement, and the round's full route
(every wire removed and routed again) routes them, so no detailed route is
added. Hold repair, its margins, the memory hold uncertainty and the freed scan
controls are unchanged, and hold is now read on the fast-scaled extraction.

The first run stopped in the setup repair at its first resize::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

The repairs therefore run inside an incremental global route
(``global_route -start_incremental``), which is closed after the placement.
Its guides are replaced by the full route that follows. No extra detailed
route is run.

Round 1
-------

Both rounds were run on a copy of final-18's ``5_2_drt.odb`` and grade, on
four threads. The setup repair in round 1 read::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.140 |       -0.4 |       -0.1 |      3 | response_data\[1\]$_SDFF_PP0_/D
    final |       0 |      22 |        0 |      0 |     0 |    +0.0% |    0.087 |        0.0 |        0.0 |      1 | response_data\[1\]$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 22 instances: 22 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

The warning refers to the 0.1 ns margin, not to a negative slack. Slew and
hold repair followed::

    resize: 97 drivers upsized
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: 139 cells were added, resized or moved

The figures below are from sessions of one corner each, with that corner's
grade and the scaled extraction of the same corner, in the same way as
sign-off. They are read on the ECO's output, before the trunk repair, fill
and sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5_2_drt``
     - final-18, round 1
     - This run, round 1
     - final-18, after the ECO
   * - Setup, slow-scaled
     - -0.1402 ns, ``response_data[1]``
     - -0.0321 ns, ``response_data[1]``
     - +0.1131 ns, ``u_greedy_matcher.round_minimum[6]``
     - -0.0041 ns, ``response_data[1]``
   * - Hold, fast-scaled
     - +0.0023 ns
     - +0.0145 ns
     - +0.0152 ns
     - +0.0116 ns
   * - Cells resized for setup
     - none
     - none
     - 22
     - none
   * - Slew drivers upsized
     - none
     - 43
     - 97
     - 43 and 35
   * - Hold cells added
     - none
     - 12
     - 20
     - 12 and 0
   * - Design area
     - not read
     - 1,518,670 um2
     - 1,519,125 um2
     - 1,518,871 um2
   * - Run time of the round
     - not applicable
     - 1241 s on 12 threads
     - 3001 s on 4 threads
     - 932 s on 12 threads (round 2)

The slew repair upsized 97 drivers against 43 in final-18. Its threshold of
0.30 ns was set for the typical extraction, which reads slews about a tenth
lower than the slow-scaled one. The worst pin (``line_peak[0]`` D input)
reads 0.57 ns on the typical extraction and 0.63 ns on the slow-scaled one.
The slew report is cut at 500 pins, and in this run all 500 were above
0.30 ns (the last at 0.3086 ns), so the selection was set by the report's
length and not by the threshold. In final-18, 242 of the 500 were above
0.30 ns, and here 192 are above 0.33 ns. The flow therefore passes 0.33 ns,
which on the slow-scaled extraction stands where 0.30 ns stood on the typical
one. That threshold was not tried on this database before the release build.

Round 2
-------

Round 2 read the output of round 1 with the worst setup path at +0.11 ns,
above the margin, so it resized nothing for setup::

    [INFO RSZ-0098] No setup violations found
    resize: 77 drivers upsized
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 79 cells were added, resized or moved

The two hold misses were the memory data inputs ``u_gate_sram_0.u_ram`` and
``u_gate_sram_1.u_ram`` ``A_DIN[24]`` (-0.01 and 0.00 ns with the memory
margin). Its slew report was again full at 500 pins, the last at 0.3051 ns.
In final-18, round 2 upsized 35 drivers and added no hold cell.

In the clean build
------------------

In release 1.3's first clean build (``runs/final-19.rst``) the sizing-only
repair took the configuration read mux from -0.193 to -0.012 ns in round 1,
the full route put it back at -0.050 ns, and round 2 could not move it,
because its cells were at their largest drive. On that build's round-1
database the same repair with pin swaps reached +0.035 ns, and with every
move but buffer removal +0.100 ns. The ECO now repairs setup with every move
but buffer removal, and the incremental global route that the crash fix
opened times the new nets until the full route.

Not checked
-----------

The route of round 2 was stopped before it ended, so the figures after the
ECO, its design area and the run time of round 2 are not given. The trunk
repair, fill, GDS and ``signoff`` were not run on this database. The change
was first run in full in release 1.3's clean build.
