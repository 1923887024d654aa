Clock tree and global route trial on the PEAKS 12 netlist
=========================================================

This trial took the netlist synthesized at ``PEAKS`` = 12 (before the
matcher rework, 48,916 cells) through placement repair, the clock tree and
global route, with each stage run directly from its script on eight threads.
It decided the clock structure and found a fault in the grade set-up. Each
corner was timed in its own session with its grade derates; before global
route the parasitics are the placement estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - func slow setup WNS / TNS (ns)
     - func fast hold WNS (ns)
     - shift slow setup / hold (ns)
   * - Placement
     - -0.623 / -16.26
     - -0.196 (78 endpoints)
     - +15.26 / -0.471
   * - Clock tree, with setup and hold repair
     - -0.677 / -21.70
     - -0.012 (4 scan-input pins)
     - +14.96 / +0.108
   * - Global route
     - -0.857 / -56.76
     - -0.007 (2 endpoints)
     - +15.10 / +0.126

Clock tree at the slow corner, over every register and macro clock pin
(``scripts/clock_skew.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay (ns)
     - Skew (ns)
   * - clk_core, 8,432 pins
     - 1.713 to 2.061
     - 0.348
   * - clk_pose, 231 pins
     - 1.119 to 1.189
     - 0.071

Each SRAM clock arrives 0.034 to 0.054 ns before its capture flops, inside
the 0 to 0.15 ns window, because each memory and its capture flops now hang
on a branch of their own. An earlier tree that hung each memory on the net
above its flops' leaf buffers failed the skew script with the memory clock
leading by up to 0.289 ns. With a buffer distance of 100 um the tree was 16
levels deep and 2.8 ns long; 300 um gave the figures above. Hold repair after
the tree added 607 buffers and brought the memories' data inputs to +0.234 ns
at the fast corner.

Global route had no overflow (Metal2 52.1%, Metal3 52.0%, Metal4 14.2%,
Metal5 15.5%), and antenna repair left no violation. The first global route
failed the trunk script::

    clock trunks: FAIL clk_core on Metal4 is 0.2 um wide, below double
    ... 1,955 failures

The grade script had written the clock rule as ``Metal4:0.40``, which
``create_ndr`` reads as a layer range, so the trunks got the default width
and spacing. With the rule written as layer and value pairs the rerun
passes::

    clock trunks: clk_core, rule clock_trunk, Metal5 180.0 um at 0.40 um, Metal4 842.4 um at 0.40 um
    clock trunks: PASS, 499 nets on Metal4 Metal5 at double width or more

The setup figures at global route come from the run with the faulty rule.
The worst paths are the label output (``u_label_output.remaining`` to
``label_data``, -0.857 ns) and the matcher round (-0.640 ns); the SRAM read
paths keep +0.95 ns. Detailed route was not started, because setup was
outside -0.3 ns. A global route with a further repair on the routed estimate
was stopped before it finished and gave no figures. Not run: detailed route,
parasitic extraction, sign-off, and any of these stages on the PEAKS 10
netlist.
