Integration notes
=================

The tracker is one flat hard block, ``mlt_tracker``, that you place between
the front end, which abuts its south-west edge, and the point builder, which
sits across a channel to the south-east. This page gives what the chip needs
to place, feed, clock, test and connect it. The ports and their protocols are
in the interface description.

Release 1.7, built in the run final-27, is the released block, and sign-off
passes on it. It is a new layout of release 1.6's RTL with the frame
marker's pose mended, on release 1.3's outline, pins and grid, with release
1.4's spare modules. For the chip this means:

* Every mask is new. Take the views of final-27 from ``build/views``.
* The die, the pins, the supply straps and the feed points stand where they
  stood in releases 1.3 to 1.6, position for position, as
  ``scripts/integration_figures.tcl`` prints them.
* The pose port follows the interface description (Pose port). A pose that
  is complete 200 ns before a frame's marker is applied to that frame, and a
  pose sent while a marker waits is held for the next frame.
  ``pose_ready`` can stay low while a marker waits, and ``peak_ready`` stays
  low after a marker for at most 320 cycles once the rows before it are
  done.
* ``ID`` reads 0x4D4C5402 and ``REACQUIRE`` works as in revision 2.
* The figures below are read with the extracted wires scaled to each corner,
  as sign-off reads them.

.. list-table:: Release 1.7 (final-27) beside release 1.6 (final-26)
   :header-rows: 1

   * - Figure
     - 1.6 (final-26)
     - 1.7 (final-27)
   * - Die, core, pins, memories, straps and feed points
     - 2083.68 x 1389.12 um die, 27 TopMetal1 straps of each net, 378 feed points on each rail
     - The same, position for position
   * - ``clk_core`` insertion at the slow corner, graded
     - 1.921 to 2.513 ns, mean for the budgets 2.094 ns
     - 2.036 to 2.483 ns, mean for the budgets 2.163 ns
   * - ``clk_pose`` insertion at the slow corner, graded
     - 1.140 to 1.283 ns, mean 1.131 ns
     - 1.099 to 1.272 ns, mean 1.135 ns
   * - ``clk_core`` insertion at the fast corner, graded
     - 0.704 to 0.982 ns, mean 0.807 ns
     - 0.786 to 0.975 ns, mean 0.831 ns
   * - ``clk_pose`` insertion at the fast corner, graded
     - 0.459 to 0.497 ns, mean 0.442 ns
     - 0.446 to 0.496 ns, mean 0.443 ns
   * - Worst clock transition at the slow corner
     - 0.181 ns on the port net, 0.164 ns in the tree
     - 0.201 ns on the port net, 0.154 ns in the tree
   * - Power over the sustained run, and at the sensor rate
     - 19.77 mW, 10.66 mW
     - 19.18 mW, 10.41 mW
   * - Static drop, VDD and VSS
     - 0.050%, 0.043%
     - 0.051%, 0.045%
   * - Scan chains
     - 1,141 flops on chains 0 to 5, 1,142 on chain 6, 231 on chain 7 (8,219)
     - The same counts

Release 1.6, built in final-26, was released before 1.7, and sign-off
passes on it. Its frame marker could drop a pose whose motion was still
being composed, so release 1.7 replaces it. The README's table of targets
gives the figures of every release side by side.

Release 1.5, revision 2 of release 1.4's base layers built in final-24, was
released before 1.6, and sign-off passes on it. It changes only the masks of
``Metal1`` to ``Metal4`` and ``Via1`` to ``Via3`` of release 1.4, built in
final-23, with 36 spare cells. Release 1.4 keeps release 1.3's RTL, outline,
pins, grid and clock targets, and adds 56 spare modules to the base layers.
Its shift mode times ``scan_en`` from both test clocks, under the tester
rule of section Scan.

Release 1.3, built in the run final-21, a clean build from an empty build
folder, was released before 1.4, and sign-off passes on that build. It keeps
release 1.2's RTL and netlist, but the block is smaller: the flow adds fewer
cells, and the outline is fixed again at 52% utilization for that RTL. Its
die, its label and north pins and its grid differ from 1.2's (sections
Outline and pins and Power), and a chip that integrated 1.2 must take those
changes. The peak stream, ``clk_core`` and ``rst_core_n`` keep their
positions.

Release 1.2, built in final-18, clocks most registers through clock gates
that open only in the cycles in which their registers load, and 1.3 keeps
those gates. Release 1.1, built in final-14, differs from release 1.0, built
in final-11, only in its clock tree and in the stages after it. Where the
power, clock and timing figures differ, each release's are given beside the
others, each naming its run. The last section says how the figures are read
again from a build.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``, all
from the final database of the same build. For release 1.7 that is the
database of final-27, which holds every view in the table below. The file
names are those that the views rule of the flow's make rules writes.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners and modes
   * - GDS
     - The routed and filled layout, a copy of the flow's own GDS
     - Single
   * - LEF abstract
     - Outline, signal pins, supply pins and the obstructions of every layer
       that the block uses
     - Single
   * - Liberty
     - Timing model of the ports, with the clock tree inside
     - Slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
   * - Netlist
     - Gate netlist without supply pins, for timing and simulation
     - Single
   * - Netlist with supplies
     - Every cell with its supply pins, for LVS
     - Single
   * - SPEF
     - Parasitics extracted with the platform's rules, scaled to each corner
     - Slow and fast
   * - SDC
     - The block's constraints as timed, with the grade of the corner
     - By mode (``func`` and ``shift``) and corner
   * - Spare cell map
     - Every spare module with its cells, masters, positions and the tie cell
       that holds each input (``mlt_tracker_spares.tsv``, with one line per
       module in ``mlt_tracker_spare_modules.tsv``)
     - Single

Each Liberty model is written in a session with its own corner alone, so the
fast model carries fast clock-to-output times.

The spare cell map is for a later fix in the metal masks. It has one line for
every pin of every spare cell: the module, the cell and its master, the
cell's position and orientation, the pin with its position, its net, and for
an input the tie cell that holds it with the level (0 or 1). Outputs and
antenna diodes are open. ``flow/mlt_tracker/spare_map.tcl`` writes it from the
final database and fails if any spare input is off its tie cell or any output
is connected. The specification (Spare cells) says how the modules are placed
and how a fix uses them.

Time the block at the chip with propagated clocks. The models hold the
block's clock tree as a clock path, and with ideal clocks the port slacks
move by the tree's delay (1.26 to 1.67 ns at the slow corner in the run
views-01, on the views of final-05). The models carry no grade derates, because the
model builder sets derates aside while it times the block. Apply the derates
of the hand-off SDC of the same corner to the model's arcs, which brings the
outputs within 29 ps of the graded block in final-21 (29 ps in final-18,
26 ps in final-14, 22 ps in final-11), the largest difference at the fast
corner on the optimistic side. Add the block's input setup and hold figures
to the chip's own budget at those pins, because a derate does not act on a
check. In final-21 they are at most 0.372 ns of setup (``peak_valid``) and
0.242 ns of hold (``scan_in[6]``) at the slow corner, and 0.112 ns
(``peak_valid``) and 0.084 ns (``scan_in[6]``) at the fast corner. In
final-18 they were 0.350 ns (``label_ready``), 0.230 ns (``peak_data[43]``),
0.105 ns (``label_ready``) and 0.078 ns (``peak_last``), and in final-14
0.355, 0.217, 0.105 and 0.074 ns. Each is read per port as the graded block
less the derated model in ``build/views/check/model_slow.txt`` and
``model_fast.txt``. The resets and the scan controls have no comparable arc. The
resets are bounded inside the block by a maximum delay without a hold check,
while the models give each a setup arc from its recovery checks, and
``scan_en`` and ``scan_mode`` are held by case analysis in the functional
mode, so its models have no arc for them. Time those four ports at the chip
with the block's netlist, SPEF and SDC. Take the views of the release that
the chip integrates, because the clock tree and so every arc moved from one
release to the next (section Clocks).

Outline and pins
----------------

Release 1.3's block is a rectangle of 2083.68 x 1389.12 um in final-21, at
1.5:1, with its origin at the south-west corner, and the LEF gives it as the
block's size. The core of 2063.52 x 1375.92 um lies 10.08 um inside the
west and east edges, 7.56 um above the south edge and 5.64 um below the north
edge. Releases 1.0 to
1.2 were built on a die of 2178.72 x 1452.48 um with a core of
2158.56 x 1440.18 um. The chip must take the smaller die, the moved label and
north pins and the new grid below as a change from release 1.2.

Both streams leave the south edge in the front end's order, with ``clk_core``
and ``rst_core_n`` between them. The pose port, its clock and reset, and the
scan ports are on the north edge between the two memory stacks. The pin order
is stated once, in ``flow/mlt_tracker/pin_order.txt``, from west to east on
each edge, and the front end's pins must follow the same order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
   * - South, west
     - ``peak_valid``, ``peak_ready``, ``peak_last``, ``peak_tag[0:1]``, ``peak_data[0:63]``
   * - South, between the streams
     - ``clk_core``, ``rst_core_n``
   * - South, east
     - ``label_valid``, ``label_ready``, ``label_last``, ``label_tag[0:1]``, ``label_data[0:63]``
   * - North, centre
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``rst_pose_n``, ``clk_pose``, ``pose_valid``, ``pose_ready``, ``pose_data[0:15]``, ``scan_out[0:7]``

Every signal pin is a Metal2 rectangle of 0.20 x 1.00 um at the die edge, on
the 0.48 um grid. The front end abuts the south-west edge and cannot route
over the block, so the peak stream, ``clk_core`` and ``rst_core_n`` stand
where they stood in releases 1.0 to 1.2, measured from the die's south-west
corner. ``tests/cases/floorplan/front_end_pins.txt`` records each of them from
final-18, and the floorplan check compares every build with it. On the
narrower die the last peak pins reach 7.4 um east of the die's middle. The
label stream, which crosses a channel, is spread at about 12.2 um in
final-21 (13.7 um in 1.2), and the north pins stay centred between the memory
stacks. The pins of each group are spread evenly over the span below in the
stated order, and the LEF view gives every pin's own rectangle.

.. list-table:: Pin positions, from the west edge of the first pin to the east edge of the last
   :header-rows: 1

   * - Pins
     - Edge
     - 1.0 to 1.2, x (um)
     - 1.3, x (um)
   * - Peak stream, ``peak_valid`` to ``peak_data[63]``
     - South
     - 117.98 to 1049.38
     - 117.98 to 1049.38
   * - ``clk_core``
     - South
     - 1079.42 to 1079.62
     - 1079.42 to 1079.62
   * - ``rst_core_n``
     - South
     - 1099.10 to 1099.30
     - 1099.10 to 1099.30
   * - Label stream, ``label_valid`` to ``label_data[63]``
     - South
     - 1129.34 to 2060.74
     - 1139.42 to 1970.50
   * - ``scan_en`` to ``scan_out[7]``
     - North
     - 1065.02 to 1293.22
     - 1017.50 to 1245.70

Keep-outs and layers
--------------------

The chip must not place or route anything over the block below TopMetal2.
The abstract of each release obstructs every layer from Metal1 to TopMetal1
over the whole die, except an opening of the layer's spacing round each pin.
TopMetal2 is left to the chip. In final-11, final-14, final-18 and final-21
the block holds no shape on TopMetal2 and no signal wire on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Layer
     - In the block
     - For the chip
   * - Metal1 to Metal5
     - Cells, signal and clock wires, Metal5 supply straps over the memories
     - Reach the signal pins on Metal2 at the south and north edges only
   * - TopMetal1
     - Supply straps, which are the block's VDD and VSS pins
     - Connect to the straps from above only
   * - TopMetal2
     - Nothing
     - Free: the chip's supply straps and any wire

Power
-----

The block has one supply, VDD and VSS. The memories' array supply is joined
to VDD inside the block. The supply pins are the block's vertical TopMetal1
straps, which run across the core.

.. list-table:: Block grid in final-11, final-14 and final-18
   :header-rows: 1

   * - Layer
     - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Positions (um)
   * - TopMetal1, vertical
     - VDD
     - 28
     - 2.20
     - 75.60
     - x = 66.78 to 2107.98
   * - TopMetal1, vertical
     - VSS
     - 29
     - 2.20
     - 75.60
     - x = 28.98 to 2145.78
   * - Metal5, horizontal, over the memories
     - VDD and VSS
     - 40 each
     - 2.00
     - 12.00 for each net
     - Memory rows only
   * - Metal1 rails, horizontal
     - VDD and VSS
     - 191 each
     - 0.44
     - 7.56 for each net
     - Every row boundary, the nets alternating

The block's IR analysis assumes that the chip runs horizontal TopMetal2
straps across the whole die and joins them to every TopMetal1 strap of the
same net that they cross. The block is fed only at those crossings.

.. list-table:: The chip's TopMetal2 straps that the IR analysis of releases 1.0 to 1.2 assumes
   :header-rows: 1

   * - Net
     - Direction
     - Pitch (um)
     - Centre above the die's south edge (um)
     - Crossings fed
   * - VDD
     - Horizontal
     - 100
     - 25, 125, and every 100 up to 1425 (15 straps)
     - 420 (15 x 28)
   * - VSS
     - Horizontal
     - 100
     - 75, 175, and every 100 up to 1375 (14 straps)
     - 406 (14 x 29)

Release 1.3 pitches the TopMetal1 straps to its smaller core, so the chip
must take the straps and crossings below in its place. The Metal1 rails and
the Metal5 straps over the memories follow the same rules on the smaller
core, which in final-21 holds 182 VDD and 183 VSS rails and 40 Metal5 straps
of each net. The feed points are ``signoff/mlt_tracker.power.toml``, written
from the grid of trial O (``runs/area-02.rst``) and compared with every
build. The table gives final-21's straps and feed points.

.. list-table:: Release 1.3's TopMetal1 straps and the chip's TopMetal2 straps that its IR analysis assumes
   :header-rows: 1

   * - Layer
     - Net
     - Straps
     - Pitch (um)
     - Positions (um)
     - Crossings fed
   * - TopMetal1, vertical
     - VDD
     - 27
     - 76.42
     - x = 67.395 to 2054.315
     -
   * - TopMetal1, vertical
     - VSS
     - 27
     - 76.42
     - x = 29.185 to 2016.105
     -
   * - TopMetal2, horizontal (chip)
     - VDD
     - 14
     - 100
     - y = 25 to 1325
     - 378 (14 x 27)
   * - TopMetal2, horizontal (chip)
     - VSS
     - 14
     - 100
     - y = 75 to 1375
     - 378 (14 x 27)

The analysis takes each crossing as an ideal source, so it assumes no strap
width and no resistance of the TopVia2 array at the crossing. Both belong to
the chip. The positions are measured from the die's south edge, not from the
core.

Of the 2.5% static drop per rail that the chip allows, the block's own drop
takes at most 1.0%, which leaves 1.5% to the chip's grid above it, because
the drops of the two levels add. Sign-off holds the block to the 1.0%. In
final-11 the block's drop was 0.082% on VDD (0.98 mV) and 0.113% on VSS
(1.36 mV), at 1.20 V with the workload's power below. In final-14 it was
0.054% on VDD (0.65 mV) and 0.059% on VSS (0.71 mV), in final-18 0.047% on
VDD (0.56 mV) and 0.045% on VSS (0.54 mV), and in final-21, on release 1.3's
grid and feed points, 0.066% on VDD (0.79 mV) and 0.057% on VSS (0.68 mV).
A coarser TopMetal2 pitch raises the block's drop, so the block must be
analysed again before the pitch is widened.

The power at the workload's activity is sign-off's own figure. It was
computed on the routed netlist with its extracted parasitics, at the typical
corner (1.20 V, 25 C), with the activity of the bench's sustained workload
test in functional mode, once over the whole run and once over the bench's
window of 64 rows at the sensor rate of 332 cycles a row. In the whole run
1,984 of the 2,048 rows come back to back, 36 cycles apart, so its data
activity is about nine times the sensor rate's, while the clock runs every
cycle in both. The activity comes from a simulation without cell delays, so
glitch power is not included. The sign-off configuration, and so the IR
analysis, uses the whole run. The window is read with ``signoff run
signoff/mlt_tracker.window.toml --only power``.

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - Group
     - final-11, whole run
     - final-11, sensor rate
     - final-14, whole run
     - final-14, sensor rate
     - final-18, whole run
     - final-18, sensor rate
     - final-21, whole run
     - final-21, sensor rate
   * - Clock tree: buffers, clock gates and balancing loads (2,784 in final-11, 2,117 in final-14, 2,498 in final-18, 2,499 in final-21)
     - 32.71
     - 32.25
     - 14.32
     - 14.11
     - 6.87
     - 5.12
     - 6.66
     - 4.80
   * - Registers: 8,217 flops
     - 25.19
     - 24.70
     - 25.01
     - 24.51
     - 8.97
     - 5.03
     - 8.97
     - 5.03
   * - Logic
     - 4.41
     - 0.78
     - 4.42
     - 0.79
     - 3.86
     - 0.60
     - 3.84
     - 0.60
   * - Memories: eight SRAMs (estimate)
     - 0.11
     - 0.02
     - 0.11
     - 0.02
     - 0.11
     - 0.02
     - 0.11
     - 0.02
   * - Total
     - 62.42
     - 57.75
     - 43.86
     - 39.42
     - 19.81
     - 10.76
     - 19.58
     - 10.44
   * - Leakage, included in the groups above
     - 0.017
     - 0.017
     - 0.015
     - 0.015
     - 0.015
     - 0.015
     - 0.015
     - 0.015

In releases 1.0 and 1.1 the block's power hardly follows its data. At the
sensor rate the clock tree and the registers take 98.6% of it in final-11
and 98.0% in final-14, and the registers' own power barely moves between the
two activities (24.70 against 25.19 mW in final-11), because most of it is
their clock pins'. Release 1.2's clock gates stop the clock of each register
group in the cycles in which it does not load, so in final-18 the registers
take 5.03 mW at the sensor rate against 8.97 mW in the whole run. The clock
tree and the registers still take 10.15 of the sensor rate's 10.76 mW: 4.60 mW
in the registers that stay free (the synchronizers, the input stream's first
stage and the output stage among them) with their tree, 2.48 mW in the 312
memory capture flops with their branches, 1.69 mW in the 111 gated groups
with their gates and feed buffers, and 1.37 mW in the tree above the groups
(``scripts/power_split.tcl`` on final-18's window).

Release 1.3 keeps the same gates. In final-21 the block takes 10.44 mW at
the sensor rate and 19.58 mW in the whole run, against 10.76 and 19.81 mW in
final-18, and nearly all of the difference is in the clock tree (4.80 against
5.12 mW at the sensor rate). The registers take the same 5.03 and 8.97 mW as
in final-18. The clock tree and the registers take 9.82 of the sensor rate's
10.44 mW: 4.24 mW in the free registers with their tree, 2.47 mW in the 312
memory capture flops with their branches, 1.70 mW in the 111 gated groups
with their gates and feed buffers, and 1.42 mW in the tree above the groups
(``scripts/power_split.tcl`` on final-21's window).

The memories' figure is an estimate, because it rests on the kit's Liberty
model of the SRAM at the typical corner alone. Leakage was computed at 25 C
only, and not at the slow corner's 125 C.

Clocks
------

``clk_core`` runs at 136 MHz and ``clk_pose`` at 50 MHz, asynchronous to each
other. In scan shift both run at 25 MHz. Each clock has its own tree inside
the block, and the chip sees the insertion delay below from the clock pin to
the block's registers and memory clock pins.

.. list-table:: Insertion delay of final-11, release 1.0
   :header-rows: 1

   * - Clock
     - Corner
     - With the grade (ns)
     - Without the grade (ns)
     - Skew with the grade (ns)
     - Mean arrival (ns)
   * - ``clk_core``
     - Slow
     - 1.502 to 2.022
     - 1.366 to 1.834
     - 0.520
     - 1.613
   * - ``clk_core``
     - Fast
     - 0.684 to 0.895
     - 0.633 to 0.826
     - 0.211
     - 0.727
   * - ``clk_pose``
     - Slow
     - 1.107 to 1.254
     - 1.004 to 1.137
     - 0.146
     - 1.132
   * - ``clk_pose``
     - Fast
     - 0.486 to 0.553
     - 0.448 to 0.510
     - 0.067
     - 0.493

.. list-table:: Insertion delay of final-14, release 1.1, the designed tree
   :header-rows: 1

   * - Clock
     - Corner
     - With the grade (ns)
     - Without the grade (ns)
     - Skew with the grade (ns)
     - Mean arrival (ns)
   * - ``clk_core``
     - Slow
     - 1.653 to 2.124
     - 1.499 to 1.924
     - 0.472
     - 1.791
   * - ``clk_core``
     - Fast
     - 0.707 to 0.916
     - 0.653 to 0.846
     - 0.209
     - 0.759
   * - ``clk_pose``
     - Slow
     - 1.182 to 1.278
     - 1.070 to 1.157
     - 0.095
     - 1.151
   * - ``clk_pose``
     - Fast
     - 0.504 to 0.543
     - 0.464 to 0.500
     - 0.039
     - 0.484

.. list-table:: Insertion delay of final-18, release 1.2, with the clock gates
   :header-rows: 1

   * - Clock
     - Corner
     - With the grade (ns)
     - Without the grade (ns)
     - Skew with the grade (ns)
     - Mean arrival (ns)
   * - ``clk_core``
     - Slow
     - 1.721 to 2.278
     - 1.559 to 2.063
     - 0.557
     - 1.958
   * - ``clk_core``
     - Fast
     - 0.735 to 0.992
     - 0.678 to 0.915
     - 0.257
     - 0.835
   * - ``clk_pose``
     - Slow
     - 1.083 to 1.254
     - 0.981 to 1.136
     - 0.170
     - 1.100
   * - ``clk_pose``
     - Fast
     - 0.462 to 0.534
     - 0.426 to 0.492
     - 0.072
     - 0.462

.. list-table:: Insertion delay of final-21, release 1.3
   :header-rows: 1

   * - Clock
     - Corner
     - With the grade (ns)
     - Without the grade (ns)
     - Skew with the grade (ns)
     - Mean arrival (ns)
   * - ``clk_core``
     - Slow
     - 1.823 to 2.321
     - 1.654 to 2.101
     - 0.497
     - 1.969
   * - ``clk_core``
     - Fast
     - 0.789 to 0.995
     - 0.728 to 0.918
     - 0.206
     - 0.836
   * - ``clk_pose``
     - Slow
     - 1.077 to 1.240
     - 0.975 to 1.123
     - 0.164
     - 1.099
   * - ``clk_pose``
     - Fast
     - 0.457 to 0.522
     - 0.421 to 0.481
     - 0.065
     - 0.461

The designed tree of release 1.1 changed what the chip must balance for. Its ``clk_core``
arrives 0.151 ns later at its earliest and 0.102 ns later at its latest pin
at the slow corner than release 1.0's, and its mean arrival moves from 1.613
to 1.791 ns at the slow corner and from 0.727 to 0.759 ns at the fast one.
``clk_pose`` moves less, its mean from 1.132 to 1.151 ns at the slow corner
and from 0.493 to 0.484 ns at the fast one.

Release 1.2 changes it again, and by more. A gated register's clock passes
the gate's feed buffer, the gate and the gate's buffer, and the tree was
balanced so that the gated and the free registers share one window. At the
slow corner ``clk_core`` now arrives 0.068 ns later at its earliest pin and
0.154 ns later at its latest than in release 1.1, and its mean arrival moves
from 1.791 to 1.958 ns at the slow corner and from 0.759 to 0.835 ns at the
fast one. ``clk_pose`` arrives earlier, its mean from 1.151 to 1.100 ns at
the slow corner and from 0.484 to 0.462 ns at the fast one, with its skew
from 0.095 to 0.170 ns.

Release 1.3 moves ``clk_core`` later again, but by less and mostly at its
earliest pins. At the slow corner it arrives 0.102 ns later at its earliest
pin and 0.043 ns later at its latest than in release 1.2, so its skew
narrows from 0.557 to 0.497 ns, and at the fast corner 0.054 ns and
0.003 ns later. Its mean arrival moves from 1.958 to 1.969 ns at the slow
corner and from 0.835 to 0.836 ns at the fast one. ``clk_pose`` arrives a
little earlier, by 0.006 ns at its earliest pin and 0.014 ns at its latest
at the slow corner and by 0.005 and 0.012 ns at the fast one, its mean from
1.100 to 1.099 ns and from 0.462 to 0.461 ns. A chip that balances its clock
tree to this block must take the figures of the release that it integrates.

The range is the earliest and the latest of the late rising arrivals over
every clock pin (7,994 on ``clk_core``, 231 on ``clk_pose``), each corner
timed in a session of its own on the extraction of the final database. With
the grade, the derates of the grade set-up are applied: 5% on-chip variation
on cells and wires, with the aging of 6% late on every cell at the slow
corner and of 4% either way on clock cells at the fast corner. Without them,
the figures are those that the Liberty models carry, since the models are
built without derates. The mean arrival is the one that the port budgets
count from, midway between the early and late arrival of each register. It
is measured with the grade, which at the fast corner shifts early and late
equally and leaves the mean unchanged. Sign-off scales the wire capacitance by
1.12 at the slow corner and 0.88 at the fast corner. Its mean arrival of
``clk_core`` over the 295 port registers is 1.653 ns at the slow corner in
final-11, 0.04 ns above the table, and 0.709 ns at the fast corner, 0.02 ns
below it. In final-14 it is 1.850 ns and 0.735 ns, 0.06 ns above and
0.02 ns below the table. In final-18, over the 170 port registers that its
report counts, it is 2.015 ns and 0.811 ns, 0.06 ns above and 0.02 ns below
the table, and in final-21, over 168 port registers, 2.032 ns and 0.811 ns,
0.06 ns above and 0.03 ns below it.

The grade limits the transition of every clock net to 0.25 ns, including the
net from your clock driver to the block's first buffer. The block's
constraints assume sg13g2_buf_4 driving each clock pin. In final-11 that gives
0.219 ns at the input of the ``clk_core`` root buffer and 0.143 ns at that of
``clk_pose`` at the slow corner, and the slowest clock transition inside the
trees is 0.169 ns. In final-14, whose root buffers are sg13g2_buf_8, the same
inputs reach 0.181 ns and 0.115 ns, and the slowest clock transition inside
the trees is 0.146 ns. In final-18, with the same root buffers, they reach
0.163 ns and 0.117 ns, and the slowest transition inside the trees is
0.141 ns. In final-21, again with sg13g2_buf_8 root buffers, they reach
0.159 ns and 0.117 ns, and the slowest transition inside the trees is
0.160 ns, on ``clk_core``.

Clock gates
~~~~~~~~~~~

Releases 1.2 and 1.3 clock most registers through clock gates, so that the
block's power follows its rows. The gates are sg13g2_slgcp_1 cells inside
the block, each with its test enable on ``scan_en``, so every chain shifts
through them. Their clock gating checks come from the kit's Liberty
(``latch_posedge_precontrol``), and neither the block's constraints nor the
hand-off SDC disable or change them. No input port reaches a gate's enable,
so the timing models carry no clock gating arc at a port.

.. list-table:: Clock gates of releases 1.2 and 1.3 (instance paths below ``mlt_tracker``)
   :header-rows: 1

   * - Gates
     - Enable
     - Registers
   * - ``u_config_regs.g_shadow[r].u_gate``, r = 0 to 35
     - A configuration write to register r
     - The shadow configuration word r
   * - ``u_config_regs.u_active_gate``
     - The frame marker
     - The active configuration
   * - ``u_config_regs.u_response_gate``
     - A configuration packet
     - The response
   * - ``u_pose_port.g_word[w].u_gate``, w = 0 to 11 (``clk_pose``)
     - Pose word w taken
     - Pose word w of the bank
   * - ``u_pose_sync.u_held_gate``
     - The pose request seen
     - The held pose
   * - ``u_peak_regfile.g_bank[b].u_gate``, b = 0, 1
     - A peak beat inserted into bank b
     - The peaks of bank b
   * - ``u_track_sequencer.u_reference_gate``, ``u_held_motion_gate``, ``u_frame_motion_gate``
     - A frame marker with a pose; a compose result; a frame marker
     - The reference pose; the composed motion; the frame's motion
   * - ``u_track_sequencer.u_result_gate``, ``u_operand_gate``
     - A geometry result; a point read back
     - The result for the memory write; the point for projection
   * - ``u_track_sequencer.g_column[l].u_gate``, l = 0 to 7
     - Line l the next to leave while a sample row is collected
     - Line l's triangulation column
   * - ``u_gate_interp.g_slot[s].u_gate``, s = 0 to 3
     - A window read returned for slot s
     - Four lines' windows of one sample row
   * - ``u_gate_interp.u_step_gate``
     - The lines being worked through
     - The interpolation step
   * - ``u_gate_interp.g_line[l].u_gate``, l = 0 to 7
     - Line l's step done
     - Line l's window for the next row
   * - ``u_cost_array.u_capture_gate``, ``u_pass_gate``, ``u_first_gate``, ``u_second_gate``
     - A row's start; the start and first pass; the first pass; the second pass
     - The windows and the rest of the peaks; the pass's peaks; the first half of the bids and costs; the second half
   * - ``u_greedy_matcher.u_carry_gate``
     - The matcher working
     - The carries between a round's cycles
   * - ``u_greedy_matcher.g_line[l].u_gate``, l = 0 to 7
     - A round's third cycle with line l unmatched
     - Line l's peak and cost
   * - ``u_geometry_pipe``: ``u_operand_gate``, ``u_ring_gate``, ``u_multiply_gate``, ``u_sum_gate``, ``u_front_x_gate``, ``u_front_y_gate``, ``u_middle_gate``, ``u_back_gate``, ``g_word[w].u_gate`` (w = 0 to 5), ``u_result_gate``, ``u_reciprocal.u_divisor_gate``, ``u_reciprocal.u_divide_gate``
     - The step of an operation that loads each group
     - Operands, rings, multiplier, sum, projection and ray registers, the middle and back stages, result words, and the divider
   * - ``u_label_output.u_held_gate``, ``u_queue_gate``
     - A matched row taken; a marker or response queued
     - The matched row; the queued packet

The gates of the configuration, pose port, pose crossing, register file,
reference and motion, and the eight window gates of the interpolator, were
in release 1.1. The RTL states each enable beside its gate.

Resets
------

Each reset is asserted asynchronously and released inside the block through
its own two-stage synchronizer, so you can drive it from any source. Its
assertion is bounded to one ``clk_core`` period (7.35 ns) from the pin to
the synchronizer, and its removal is not checked at the pin. The interface
description, section "Resets", gives what each reset clears and when the
ports are ready again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - In the functional mode
   * - ``rst_core_n`` alone
     - 4 ``clk_core`` cycles
     - 29.4 ns
   * - ``rst_pose_n`` alone
     - 4 ``clk_pose`` cycles
     - 80 ns
   * - Both together
     - Both lengths
     - 80 ns

The lengths count cycles of a running clock. Hold both resets high during
scan shift.

Port budgets
------------

Every output is driven from a register and every data input is registered
before any logic, so the budgets below leave the rest of each period to the
wire and the neighbour. The budgets count from the mean clock arrival at the
block's registers, which the clock table gives for each corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Driver and load assumed
   * - Peak stream (``peak_*``)
     - 2.9 ns in and out, on ``clk_core``
     - sg13g2_buf_2, 10 fF
   * - Label stream (``label_*``)
     - 3.3 ns in and out, on ``clk_core``
     - sg13g2_buf_2, 50 fF
   * - Pose port (``pose_*``)
     - 10 ns in and out, on ``clk_pose``
     - sg13g2_buf_2, 20 fF
   * - Resets (``rst_core_n``, ``rst_pose_n``)
     - 3.675 ns in, on ``clk_core``, half its period
     - sg13g2_buf_4
   * - Scan ports in the functional mode
     - Half the period of the chain's clock: 3.675 ns on ``clk_core``, 10 ns
       for ``scan_in[7]`` and ``scan_out[7]`` on ``clk_pose``
     - sg13g2_buf_4, 20 fF
   * - Every port in scan shift
     - 20 ns in and out, half the 40 ns period, on the chain's or port's
       clock; ``scan_en`` on both clocks
     - sg13g2_buf_4, 20 fF

Scan
----

Every flop of the block is a scan flop on one of eight chains. No chain
crosses clocks, so no lockup latch is needed. Release 1.7 holds 8,219 flops: 1,141 on each
of chains 0 to 5, 1,142 on chain 6 and 231 on chain 7, so load or unload
every chain in 1,142 cycles. The table below gives the releases before it. The scan shift simulation of
final-11 traced no inversion between a chain's ports, and those of final-14,
final-18 and final-21 passed the same patterns, final-18's and final-21's
through the clock gates, which ``scan_en`` holds open in shift.

.. list-table:: Scan chains in final-11, final-14, final-18 and final-21
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 1,140
   * - 1 to 6
     - ``clk_core``
     - 1,141 each
   * - 7
     - ``clk_pose``
     - 231
   * - All
     -
     - 8,217

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The spare flops
(Spare cells) are on no chain. To shift:

1. Hold ``rst_core_n`` and ``rst_pose_n`` high and set ``scan_mode`` to 1.
   Each reset synchronizer then passes its pin straight to its domain.
2. Set ``scan_en`` to 1 under the rule below. Every clock gate is then
   open.
3. Run ``clk_core`` and ``clk_pose`` at 25 MHz (40 ns). While ``scan_en``
   stays at 1 they need no phase relation to each other.
4. Change each ``scan_in`` within 20 ns after the rising edge of its chain's
   clock, for example on the falling edge. The next rising edge takes it.
5. Sample each ``scan_out`` in the second half of the period, from 20 ns
   after the rising edge up to the next one.
6. Load or unload every chain in 1,142 cycles (45.68 us) in release 1.7.
   Chains 0 to 5 and 7 are shorter, so lead their patterns with 1 and 911
   bits that are shifted out again.

``scan_en`` reaches flops and clock gates of both clocks, so it may change
only while both clocks are low, and within 20 ns after the rising edge of
each. In the cycle before a change, run both clocks in phase, and change
``scan_en`` on their common falling edge. To capture:

1. After the last shift edge, with both clocks low, set ``scan_en`` to 0.
   ``scan_mode`` stays at 1 and both resets stay high.
2. Give each clock of the capture one pulse of the 40 ns period. Each clock
   gate now passes its functional enable, so a gated register captures only
   where its group would load.
3. With both clocks low again, set ``scan_en`` to 1 and shift the result out
   as above.

The shift mode of sign-off holds ``scan_mode`` at 1 and leaves ``scan_en``
free, so it times shift and capture at 40 ns, with ``scan_en``'s input delay
of 0 to 20 ns on each clock. The pose crossing's request, acknowledge and
bank keep their bound of one core period in a capture. The order of the
flops in each chain is in the netlist.

Where the figures come from
---------------------------

``scripts/integration_figures.tcl`` prints every figure above that can be
read from a build, and the memory positions, channels and clock tree cells
that the specification gives as built. It reads the final database that ``openroad -db`` opens,
extracts it for each corner with the flow's scaling of that corner, times
each corner in a process of its own, and reads the sign-off's report in the
same build for power and IR drop::

    FLOW_BUILD=build/flow GRADE_BUILD=build/grade THREADS=2 \
        openroad -no_init -exit -db build/flow/6_final.odb scripts/integration_figures.tcl

``FLOW_BUILD`` must be the folder of the database that ``-db`` opens. The
extraction goes to ``FIGURES_WORK`` (default ``build/figures``). The
sign-off's folder is taken next to the flow's (``FIGURES_SIGNOFF`` sets
another), and the feed points come from ``signoff/mlt_tracker.power.toml``
(``POWER_SOURCES`` sets another). The script took 97 s on one thread for
final-11 and 71 s on four threads for final-14, and stops with a FAIL line if
any input is missing.

.. list-table::
   :header-rows: 1

   * - Figures
     - Source
   * - Outline and margins, pin positions, memory positions and channels,
       straps, TopMetal2 shapes, clock tree cells and levels, scan chains,
       insertion delay, mean arrival and clock transition
     - The script, from the database and its own extraction
   * - Feed points of the IR analysis
     - The script, from the power sources of the sign-off configuration
   * - Power by group, the clock tree's cells, leakage, IR drop, wire by
       layer
     - The sign-off's own report and power table, which the script reads
       and prints
   * - Chain inversion
     - The scan shift simulation's trace of the same build
   * - Reset lengths, port budgets, clock frequencies
     - The interface description and the specification's limits, not a
       build
