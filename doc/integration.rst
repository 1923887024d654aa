Integration notes
=================

The tracker is one flat hard block, ``mlt_tracker``, that you place between
the front end, which abuts its south-west edge, and the point builder, which
sits across a channel to the south-east. This page gives what the chip needs
to place, feed and connect it. The ports and their protocols are in the
interface description.

Pins
----

Both streams leave the south edge, the peak stream in the west half and the
label stream in the east half, with ``clk_core`` and ``rst_core_n`` between
them. The pose port, its clock and reset, and the scan ports are on the north
edge between the two macro stacks. The pin order is stated once, in
``flow/mlt_tracker/pin_order.txt``, from west to east on each edge, and the
front end's pins must follow the same order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
   * - South, west half
     - ``peak_valid``, ``peak_ready``, ``peak_last``, ``peak_tag[0:1]``, ``peak_data[0:63]``
   * - South, centre
     - ``clk_core``, ``rst_core_n``
   * - South, east half
     - ``label_valid``, ``label_ready``, ``label_last``, ``label_tag[0:1]``, ``label_data[0:63]``
   * - North, centre
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``rst_pose_n``, ``clk_pose``, ``pose_valid``, ``pose_ready``, ``pose_data[0:15]``, ``scan_out[0:7]``

Port budgets
------------

Every output is driven from a register and every data input is registered
before any logic, so the budgets below leave the rest of each period to the
wire and the neighbour. The budgets count from the mean clock arrival at the
block's registers.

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
   * - Scan and resets, and every port in scan shift
     - half the period
     - sg13g2_buf_4, 20 fF

Clocks and resets
-----------------

``clk_core`` runs at 136 MHz and ``clk_pose`` at 50 MHz, asynchronous to each
other. In scan shift both run at 25 MHz. Each reset is asserted
asynchronously and released inside the block through its own synchronizer, so
you can drive it from any source. Hold both resets high during scan shift.

Power
-----

The block has one supply, VDD and VSS, on TopMetal1 straps across the core.
The memories' array supply is joined to VDD inside the block. Connect the
chip's TopMetal2 straps to the block's TopMetal1 straps where they cross.
TopMetal2 over the block is free for the chip.

The block's IR analysis assumes that the chip runs horizontal TopMetal2
straps over the block in VDD and VSS pairs at a pitch of 100 um, with the VDD
strap 25 um and the VSS strap 75 um above the die's south edge and every
100 um after that. The block is fed only at those crossings. Of the 2.5% per
rail that the chip allows, the block's own static drop takes at most 1.0%,
which leaves 1.5% to the chip's grid above it. A coarser TopMetal2 pitch
raises the block's drop, so it must be analysed again before the pitch is
widened.

Scan
----

There are eight chains. Chains 0 to 6 hold ``clk_core`` registers and chain 7
holds ``clk_pose`` registers, so no chain crosses clocks and no lockup latch
is needed. In shift mode set ``scan_en`` and ``scan_mode`` to 1.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views``: the GDS, a LEF abstract, Liberty timing models at the slow
and fast corners, the netlist, the SPEF extracted with the platform's rules,
and the functional SDC. Each Liberty model is written in a session with its
own corner alone, so the fast model carries fast clock-to-output times. The
outline is 2178.72 x 1462.86 um, with the supply pins on TopMetal1 and no
shape on TopMetal2.
