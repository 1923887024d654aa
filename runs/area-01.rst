area-01: where the routed cell area goes
=======================================

This record sorts release 1.2's routed cells by kind, finds the pass that
inserted each repair buffer and what its net needed before that pass, and
measures how far the placed slew estimate falls short of the extracted slew.
It reads final-18's build only and changes no flow input. Every session ran
with two threads.

You can repeat it from the repository root with ``FLOW_BUILD`` and
``GRADE_BUILD`` set to the build:

::

    openroad -no_init -no_splash -db $FLOW_BUILD/6_final.odb -exit runs/placed_cells.tcl
    THREADS=2 openroad -no_init -no_splash -exit runs/repair_need.tcl
    THREADS=2 REPAIR_PASS=3_3_repair openroad -no_init -no_splash -exit runs/repair_need.tcl
    THREADS=2 REPAIR_PASS=3_1_global_place openroad -no_init -no_splash -exit runs/repair_need.tcl

Routed cells
------------

``runs/placed_cells.tcl`` now gives the area of each kind as the sum of its
masters' width times height. Its total matches the cell area of final-18.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Synthesized cells (9,553 resized or swapped to scan)
     - 39,955
     - 805,038
   * - Tie cells
     - 6,474
     - 46,986
   * - Port buffers
     - 172
     - 1,457
   * - Repair buffers
     - 11,852
     - 116,670
   * - Memory channel buffers
     - 212
     - 3,114
   * - Clock tree
     - 2,389
     - 48,370
   * - Hold cells
     - 945
     - 15,422
   * - Antenna diodes
     - 90
     - 490
   * - Total
     - 62,089
     - 1,037,547

Of the tie cells, 5,391 (39,126 um2) hold the reset pins of flops without
reset, 744 the memory BIST inputs and 320 the memory bit masks. Each of them
drives one pin. Of the hold cells, 322 (5,258 um2) delay scan inputs and 455
(7,421 um2) the data inputs of registers behind a clock gate.

Repair buffers by pass
----------------------

A buffer belongs to the pass of the first stage database that holds its name.

.. list-table::
   :header-rows: 1

   * - Pass
     - Buffers
     - Area (um2)
     - Root nets
   * - Timing-driven global placement
     - 8,167
     - 79,489
     - 4,713
   * - Design repair (``repair.tcl``)
     - 3,259
     - 33,508
     - 775
   * - Setup repair at the clock tree stage
     - 31
     - 232
     - 21
   * - Design repair at global route
     - 326
     - 2,934
     - 293
   * - Setup repair at global route
     - 69
     - 506
     - 61

Global placement's count includes 49 buffers with the design repair's
prefixes that first appear in its database. Setup repair in ``repair.tcl``
inserted no buffer, and the routed ECO inserted only hold cells.

Repair buffers by need
----------------------

Every repair buffer makes its own nets meet the limits, so its need is judged
on the net it was inserted on. From each buffer the search runs upstream,
through every cell that the stage before its pass did not yet hold, to a port
or the first pin of a cell that it did hold. That net is then read at the slow
corner on the earlier database with the flow's parasitics estimate: the worst
slew at its pins against 0.45 ns, its fanout against 8 and its capacitance
against the driver's limit. A net that meets every limit is within the margin
when its slew is above 0.45 x (1 - 0.30) = 0.315 ns or its capacitance above
80% of its limit.

Design repair is judged on ``3_2_scan_stitch.odb`` with the scan controls
freed as ``repair.tcl`` frees them. Global placement is judged on
``3_1_global_place.odb`` with all 8,601 of its buffers taken out by name.

.. list-table::
   :header-rows: 1

   * - Pass
     - Class
     - Root nets
     - Buffers
     - Area (um2)
   * - Global placement
     - Over 0.45 ns
     - 2,786
     - 6,174
     - 63,268
   * -
     - Over a fanout of 8
     - 230
     - 263
     - 1,978
   * -
     - Met, within the margin
     - 972
     - 992
     - 8,475
   * -
     - Met, with room
     - 725
     - 738
     - 5,768
   * - Design repair
     - Over 0.45 ns
     - 85
     - 2,173
     - 19,746
   * -
     - Over a fanout of 8
     - 12
     - 12
     - 93
   * -
     - Met, within the margin
     - 292
     - 321
     - 2,968
   * -
     - Met, with room
     - 386
     - 753
     - 10,701

No net of either pass was over its capacitance limit. Of the design repair's
292 nets within the margin, 285 are there by slew and 7 by capacitance. Of
its buffers over 0.45 ns, 2,012 sit behind the input port buffers, on nets
such as ``scan_en`` that have no buffer at all before this pass.

The design repair in ``repair.tcl`` is the class that repairs nets that met
every limit with room. Of its 753 buffers,
727 carry the ``wire`` prefix, so most were inserted for wire length rather
than for a limit. Of the same 753, 384 sit behind capture flops, and these
cannot be judged on ``3_2_scan_stitch.odb``, because ``repair.tcl`` moves
every capture flop to its memory pin before it repairs, and that move
lengthens the flop's output net. A further 62 sit behind channel buffers,
port buffers or other cells that ``repair.tcl`` adds first. That leaves 307
buffers on nets that the flow had not changed. Global placement's 738
buffers with room were judged on its final placement, but they were inserted
at overflows of 0.63 and 0.195, when the cells stood closer together. The flow
passes no margin to that repair, so its class within the margin only shows
how close those nets are.

Slew gap between placement and routing
--------------------------------------

Load pin slews were read at the slow corner alone, from
``3_4_place.odb`` estimated at placement and from ``6_final.odb`` with
sign-off's slow parasitics. The comparison keeps only pins that both
databases hold with the same driver on a signal net, and leaves out clock
pins.

.. list-table::
   :header-rows: 1

   * - Pins with placed slew above 0.25 ns
     - Median
     - 95th percentile
     - 99th percentile
     - Maximum
   * - 5,871
     - 0.960
     - 1.122
     - 1.206
     - 1.353

The table gives the routed to placed ratio. The largest ratio is at
``_42472_/A``, 0.275 ns placed and 0.372 ns routed. No compared pin is above
0.45 ns when routed, and the worst routed data slew is 0.384 ns at
``u_config_regs.g_shadow[15].u_gate.u_cell/GATE``, the same pin that
final-18's record gives. To hold the largest ratio, the placed limit must stay
at or below 0.45 / 1.353 = 0.333 ns, which is a margin of 26%. The 99th
percentile alone would allow 17%.

Plan
----

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Area expected back
   * - Share tie cells, up to 8 loads of one polarity within a set distance,
       and tie the memory pins within their channel
     - Every tied pin has a tie cell of its own, 6,474 in all
     - About 40,000 um2, with about 900 tie cells left
   * - Order each scan chain within its clock gate groups
     - 322 hold cells on scan links between registers clocked apart
     - Up to 5,258 um2
   * - Drive the feeds of gate groups of equal depth that copy into one
       another from a shared buffer
     - 455 hold cells on data inputs of gated registers
     - Part of 7,421 um2, not measured
   * - Keep ``slew_margin`` at 30 and ``cap_margin`` at 20
     - A margin of at least 26% is needed, and capacitance puts only 7 nets
       within its margin
     - None
   * - Look at the design repair's wire length only where the net met every
       limit with room
     - 307 buffers on unchanged nets with room, mostly for wire length
     - A share of 10,701 um2, not measured

The tie cells alone bring the routed cell area down by about 4%.

What was not checked
--------------------

The measurement does not redo ``repair.tcl``'s own changes before its design
repair. It does not remove the placement buffers on memory read data, move
the capture flops and tie cells, buffer the ports or split the memory inputs.
Nets behind those changes are counted apart above. Global placement's repair
ran inside placement, so the judgement on its final placement is an estimate.

The buffers of global route were counted but not judged, because that needs
the routed estimate of ``4_cts.odb`` and so another global route. The clock
tree stage's 31 setup repair buffers sit on 21 nets that all met every limit
with room on ``4_2_size.odb`` (``REPAIR_PASS=4_cts``), as expected of setup
repair, whose need is a path and not a limit. The capacitance gap
between placement and routing was not measured, so ``cap_margin`` rests on
the count of nets within its margin alone.
