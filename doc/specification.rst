Specification of the multi-line laser tracker
=============================================

The multi-line laser tracker labels each ridge peak of a 1,280 x 1,024 sensor
row with the laser line (0 to 7) that made it. For every row it predicts where
each line crosses the row from the previous frame's 3D points under the new
inertial pose, gates the row's peaks against those predictions, and resolves
conflicts with a greedy matcher. Matched peaks on every eighth row are
triangulated into 3D points for the next frame. The block ``mlt_tracker`` is
built flat as one level in IHP SG13G2 at 136 MHz. The ports, beat formats and
registers are given in the interface description.

Rates
-----

The sensor delivers 400 frames/s of 1,024 rows. At 136 MHz (7.35 ns) a row
therefore has 332 ``clk_core`` cycles (136 MHz / 409,600 rows/s = 332.03).
The block holds ``PEAKS`` peaks of each row, 10 in this release, and must
emit a row's last label within 40 cycles of its last peak beat.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Stream parser
     - ``peak_parser``, ``peak_regfile``
     - Decodes tags, counts rows, keeps the ``PEAKS`` strongest peaks of a row in
       a double-buffered register file sorted by rank, passes configuration
       packets and markers on in order
   * - Configuration
     - ``config_regs``
     - Shadow and active register sets; the shadow set is copied at a frame marker
   * - Pose port
     - ``pose_port``, ``pose_sync``
     - Collects twelve words in ``clk_pose`` and passes the held bank to
       ``clk_core`` with a four-phase request and acknowledge
   * - Geometry pipeline
     - ``geometry_pipe``, ``reciprocal``
     - Motion composition, projection and triangulation on one 17 x 17
       multiplier with a serial divider; one projection or triangulation
       every 12 cycles
   * - Sequencer
     - ``track_sequencer``
     - Schedules the geometry operations, owns the memory ports, clears both
       memories after reset, paces ``peak_ready``
   * - Gate interpolator
     - ``gate_interp``
     - Reads a band's two sample rows of windows and interpolates the window
       of each line for each row
   * - Cost array
     - ``cost_array``
     - ceil(``PEAKS`` / 2) x 8 distance cells, used in two passes over the held peaks
   * - Greedy matcher
     - ``greedy_matcher``
     - Mutual-choice rounds over the free-masked costs
   * - Label output
     - ``label_output``
     - Formats labels, row beats, markers and responses into one stream with a
       queue
   * - Wrappers
     - ``point_sram``, ``gate_sram``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     - Memories, clock gates (sg13g2_slgcp_1) and synchronizers

Arithmetic
----------

All quantities are integers. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``bitlength(a)`` of a positive integer is the
position of its highest set bit plus one. A result marked invalid makes the
whole point or window invalid.

Formats:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Column u, cx, window centre
     - Unsigned 16 bits, 1/32 pixel
   * - Row v
     - 0 to 1023, converted to 1/32 pixel as v << 5
   * - fx
     - Unsigned 16 bits, 1/16 pixel
   * - kx, ky
     - Unsigned 16 bits, 2^24 / focal length in pixels
   * - Ray components rx, ry; plane normal; rotation entries
     - Signed 16 bits, 2^-14
   * - Point X, Y, Z; plane offset d; translation
     - Signed 16 bits, 1/16 mm (Z = 0 marks an invalid point)
   * - Gate half-width
     - Unsigned 13 bits, 1/32 pixel

The constants are ``ZMIN`` = 64 (4 mm) and ``DEN_MIN`` = 1024 (1/16).

Reciprocal. For 32,768 <= m <= 65,535, ``RECIP(m) = min(65535, floor(2^31 / m))``.
The unit computes it exactly by restoring division, two quotient bits a
cycle for 8 cycles.

Motion composition. When a pose (Rn, tn) arrives, the motion from the
reference pose (Ro, to) is composed for rows i = 0 and i = 2 only, because
projection needs only X' and Z'::

    M[i][j] = sat16((Rn[0][i]*Ro[0][j] + Rn[1][i]*Ro[1][j] + Rn[2][i]*Ro[2][j]) >>> 14)
    T[i]    = sat16((Rn[0][i]*(to[0]-tn[0]) + Rn[1][i]*(to[1]-tn[1]) + Rn[2][i]*(to[2]-tn[2])) >>> 14)

``sat16`` clamps to -32,768 and 32,767. The reference pose after reset is the
identity (16,384 on the diagonal) with zero translation. A frame without a
pose uses the identity motion: M[0] = (16384, 0, 0), M[2] = (0, 0, 16384),
T = (0, 0).

Projection of a point (X, Y, Z), valid when Z is not 0::

    Xp = ((M[0][0]*X + M[0][1]*Y + M[0][2]*Z) >>> 14) + T[0]      invalid unless -32768 <= Xp <= 32767
    Zp = ((M[2][0]*X + M[2][1]*Y + M[2][2]*Z) >>> 14) + T[2]      invalid unless ZMIN <= Zp <= 32767
    k  = bitlength(Zp)
    y  = RECIP(Zp << (16 - k))
    q  = (Xp * y) >>> (k + 1)                                      invalid unless -32768 <= q <= 32767
    c  = cx + ((fx * q) >>> 13)                                    invalid unless 0 <= c <= 65535

The window written for the point has centre c, the line's gate half-width
and the valid flag. An invalid projection writes an invalid window.

Triangulation of a matched peak at column u on sample row v for line l::

    rx  = sat16(((u - cx) * kx) >>> 15)
    ry  = sat16((((v << 5) - cy) * ky) >>> 15)
    den = sat16((nx*rx + ny*ry + nz*16384) >>> 14)                 invalid if |den| < DEN_MIN
    a   = |den|
    k   = bitlength(a)
    y   = RECIP(a << (16 - k))
    t   = (d * y) >>> (k + 1), negated when den < 0                invalid unless ZMIN <= t <= 32767
    X   = (t * rx) >>> 14                                          invalid unless -32768 <= X <= 32767
    Y   = (t * ry) >>> 14                                          invalid unless -32768 <= Y <= 32767
    Z   = t

An invalid triangulation writes the point (0, 0, 0).

Window interpolation. Row r lies in band b = r >> 3, at step s = r & 7,
between sample rows 8b and 8b + 8. Let w0 be line l's window at sample row
8b and w1 its window at sample row 8b + 8 (for band 127, w1 = w0)::

    both valid:   c = c0 + (((c1 - c0) * s) >>> 3),  h = h0 + (((h1 - h0) * s) >>> 3)
    only w0:      c = c0, h = h0
    only w1:      c = c1, h = h1
    neither:      c, h = the line's acquisition window (not a prediction)

Cost. A held peak at column u bids for an enabled line when ``|u - c| <= h``,
with cost ``|u - c|``, which fits 13 bits because h does.

Because the window is stored at the sample row where the point was measured,
the prediction ignores the vertical image motion of the point between frames.
At 400 frames/s that motion is a few rows, and a laser line's column changes
slowly along the rows, so the gate half-width absorbs it.

Frame schedule
--------------

The point memory holds, for each line l and sample row 8j (j = 0 to 127),
the point measured at that row in the previous frame. The window memory
holds, for the same entries, the window predicted for this frame. Both are
single-buffered, and the schedule reads every entry before it is overwritten:

1. At a frame marker, the shadow configuration becomes active and the held
   pose becomes the frame's motion and the new reference pose. The points of
   sample rows 0 and 8 are projected and their windows written.
   ``peak_ready`` is low from the acceptance of the marker until it has been
   processed, which takes at most 320 cycles once the rows accepted before
   it have finished their work, with ``label_ready`` held high. That is less
   than one sensor row (332 cycles), so the front end holds at most one row.
2. When row 8b of the frame is accepted (b = 0 to 125), the points of sample
   row 8(b + 2) are projected and their windows written.
3. Every point is set invalid as it is read for projection, so a line that
   this frame does not match at a sample row leaves no stale point.
4. When a sample row 8b is matched, each matched line's peak is triangulated
   and written as the point of (l, 8b).
5. Row r of the frame uses the windows of sample rows 8b and 8b + 8, which
   steps 1 and 2 wrote before row 8b arrived.
6. After a reset the sequencer writes every entry of both memories invalid.

A frame marker takes effect after every operation of the rows accepted
before it has finished. A frame that ends before row 1023 leaves the points
of the sample rows that it did not reach from an earlier frame; the next
frame projects them as if they were its previous frame's.

A marker starts once the rows accepted before it have finished their work
and the motion of the held pose has been composed, and it ends when
``peak_ready`` rises. The core takes no pose from the port from the
acceptance of a marker until its start, so a pose that reaches the core in
that time stays in the port's bank, with ``pose_ready`` low, and belongs to
the next frame. A pose that the core takes replaces the held one, and its
motion is composed on the geometry pipeline ahead of any projection or
triangulation, but not while a marker makes its own windows. The result goes
to a register of its own, apart from the frame's motion, which the
projections still queued for the current frame go on using. A composition
of a replaced pose that is still under way is dropped. Every pose that the
core took before a marker's acceptance is therefore applied to that frame,
unless a newer one replaces it.

Two bounds follow. A pose needs at most about 60 ns from its twelfth word to
reach the core (one ``clk_pose`` cycle, three ``clk_core`` edges, one edge
taken late and the crossing's wire), so one that is complete 200 ns before
the marker's acceptance is always taken before it. A marker's own work is
the 16 projections of sample rows 0 and 8, accepted one every 12 cycles, the
last window written 28 cycles after the last acceptance, and the
interpolation of row 0's windows, 232 to 233 cycles in all on the bench.
Because no pose is taken while a marker waits, the most that it waits for
before that work is one composition of 63 cycles, with up to 2 cycles for a
replaced one to leave the pipeline. The worst case is a pose that replaces
one under composition in the cycle before the marker's acceptance, about
2 + 63 + 233 cycles (with a cycle or two of hand-over between the steps,
about 300) from the acceptance once the rows before it are done, against
the budget of 320. Compositions may run during the memory clear
after a reset, which ends before the first marker can be accepted.

Seen at the ports, the rows' work ends at most about 290 cycles after the
acceptance of the last row before the marker. A sample row 8b can leave one
composition, the 8 projections of sample row 8(b + 2), which start at its
acceptance, and its own 8 triangulations, which follow its labels, so 63 +
16 x 12 + 31 cycles in all. With
``label_ready`` held high, ``peak_ready`` therefore rises at most about
530 cycles after the later of the marker's acceptance and the last row's.

Such stale points, or points left from before the scanner lost the lines
(fast motion, an occlusion), give predictions that are valid but wrong, and a
line with a valid prediction is never gated by its acquisition window. Set
``REACQUIRE`` (bit 8 of ``LINE_ENABLE``) for the next frame.
While it is active, every enabled line is gated by its acquisition window at
every row, and the points that the frame matches are triangulated as usual.
Clear it for the frame after, which then projects those points. Without it,
the only recovery is to disable the lines for a frame, which loses that
frame's labels, or to reset the block.

Matcher
-------

The matcher assigns one pair in each round. A round finds the least cost
among the bids whose line and peak are both still free, with ties going to the
lower line and then to the lower peak rank. That line and peak are assigned
and leave the free sets. A round takes three cycles, over which the search
through the 13-bit costs is split, and at most eight rounds are needed
because each assigns one line. The winner of a round is applied to the
free sets at the start of the next round, so that the update is not at the
end of the loop. The matcher stops when no free bid is left, which it sees
one cycle into the next round: a row with R assigned pairs takes 3R + 1
cycles from start to done for R below 8, eight pairs take 24 cycles, and a
row with no bid takes one cycle.

Repeatedly taking the least free bid, in this tie order, is the definition
of the sequential greedy assignment, so the matcher gives the same lines,
ranks and costs as the reference model for every row.

Row pipeline
------------

Cycles are counted in ``clk_core`` from the acceptance of a row's last beat
(cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - Banks swap; the row's windows are ready
   * - 2 to 4
     - Cost array registers its inputs, then computes the costs of the first
       half of the peaks and then of the rest
   * - 5 to 28
     - At most eight rounds of three cycles
   * - 29
     - Labels queued
   * - 30 to 37
     - At most eight label beats are driven, one a cycle, and each transfers
       at the next edge, the last in cycle 38

``peak_ready`` is held low while the matcher's worst-case remaining work on
the previous row would make the next row miss the 40-cycle bound, so
back-to-back rows are paced at about 33 cycles for rows of 12 peaks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
     - Address
   * - Points
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - {Z, Y, X}
     - {line bit, sample row}
   * - Windows
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - {0, 0, valid, half-width[12:0], centre[15:0]}
     - {line bit, sample row}

Macro m holds lines 2m and 2m + 1. A_DLY is tied high, the BIST inputs low
and the bit masks high, inside the wrappers. Read data is registered by flops
at the DOUT pins with no logic in between.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 7.35 ns (136 MHz) in ``func``, 40 ns in ``shift``
     - Everything but the pose port
   * - ``clk_pose``
     - 20 ns (50 MHz) in ``func``, 40 ns in ``shift``
     - ``pose_port`` and the pose side of ``pose_sync``

The two clocks are asynchronous. Only three things cross between them: the
request and the acknowledge, each through a two-flop ``sync_cell``, and the
held pose bank, which is stable from before the request rises until the
acknowledge has been seen. The crossings are bounded to one core period by
``set_max_delay -ignore_clock_latency``.

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` in its own domain. In scan test mode the synchronizer is
bypassed, so that no scan chain can reset the core in the middle of a shift.

Clock gating
~~~~~~~~~~~~

A row's work takes 36 of its 332 cycles, so most registers hold their value
in most cycles. Each register group that loads in a few cycles of a row is
therefore clocked only in those cycles, through a ``clock_gate``
(sg13g2_slgcp_1) whose enable is the group's own load condition. The gated
registers have no hold mux. The gate's test enable is ``scan_en``, so every
scan chain shifts through the gates. Release 1.1 gated the configuration,
pose, reference, motion and peak registers with 63 gates. Release 1.2 adds
48 gates for the registers that work on each row, so that 111 gates (99 on
``clk_core``, 12 on ``clk_pose``) clock 7,895 of the RTL's 8,714 register
bits.

Every enable comes from flops through a few gates, because the gate's clock
arrives ahead of its registers' clocks and leaves the enable less of the
cycle than a register's data. No input port reaches an enable in the same
cycle. A register that loaded in every cycle but is read only while its unit
works is gated on the cycles in which the unit works, and the reason is
stated in the RTL beside the gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates and enables
     - Registers
     - Why the gate is there
   * - Cost array
     - ``start``; ``start | first_pass``; ``first_pass``; ``second_pass``
     - The row's windows and the rest of the peaks (325 bits), the pass's peaks (85), the bids and costs of the first and the second pass (560 each)
     - The cells' inputs change only at a start, and each half of the costs loads once a row. The second half reloaded in every cycle in release 1.1, and no reader sees the cycle that the gate drops.
   * - Greedy matcher
     - ``working``; ``third_cycle & ~line_matched[l]`` for each line
     - The carries between a round's cycles (304 bits); each line's peak and cost (17 bits a line)
     - The carries are read only in the cycle after a working cycle.
   * - Geometry pipeline
     - ``accept``; ``accept || front_step != 0``; the front and back steps with ``inverse_done``; ``accumulate_2``; the step that loads each of ``front_x``, ``front_y``, the middle and back registers and each result word
     - Operands (156 bits), rings (240), multiplier and product (73), sum (34), front, middle and back registers (141), result words, tag and code (140), and the divider (47)
     - An operation takes at most 63 cycles, and the pipeline takes about 130 operations in 64 rows. The rings turn only while an operation reads them.
   * - Gate interpolator
     - ``capture_valid[1] && capture_slot[1] == s`` for each of four slots; ``computing``
     - The sample rows' windows (120 bits a slot); the interpolation step (89)
     - The windows load once a band, the step only while the lines are worked through.
   * - Sequencer
     - ``res_valid``; ``read_state == 2``; ``triangulation_collect & emit_select[l]`` for each line
     - The result for the memory write (48), the point read for projection (48), each line's triangulation column (16)
     - A column loads while its line is the next to leave, and any extra load while ``label_ready`` is low writes the value that the advancing load writes.
   * - Label output
     - ``row_load``; ``packet_push``
     - The matched row (155), the queued marker or response (66)
     - The output stage itself stays free, because it loads on ``label_ready``.
   * - Configuration
     - ``request``
     - The response (64)
     - A response is formed once a configuration packet.

These stay on the free clock: the memory capture flops and the memory
clocks, on their branches ahead of every gate; the synchronizers, the reset
synchronizers and the pose crossing's handshake flops; the input stream's
first stage, which loads on ``peak_valid``; the label output stage; and the
counters and small control registers, which load in most cycles or are too
small to pay for a gate. A closed gate costs about as much as one free
register bit with its tree, so it pays for a group of 2 bits or more. The
run record ``runs/gating-01.rst`` gives the measurements behind each group.
``make gate-activity`` runs the bench's workload and holds the fraction of
cycles in which each gate's enable is high to its bound in
``scripts/activity/gate_bounds.tsv``.

The clock enters at the south edge centre. Clock nets above the leaf level
run on Metal4 and Metal5 only, at double width and double spacing, north
through the centre and into the memory channels from their open ends, so
that no trunk crosses a macro. A trunk wire below Metal4 is accepted only as
the access to one pin. It must join no other pin of the net, whatever its
length, and it must stay within 3.0 um of the pin's box. A trunk 0.40 um wide
at 0.42 um spacing needs a Metal4 track with both neighbouring 0.48 um tracks
free, and a Metal3 jog over three taken tracks to such a track ends 2.55 um
beyond the pin with its via landing. The 3.0 um is the Metal3 window of the
trunk repair, so that access kept within a pin's own window passes. The tree
targets are 0.6 ns of skew and 2.7 ns of insertion delay at the slow corner.
Leaf clusters have at most eight sinks
because of the library's fanout limit of 8. A clock gate (sg13g2_slgcp_1)
drives one buffer, which drives the gated registers, because the gate alone
reaches 0.26 ns of transition at the slow corner with eight loads.

The tree is designed for power, because it runs every cycle while the
registers behind the clock gates are idle most of the time. The tree builder
builds it from the cells below, and a sizing stage then enlarges any buffer
whose loads miss the transition targets and balances the clock gates. Each
size is chosen from the load that the cell drives.

.. list-table::
   :header-rows: 1

   * - Part
     - Cell
     - Load
     - Reason
   * - Leaf buffer (the builder's sink buffer)
     - sg13g2_buf_4
     - Up to eight register clock pins in a cluster at most 60 um across, about 35 fF
     - Meets 0.105 ns at the typical corner with room, and its input is 3.7 fF, where sg13g2_buf_16's is 17.0 fF. An sg13g2_buf_2 leaf reaches the typical target at about 49 fF, and the leaves below it slow the tree unevenly.
   * - Levels above the leaves, branch points and root
     - sg13g2_buf_8
     - A few leaf inputs and up to 300 um of Metal4 or Metal5 wire
     - Smaller cells here moved the free registers' tree past the 0.6 ns skew and the 2.7 ns insertion delay in trial.
   * - Clock gate feed
     - sg13g2_buf_2, enlarged where the load needs it
     - One clock gate pin
     - The feed switches in every cycle whatever the gate's enable, and its one load needs no more. It costs about a third of a closed gate's power as sg13g2_buf_4 did (``runs/gating-01.rst``).
   * - Clock gate output, memory branch and leaf buffers
     - sg13g2_buf_4, enlarged where the load needs it
     - A gated tree's root, or a memory branch of up to seven leaves
     - These start at the leaf size. The memory's own leaf buffer takes the largest size of its capture flops' leaves, so that its single load keeps the memory clock ahead of theirs.
   * - Any buffer of the tree
     - The next size up, repeated
     - Its own net, on estimated wires
     - The sizing stage enlarges a buffer until the transition at every pin that it drives is within 0.175 ns at the slow corner and 0.105 ns at the typical one, and a further 5% inside both. These targets are the grade's 0.25 ns and sign-off's 150 ps less 30% for the extracted wires. No buffer is made smaller than the builder built it, because that undoes the builder's balance.

The builder balances the clock gates of ``clk_core`` against its own
estimate of the register tree, through chains of delay buffers, and the
sizing moves that estimate. A gated register's clock also passes three cells
more than a free one's (the feed buffer, the gate and its buffer). The sizing
stage therefore takes one arrival window over every register, gated and
free, and hangs each gate's feed buffer again on the free tree net nearest in
time to where the gate's registers meet the middle of that window. It then
hangs each memory branch again against the same window, so that the port
registers, the capture flops and the gated groups share it, and removes the
buffers left driving nothing. No balancing load is used: the skew limit is
met without them, and in trial they cost 2.4 mW and balanced nothing.

Release 1.3 made that balancing hold on a new floorplan, where the builder's
tree came out differently (``runs/area-02.rst``). The delay chain in front of
the register tree is cut only while a register other than a capture flop
arrives late, because a memory branch can hang on the chain itself, where a
cut does not move it. After the gates, each leaf buffer of free registers
whose middle lies more than 0.15 ns from the window's middle, and each free
register that the builder hung beside the buffers of an upper level, is hung
again in the same way. A memory branch that is more than 0.1 ns early with no
later net nearby gets one sg13g2_buf_2 in front of its branch buffer, which
delays the memory and its capture flops alike. A buffer that misses its
transition targets at the largest size, even at the middle of its loads,
shares them with a second buffer of its size on the same input, and the free
registers are balanced once more. No feed is hung inside a memory's branch
or below itself. The nets of the leaves that move in a pass are not offered
to other leaves in that pass, because the nets are timed once before the
moves and a leaf hung below a moving one would move twice.

The tree then gives a little useful skew. A free register whose outputs have
less than 0.2 ns of setup slack at the slow corner is hung on the open tree
net nearest the window's earliest arrival, as far as its own input keeps
0.5 ns of slack. Port registers keep their place, because sign-off holds the
skew among them, and so do the memory capture flops. The target lies inside
the window, so the skew does not grow. The step exists for the configuration
read mux, which runs from the free address registers through about 3 ns of
logic at the largest drive to the response registers behind their gate. On
final-20's placement it moved 15 registers, among them the address
registers from 2.27 to 2.12 ns (``runs/cts-early-01.rst``).

The tree takes three stages of the flow, each with its own database. The
first builds it: the builder's tree, then a branch for each memory and its
capture flops, hung on the free tree net nearest in time to the registers'
median less two stages of 0.24 ns (half the branch's measured delay at the
slow corner), and the buffers round each clock gate. The second sizes and
balances it, in a session of its own, because the session that built the tree
estimated no wire on some of the builder's nets. The third legalises, then repairs setup and
hold at both corners, legalises and estimates the wires again, and repeats
that until the legal placement meets both, in up to four passes. Its timing
does not follow a legalisation until the wires are estimated again, and in
final-21 the single repair read 0.00 ns before legalising where the stage's
report read -0.124 ns after it (``runs/cts-reads-01.rst``). On the routed, extracted database of
final-21, the build of release 1.3, each memory's clock leads its capture
flops' by 0.030 to 0.065 ns at the slow corner (0.032 to 0.064 ns in
final-18), within the 0 to 0.15 ns that the read path allows.

The tree as built in release 1.3 (the run final-21) is given below. A level
is a buffer or clock gate between the clock pin and a register or memory
clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins
     - Levels
     - Buffers above the leaf level
     - Leaf buffers
     - Clock gates
     - Balancing loads
   * - ``clk_core``
     - 7,994
     - 10 to 14
     - 433 sg13g2_buf_8, 105 sg13g2_buf_2 (99 gate feeds, 6 memory branch delays), 18 sg13g2_buf_4, 37 sg13g2_buf_16
     - 807 sg13g2_buf_4, 885 sg13g2_buf_8, 10 sg13g2_buf_16
     - 99
     - 0
   * - ``clk_pose``
     - 231
     - 7 to 8
     - 22 sg13g2_buf_8, 12 sg13g2_buf_2 (gate feeds), 3 sg13g2_buf_4
     - 56 sg13g2_buf_8
     - 12
     - 0

Of the 2,388 buffers, 117 are sg13g2_buf_2, 828 sg13g2_buf_4, 1,396
sg13g2_buf_8 and 47 sg13g2_buf_16. Release 1.2's tree (final-18) held 2,387
buffers on the same levels, and release 1.1's (final-14) 2,054 buffers and
63 gates, on 8 to 12 levels of ``clk_core``, with 1,023 sg13g2_buf_4 and 463
sg13g2_buf_8 leaves. On the routed, extracted database of final-21 the tree
reaches 1.823 to 2.321 ns of insertion delay and 0.497 ns of skew on
``clk_core`` at the slow corner (1.721 to 2.278 ns and 0.557 ns in
final-18), and its worst clock pin transition is 0.120 ns at the slow corner
and 0.074 ns at the typical one. At the workload's activity it takes
6.66 mW of the block's 19.58 mW, and at the sensor rate 4.80 mW of
10.44 mW (integration notes, section "Power"). In release 1.2 it took
6.87 mW of 19.81 mW, in release 1.1 14.32 mW of 43.86 mW, and in release 1.0
32.71 mW of 62.42 mW. The gating of release 1.2 also moved the registers'
clocks and shortened the gated registers' data paths by their hold muxes:
final-18 needed 945 hold cells, 455 of them on the data inputs of gated
registers, where final-14 needed 444 with 10 there, and final-11 535
(``runs/final-18.rst``). With the scan chains ordered within the gated
groups, final-21 needs 552, 297 of them on the data inputs of gated
registers and 55 on scan inputs (``runs/final-21.rst``).

Design for test
---------------

Every register of the design is a scan flop with reset (sg13g2_sdfrbpq_1 or
sg13g2_sdfrbpq_2) on one of eight chains: chains 0 to 6 on ``clk_core`` and
chain 7 on ``clk_pose``, so that no chain crosses clocks. The flow swaps the
flops before the power grid and stitches the chains after global placement
(Implementation flow). The spare flops (Spare cells) are on no chain.

``scan_mode`` selects test. While it is 1, each ``reset_sync`` passes its
port straight to its domain, so that no chain can reset a domain in the
middle of a shift. ``scan_en`` selects every scan flop's scan input and, on
the test enable of every clock gate, opens all 111 gates, so that every chain
shifts through them.

``scan_en`` reaches the scan enable of the 8,217 scan flops and the test
enable of the 111 clock gates. The flow frees it in every repair session, so
that the repair stage builds its buffer tree within the grade's transition
and fanout limits at placement and every later repair keeps it there. In
final-21 the network held 1,939 buffers and reached 0.334 ns of transition
at a flop and 0.335 ns at a clock gate at the slow corner
(``runs/scan-enable-01.rst``).

The functional mode holds ``scan_en`` and ``scan_mode`` at 0. The shift mode
holds ``scan_mode`` at 1 and leaves ``scan_en`` free, so that sign-off times
shift and capture at the tester's 40 ns period, and its transition,
capacitance and fanout checks judge the scan enable network. The tester
changes ``scan_en`` only while both clocks are low, within half a period of
each clock's rising edge, and the constraints give ``scan_en`` that input
delay (0 to 20 ns) on each clock. The two test clocks have no other phase
relation, and ``scan_en`` reaches flops and gates of both. The pose crossing's
bounds end at the synchronizers' data pins, because ``scan_en`` also reaches
their first stages. The flow's sessions give ``scan_en`` the pose clock's
input delay beside the core clock's, so that hold repair sees both. The pose
clock's tree is short, and a change that the tester makes at its edge reaches
the core's gated registers before their clock.

Floorplan
---------

The core is a rectangle with a 1.5:1 aspect ratio, long side horizontal, at
52% utilization: standard cells of the routed design, without fill, plus the
macros, over the core area. The eight macros take 481,353 um2
(4 x 596.48 x 118.78 plus 4 x 416.64 x 118.78), so the core area is
(cells + 481,353) / 0.52.

The outline is fixed at RTL freeze from the measured cell area. At the first
freeze the RTL synthesized to 885,396 um2 of cells with scan flops, which
the flow of release 1.0 grew by 1.28 to about 1,133,000 um2, and the core was
2158.56 x 1440.18 um. The RTL was frozen again at d21d017 for release 1.2's
clock gating, which removed the hold muxes of the gated registers, and
release 1.1's tree had already taken 58,700 um2 less, so the routed design of
release 1.2 filled only 48.9% of that core. Release 1.3 keeps that RTL and
fixes the outline for it.

The RTL frozen at d21d017 synthesizes to 844,346 um2 of cells with scan
flops. With release 1.3's flow, which shares tie cells and orders the scan
chains within clock gate groups, port buffers, tie cells, repair, the clock
tree and hold cells grow that by 1.1774 to 994,126 um2, as measured at global
route on release 1.2's outline with the 860 um2 that final-18 added after
global route (``runs/area-02.rst``). The core area is then
(994,126 + 481,353) / 0.52 = 2,837,460 um2. At 1.5:1, rounded up to the
0.48 um site and the 3.78 um row, the core is 2063.52 x 1375.92 um. In
final-21, release 1.3's build, the routed design fills 51.9% of it, with
992,945 um2 of cells, within the floorplan check's band of 51 to 53%.

The chip sees the die, which the LEF gives as the block's size, so the die
itself is 1.5:1 at 2083.68 x 1389.12 um (2,894,482 um2), and the core keeps
its size inside it. The margins are 10.08 um (21 sites) at the west and east
edges, two rows (7.56 um) at the south edge and 5.64 um at the north edge.
The rows must start a whole number of rows from the die's origin, so the
south and north margins cannot be equal.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - North-west
     - Point memories as two mirrored pairs (R0 above MX), each pair facing a
       100 um channel that opens east; the DOUT capture flops are placed in
       the channel, and a buffer at the mouth drives each address and data
       input from outside
   * - North-east
     - Gate memories, arranged alike, with channels opening west
   * - North centre
     - Pose port and crossing under the north pins, geometry pipeline,
       sequencer
   * - South band
     - Parser under the peak pins (west), cost array and matcher (centre),
       label output under the label pins (east), configuration and gate
       interpolator beside the matcher

Every macro pin is on its bottom edge, so a macro placed R0 faces down and
its MX partner faces up into the same channel. The macros are placed by
script from their instance names, flush with the north edge, with a soft
placement blockage over each channel mouth. Global placement keeps out of
the channels, so that no other logic routes through their mouths. Every
memory input that comes from outside a channel is driven by a buffer just
outside the stack at that channel's mouth, so no net crosses a macro to
reach another channel. Metal5 runs horizontally over the macros and carries
the supply straps there, so no signal crosses a macro.

.. list-table:: Memories, lower-left corner from the core's lower-left corner
   :header-rows: 1

   * - Instance
     - Orientation
     - Releases 1.0 to 1.2 (um)
     - Release 1.3 (um)
   * - ``u_point_sram_0``
     - R0
     - (0.00, 1321.40)
     - (0.00, 1257.14)
   * - ``u_point_sram_1``
     - MX
     - (0.00, 1102.62)
     - (0.00, 1038.36)
   * - ``u_point_sram_2``
     - R0
     - (0.00, 971.84)
     - (0.00, 907.58)
   * - ``u_point_sram_3``
     - MX
     - (0.00, 753.06)
     - (0.00, 688.80)
   * - ``u_gate_sram_0``
     - R0
     - (1741.92, 1321.40)
     - (1646.88, 1257.14)
   * - ``u_gate_sram_1``
     - MX
     - (1741.92, 1102.62)
     - (1646.88, 1038.36)
   * - ``u_gate_sram_2``
     - R0
     - (1741.92, 971.84)
     - (1646.88, 907.58)
   * - ``u_gate_sram_3``
     - MX
     - (1741.92, 753.06)
     - (1646.88, 688.80)

Both stacks are flush with the core's north edge, the point memories with its
west edge and the gate memories with its east edge. Each of the four channels
is 100.00 um wide, and the two pairs of a stack are 12.00 um apart, twice the
6 um halo.

Both streams leave the south edge in the front end's pin order, which the
pin-order file states once. The front end abuts the south-west edge and
cannot route over the block, so the peak stream, ``clk_core`` and
``rst_core_n`` keep the positions of releases 1.0 to 1.2 from the die's
south-west corner, and the floorplan check compares them with a record of
those positions. The label stream spreads over the rest of the south edge.
The pose port, its clock and reset, and the scan ports are on the north edge
between the two macro stacks.

Spare cells
-----------

The base layers hold spare cells, so that a later functional fix can be made
in the metal masks alone. They stand in modules, each a group of cells placed
together that can build one bit of a counter or a compare, a two-way select
and one register. Every cell is of a kind that the design's own logic already
uses, so its timing and layout are those of the signed-off library set.

.. list-table:: One spare module
   :header-rows: 1

   * - Cells
     - Cell
     - Use in a fix
   * - 2
     - sg13g2_sdfrbpq_1
     - A register, the design's own scan flop with reset
   * - 2 and 2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - Any small function, and the most frequent gates of the design
   * - 1 each
     - sg13g2_nand3_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - A three-input compare or an and-or term in one cell
   * - 1
     - sg13g2_mux2_1
     - A two-way select
   * - 1
     - sg13g2_xor2_1
     - A counter bit's sum or a bit compare
   * - 2
     - sg13g2_inv_1
     - Polarity
   * - 1
     - sg13g2_buf_4
     - A longer wire, with the middle drive of the kit's buffers
   * - 2
     - sg13g2_antennanp
     - A diode for a long new input net, with its pin open

The diodes are there because a diode cannot be added in metal. The kit's
antenna ratio limit of 200 breaks at about 240 um of Metal1 to Metal5 wire on
a spare input, and a fix may reach a module over 200 um of wire.

Every register of the design lies within 200 um (Manhattan distance) of a
module's centre. The modules are placed as follows:

1. A staggered lattice, rows 190 um apart and modules 380 um apart along a
   row, every other row offset by 190 um, puts every point of the core within
   190 um of a lattice point. The 10 um left to the rule covers legalisation.
   Lattice points on a memory or its halo are left out.
2. Two modules stand on the centre line of each of the four memory channels,
   because the capture flops sit at the memories' data pins up to 590 um into
   a channel.
3. One module stands at the middle of the registers of each unit where a fix
   is most likely: the stream parser, the configuration registers, the label
   output and the greedy matcher.
4. While a point of the core off the memories, or a register where global
   placement put it, is more than 190 um from every module, one more module
   is added at the point within reach of it that brings the most such points
   within reach. The registers are sampled too because global placement can
   put one in a memory's halo, which the grid leaves out.

On the frozen outline this gives 56 modules: 37 on the lattice, 8 on the
channels, 4 on the control units and 7 where the lattice left points out
of reach: two on the core's west edge and five beside the memory stacks. They hold
896 cells of 14,123 um2, and 336 tie cells of 2,439 um2.

Every input is tied, and every output is open. A module's tied pins share
tie cells within the module, up to the kit's fanout limit of 8 on each and
within 40 um of it: five sg13g2_tielo and one sg13g2_tiehi. Each flop's
``RESET_B`` is tied high, and its clock, data, scan input and scan enable
low, so it holds its reset state and is on no clock and no chain. A fix frees
an input by moving it from its tie net to the new net, which is a change in
metal alone.

The scan stitch stage adds the modules after it has traced the chains, so no
chain takes a spare flop. The repair stage leaves their ties out of its tie
sharing. The gates and diodes are dont_touch, which is set after their
supplies are connected, because OpenDB refuses to reconnect a dont_touch
cell and ``global_connect`` skips one. The flops are not dont_touch, because
a dont_touch flop stops the tree builder, and the clock stages skip them by
name. Every cell is named ``spare_<module>_<cell>`` (for example
``spare_r2c3_nand2_a`` or ``spare_channel0_1_flop_b``), and each tie cell
``spare_<module>_tie<n>`` with its net ``spare_<module>_tie<n>_net``.

To use a module, find the nearest one in the spare cell map that ``make
views`` writes (Hand-off views in the integration notes). Clear the
dont_touch of each cell that the fix takes, move the inputs that it needs
from their tie nets to the new nets, and route only the nets whose pins
changed, holding every other wire (``flow/mlt_tracker/spare_trial.sh`` does
this for one change, ``runs/spare-trial-01.rst``). Connect a module's diode
to a new input net longer than about 200 um that no driver's diffusion
protects. A spare flop that must be clocked takes a leaf net of the tree near
the module, within that net's fanout limit of 8, and the fix must then pass
the clock checks again.

Revision 2
----------

Revision 2 of the block adds ``REACQUIRE`` (bit 8 of ``LINE_ENABLE``) and
reads ``ID`` as 0x4D4C5402. Release 1.5 made it in metal on release 1.4's
base layers with 36 spare cells (``runs/eco-reacquire-01.rst``), and the RTL
has carried it since release 1.6, whose layout is built from it. The RTL
keeps the structure of that metal change:

* Two registers are added, the shadow and the active ``REACQUIRE`` bit. Both
  run on the ungated ``clk_core`` and load through a select, because the
  shadow clock gate of ``LINE_ENABLE`` drives one leaf buffer with its eight
  registers, the kit's fanout limit.
* The shadow bit loads on the write enable of ``LINE_ENABLE`` with bit 8 of the
  write data, and the active bit loads on ``apply`` from the shadow bit.
* The gate interpolator's case bits are cleared while the active bit is set,
  which is the case of a line with no valid prediction at either sample row,
  so the line takes its acquisition window and its label's bit 18 is 0.
* The configuration response is revised at the label output's packet entry,
  one cycle after the response register, because the response read mux has
  been the worst or nearly worst setup path of many builds. The shadow bit
  loads on the same edge as the response register, so at the packet entry it
  holds the value after the access, also for two writes on consecutive beats.
* Only addresses 0x00 and 0x04 answer without the error flag and with address
  bits 5, 4, 1 and 0 clear, so those four bits and the error flag find both,
  and bit 2 tells them apart. An ``ID`` response always holds 0x4D4C5401 and a
  ``LINE_ENABLE`` response bit 8 clear, so bit 0 is flipped and bit 1 set for
  an ``ID`` response, and bit 8 takes the shadow bit for a ``LINE_ENABLE``
  response.

The metal change's patch and scripts (``eco/reacquire/``,
``flow/reacquire.mk``, ``flow/mlt_tracker/eco_reacquire.sh``,
``eco_reacquire.tcl`` and ``eco_route.tcl``, and the sign-off configurations
``signoff/mlt_tracker.reacquire.toml`` and
``signoff/mlt_tracker.reacquire.window.toml``) stay in the repository outside
the build and CI. They apply to release 1.4's sources and database, and run
at commit cb3a6ef.

Power
-----

Standard cells are fed by Metal1 rails 0.44 um wide on every row boundary.
TopMetal1 straps 2.20 um wide run north to south across the whole core. Their
pitch for each net is the one nearest 75.6 um that divides the core's width
into whole pitches, 76.42 um on release 1.3's core, with the first VSS strap a
quarter pitch (19.1 um) from the core's west edge and each VDD strap half a
pitch east of a VSS strap, so that the straps lie evenly about the core's
middle. Metal5 straps 2.0 um wide at a pitch of 12 um for each net, VSS 6 um
below VDD, run east to west over the macros and tie their Metal4 supply pins
(VDD!, VDDARRAY! and VSS!). Release 1.3 has 27 straps of each net on
TopMetal1. Releases 1.0 to 1.2 had 28 VDD and 29 VSS straps at a pitch of
75.6 um on their wider core, and 40 of each net on Metal5. The block's supply pins are on TopMetal1, and TopMetal2
is left to the chip.

Of the 2.5% static drop per rail, the block's own drop takes at most 1.0%,
because the chip's grid above it adds its own. The block is fed only where
the chip's TopMetal2 straps cross it, at the pitch that the integration notes
give. In final-11 the drop was 0.082% on VDD and 0.113% on VSS, in
final-14, with the designed clock tree, 0.054% and 0.059%, in final-18,
with the clock gating, 0.047% and 0.045%, and in final-21, on release 1.3's
outline and grid, 0.066% and 0.057%.

Implementation flow
-------------------

The floorplan gives every tied pin a tie cell of its own, and the repair stage,
once the cells are placed, joins the tied pins of one polarity on one tie
cell: up to the kit's fanout limit of 8, each group the first free pin of its
row with its nearest free neighbours within 40 um. A memory's tied pins are
grouped along its pin row and keep their tie cell in the channel. The tie
cell stands at the middle of its loads. No pin is tied to a rail directly.

The scan chains are stitched after global placement. Each clock's flops are
cut into vertical stripes of equal count, one for each chain, and each stripe
is walked from its southmost flop to the nearest flop left, except that the
walk stays behind the same clock gate while that gate's nearest flop is at
most 80 um further. A link between flops behind different gates joins two
branches of the tree that share no clock path below the root, and at the fast
corner such a link needed a hold cell far more often than a link within one
group (``runs/area-02.rst``).

After detailed routing, the routed ECO repairs what the extracted wires show,
in two rounds that each run in a process of their own. A round extracts the
routed database and scales the extraction to each corner as sign-off does. It
then repairs setup at the slow corner to a margin of 0.2 ns by sizing cells
and swapping pins, upsizes by one drive step every driver of a pin above 0.33 ns of
transition at the slow corner, and repairs hold at the fast corner, in the
first round to the 0.03 ns margin and in the second only where hold is
missed. The threshold lies well below the 0.45 ns limit, because the next
route can change a single net by a third. Until release 1.2 the ECO read one
unscaled extraction for both corners, which put final-18's worst setup path
0.30 ns better than sign-off's extraction does (``runs/eco-02.rst``). Sizing
alone left the configuration read mux at -0.06 ns in final-19, because its
cells were at their largest drive (``runs/final-19.rst``). With pin swaps
each round repairs that path, but in final-20 the full route that follows each
round moved it by 0.14 to 0.19 ns, and the second route left it at -0.09 ns
(``runs/final-20.rst``). The margin was therefore raised from 0.1 to 0.2 ns,
and the address registers are hung early at the clock stage. In final-21,
release 1.3's build, the rounds reached +0.202 and +0.178 ns, the routes
after them left +0.094 and +0.10 ns, and sign-off read +0.1166 ns
(``runs/final-21.rst``). In final-25 the read mux's launch register was
already at the window's earliest arrival, and its gated response registers
captured 0.26 ns before it, so the path ended at -0.05 ns after the second
route. The clock stage therefore also hangs a gate late in the window when
one of its registers has under 0.2 ns of setup slack at its input and every
one keeps 0.7 ns at its outputs, and in final-26 the path is no longer the
worst (``runs/final-25.rst``). New buffers are not allowed, because the resizer
stopped with RSZ-0074 when it rebuffered a net from the incremental route's
guides. Only new and changed cells are legalised, with every other
cell locked, and the whole design is then routed again from new guides. In
final-09 and final-11 the first round upsized 54 drivers and added 17 hold buffers, and the
second upsized 32 drivers and added none.

The clock trunk repair runs after the ECO. It finds every clock net above the
leaf level that breaks the trunk rule, with the trunk check's own rule, and
routes those nets again alone. Every other net is held as it was routed, and
Metal2 and Metal3 are barred outside a window round each pin of the routed
trunks (3.0 um on Metal3, 1.2 um on Metal2). Where the windows of two pins of
one net would meet, each stops short of the line halfway between them, so the
router cannot join the two pins below Metal4. Each round routes only trunks
whose windows lie at least 1 um apart, and signal shapes on Metal4 and Metal5
near their pins are not held, so that a trunk can always climb. A trunk whose
route leaves a violation among its own shapes, or against a supply strap, is
routed again in the next round with every layer freed near its pins, because
the later signal route holds it and cannot repair it. One such notch, 0.04 um
between a via landing and the trunk's own Metal2 jog, reached sign-off in
final-07 and final-08. The rounds stop when no trunk fails, or after three
rounds that pass no more trunks, and the trunk check then reports any trunk
that still fails. A trunk that was routed and failed again is taken last in
the next round, so that it cannot keep a neighbour whose windows meet its own
from being routed, and its Metal3 windows shrink to 1.5 um, because within
3.0 um the router also jogged it between Metal4 tracks on Metal3 beside a pin
(final-12).

After the last round the slews are read again, because the ECO read them
before its last full route, which lengthened some nets. The extraction is
scaled to the slow corner with the ratios that the kit's maximum rule set
gives (1.03 on resistance, 1.11 on coupling and 1.14 on ground capacitance),
and then reads within 2 ps of sign-off's, against about a tenth lower
unscaled. Every driver of a pin above 0.40 ns is upsized by one drive step,
which leaves 50 ps for the route that follows, and cells on the trunks are
left as they are. Only the changed cells are legalised, and their nets are
routed again with the signals, round the held trunks, which also clears every
violation that the trunk rounds left. In final-09 and final-11 this repair
upsized one driver. A driver that is already its family's largest cell and
whose pin is over 0.45 ns gets an sg13g2_buf_4 beside it that takes all of
its loads, and an incremental global route gives the new nets their guides.
In final-12 a sg13g2_nor2_2 driving a clock gate's enable over 305 um reached
0.507 ns there and had no larger cell. That route moves signals that the trunk rounds freed, and in final-09
it left one scan enable net at an antenna ratio of 214 against 200, so it now
repairs antennas with diodes as the ECO's route does, in up to three rounds
of repair and route. In final-11 the same net was found, one diode was
inserted, and the route that followed left no antenna violation.

The finish stage fills the rows and then closes same-net notches on Metal2 to
Metal5. The kit's deck measures spacing corner to corner inside one net, and
the router does not. In final-09 to final-11 an ECO route left a 0.005 um
Metal2 jog beside an off-centre via landing in net30481, and the corner of
that jog stood 0.2099 um from a corner across the wire, against 0.21 um. The
stage writes every net's shapes on those layers, finds each notch narrower
than the layer's spacing on the merged layer, and closes it with the smallest
box, within 0.02 um of the notch on each side, that leaves its net without a
notch, narrows it nowhere, and keeps the layer's spacing to every other net
and to every cell that has shapes above Metal1. Each box is added to its net's
wire as a patch, and the layers are read again. Metal1 is left out, because
the cells' own shapes there are not in the nets' wires. In final-11 the stage
found that notch alone, closed it with a 0.010 x 0.045 um box of the net, and
found no notch on Metal2 to Metal5 when it read the layers again, and the
kit's deck reported no violation.

Size
----

``PEAKS`` moves the size more than any other choice, because the cost array,
the matcher and the register file grow with it. The plan allowed 10 to 16.
The first synthesis at 12 gave 61,600 cells. After the geometry pipeline
moved onto one multiplier and the cost array onto two passes, the block was
still well above the estimate of about 31,000 cells, so ``PEAKS`` is set to
10, the lowest value allowed. A row of 12 peaks then loses its two weakest,
and the workload still offers 12 a row.

The planned size is about 45,000 synthesized standard cells and about 68,000
placed, with the eight macros, for releases 1.0 and 1.1. The gated RTL of
release 1.2 synthesizes to 39,958 cells, because the registers behind the new
clock gates lost their hold muxes, and the routed design of final-18 holds
62,089, as ``runs/placed_cells.tcl`` counts them. Release 1.3 shares tie
cells and orders the scan chains within clock gate groups, and its build,
final-21, holds 56,356 routed cells (992,945 um2): 39,955 synthesized, 1,163
tie cells, 173 port buffers, 11,805 repair buffers, 212 memory channel
buffers, 2,390 clock tree buffers, 552 hold cells and 106 antenna diodes
(``runs/final-21.rst``). Release 1.4 adds the spare modules as a kind of
their own, and its build, final-23, holds 57,598 routed cells
(1,009,460 um2): 39,955 synthesized, 1,163 tie cells, 173 port buffers,
11,845 repair buffers, 212 memory channel buffers, 2,386 clock tree buffers,
523 hold cells, 109 antenna diodes, 896 spare cells (14,123 um2: 112 flops,
672 gates and 112 diodes) and 336 spare tie cells (2,439 um2)
(``runs/final-23.rst``). Release 1.6, with revision 2's registers and the
repaired pose logic in its RTL, synthesizes to 39,838 cells, and its build,
final-26, holds 57,606 routed cells (1,011,657 um2): 39,835 synthesized,
1,152 tie cells, 173 port buffers, 11,803 repair buffers, 212 memory channel
buffers, 2,402 clock tree cells, 697 hold cells, 100 antenna diodes and
release 1.4's 896 spare cells and 336 spare tie cells
(``runs/final-26.rst``). Release 1.7, with the mended frame marker,
synthesizes to 39,996 cells, and its build, final-27, holds 57,429 routed
cells (1,009,001 um2): 39,993 synthesized, 1,149 tie cells, 173 port
buffers, 11,690 repair buffers, 212 memory channel buffers, 2,369 clock tree
cells, 534 hold cells, 77 antenna diodes, one slew buffer of the trunk stage
and the same spare cells (``runs/final-27.rst``). The estimate of about
31,000 standard cells as placed is not met. Release 1.1's synthesized
netlist alone has 44,715 cells, 44% above it, and release 1.2's 39,958, 29%
above it. The routed design of final-11 holds 68,149 (67,411 in final-14,
62,089 in final-18), about twice the estimate. The cost array, the greedy matcher and the stream parser with its
register file take 29,019 cells of the count by unit below, and because they
grow with ``PEAKS``, no allowed value brings them nearer. Placement then adds
half again, mainly for the grade's transition and fanout limits, the reset pins
of flops without reset, and the clock tree. No logic is added or removed to
meet the estimate.

Synthesized cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow synthesizes the block flat, so its netlist does not tell which unit
a gate belongs to. The count by unit is made by ``runs/unit_cells.tcl``,
which runs the same synthesis steps with the hierarchy kept
(``runs/size-01.rst``). Clock gates and synchronizers are counted in the
unit that instantiates them. Wrappers holds the memory wrappers and the two
reset synchronizers, and the top level holds the select between markers and
responses in front of the label output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Stream parser
     - 7,282
     - 753
   * - Configuration
     - 3,547
     - 1,915
   * - Pose port
     - 531
     - 425
   * - Geometry pipeline
     - 5,947
     - 861
   * - Sequencer
     - 4,157
     - 800
   * - Gate interpolator
     - 4,433
     - 859
   * - Cost array
     - 13,508
     - 1,533
   * - Greedy matcher
     - 8,229
     - 456
   * - Label output
     - 1,366
     - 299
   * - Wrappers
     - 366
     - 324
   * - Top level
     - 195
     - 0
   * - Sum of the units
     - 49,561
     - 8,225
   * - Removed by flat synthesis
     - -4,846
     - -8
   * - Flat synthesis (``runs/final-05.rst``)
     - 44,715
     - 8,217

Flat synthesis optimizes across the unit boundaries, which the count by unit
cannot. When the same steps flatten the design just before logic mapping,
the count falls to 45,078. That step removes 4,445 gates that each unit maps
alone, 30 of the tie cells that every module gets for its own constants, and
the 8 capture flops of the two zero bits of the window words. The remaining
363 cells are logic that the flow, which flattens as it reads the RTL,
optimizes across boundaries before mapping. The flat netlist names no unit
on its gates, so the table gives each unit as synthesized alone, and the
split of the flat count by unit is not measured.

What placement adds
~~~~~~~~~~~~~~~~~~~

The final routed database of ``runs/final-05.rst`` holds 68,386 standard
cells, as ``runs/placed_cells.tcl`` counts them (``runs/size-01.rst``). Of
the 44,715 synthesized cells, 44,713 remain, because the floorplan replaces
the two synthesized tie cells. Of those, 9,594 are resized or swapped to
scan flops. Placement, the clock tree, routing and the ECO add 23,673 cells.
The 140,072 fill cells are not counted as cells, and the database holds no
decap cells. In final-11 sign-off counts 68,149 placed cells in the same way,
and that database has not been split by kind. In final-18 the script counts
62,089: 39,955 of the 39,958 synthesized cells, 6,474 tie cells, 172 port
buffers, 11,852 repair buffers, 212 memory channel buffers, 2,389 clock tree
buffers, 945 hold cells and 90 antenna diodes.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Cause
   * - Synthesized cells
     - 44,713
     - The netlist, less its two tie cells
   * - Tie cells
     - 6,474
     - Every tied pin gets a tie cell of its own. Every flop of the kit has a
       reset pin, so each of the 5,391 flops without reset has one on that
       pin. The memory wrappers tie 744 BIST inputs and the 8 inputs of the
       window words' zero bits low, and 320 bit-mask pins and 8 A_DLY pins
       high. Three flop data inputs are constant.
   * - Port buffers
     - 173
     - One buffer on each of 95 input and 78 output port bits
   * - Repair buffers
     - 13,225
     - The 0.45 ns transition limit on data nets, repaired with a 30% margin,
       and the fanout limit of 8. 9,587 come from timing-driven global
       placement, whose first repair pass found 1,894 slew and 1,026 fanout
       violations. The resizer's later repair of slew, capacitance, fanout
       and long wires adds 3,532, and setup repair 106.
   * - Memory channel buffers
     - 212
     - One buffer at a channel mouth for every memory input net that reaches
       the channel from outside (Floorplan)
   * - Clock tree
     - 2,727
     - The fanout limit of 8 over 8,225 clock pins (7,994 on ``clk_core``,
       231 on ``clk_pose``) gives 1,933 tree buffers. The tree builder adds
       675 balancing loads, each clock gate is fed by a buffer beside it (63),
       and the memory branches take 56. The 63 clock gates themselves are
       synthesized cells.
   * - Hold cells
     - 769
     - 574 delay shift paths, which run from one flop's output straight to
       the next flop's scan input. 174 reach memory address, data and enable
       inputs, which need about 1.1 ns of hold at the slow corner (Design
       review, DR-6), and to which the flow adds 0.2 ns of margin. 20 reach
       flop data inputs and one a reset input. All but two are
       sg13g2_dlygate4sd3_1.
   * - Antenna diodes
     - 93
     - Antenna repair at global route, detailed route and the two routes of
       the ECO
   * - Placed total
     - 68,386
     -
