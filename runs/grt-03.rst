Global route with the channels split, still short
=================================================

This run rebuilt the PEAKS 10 design with the flow fixes of ``route-01.rst``
and with each shared memory input split by channel (``grt-02.rst``), on
eight threads. Placement repair with the 30% slew margin took 976 s, against
about 280 s with 10%. The clock tree took 76 s and reached 1,599,884 um2 of
instances (53% of the core). Global route again ran past 70 extra iterations
and dropped the rule of one clock net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_61_0_clk_core_regs

The run was stopped. Two diagnostic global routes of its clock tree database
showed the cause. The lower gate channel's mouth (x 1706 to 1771 um, y 893
to 979 um) stayed one to three horizontal tracks short, also after Metal3 in
the channels was given 20% adjustment in place of 50%. And global
placement's timing buffers in front of the memories sat in the wrong
channel, for example::

    net29909: place29909 (sg13g2_buf_2) at y 965 um -> A_DIN[2] of u_point_sram_0 and _1 at y 1226 and 1306 um
    net29646: place29646 (sg13g2_buf_2) at y 962 um -> A_DIN[24] of u_gate_sram_0 and _1 at y 1226 and 1306 um

Those nets had to cross a macro, which the router reported as usage on
gcells with no capacity. The flow now takes out global placement's buffers
in front of the memories (142 on this database) and gives every channel
that a net reaches from outside a buffer just outside the stack at the
channel's mouth (197). The channels were widened from 80 to 100 um, and the
outline was frozen in the same change, so the final run started from
synthesis.
