Frozen outline: two global routes that did not converge
=======================================================

Both runs started from synthesis on the frozen core of 2158.56 x 1440.18 um
with 100 um channels, on eight threads, and both were stopped in global
route once a diagnostic route of the same clock tree database had shown the
cause.

The first run took 186 global placement buffers out in front of the memories
and added 196 channel buffers. Its clock tree reached 1,600,227 um2 of
instances (51% of the core) with setup -0.01 ns and hold +0.03 ns after
repair. Global route passed 100 extra iterations and dropped the rule of
``clknet_3_2_0_clk_core_regs``. Its congestion report put one to three
tracks of overflow at the lower point channel's mouth (x 518 to 576 um, y
871 to 1008 um), on nets of logic that global placement had put inside the
channel, for example::

    net _21694_: _54927_ (sg13g2_a21o_1) at (470, 962) um in the channel -> _54928_ at (637, 1015) um outside it
    net _07179_: _39360_ (sg13g2_inv_4) at (547, 932) um in the channel -> place32839 at (1119, 935) um

It also showed that a region adjustment in global route is applied on top of
the layer's, so the channels' Metal3 adjustment had taken capacity away. The
flow then closed each channel to global placement with a hard blockage,
opened after the capture flops are moved in, and dropped the region
adjustment.

The second run placed no logic in the channels, but global route overflowed
over the whole point stack (3,611 entries after ten iterations, most of them
at x 0 to 600 um, y 800 to 1400 um). The nets were tie cells' nets::

    net5984: u_point_sram_1.u_ram_5984 (sg13g2_tiehi) at (643, 1223) um -> A_BM[28] of u_point_sram_1 at (382, 1233) um
    net2286: tie of point_read_data[19] RESET_B at (1106, 1324) um -> the capture flop at (242, 1321) um

The tie cells had been placed beside their loads at the floorplan, and
global placement pushed those of the memories' tied pins out of the closed
channels, so about a thousand tie nets ran back in through the mouths. The
flow now moves each tie cell with a single load to that load's pin after the
channels are opened (6,474 tie cells on the third database).
