Global route that did not converge
==================================

The placed design of ``place-03.rst`` was taken through the clock tree
(88 s) and into global route on four threads. Global route was still in its
extra iterations after 174 of them and about 18 minutes, against 15
iterations and one minute for the trial of ``route-01.rst``, and it had begun
to drop the clock trunk rule to make room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_15_0_clk_core_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_62_0_clk_core_regs

The run was stopped. A global route of the same clock tree database with ten
congestion iterations wrote the congestion report. Most entries were a few
tracks over at the mouth of the lower gate memory channel (x 1706 to 1735 um,
y 900 to 980 um), but the ones that cannot clear were vertical, with no
capacity at all, at x 14 to 58 um and y 972 to 1217 um, inside the point
stack. Both came from two nets::

    net29908: place29908 (sg13g2_buf_4) -> A_DIN[1] of u_point_sram_0, _1, _2 and _3
    net29912: place29912 (sg13g2_buf_2) -> A_DIN[5] of u_point_sram_0 and _1

Global placement had put one buffer in the lower point channel to drive
data pins in both channels, so the net had to cross a memory, which leaves
no Metal1 to Metal4 track, or detour along both channels. The flow now gives
each channel its own buffer, at its mouth, on any net that reaches
memories in more than one channel (16 nets in this database), ahead of
the placement repair.
