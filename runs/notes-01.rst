Integration figures from the build of final-05
==============================================

The integration notes and the as-built parts of the specification were
brought up to what the build of the run final-05 holds, the first build that
passed sign-off. Release 1.0 will come from a later run, so every figure that
can be read from a build is printed by one script,
``scripts/integration_figures.tcl``, which is run again on the release build.
Nothing in the flow was run again, and the sign-off command was not run.

What was read and run
---------------------

The script ran once on the final database of final-05, on two threads::

    THREADS=2 FLOW_BUILD=<build>/flow GRADE_BUILD=<build>/grade FIGURES_WORK=<scratch> \
        openroad -no_init -exit -db <build>/flow/6_final.odb scripts/integration_figures.tcl

It read the database, extracted it with the platform's rules (68,038 nets),
timed the clock trees at the slow and the fast corner in one process each,
and read the sign-off's ``report.json`` and power table in the same build. It
took 90 s and ended with ``figures: done`` and exit status 0. A second run with the sign-off
folder pointed at an empty path stopped at once with ``figures: FAIL
missing .../report.json``, and a run whose ``FLOW_BUILD`` named the build of
final-06 stopped with ``figures: FAIL ... holds 208432 instances, the open
database 208466``.

Beside the script, these were read by hand: the clock tree stage's log of
final-05 (the tree builder's choice of buffers), the scan shift trace of the
same build (no chain inverts), the port budgets and derates of the limits and
the grade set-up, and the reset lengths of the interface description.

Some lines of the output::

    figures: die 2178.72 x 1462.86 um
    figures: core 2158.56 x 1440.18 um at (10.08, 11.34)
    figures: channel 100.00 um between u_point_sram_0.u_ram and u_point_sram_1.u_ram, y 1232.74 to 1332.74 um, x 10.08 to 606.56 um
    figures: strap VDD TopMetal1 vertical, 28 at 2.20 um wide, x 66.78 to 2107.98 um, pitch 75.60 um
    figures: feed VDD 420 points on 28 straps, 15 rows at y 25.000 to 1425.000 um, pitch 100.000 um
    figures: tree clk_core levels 8 to 12, sinks by level 8 9, 9 1597, 10 1247, 11 5021, 12 120
    figures: chain 7 on clk_pose, 231 flops, scan_in[7] to scan_out[7]
    figures: insertion slow graded clk_core: 7994 pins, 1.603 to 2.044 ns, skew 0.441 ns, budget mean 1.677 ns
    figures: insertion fast graded clk_core: 7994 pins, 0.730 to 0.917 ns, skew 0.187 ns, budget mean 0.754 ns
    figures: clock transition slow clk_core tree: worst 0.176 ns at clkbuf_3_4_0_u_gate_interp.g_line[7].line_clk/A
    figures: power run 62.85 mW on the run test=workload, mode func, corner typ_1p20V_25C
    figures: power clock sg13g2_buf_16 all: count 2019, 31.115 mW (internal 21.006, switching 10.106)
    figures: power clock tree all: count 2790, 33.203 mW (internal 22.695, switching 10.505)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-05
   * - Die, core
     - 2178.72 x 1462.86 um, core 2158.56 x 1440.18 um at (10.08, 11.34)
   * - Memory channels, gap between pairs
     - 100.00 um each, 12.00 um
   * - TopMetal1 straps
     - 28 VDD and 29 VSS, 2.20 um wide, 75.6 um pitch for each net
   * - Feed points at the chip's TopMetal2 crossings
     - VDD 420 (15 rows from y = 25 um), VSS 406 (14 rows from y = 75 um), 100 um pitch
   * - Clock tree, ``clk_core``
     - 7,994 pins, 8 to 12 levels, 1,860 sg13g2_buf_16, 99 sg13g2_buf_4, 51 gates, 672 balancing loads
   * - Clock tree, ``clk_pose``
     - 231 pins, 7 to 8 levels, 81 sg13g2_buf_16, 12 sg13g2_buf_4, 12 gates, 3 balancing loads
   * - Insertion delay with the grade, slow
     - ``clk_core`` 1.603 to 2.044 ns, ``clk_pose`` 1.106 to 1.263 ns
   * - Insertion delay with the grade, fast
     - ``clk_core`` 0.730 to 0.917 ns, ``clk_pose`` 0.489 to 0.556 ns
   * - Scan chains
     - 1,140, six of 1,141 on ``clk_core``, 231 on ``clk_pose``
   * - Power by group (typical corner)
     - clock tree 33.20, registers 25.19, logic 4.35, memories 0.11 (estimate), total 62.85 mW, leakage 0.018 mW
   * - sg13g2_buf_16 of the clock tree
     - 2,019 cells, 31.11 mW (49.5%), of which 21.01 mW internal
   * - IR drop
     - VDD 0.091%, VSS 0.110%

The slow insertion delays equal those of the clock skew check of final-05,
which times the same extraction. The 2,790 clock tree cells that the script
finds sum to sign-off's clock group, 33.203 mW, and the chain lengths equal
the scan shift trace. Sign-off's own mean arrival of ``clk_core`` is 1.717 ns
at the slow and 0.736 ns at the fast corner, against 1.677 ns and 0.754 ns
here, because sign-off scales the wire capacitance by 1.12 and 0.88.

What the documents said before and now:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Now
   * - Outline in the notes
     - 2178.72 x 1462.86 um
     - The frozen die, 2178.72 x 1452.48 um, and final-05's older die named
   * - Insertion delay for the chip
     - Not given
     - Both clocks at both corners, with and without the grade
   * - The chip's TopMetal2 straps
     - Pitch and offsets
     - Pitch, positions, straps crossed and feed points, no width assumed
   * - Power by group
     - Not given
     - Sign-off's groups, memories marked as an estimate
   * - Scan
     - Chain clocks
     - Lengths and the shift protocol
   * - Clock tree in the specification
     - Rules only
     - Levels and buffers as built, with the buffers' power

Estimates and what was not checked
----------------------------------

The memories' power rests on the kit's Liberty model of the SRAM at the
typical corner, so it is an estimate. All power figures are at the typical
corner with activity from a simulation without cell delays, so they leave
out glitches, and leakage was not computed at 125 C.

The release run does not exist yet. final-05 was built before the die was
frozen at 1452.48 um, so its y positions inside the core are not those of
the release. The views were not read for this record. The notes describe
them as the views rule writes them, and the views folder of final-05's build
comes from an earlier rule. The clock trunk repair stage is described
from its script only, because no recorded run has used it.

The IR analysis feeds the block at ideal points, so the notes can give no
width for the chip's TopMetal2 straps. The rule by which the tree builder
chose sg13g2_buf_16 as its leaf buffer was read from OpenROAD's source and
agrees with the stage's log line ``Sink buffer is sg13g2_buf_16``. No tree
with another leaf buffer was built. Scan capture is not a timed mode, so it
is not covered.
