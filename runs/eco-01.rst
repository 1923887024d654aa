Routed ECO trials on the database of final-02
=============================================

The last misses of ``final-02.rst`` were small: hold at the fast corner
(-0.0097 ns at four scan inputs of gated registers) and slew at the slow
corner (three enables of configuration clock gates, worst 0.526 ns). Each
enable is driven by a ``sg13g2_nor2_1`` through 150 to 175 um of wire. Global
route estimated 0.248 ns at ``u_config_regs.g_shadow[21].u_gate.u_cell/GATE``,
so the repairs before routing did not see it, and the extracted wire reads
0.48 ns in the flow and 0.526 ns in ``signoff``.

The trials ran ``flow/mlt_tracker/eco.tcl`` in its successive forms on the
routed database of ``final-02.rst``, on five threads, without fill or GDS.
The clock trunk figures are from ``scripts/clock_trunks.tcl`` on each result.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes
     - Detailed route
     - Hold (flow, fast)
     - Slew (flow, slow)
     - Trunk nets off Metal4 and Metal5
   * - Before the ECO
     - none
     - 0 violations
     - 0.00 ns, 3 endpoints violated
     - 6 pins over, worst 0.48 ns
     - 9
   * - 1: extraction in the same session
     - 283 cells
     - stopped in the first iteration
     - not reached
     - not reached
     - not reached
   * - 3: extraction in its own process, ``repair_design``, hold margin 0.06 ns
     - 283 cells, 596 nets unrouted
     - 834 violations in the first iteration, 0 at the end
     - +0.01 ns
     - 0.70 ns at a new buffer ``fanout40751/X``
     - 84
   * - 5: three drivers upsized, hold margin 0.03 ns
     - 46 cells, 94 nets unrouted
     - 362 violations in the first iteration, 0 at the end
     - +0.01 ns
     - none over
     - 85

Trial 1 stopped in detailed routing on 40 nets to macro pins and ports::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(131.52, 0.84) end=(132, 1.26), layer Metal2 on net peak_ready

The same database routed again without an extraction in the session gave no
such error, so the extractor changes the stored wires. Extraction has run in
a process of its own since then (``flow/mlt_tracker/extract.tcl``).

In trial 3, ``repair_design`` split the net of ``place36183``, which OpenROAD
counts at a fanout of 10 because it includes five antenna diodes, while
``signoff`` counts 5. The new buffer then drove a long net at 0.70 ns. The
stage since upsizes only the drivers of pins above 0.40 ns, one drive step,
and inserts no buffer for slew.

Trials 3 and 5 show that detailed routing on a reloaded routed database
moves many clock nets above the leaf level onto Metal3 or Metal2 between
nearby pins, whatever the size of the change (84 and 85 nets, against 9 after
the first route). Those nets had not been touched by the ECO. The stage was
therefore changed to route the whole design again from new guides after the
repairs, as the route stages do. Not run in these trials: fill, GDS and
``signoff``.
