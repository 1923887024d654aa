Hand-off views of final-05, read back
=====================================

``make views THREADS=4`` was run on a copy of the build of ``final-05.rst``,
from a checkout of commit e9e4420 with this change. Every stage before the
views kept its content stamp, so only the views ran. The later die change
(commit c521303) alters ``setup.tcl`` and would have rebuilt the whole flow.
From an empty ``views`` folder the 16 view stages took 4 min 51 s, the longest
being the two Liberty stages (40 s and 38 s).

The views are written from ``6_final.odb`` and are then read back with the
tools that a chip flow uses. The read-back stops ``make views`` on any
mismatch, so ``make signoff`` stops there too.

.. list-table::
   :header-rows: 1

   * - File in ``build/views``
     - Content
   * - ``mlt_tracker.gds``
     - The flow's ``6_final.gds``, copied and compared byte for byte
   * - ``mlt_tracker.lef``
     - Abstract: die outline, signal pins on Metal2, VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1
   * - ``mlt_tracker_slow.lib``, ``mlt_tracker_fast.lib``
     - Timing models of functional mode, one session per corner
   * - ``mlt_tracker.v``, ``mlt_tracker_pg.v``
     - Netlist without supplies and without fill and decap cells, and netlist with supplies and every cell
   * - ``mlt_tracker_slow.spef``, ``mlt_tracker_fast.spef``
     - Extracted parasitics of each corner
   * - ``mlt_tracker_func_slow.sdc`` and three more
     - Constraints of each mode at each corner as timed, with the corner's grade derates and the port budgets resolved to a reference register
   * - ``check/``
     - Read-back reports: slacks, annotation, port timing of the block and of the model

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructs the bounding box of
the block's shapes, 1.775 to 2169.265 um in x, on every occupied layer. That
left strips at the west and east die edges open on all six layers, and laid
the TopMetal1 obstruction over the supply pins. Each occupied layer is now
covered to the die, with an opening of the layer's spacing round every pin
on it. The read-back in OpenROAD links ``tests/cases/views/mlt_tracker_wrapper.v``
to the abstract and the models and holds them to the final database::

    views: u_tracker links to mlt_tracker, class BLOCK
    views: abstract size equals the die, 2178720 x 1462860 database units
    views: 178 signal pins match the block, supply pins VSS, VDD on TopMetal1
    views: Metal2 obstructed in 353 rectangles over 100.00% of the die
    views: TopMetal1 obstructed in 172 rectangles over 85.85% of the die
    views: TopMetal2 holds no pin or obstruction
    views: the slow Liberty has the abstract's 178 signal pins and supply pins VDD, VSS

Metal1, Metal3, Metal4 and Metal5 are one rectangle each. The Metal2 openings
are 0.21 um round each pin, and the TopMetal1 openings 1.64 um round each of
the 57 straps.

Parasitics
----------

The platform's extraction rules hold one typical corner. The kit also ships
max, nominal and min OpenRCX rule sets for LibreLane. One-off extractions of
``6_final.odb`` with those three sets gave these ratios to the nominal set,
which ``adjust_rc`` applies to the typical extraction of each corner.

.. list-table::
   :header-rows: 1

   * - Kit rule set
     - Ground capacitance
     - Coupling capacitance
     - Resistance
     - Factors used
   * - max (slow corner)
     - 1.138
     - 1.106
     - 1.027
     - 1.14, 1.11, 1.03
   * - min (fast corner)
     - 0.865
     - 0.887
     - 0.973
     - 0.87, 0.89, 0.97

The typical extraction sums to 350.5 pF ground and 199.8 pF coupling
capacitance. The written SPEF sum to 399.5 pF and 221.7 pF at the slow corner
and to 304.9 pF and 177.8 pF at the fast corner. The worst
functional setup slack at the slow corner is +0.0411 ns here, against
+0.059 ns in the sign-off of ``final-05.rst``, because these factors raise
resistance by 3% and ground capacitance by 14%. The worst hold slack at the
fast corner is +0.0155 ns, against +0.0154 ns there.

Netlist, parasitics and constraints read back
---------------------------------------------

The standalone timer reads ``mlt_tracker.v``, one corner's SPEF and one
mode's SDC, and its worst slacks must equal those of the database session
that wrote the SDC. Every driver with a load is annotated. The 683 drivers
that the timer lists as unannotated are open outputs (the clock tree's dummy
loads and unused memory data bits).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack read back (database)
     - Hold slack read back (database)
   * - func, slow
     - 0.0411 (0.0411)
     - 0.1314 (0.1314)
   * - shift, slow
     - 6.3776 (6.3776)
     - 0.1314 (0.1314)
   * - func, fast
     - 2.4231 (2.4231)
     - 0.0155 (0.0155)
   * - shift, fast
     - 6.9904 (6.9904)
     - 0.0155 (0.0155)

Liberty models
--------------

Each model is written by ``write_timing_model`` in a session with only its
own corner, on that corner's SPEF, with the functional SDC read without its
``set_driving_cell`` and port delay lines. The models of ``final-05.rst`` were
written with the test drivers and typical parasitics, and every arc carried
the drive of the test buffer into ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Arc (slow model)
     - ``final-05.rst``
     - Now
   * - ``clk_core`` minimum clock tree path, rise
     - 1.4569
     - 1.2601
   * - ``peak_data[0]`` setup, worst edge
     - -0.8453
     - -0.6526
   * - ``peak_data[0]`` hold, worst edge
     - 0.9887
     - 0.7970
   * - ``label_data[0]`` clock to output at 1 fF, rise
     - 2.2533
     - 2.0751

The model builder writes VDD and VSS as plain inputs and the summed cell area
(3,052,379 um2) as the cell's area. The stage rewrites them as ``pg_pin``
entries with a ``voltage_map`` at the corner's voltage, as the kit's memory
models have them, and sets the area to the die's 3,187,162 um2.

The comparison times every port from an ideal edge at its own clock port,
with no uncertainty and a port delay of 0 on the clock that the hand-off SDC
gives it, under the SDC's output loads. The block is timed in the Liberty
session from the same database and SPEF, with the corner's grade and again
without it. The model is timed in the standalone timer on the wrapper, with
the clocks propagated. The model equals the block's ungraded times within
1.2 ps at all 344 compared figures of each corner (``label_data[25]`` at
most). It carries no grade, because OpenSTA's model builder sets the
derates aside while it times the block. Against the graded block the model
is optimistic by these worst amounts, taken per port from
``check/model_slow.txt`` and ``check/model_fast.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, model only
     - Slow, with the SDC's derates on the model
     - Fast, model only
     - Fast, with the SDC's derates on the model
   * - Input setup
     - 0.333 (``label_ready``)
     - 0.333
     - 0.096 (``label_ready``)
     - 0.096
   * - Input hold
     - 0.192 (``peak_data[31]``)
     - 0.192
     - 0.073 (``peak_data[31]``)
     - 0.073
   * - Latest output change
     - 0.376 (``scan_out[0]``)
     - none, 0.002 pessimistic
     - 0.096 (``scan_out[0]``)
     - 0.023
   * - Earliest output change
     - 0.164 (``scan_out[0]``)
     - 0.000
     - 0.091 (``scan_out[0]``)
     - 0.023

The derates of the hand-off SDC, applied to the model's arcs at the top,
bring the outputs within 23 ps of the graded block. The fast corner keeps
that much because its clock cells are derated by 9%, its data cells by 5%,
and the model's arc is a data arc. A derate does not act on setup and hold
checks, so the input figures in the table must be added to the chip's own
budget at those pins.

Four ports have no comparable arc and are reported apart. ``rst_core_n``
and ``rst_pose_n`` are bounded in the block by ``set_max_delay
-ignore_clock_latency`` with no hold check, while the model gives each a
setup arc from its recovery checks (-0.319 ns to ``clk_core`` and -0.484 ns
to ``clk_pose`` at the slow corner). ``scan_en`` and ``scan_mode`` are held
by case analysis, so the functional models have no arc for them.

OpenSTA times the model's clock tree path as part of the clock network. With
ideal clocks in a one-off session on the slow model, the setup slack of
``peak_data[0]`` was 6.742 ns and that of ``label_data[0]`` 6.942 ns. With
propagated clocks they were 8.003 ns and 5.273 ns, which differ by the
model's minimum and maximum clock tree paths (1.260 ns and 1.669 ns). Port
timing at the top is therefore only valid with propagated clocks.

What failed or was not checked
------------------------------

- ``make cases-check`` stops at ``Only in tests/cases: views``, because it
  compares the whole folder with the cases that the model writes. The
  comparison needs to leave the ``views`` folder out.
- The GDS is not read back by itself. It is the same file that the sign-off
  DRC and LVS of ``final-05.rst`` read.
- No router was run on the abstract, so pin access through the openings is
  shown only by geometry.
- The LEF has no antenna figures on its pins, and the Liberty has no
  ``related_power_pin`` on its signal pins.
- There is no model of scan shift. Shift at the top is timed on the netlist
  with the shift SDC and SPEF.
- The setup and hold arcs are single values made with an ideal input edge,
  so a slow edge from the chip's driver is not reflected in them.
