# Base layer digest of mlt_tracker, written by scripts/base_digest.tcl
# Source: 6_final.odb of build final-23, the release build of release 1.4 (commit 3f77b8a)
die 0 0 2083680 1389120
core 10080 7560 2073600 1383480
dbu 1000
instances 181822
placement_sha256 3b365f97508b54be40a1b2f27632c4a9134c5321bf07655e3333351278023af8
named_sha256 aa60b70515dc9496f73ee2116b91f9fd190fa3c832036dc65219fc7ab94ff956
master RM_IHPSG13_1P_256x32_c2_bm_bist 4
master RM_IHPSG13_1P_256x48_c2_bm_bist 4
master sg13g2_a21o_1 321
master sg13g2_a21o_2 7
master sg13g2_a21oi_1 3084
master sg13g2_a21oi_2 340
master sg13g2_a221oi_1 737
master sg13g2_a22oi_1 1374
master sg13g2_and2_1 171
master sg13g2_and2_2 5
master sg13g2_and3_1 38
master sg13g2_and3_2 6
master sg13g2_and4_1 33
master sg13g2_antennanp 221
master sg13g2_buf_1 5173
master sg13g2_buf_16 87
master sg13g2_buf_2 4507
master sg13g2_buf_4 2993
master sg13g2_buf_8 1920
master sg13g2_dlygate4sd3_1 515
master sg13g2_fill_1 17670
master sg13g2_fill_2 17095
master sg13g2_fill_4 14543
master sg13g2_fill_8 74908
master sg13g2_inv_1 4658
master sg13g2_inv_16 3
master sg13g2_inv_2 166
master sg13g2_inv_4 49
master sg13g2_mux2_1 246
master sg13g2_mux2_2 1
master sg13g2_nand2_1 6475
master sg13g2_nand2_2 308
master sg13g2_nand2b_1 717
master sg13g2_nand2b_2 23
master sg13g2_nand3_1 1024
master sg13g2_nand3b_1 123
master sg13g2_nand4_1 313
master sg13g2_nor2_1 4262
master sg13g2_nor2_2 284
master sg13g2_nor2b_1 510
master sg13g2_nor2b_2 50
master sg13g2_nor3_1 433
master sg13g2_nor3_2 123
master sg13g2_nor4_1 133
master sg13g2_nor4_2 92
master sg13g2_o21ai_1 3976
master sg13g2_or2_1 64
master sg13g2_or3_1 1
master sg13g2_or4_1 1
master sg13g2_or4_2 1
master sg13g2_sdfrbpq_1 7625
master sg13g2_sdfrbpq_2 704
master sg13g2_slgcp_1 111
master sg13g2_tiehi 1123
master sg13g2_tielo 376
master sg13g2_xnor2_1 1614
master sg13g2_xor2_1 477
