.. Written by scripts/spare_table.py from each level's spare_cells.txt, by make spare-table; do not edit.

========== ======== ===== ========= ========= ======= =======
Level      Cluster  Cells from x um from y um to x um to y um
========== ======== ===== ========= ========= ======= =======
ntt_lane   spare_0  12    8.856     99.360    11.340  99.630
ntt_lane   spare_1  12    23.112    99.360    25.596  99.630
ntt_lane   spare_2  12    37.368    99.360    39.852  99.630
ntt_lane   spare_3  12    51.624    99.360    54.108  99.630
ntt_lane   spare_4  12    65.880    99.360    68.364  99.630
ntt_lane   spare_5  12    80.136    99.360    82.620  99.630
ntt_lane   spare_6  12    94.392    99.360    96.876  99.630
ntt_lane   spare_7  12    108.648   99.360    111.132 99.630
ntt_lane   spare_8  12    122.904   99.360    125.388 99.630
ntt_lane   spare_9  12    137.160   99.360    139.644 99.630
ntt_lane   spare_10 12    151.416   99.360    153.900 99.630
ntt_lane   spare_11 12    165.672   99.360    168.156 99.630
ntt_lane   spare_12 12    8.856     120.960   11.340  121.230
ntt_lane   spare_13 12    23.112    120.960   25.596  121.230
ntt_lane   spare_14 12    37.368    120.960   39.852  121.230
ntt_lane   spare_15 12    51.624    120.960   54.108  121.230
ntt_lane   spare_16 12    65.880    120.960   68.364  121.230
ntt_lane   spare_17 12    80.136    120.960   82.620  121.230
ntt_lane   spare_18 12    94.392    120.960   96.876  121.230
ntt_lane   spare_19 12    108.648   120.960   111.132 121.230
ntt_lane   spare_20 12    122.904   120.960   125.388 121.230
ntt_lane   spare_21 12    137.160   120.960   139.644 121.230
ntt_lane   spare_22 12    151.416   120.960   153.900 121.230
ntt_lane   spare_23 12    165.672   120.960   168.156 121.230
ntt_engine spare_0  12    11.286    183.060   13.770  183.330
ntt_engine spare_1  12    132.300   158.220   134.784 158.490
ntt_engine spare_2  12    157.086   158.220   159.570 158.490
ntt_engine spare_3  12    181.926   158.220   184.410 158.490
ntt_engine spare_4  12    206.712   158.220   209.196 158.490
ntt_engine spare_5  12    231.498   158.220   233.982 158.490
ntt_engine spare_6  12    132.300   183.060   134.784 183.330
ntt_engine spare_7  12    157.086   183.060   159.570 183.330
ntt_engine spare_8  12    181.926   183.060   184.410 183.330
ntt_engine spare_9  12    206.712   183.060   209.196 183.330
ntt_engine spare_10 12    231.498   183.060   233.982 183.330
ntt_engine spare_11 12    132.300   207.900   134.784 208.170
ntt_engine spare_12 12    157.086   207.900   159.570 208.170
ntt_engine spare_13 12    181.926   207.900   184.410 208.170
ntt_engine spare_14 12    206.712   207.900   209.196 208.170
ntt_engine spare_15 12    231.498   207.900   233.982 208.170
ntt_engine spare_16 12    352.512   183.060   354.996 183.330
========== ======== ===== ========= ========= ======= =======
