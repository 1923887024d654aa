Cell count by unit and by placement kind
========================================

The specification planned the block at about 31,000 standard cells as
placed, while ``final-05.rst`` signs off with 44,715 synthesized cells at
``PEAKS`` = 10, the smallest value allowed. This record splits both counts
so that the planned size could be corrected. The RTL is the frozen RTL of
the README, and every run used two threads or fewer.

Runs
----

The count by unit is made by ``runs/unit_cells.tcl``, a Yosys script that
repeats the steps of ``flow/mlt_tracker/synth.tcl`` with the hierarchy kept
(``read_slang --keep-hierarchy``, no ``-flatten``), flattens only after
mapping so that every cell is named after its instance path, and counts the
cells under each top-level instance. You run it from the checkout with the
file list of ``design.json``::

    env RTL_FILES="<files of design.json>" FLOW_BUILD=<folder> yosys -c runs/unit_cells.tcl

It writes ``reports/unit_stat.txt`` (the Yosys ``stat -hierarchy`` report)
and ``reports/unit_cells.txt`` in that folder. With ``MAP_FLAT=1`` it
flattens just before logic mapping instead, which was run once to locate the
difference from the flat count. The flow's own synthesis was also run again
into a scratch folder, and it reproduced the 44,715 cells of ``final-05.rst``
with the same count of every master.

The placed count is made by ``runs/placed_cells.tcl``, an OpenROAD script
that reads the final routed database of ``final-05.rst`` and that build's
synthesized netlist, and sorts every placed instance into one kind by its
name, master and loads::

    env FLOW_BUILD=<build> openroad -no_init -exit -db <build>/6_final.odb runs/placed_cells.tcl

It stops with an error if any instance falls in no kind or the kinds do not
add up to the placed count.

Lines from the runs::

    unit cells: unit                   cells   flops gates  ties
    unit cells: Stream parser           7282     753     2     2
    unit cells: Configuration           3547    1915    37     2
    unit cells: Pose port                531     425    13     1
    unit cells: Geometry pipeline       5947     861     0     2
    unit cells: Sequencer               4157     800     3     2
    unit cells: Gate interpolator       4433     859     8     1
    unit cells: Cost array             13508    1533     0     1
    unit cells: Greedy matcher          8229     456     0     1
    unit cells: Label output            1366     299     0     1
    unit cells: Wrappers                 366     324     0    18
    unit cells: top                      195       0     0     1
    unit cells: total                  49561    8225    63    32

    unit cells: flattening before the logic mapping
    unit cells: total                  45078    8217    63     2

    placed cells: 1 synthesized sg13g2_tiehi removed
    placed cells: 1 synthesized sg13g2_tielo removed
    placed cells: synthesized                44713
    placed cells:     resized or swapped to scan                                 9594
    placed cells: tie cells                   6474
    placed cells:     reset pin of a flop without reset                          5391
    placed cells:     memory BIST input                                           744
    placed cells:     memory bit mask                                             320
    placed cells: port buffers                 173
    placed cells: repair buffers             13225
    placed cells:     global placement                                           9587
    placed cells: memory channel buffers       212
    placed cells: clock tree                  2727
    placed cells:     tree buffers                                               1933
    placed cells:     balancing loads                                             675
    placed cells: hold cells                   769
    placed cells:     flop scan input                                             574
    placed cells:     memory input                                                174
    placed cells: antenna diodes                93
    placed cells: total                      68386
    placed cells: 68386 standard cells placed, 140072 fill cells not counted

Diagnosis
---------

The sum of the units is 4,846 cells above the flat count. Flattening before
logic mapping brings it to 45,078 with the flat count's 8,217 flops and two
tie cells, so 4,445 cells are gates that each unit maps alone, 30 are the
tie cells of each module's own constants, and 8 are capture flops of the
window words' two zero bits, which no unit reads. The last 363 cells are
logic that the flow, flattening as it reads the RTL, optimizes across
boundaries before mapping. The flat netlist names no unit on its gates, so
its split by unit is not measured.

The cost array, the greedy matcher and the stream parser with its register
file take 29,019 of the 49,561 cells. They grow with ``PEAKS``, which is
already at its smallest allowed value. Placement adds 23,673 cells to the
44,713 synthesized cells that remain, most of them repair buffers for the
0.45 ns transition limit and the fanout limit of 8, tie cells on the reset
pins of the 5,391 flops without reset, and the clock tree over 8,225 clock
pins. The specification (Size) gives the tables and the cause of each kind.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Synthesized standard cells
     - not planned apart
     - 44,715 (``final-05.rst``)
   * - Placed standard cells
     - about 31,000
     - 68,386 (``final-05.rst``, counted here)

The estimate is not met, and nothing was added to the design or taken out of
it. The specification's planned size was corrected to about 45,000
synthesized and about 68,000 placed cells, and the open item on the cell
count was closed.

Not checked
-----------

No other value of ``PEAKS`` was synthesized in these runs. The placed count
is of the database of ``final-05.rst`` only, and the kinds rest on the
instance names that the resizer, the tree builder and the flow give. The
hold cells were sorted by the first flop, clock gate, memory or port that
each reaches forward through logic, which does not show which path of that
endpoint needed the delay.
