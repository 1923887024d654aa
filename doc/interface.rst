Interface of the multi-line laser tracker
=========================================

The tracker ``mlt_tracker`` takes the ridge peaks of each sensor row from the
front end, labels every peak that it can assign with the laser line (0 to 7)
that made it, and sends the labels to the point builder. This page gives what
you see at the ports and in the configuration registers, in enough detail to
build a testbench from it. The arithmetic behind the predictions is given in
the specification, section "Arithmetic".

Ports
-----

Every port is active high unless its name ends in ``_n``. Every output is
driven from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 136 MHz (7.35 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, asserted asynchronously, released through a synchronizer
   * - ``peak_valid``
     - in
     - 1
     - clk_core
     - Peak stream beat is valid
   * - ``peak_ready``
     - out
     - 1
     - clk_core
     - The block accepts the beat
   * - ``peak_tag``
     - in
     - 2
     - clk_core
     - Beat type, see "Peak stream"
   * - ``peak_last``
     - in
     - 1
     - clk_core
     - Last beat of a row (peak beats only)
   * - ``peak_data``
     - in
     - 64
     - clk_core
     - Beat payload
   * - ``label_valid``
     - out
     - 1
     - clk_core
     - Label stream beat is valid
   * - ``label_ready``
     - in
     - 1
     - clk_core
     - The point builder accepts the beat
   * - ``label_tag``
     - out
     - 2
     - clk_core
     - Beat type, see "Label stream"
   * - ``label_last``
     - out
     - 1
     - clk_core
     - Last beat of a row's output, and every single-beat packet
   * - ``label_data``
     - out
     - 64
     - clk_core
     - Beat payload
   * - ``clk_pose``
     - in
     - 1
     -
     - Pose clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_pose_n``
     - in
     - 1
     - async
     - Pose port reset, asserted asynchronously, released through a synchronizer
   * - ``pose_valid``
     - in
     - 1
     - clk_pose
     - Pose word is valid
   * - ``pose_ready``
     - out
     - 1
     - clk_pose
     - The block accepts the word
   * - ``pose_data``
     - in
     - 16
     - clk_pose
     - Pose word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs; chains 0 to 6 on ``clk_core``, chain 7 on ``clk_pose``
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL until the chains are stitched

Both streams follow the usual valid and ready rules. A beat transfers on a
rising clock edge at which valid and ready are both high. A sender that raises
valid keeps it high, with its payload unchanged, until the beat transfers. A
receiver may raise or drop ready at any time. The block never waits for
``peak_valid`` before it raises ``peak_ready``, and never waits for
``label_ready`` before it raises ``label_valid``.

Peak stream
-----------

``peak_tag`` gives the beat type.

.. list-table::
   :header-rows: 1

   * - ``peak_tag``
     - Beat
     - Payload
   * - 0
     - Peaks of a row
     - Two peaks, the first in bits 31:0, the second in bits 63:32
   * - 1
     - Frame marker
     - Bits 31:0 are a frame tag, returned in the outgoing marker
   * - 2
     - Configuration packet
     - See "Configuration packets"
   * - 3
     - Reserved
     - The beat is accepted and discarded

A row is one or more peak beats (tag 0), of which the last has ``peak_last``
set. Every sensor row must be sent, empty rows included: an empty row is one
beat with two empty peaks and ``peak_last`` set. The block counts rows from
the frame marker, so row numbers slip if a row is left out. ``peak_last`` is
ignored on beats of other tags.

A peak is a 32-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:16
     - Column
     - Unsigned, 1/32 pixel (0 to 1279.97 pixels)
   * - 15:6
     - Intensity
     - Unsigned; 0 marks an empty peak
   * - 5:0
     - Width
     - Unsigned, pixels; carried through, not used

A peak of intensity 0 is empty. It is never held, matched or labelled, so the
unused half of a row's last beat is sent with intensity 0.

The block holds the ``PEAKS`` strongest peaks of each row (10 in this
release). When a row has more, the peaks of lowest intensity are dropped, and
between peaks of equal intensity the later one in the row is dropped. Within
a row the held peaks are numbered by rank: rank 0 is the strongest, and
between equal intensities the earlier peak ranks first. The rank is used only
to break ties in the matching.

A frame marker starts a frame. The first row after it is row 0, and a frame
has 1,024 rows (0 to 1023). Rows after row 1023, and rows before the first
frame marker after a reset, are accepted and discarded without output. A
frame marker that arrives in the middle of a row (after a peak beat without
``peak_last``) discards that partial row. Frames must contain all 1,024 rows
for the predictions to follow the lines; the effect of a short frame is given
in the specification, section "Frame schedule".

Configuration packets
---------------------

A configuration packet is one beat with tag 2.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 for a write, 0 for a read
   * - 47:40
     - Register address
   * - 31:0
     - Write data (ignored on a read)

Other bits are ignored. Every packet gets one response on the label stream.
A write lands in the shadow register set. The shadow set is copied into the
active set, which the tracker uses, when the next frame marker is processed,
so a frame always runs with one configuration. A read returns the shadow
value, that is the last value written, with unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Format
   * - 0x00
     - ``ID``
     - 31:0
     - Read only, 0x4D4C5401 in revision 1 and 0x4D4C5402 in revision 2
   * - 0x01
     - ``PRINCIPAL``
     - 15:0 cx, 31:16 cy
     - Unsigned, 1/32 pixel
   * - 0x02
     - ``FOCAL``
     - 15:0 fx
     - Unsigned, 1/16 pixel
   * - 0x03
     - ``INVERSE_FOCAL``
     - 15:0 kx, 31:16 ky
     - Unsigned, 2^24 / focal length in pixels
   * - 0x04
     - ``LINE_ENABLE``
     - 7:0, and 8 in revision 2
     - Bits 7:0, one for each line; a disabled line is never matched. Bit 8,
       ``REACQUIRE`` (revision 2 only), forces every enabled line onto its
       acquisition window for the frame
   * - 0x10 + 4 l
     - ``PLANE_A`` of line l
     - 15:0 nx, 31:16 ny
     - Signed, 2^-14
   * - 0x11 + 4 l
     - ``PLANE_B`` of line l
     - 15:0 nz, 31:16 d
     - nz signed, 2^-14; d signed, 1/16 mm
   * - 0x12 + 4 l
     - ``GATE`` of line l
     - 12:0 half-width
     - Unsigned, 1/32 pixel
   * - 0x13 + 4 l
     - ``ACQUIRE`` of line l
     - 15:0 centre, 28:16 half-width
     - Unsigned, 1/32 pixel

Line l runs from 0 to 7, so the line registers take addresses 0x10 to 0x2F.
Read ``ID`` to tell the revisions apart. In revision 1, bits 31:8 of
``LINE_ENABLE`` read 0, and in revision 2 bits 31:9.
Every register resets to 0, except ``ID``. Laser plane l is the set of camera
points (X, Y, Z) with nx X + ny Y + nz Z = d. The gate half-width applies to
predicted windows, and the acquisition window is used for a line that has no
prediction at a row.

While the active ``REACQUIRE`` is 1, every enabled line uses its acquisition
window at every row of the frame, whether or not it has a prediction, and bit
18 of every label is 0. Nothing else changes: the frame's matched points are
triangulated and written as in any other frame, so they are the predictions
of the next frame. ``REACQUIRE`` is written, read back and applied at the
frame marker like every other bit, and a core reset clears it. Set it for one
frame to recover lines whose predictions are valid but wrong, for example
after a short frame or after the scanner has lost the lines, and clear it
again for the next frame.

A write to ``ID`` or to an unused address, and a read of an unused address,
change nothing and return the error flag.

Label stream
------------

``label_tag`` gives the beat type.

.. list-table::
   :header-rows: 1

   * - ``label_tag``
     - Beat
     - ``label_last``
   * - 0
     - Label of one matched peak
     - 1 on the last label of the row
   * - 1
     - Frame marker
     - 1
   * - 2
     - Configuration response
     - 1
   * - 3
     - Row without labels
     - 1

Every row of a frame (rows 0 to 1023) gives either its labels or one beat of
tag 3, so the point builder sees exactly one ``label_last`` for each row.
Labels of one row leave in ascending line order.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - Label (tag 0)
     - 63:32
     - The peak, as received
   * -
     - 31:22
     - Row number
   * -
     - 21:19
     - Line number
   * -
     - 18
     - 1 if the line's window came from a prediction, 0 if from its acquisition window
   * -
     - 17:13
     - 0
   * -
     - 12:0
     - Cost, the distance from the window centre in 1/32 pixel
   * - Frame marker (tag 1)
     - 63:32
     - Frame tag from the incoming marker
   * -
     - 31:1
     - 0
   * -
     - 0
     - 1 if a pose was applied to this frame, 0 if it is predicted with no motion
   * - Configuration response (tag 2)
     - 63
     - 1 for a write, 0 for a read
   * -
     - 62
     - Error flag
   * -
     - 61:48
     - 0
   * -
     - 47:40
     - Register address
   * -
     - 39:32
     - 0
   * -
     - 31:0
     - Shadow value after the access, 0 with the error flag
   * - Row without labels (tag 3)
     - 31:22
     - Row number
   * -
     - others
     - 0

Output order
------------

Labels, row beats, frame markers and configuration responses leave in the
order in which the beats that caused them were accepted. A row counts as
accepted with its last beat. A frame marker or a configuration response
therefore waits until every row accepted before it has left, and a response
to a packet sent in the middle of a row leaves ahead of that row's labels.

Matching
--------

For each row, each enabled line has a window (centre c and half-width h, both
in 1/32 pixel). A held peak at column u bids for the line when ``|u - c|`` is at
most h, with the cost ``|u - c|``. The block then assigns peaks to lines as a
sequential greedy assignment would: of all bids whose line and peak are both
still free, the one of least cost is taken, ties going to the lower line
number and then to the lower peak rank, until no bid is left. Each line gets
at most one peak and each peak at most one line.

Each line's window at a row comes from the previous frame's points under the
new pose, interpolated between the two sample rows around the row. A line
with no prediction at a row uses its acquisition window. The specification
gives the exact arithmetic.

Timing
------

With ``label_ready`` held high from the acceptance of a row's last peak beat
until its last output beat, that beat transfers at most 40 ``clk_core``
cycles after the acceptance. Rows of 12 peaks offered back to back are
accepted at a mean of well under 332 cycles a row. ``peak_ready`` is low
while ``rst_core_n`` is asserted, for the memory clear of 256 cycles after it
is released, from the acceptance of each frame marker until it has been
processed, which takes at most 320 cycles once the rows accepted before it
have finished their work if ``label_ready`` is held high, while the windows of the next row's band are still
being written, and whenever the matcher or the output queue is busy. A
sender must not assume any other pattern.

Pose port
---------

A pose is twelve 16-bit words sent in this order: r00, r01, r02, r10, r11,
r12, r20, r21, r22, tx, ty, tz. R is signed with 2^-14 units and t is signed
in 1/16 mm. A point C in the camera frame of the frame is at R C + t in the
scanner's world frame.

The pose of frame N must be sent before frame N's marker, and the next pose
must not start before that marker is accepted. The words of one pose must
follow each other with gaps of fewer than 16 ``clk_pose`` cycles, and
consecutive poses must be separated by at least 16 cycles with ``pose_valid``
low. The word count returns to 0 after 16 rising edges of ``clk_pose`` at
which ``pose_valid`` is low, so the first word accepted after such a gap is
word 0 of a pose, and a pose that was cut short by ``rst_pose_n`` is
discarded. ``clk_pose`` may stop only while ``rst_pose_n`` is held low. A
pose that the core had already taken is still applied, and every later frame
is predicted with no motion.

``pose_ready`` falls after the twelfth word while the pose crosses to the core
clock, and rises again when the core has taken it. The crossing is a
four-phase handshake through two-stage synchronizers, and its edges follow
each other as listed below, each the first edge of its clock after the one
before it. Count from the ``clk_pose`` edge that accepts the twelfth word.

#. The request rises at the next ``clk_pose`` edge.
#. The core samples it at two ``clk_core`` edges and raises its acknowledge
   at the third.
#. The port samples the acknowledge at two ``clk_pose`` edges and drops the
   request at the third.
#. The core samples the fall at two ``clk_core`` edges and drops the
   acknowledge at the third.
#. The port samples that at two ``clk_pose`` edges, and ``pose_ready`` is
   driven high by the third.

An edge of one clock that falls inside the other's setup and hold window
can be taken one edge later. The list holds while neither reset is asserted
and no frame marker waits. The core takes no pose from the acceptance of a
frame marker until the marker starts (below), so step 2 then waits until it
has started.

A pose whose twelfth word is accepted at least 200 ns before the next frame
marker is accepted is applied to that marker's frame. One accepted after the
marker is not, and is held for the next frame. Between the two, the pose is
applied to this frame, or it is held and applied to the next one, and which
one is not specified. In the second case this frame gets the pose that was held
before it, or no motion if there was none.

The core composes the motion of each pose that it takes on the geometry
pipeline, which takes 63 ``clk_core`` cycles. A newer complete pose replaces
an older one that is still held, and a composition of the older pose that is
still under way is dropped. A marker is processed in two steps. It starts
once the rows accepted before it have finished their work and the motion of
the pose that the core holds has been composed. At its start it takes that
pose, and the slot is emptied. A pose that reaches the core after the start
is held for the next frame. The marker ends when ``peak_ready`` is driven
high again (Timing).

A reset of either side between the twelfth word and the marker can lose the
pose (Resets). A frame without a pose is predicted with no motion, and its
outgoing marker says so.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_core_n`` alone
     - 4 ``clk_core`` cycles
     - Clears every register of the core clock domain: the configuration
       (shadow and active), the held pose, the reference pose, the row in
       progress and the output queue. Beats in flight are lost. After
       release the block writes every point and window entry invalid, which
       takes 256 cycles, with ``peak_ready`` low. Then it waits for a frame
       marker. A pose whose twelfth word was accepted before the release and
       that no frame marker has applied is either delivered after the
       release or lost, and which is not specified. The pose port is not
       reset, so a pose whose twelfth word is accepted after the release is
       delivered.
   * - ``rst_pose_n`` alone
     - 4 ``clk_pose`` cycles
     - Clears the word count, the crossing request and the input register.
       The pose bank is not cleared, because the core may be reading it.
       ``pose_ready`` stays low until the core's acknowledge reads low. A pose
       whose transfer is under way is either delivered or lost. The core
       domain is unaffected.
   * - Both together
     - Both lengths
     - Both of the above.

Each reset is released through a two-stage synchronizer in its own clock
domain, and the port's ready output then rises a fixed number of edges later.
Count the rising edges of the port's clock from the first one after the
release. When the release meets the synchronizer's recovery and removal
times, the ready output is low up to the edge in the table, is driven high
by that edge, and the first transfer can take place on the next one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Output
     - Clock
     - Driven high by edge
     - First transfer on edge
   * - ``rst_core_n``
     - ``peak_ready``
     - ``clk_core``
     - 259
     - 260
   * - ``rst_pose_n``
     - ``pose_ready``
     - ``clk_pose``
     - 5
     - 6

The core count is made of the two synchronizer stages, the memory clear of
256 cycles and the register that drives ``peak_ready``. The pose count is
made of the two synchronizer stages, two cycles in which the acknowledge
synchronizer refills and the register that drives ``pose_ready``. A release inside the
recovery or removal window of an edge can be taken at that edge or at the
next one, so the count then has one cycle of uncertainty. The pose count
holds while ``clk_core`` runs or ``rst_core_n`` is asserted, because
``pose_ready`` also waits for the core's acknowledge to read low. The counts
apply while ``scan_mode`` is 0.

No port accepts a transfer while the logic behind it is in reset:
``peak_ready`` and ``label_valid`` are low while ``rst_core_n`` is asserted,
and ``pose_ready`` is low while ``rst_pose_n`` is asserted. While
``scan_mode`` is 1, each reset reaches the registers straight from its port,
so that no scan chain can reset the core in the middle of a shift; the tester
holds both resets high during shift.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both are
1 and both clocks run at 25 MHz. Chains 0 to 6 hold ``clk_core`` registers and
chain 7 holds ``clk_pose`` registers, so no chain crosses clocks.
