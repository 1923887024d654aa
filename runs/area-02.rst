area-02: area recovery and the 1.3 outline
==========================================

Two trial builds took release 1.3's flow to global route from the RTL frozen
at d21d017. Trial R ran the recovered flow on release 1.2's outline, so that
each change is judged before the outline moves. Trial O ran it on the outline
derived from R. Both ran on six and eight threads from the working tree
before its changes were committed in 38f3833 and a64dfee, and the clock stage
of each was run again by hand as the fixes below came.

Tie cells
---------

The repair stage now joins the tied pins of one polarity on one tie cell, up
to the kit's fanout limit of 8. A logic load joins the first free load of its
row within 40 um and its nearest neighbours, and a memory's tied pins are
grouped along its pin row and keep their cell in the channel. The distance was
read off release 1.2's placement with the same grouping before the trial:

.. list-table::
   :header-rows: 1

   * - Distance from the group's first load
     - Tie cells
     - Tie wire, sum of half-perimeters
     - Largest half-perimeter
   * - 20 um
     - 2,386
     - 39 mm
     - 52 um
   * - 30 um
     - 1,509
     - 49 mm
     - 77 um
   * - 40 um
     - 1,139
     - 53 mm
     - 100 um
   * - 50 um
     - 1,003
     - 57 mm
     - 114 um

At 20 um most groups hold two or four loads. At 40 um 449 groups are full, the tie wire is 1.5% of
the block's, and no tie net is longer than a short signal net, so 40 um was
taken. In trial R the stage reported::

    repair: 6474 tied pins now share 1147 tie cells, the farthest load 51.1 um from its cell

Scan order
----------

The chains were cut into stripes of equal flop count as before, but each
stripe is now walked from its southmost flop to the nearest flop left, or to
the nearest flop behind the same clock gate when that is at most a switch
cost further. On release 1.2's placement:

.. list-table::
   :header-rows: 1

   * - Walk
     - Link wire
     - Links between different gates
   * - Rows of 20 um, release 1.2
     - 161 mm
     - 5,115
   * - Switch cost 20 um
     - 167 mm
     - 2,176
   * - Switch cost 40 um
     - 192 mm
     - 1,180
   * - Switch cost 80 um
     - 217 mm
     - 663
   * - Switch cost 160 um
     - 234 mm
     - 457
   * - Whole groups, nearest group next
     - 329 mm
     - 365

80 um was taken: it cuts the links between gates by eight and adds a third
to the link wire, while whole groups would double it. The scan shift script
passed on trial O's stitched database (``scan_shift: PASS after 58 s``).

Shared feeds and repair settings
--------------------------------

Shared feeds for gates whose groups copy into one another were tried at the
clock stage and left out (``runs/cts-share-01.rst``). The repair settings stay
as they were (``runs/area-01.rst``).

Clock stage
-----------

The first run of trial R failed the skew check at the clock tree stage::

    clock skew: FAIL clk_core: 7994 clock pins, insertion 1.338 to 2.516 ns, skew 1.178 ns

The sizing stage cuts the delay chain in front of the free register tree
while the latest free register is later than 2.43 ns. In R the memory branches
hung on nets of that chain, where a cut does not move them, so their capture
flops stayed late, and all 9 delay buffers were taken out, which put most
free registers at about 1.3 ns. The capture flops are now left out of that
test, and the branches are hung again later. R then reached 1.997 to
2.594 ns, skew 0.597 ns.

On trial O's floorplan the stage then reached 0.660 ns. Six free registers
stood among the buffers of an upper tree level, 0.2 to 0.3 ns early, the
gate memories' branches were 0.15 to 0.27 ns early with no later net nearby,
and three gated buffers at their largest size drove loads too far apart for
the typical target::

    clock tree: over target 0.138 ns at u_gate_interp.g_line[2].stored_tracked$_DFF_P_/CLK, driven by clkbuf_3_4__f_u_gate_interp.g_line[2].line_clk/X (sg13g2_buf_16), 4 loads, 187.5 fF

The stage now hangs such free leaves and registers again like a gate's feed,
delays a memory branch by one buffer where no later net can take it, and
splits the loads of a largest buffer that still misses its target over two
buffers on the same input. A first version of the second balancing pass hung
a leaf on a net below another leaf that it had moved, which cut the clock to
11 registers. Nets below the buffer being moved are now left out. On trial
O's tree the final version gave::

    clock skew: ok clk_core: 7994 clock pins, insertion 2.053 to 2.574 ns, skew 0.521 ns
    clock tree: worst sink clock transition 0.082 ns at u_cost_array.held_centre[76]$_DFF_P_/CLK, target 0.105 ns, 0 pins over

with setup and hold met after the stage's repair (``worst slack max 0.00``,
``worst slack min 0.03``) and every memory leading its capture flops by 0.035
to 0.054 ns.

Trial R at global route
-----------------------

.. list-table:: Cells at global route, release 1.2's outline
   :header-rows: 1

   * - Kind
     - final-18: cells
     - final-18: um2
     - Trial R: cells
     - Trial R: um2
   * - Synthesized cells
     - 39,955
     - 804,839
     - 39,955
     - 804,982
   * - Tie cells
     - 6,474
     - 46,986
     - 1,147
     - 8,325
   * - Port buffers
     - 172
     - 1,455
     - 172
     - 1,475
   * - Repair buffers
     - 11,852
     - 116,561
     - 11,890
     - 117,412
   * - Memory channel buffers
     - 212
     - 3,077
     - 212
     - 3,077
   * - Clock tree
     - 2,387
     - 48,341
     - 2,391
     - 48,287
   * - Hold cells
     - 933
     - 15,226
     - 571
     - 9,333
   * - Antenna diodes
     - 37
     - 201
     - 69
     - 376
   * - Total
     - 62,022
     - 1,036,687
     - 56,407
     - 993,266

Of R's hold cells, 73 delay scan inputs where final-18 has 322 in its final
database, 263 the data inputs of gated registers and 225 memory inputs. Global
route had no overflow, and its setup estimate was -0.48 ns against -0.41 ns in
final-18, which the routed ECO repairs.

The outline
-----------

final-18 added 860 um2 from global route to its final database, so R's routed
cell area is taken as 994,126 um2, 1.1774 times the 844,346 um2 of
synthesized cells with scan flops. The core is then
(994,126 + 481,353) / 0.52 = 2,837,460 um2, which at 1.5:1 is 2063.05 um
wide, 2063.52 um on the 0.48 um site, and 1375.92 um high on the 3.78 um row.
The die is 2083.68 x 1389.12 um, 1.5:1, with margins of 10.08 um at each side,
7.56 um at the south edge and 5.64 um at the north edge.

Trial O
-------

The floorplan check passed on trial O's grid database, with the 71 front-end
pins at release 1.2's positions. On the narrower die the last peak pin, at
1049.28 um, stands 7.4 um east of the core's middle, so the check's rule that
the peak stream lies in the west half failed on it. That rule now holds the
south groups in the front end's order along the edge instead. Both new parts
of the check were seen to fail on a bad input: a record with one pin moved,
and a pin-order file that puts a peak pin after the clock pins::

    floorplan check: FAIL peak_data[5] is on Metal2 at 254.880 0.000 um, not on Metal2 at 999.000 0.000 um
    floorplan check: FAIL south_centre pins reach past the first of south_east

.. image:: area-02.png

The picture shows trial O's placement (``scripts/layout_picture.py`` on its
``3_4_place.odb``). The grid takes 27 TopMetal1 straps of each net at a pitch of 76.42 um, and
the feed points were written from this database, 378 for each net. The
placement keeps the units in the data flow's order: the register file under
the peak pins, the cost array and matcher in the south centre, configuration
beside them, the geometry pipeline and sequencer under the pose port and the
gate interpolator towards the gate memories. Placed timing at the slow corner
with ideal clocks read -0.053 ns on ``clk_core`` (6 endpoints) and +0.011 ns
on the matcher.

At global route, with the first version of the clock stage fix, the design
had no overflow (Metal2 54%, Metal3 54%), all 742 trunks passed the trunk
rule, and setup read -0.47 ns. Its 56,271 cells take 991,561 um2, so the
routed utilization is expected at 51.9%.

Not checked
-----------

Neither trial was routed. Trial O's global route ran before the last clock
stage fix, and the clock stage with that fix ran on O's tree alone. The
release build is the first full run of the flow.
