Runs
====

Each row is a run of the flow that decided something. The records beside
this table give the tool's own lines, the diagnosis and what followed. Setup
figures are at the slow corner with the grade derates, hold at the fast
corner; clocks are ideal before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Core area (um2)
     - Record
   * - First RTL, PEAKS 12
     - detailed placement
     - -3.07
     - -1191.9
     - not read
     - not routed
     - not run
     - 61,512 synthesized
     - 3,206,900
     - ``place-01.rst``
   * - Geometry reworked, PEAKS 12
     - detailed placement
     - -1.33
     - -69.3
     - -0.20
     - not routed
     - not run
     - 48,916 synthesized, 71,180 placed
     - 3,141,700
     - ``place-01.rst``
   * - PEAKS 10, cost array and matcher reworked, setup repair
     - detailed placement
     - -0.40
     - -3.25
     - -0.20
     - not routed
     - not run
     - 43,565 synthesized, 62,618 placed
     - 2,961,700
     - ``place-02.rst``
   * - PEAKS 12, clock tree and global route trial
     - global route
     - -0.857
     - -56.76
     - -0.007
     - 0
     - not run
     - 48,916 synthesized
     - 3,141,700
     - ``cts-grt-01.rst``
