Clock trunk check held to the access of one pin
===============================================

The trunk check (``scripts/clock_trunks.tcl``) passed any wire below Metal4
within 14.4 um of a pin as pin access. A Metal3 run of 14 um between two pins
14 um apart therefore passed, although it is the fault that the check is
there to find. The check now groups each trunk's wires below Metal4 into
connected groups and accepts a group only as the access to one pin, within
3.0 um of that pin's box. The rule is ``trunk_faults`` in
``flow/lib/clock.tcl``, so that a flow stage can call it and judge exactly as
the check does. The width check on Metal4 and Metal5, the guide mode before
detailed routing and the output lines are unchanged.

All figures below come from the final databases of the runs final-05 and
final-06, and from the trunk stage of final-06 (``5_2_trunks.odb``), read
with ``openroad -no_init -exit -db DATABASE``. Each check took about 2 s.

Wires below Metal4
------------------

Every clock net above the leaf level (568 nets) was read. The wire segments
below Metal4 and the landings of Via1, Via2 and Via3 were joined where they
touch on one layer, and each group was matched to the pins whose shapes it
touches. For a group that touches one pin, the reach is how far its shapes
run beyond the pin's box. Every group that touches one pin climbs to Metal4
through a Via3.

.. list-table:: Groups below Metal4, by the pins that they touch and by reach
   :header-rows: 1

   * - Groups
     - final-05
     - final-06, trunk stage
     - final-06
   * - All groups
     - 2,371
     - 2,493
     - 2,509
   * - Touching no pin
     - 2
     - 1
     - 0
   * - Touching two pins
     - 220
     - 93
     - 83
   * - Touching three pins
     - 9
     - 0
     - 0
   * - One pin, reach 0
     - 1,578
     - 1,855
     - 1,896
   * - One pin, reach up to 0.5 um
     - 137
     - 148
     - 146
   * - up to 1 um
     - 80
     - 77
     - 81
   * - up to 2 um
     - 99
     - 116
     - 97
   * - up to 3 um
     - 70
     - 131
     - 143
   * - up to 5 um
     - 98
     - 43
     - 36
   * - up to 10 um
     - 72
     - 29
     - 27
   * - up to 15 um
     - 1
     - 0
     - 0
   * - up to 20 um
     - 1
     - 0
     - 0
   * - up to 50 um
     - 4
     - 0
     - 0

Metal1 never reaches more than 0.04 um beyond a pin. In final-06 Metal2
reaches at most 1.25 um and Metal3 at most 9.64 um, against 21.4 um and
37.7 um in final-05. The groups that join pins are 2.2 to 13.7 um long in
final-06 and 2.2 to 43.5 um long in final-05.

The windows of final-06 did not keep every wire within 3.0 um of its own
pin, because they were opened for the pins of all 568 trunks at once and cut
in bands 1.26 um tall. For example, the Metal3 wire of
``u_config_regs_g_shadow_27__u_gate_u_cell_clock`` runs 9.64 um from its
buffer's output through the window of a pin of the neighbouring net
``clknet_0_u_config_regs.g_shadow[27].shadow_clk``. Every Metal2 reach over
0.6 um (up to 1.25 um) lies within its own pin's window as the bands widen it
in y. Of the 83
joined pairs in final-06, 61 are pins whose 3.0 um Metal3 windows meet (at
most 6 um apart), mostly a clock gate and its own buffer.

Allowance
---------

The figures are from the technology LEF of the platform and the project's
routing tracks. Metal4 runs vertically on 0.48 um tracks, and Metal3
horizontally on 0.42 um tracks. The trunk rule is 0.40 um wide at 0.42 um
spacing. The clock buffers' inputs are Metal1 bars (0.45 by 0.41 um on
sg13g2_buf_4, 1.18 by 0.33 um on sg13g2_buf_16), and the clock gate's input
is 0.31 by 0.44 um.

The access from a Metal1 pin stacks Via1, Via2 and Via3. Each landing is
0.29 um long, so a landing centred on an access point inside the pin reaches
0.145 um beyond the box. Where the Metal3 track over the access point is
taken, a Metal2 jog to the next one adds at most one 0.42 um pitch, 0.57 um
in all. The trunk then needs a Metal4 track whose neighbours are free,
because a minimum-width wire on the next track would be 0.20 + 0.42 + 0.10 =
0.72 um from the trunk's centre, more than one pitch. A Metal3 jog over three
taken tracks beyond the pin's edge reaches the fifth track, 2.40 um away, and
with the Via3 landing ends 2.55 um beyond the pin.

The allowance is 3.0 um on every layer below Metal4. It is the Metal3 window
within which the trunk repair routes a failing trunk again, so that access
kept within a pin's own window passes. It lies 0.45 um, about one track,
above the 2.55 um that access needs. A separate Metal2 figure of 0.6 um would
fail the Metal2 reach of up to 1.25 um that the banded windows allowed in
final-06.

Results
-------

.. list-table:: Trunk nets that fail, of 568
   :header-rows: 1

   * - Database
     - 14.4 um rule
     - New rule
     - Faults
   * - final-05
     - 11
     - 325
     - 229 joins of two or three pins, 176 reaches over 3.0 um, 2 groups away from every pin
   * - final-06
     - 0
     - 142
     - 83 joins of two pins, 63 reaches over 3.0 um

The new rule catches all eleven nets that the old rule failed in final-05.
Seven of them join two pins, and four run 19.8 to 24.7 um beyond one pin,
for example::

    clock trunks: FAIL clknet_7_122__leaf_clk_core_regs joins two pins on Metal1 Metal2 Metal3 (clkbuf_leaf_340_clk_core_regs/A, clkbuf_leaf_339_clk_core_regs/A)
    clock trunks: FAIL clknet_7_60__leaf_clk_core_regs reaches 37.66 um beyond pin clkbuf_leaf_126_clk_core_regs/A on Metal3, over the 3.0 um of pin access
    clock trunks: 407 failures

In final-06 the new rule fails 142 nets. Of the 83 joins, 53 are the
nets between a clock gate and its own buffer, and the 63 reaches are on 60
nets, for example::

    clock trunks: FAIL u_config_regs_u_active_gate_u_cell_clock joins two pins on Metal1 Metal2 Metal3 (u_config_regs.u_active_gate.u_cell/CLK, u_config_regs_u_active_gate_u_cell_clock_buffer/X)
    clock trunks: FAIL u_config_regs_g_shadow_27__u_gate_u_cell_clock reaches 9.64 um beyond pin u_config_regs_g_shadow_27__u_gate_u_cell_clock_buffer/X on Metal3, over the 3.0 um of pin access
    clock trunks: 146 failures

On the globally routed database of final-05 (``5_1_grt.odb``) the guide mode
still passes all 568 nets. On the clock tree database (``4_cts.odb``), which
has neither guides nor wires, and with no database open, the check fails
with exit status 1.

Joined pins
-----------

``tests/cases/trunk_join.tcl`` picks the clean trunk with the longest join of
two pin landings within 14 um. It adds a Metal3 wire between them to the
net's routed wire, writes the database and runs the check on it. With
``TRUNK_JOIN=0`` it adds nothing, and the check must not report the net::

    $ openroad -no_init -exit -db final-06/6_final.odb tests/cases/trunk_join.tcl
    trunk join: u_pose_port_g_word_8__u_gate_u_cell_clock, pins u_pose_port.g_word\[8\].u_gate.u_cell/CLK and u_pose_port_g_word_8__u_gate_u_cell_clock_buffer/X, landings 13.98 um apart
    trunk join: Metal3 wire added from (1085280, 978180) to (1084320, 991200)
    clock trunks: FAIL u_pose_port_g_word_8__u_gate_u_cell_clock joins two pins on Metal1 Metal2 Metal3 (u_pose_port.g_word\[8\].u_gate.u_cell/CLK, u_pose_port_g_word_8__u_gate_u_cell_clock_buffer/X)
    clock trunks: 147 failures
    trunk join: PASS

.. list-table:: The case on both databases
   :header-rows: 1

   * - Database
     - Net joined
     - Join added, new rule
     - Join added, 14.4 um rule
     - Nothing added, new rule
   * - final-05
     - ``clknet_leaf_3_clk_core``, 13.92 um
     - net fails, joins two pins
     - net passes
     - net not reported
   * - final-06
     - ``u_pose_port_g_word_8__u_gate_u_cell_clock``, 13.98 um
     - net fails, joins two pins
     - net passes, check PASS on 568 nets
     - net not reported

The 14.4 um rule was run from the check of commit e9e4420 on the databases
that the case wrote.

Open points
-----------

The trunk repair has not been run against the new rule. Its windows cannot
keep apart two pins of one net whose 3.0 um Metal3 windows meet, which is
the case for 61 of the 83 joins in final-06, and its 1.26 um bands open
Metal2 and Metal3 further in y than the windows. A wire may also reach
beyond 3.0 um from its own pin through the window of another pin of the same
net. Before detailed routing the check still judges only the guides, which
cannot show a join of two pins in one routing cell.
