Trunk repair after the ECO
==========================

The guided route of ``final-05.rst`` left eleven trunk nets with Metal2 or
Metal3 runs between nearby pins, and the tighter check of ``trunks-02.rst``
finds 325 trunk nets on that database that break the rule: 229 groups below
Metal4 join two pins, 176 reach more than 3.0 um beyond their pin, and two
touch no pin. Routing the trunks first (``final-06.rst``) passed the old check
but left shorts to the held trunks. This stage works the other way round. It
starts from the routed database after the ECO, finds the trunks that break the
rule with the check's own ``trunk_faults``, and routes only those again, with
every other net held as it is.

The stage is ``5_4_trunks`` (``flow/mlt_tracker/trunk_repair.tcl`` and
``trunks.tcl``). Every other net becomes a special net for the route, and its
wire is held as rectangles on each layer, vias included, so that the router
sees each via's metal enclosures, which it had ignored in ``final-06.rst``.
Metal2 and Metal3 are barred by obstructions outside a window round each pin
of the routed trunks. Where the windows of two pins of one net would meet,
each stops short of the line halfway between them, so that no wire below
Metal4 can join the two. The held nets then get back their wires and guides.

Every trial below ran on the database of ``final-05.rst`` after its ECO
(``5_3_eco.odb``), on four or eight threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Set-up
     - Router
     - Trunks that break the rule
   * - 1
     - the eleven strays of the old rule, 3 um windows in 1.26 um bands
     - 26, 4, 4, 1, 0 violations, 60 s in all
     - 0 of 11 by the old rule
   * - 2
     - the 325 of the new rule at once, windows cut exactly at their edges
     - 1919 falling to 518 violations after eight iterations; then the signals routed round the held trunks: 1271, 16, 2, 2, 0
     - 62
   * - 3
     - trial 2's result, in rounds of trunks whose windows lie 1 um apart, Metal2 windows of 0.6 um
     - 3 to 10 violations a round, Metal2 spacing to the bars and Metal3 shorts across them
     - 62, 32, 19, 15, 13
   * - 4
     - as trial 3, with Metal2 windows of 1.2 um
     - 1 to 4 violations a round; signal route 0 violations; 12.5 min in all
     - 62, 30, 11, 5, 2, 2, 2, 2
   * - 5
     - trial 4 from its fourth round, with signal shapes on Metal4 and Metal5 within 4 um of the routed trunks' pins left free
     - 0 violations in both rounds; signal route 0 violations; 7 min in all
     - 5, 1, 0

Trial 1 showed that holding works. On its result, ``signoff run --only``
passed placement, antenna, routing (247 s), LVS (484 s) and DRC (2,360 s),
and the old trunk check passed on all 568 nets::

    PASS  routing      6 of 6 items passed, 247 s
    PASS  lvs          11 of 11 items passed, 484 s
    PASS  drc          3 of 3 items passed, 2360 s

With all 325 trunks routed at once (trial 2), many pin windows of different
trunks joined, as they do in the clusters of clock gates of the configuration
shadow registers, and a trunk ran through its neighbour's window. Routing in
rounds only trunks whose windows lie apart cured most of them. A Metal2 window
of 0.6 um left the via landing too little room once the router's spacing to
the bar is counted, so the Metal2 window was widened to 1.2 um. The Metal3
window stays at 3.0 um, the rule's allowance.

Two trunks still failed in every round of trial 4. Their pins are a clock
gate's ``CLK`` and the output of the buffer that drives it, 4 um apart, and
the held signal wires on Metal4 above both pins left no landing for the
trunk, so the router crossed the bar on Metal3::

    violation type: Short
        srcs: obstruction:  obstruction:  net:u_config_regs_g_shadow_8__u_gate_u_cell_clock
        bbox = (591.4150, 705.9200) - (591.7150, 706.1200) on Layer Metal3

Signal shapes on Metal4 and Metal5 near the routed trunks' pins are therefore
not held in a trunk round. The signal route that follows the last round, with
every trunk held, moves those signals and clears every violation that the
trunk rounds met or did not see. With that, trial 5 ended with no trunk
breaking the rule and no violation. The rounds stop when no trunk fails, or
after three rounds that pass no more trunks, and any trunk that still fails
is left for the trunk check to report.

Not checked: trials 2 to 5 were not taken to sign-off. The full flow with this
stage runs from an empty build in the next run record.
