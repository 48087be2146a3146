.. ============================================================================
.. spare_cells.rst : spare cells of the chip top
.. ============================================================================
..
.. Written by scripts/spare_table.tcl (make spare-table) from the
.. run: build build, ECO database of 2026-12-27 12:51, checkout 3c18fb8 with local changes.
.. Edit the script or the layout, not this file.

The cells of each cluster, its tie cells included, lie inside the box that
the table below gives by its lower left corner and its size, in um from the
die's origin.

========  =========  =======  =======  ==========  ===========  ======  ====
Cluster   Region     x (um)   y (um)   Width (um)  Height (um)  Spares  Ties
========  =========  =======  =======  ==========  ===========  ======  ====
spare_00  estimator  1505.76  1924.02  58.56       7.56         14      4
spare_01  estimator  913.44   517.86   59.04       7.56         14      4
spare_02  estimator  2363.52  2717.82  59.52       7.56         14      4
spare_03  estimator  802.08   2551.50  58.08       11.34        14      4
spare_04  estimator  773.76   1527.12  61.92       15.12        14      4
spare_05  estimator  1547.52  835.38   57.60       7.56         14      4
spare_06  estimator  1502.40  2642.22  57.12       7.56         14      4
spare_07  estimator  1149.12  1213.38  56.64       11.34        14      4
spare_08  estimator  1986.24  2513.70  58.08       7.56         14      4
spare_09  estimator  1401.12  593.46   60.48       7.56         14      4
spare_10  estimator  1040.64  2245.32  56.64       11.34        14      4
spare_11  estimator  1503.36  1682.10  60.96       11.34        14      4
spare_12  estimator  1375.68  2184.84  57.60       11.34        14      4
spare_13  estimator  811.20   1886.22  58.08       11.34        14      4
spare_14  estimator  1142.40  2589.30  56.64       11.34        14      4
spare_15  estimator  1280.64  899.64   62.88       3.78         14      4
spare_16  estimator  2280.00  2483.46  57.12       11.34        14      4
spare_17  estimator  1440.00  1440.18  58.08       11.34        14      4
spare_18  estimator  840.96   1220.94  57.60       11.34        14      4
spare_19  estimator  1797.60  2619.54  56.64       11.34        14      4
spare_20  estimator  1164.48  1553.58  59.52       7.56         14      4
spare_21  estimator  1186.56  1908.90  59.04       11.34        14      4
spare_22  estimator  1600.80  2320.92  56.64       7.56         14      4
spare_23  estimator  1531.20  1088.64  57.12       15.12        14      4
spare_24  control    1370.88  2385.18  57.60       11.34        14      4
spare_25  control    570.24   1916.46  58.08       15.12        14      4
spare_26  control    1014.72  2615.76  60.96       11.34        14      4
spare_27  control    883.68   2279.34  59.04       7.56         14      4
spare_28  control    1786.56  2547.72  58.08       15.12        14      4
spare_29  control    1105.44  2237.76  58.56       11.34        14      4
spare_30  control    491.04   2113.02  48.96       15.12        14      4
spare_31  control    1488.00  2404.08  54.24       11.34        14      4
spare_32  control    1454.88  2513.70  57.60       15.12        14      4
spare_33  control    1311.36  2268.00  57.60       11.34        14      4
spare_34  host       2562.24  2551.50  58.08       7.56         14      4
spare_35  host       2683.68  2422.98  63.36       11.34        14      4
spare_36  host       2687.52  2422.98  64.32       15.12        14      4
spare_37  host       2351.04  2422.98  57.12       3.78         14      4
spare_38  host       2722.56  2422.98  61.44       11.34        14      4
spare_39  host       2676.00  2468.34  57.12       7.56         14      4
spare_40  host       2508.96  2460.78  56.64       11.34        14      4
spare_41  host       2652.00  2574.18  59.04       11.34        14      4
========  =========  =======  =======  ==========  ===========  ======  ====

Every spare cell is listed in the table below, with the lower left corner of
its outline in um. Each input is tied low by a tie cell of its own cluster
(``spare_NN_tie_K`` on net ``spare_NN_low_K``), and every output is open.

======================  ==============  =======  =======  ===========
Cell                    Master          x (um)   y (um)   Orientation
======================  ==============  =======  =======  ===========
``spare_00_a21oi_1_0``  sg13g2_a21oi_1  1518.24  1927.80  R0
``spare_00_a22oi_1_0``  sg13g2_a22oi_1  1524.96  1927.80  MY
``spare_00_buf_2_0``    sg13g2_buf_2    1553.28  1924.02  MX
``spare_00_buf_4_0``    sg13g2_buf_4    1553.76  1927.80  R0
``spare_00_dfrbp_1_0``  sg13g2_dfrbp_1  1538.88  1927.80  R0
``spare_00_inv_1_0``    sg13g2_inv_1    1560.00  1927.80  R0
``spare_00_inv_4_0``    sg13g2_inv_4    1561.44  1927.80  R0
``spare_00_mux2_1_0``   sg13g2_mux2_1   1527.84  1927.80  R0
``spare_00_nand2_1_0``  sg13g2_nand2_1  1507.68  1927.80  R0
``spare_00_nand2_1_1``  sg13g2_nand2_1  1509.60  1927.80  R0
``spare_00_nor2_1_0``   sg13g2_nor2_1   1514.40  1927.80  R0
``spare_00_nor2_1_1``   sg13g2_nor2_1   1516.32  1927.80  MY
``spare_00_o21ai_1_0``  sg13g2_o21ai_1  1520.64  1924.02  MX
``spare_00_xor2_1_0``   sg13g2_xor2_1   1532.64  1927.80  R0
``spare_01_a21oi_1_0``  sg13g2_a21oi_1  924.96   521.64   R0
``spare_01_a22oi_1_0``  sg13g2_a22oi_1  933.60   521.64   MY
``spare_01_buf_2_0``    sg13g2_buf_2    961.92   521.64   R0
``spare_01_buf_4_0``    sg13g2_buf_4    964.32   521.64   R0
``spare_01_dfrbp_1_0``  sg13g2_dfrbp_1  948.00   517.86   MX
``spare_01_inv_1_0``    sg13g2_inv_1    968.16   521.64   R0
``spare_01_inv_4_0``    sg13g2_inv_4    969.60   521.64   R0
``spare_01_mux2_1_0``   sg13g2_mux2_1   936.48   521.64   R0
``spare_01_nand2_1_0``  sg13g2_nand2_1  915.36   521.64   R0
``spare_01_nand2_1_1``  sg13g2_nand2_1  917.28   521.64   R0
``spare_01_nor2_1_0``   sg13g2_nor2_1   919.20   521.64   R0
``spare_01_nor2_1_1``   sg13g2_nor2_1   921.12   521.64   MY
``spare_01_o21ai_1_0``  sg13g2_o21ai_1  927.36   521.64   R0
``spare_01_xor2_1_0``   sg13g2_xor2_1   941.28   521.64   R0
``spare_02_a21oi_1_0``  sg13g2_a21oi_1  2375.04  2721.60  R0
``spare_02_a22oi_1_0``  sg13g2_a22oi_1  2382.24  2721.60  MY
``spare_02_buf_2_0``    sg13g2_buf_2    2409.60  2721.60  R0
``spare_02_buf_4_0``    sg13g2_buf_4    2412.00  2721.60  R0
``spare_02_dfrbp_1_0``  sg13g2_dfrbp_1  2395.68  2721.60  R0
``spare_02_inv_1_0``    sg13g2_inv_1    2418.72  2721.60  R0
``spare_02_inv_4_0``    sg13g2_inv_4    2420.16  2721.60  R0
``spare_02_mux2_1_0``   sg13g2_mux2_1   2385.12  2721.60  R0
``spare_02_nand2_1_0``  sg13g2_nand2_1  2365.44  2721.60  R0
``spare_02_nand2_1_1``  sg13g2_nand2_1  2367.36  2721.60  R0
``spare_02_nor2_1_0``   sg13g2_nor2_1   2369.28  2721.60  R0
``spare_02_nor2_1_1``   sg13g2_nor2_1   2371.20  2721.60  MY
``spare_02_o21ai_1_0``  sg13g2_o21ai_1  2377.44  2721.60  R0
``spare_02_xor2_1_0``   sg13g2_xor2_1   2389.92  2721.60  R0
``spare_03_a21oi_1_0``  sg13g2_a21oi_1  813.60   2559.06  MX
``spare_03_a22oi_1_0``  sg13g2_a22oi_1  821.76   2559.06  R180
``spare_03_buf_2_0``    sg13g2_buf_2    848.16   2555.28  R0
``spare_03_buf_4_0``    sg13g2_buf_4    851.04   2555.28  R0
``spare_03_dfrbp_1_0``  sg13g2_dfrbp_1  833.28   2555.28  R0
``spare_03_inv_1_0``    sg13g2_inv_1    855.36   2555.28  R0
``spare_03_inv_4_0``    sg13g2_inv_4    857.28   2555.28  R0
``spare_03_mux2_1_0``   sg13g2_mux2_1   821.28   2551.50  MX
``spare_03_nand2_1_0``  sg13g2_nand2_1  804.00   2555.28  R0
``spare_03_nand2_1_1``  sg13g2_nand2_1  805.92   2555.28  R0
``spare_03_nor2_1_0``   sg13g2_nor2_1   807.84   2555.28  R0
``spare_03_nor2_1_1``   sg13g2_nor2_1   809.76   2555.28  MY
``spare_03_o21ai_1_0``  sg13g2_o21ai_1  816.48   2559.06  MX
``spare_03_xor2_1_0``   sg13g2_xor2_1   828.48   2555.28  R0
``spare_04_a21oi_1_0``  sg13g2_a21oi_1  785.28   1530.90  R180
``spare_04_a22oi_1_0``  sg13g2_a22oi_1  792.00   1530.90  R180
``spare_04_buf_2_0``    sg13g2_buf_2    818.88   1527.12  R0
``spare_04_buf_4_0``    sg13g2_buf_4    821.76   1538.46  MX
``spare_04_dfrbp_1_0``  sg13g2_dfrbp_1  803.52   1530.90  MX
``spare_04_inv_1_0``    sg13g2_inv_1    834.24   1530.90  MX
``spare_04_inv_4_0``    sg13g2_inv_4    827.52   1527.12  R0
``spare_04_mux2_1_0``   sg13g2_mux2_1   794.88   1530.90  MX
``spare_04_nand2_1_0``  sg13g2_nand2_1  775.68   1530.90  MX
``spare_04_nand2_1_1``  sg13g2_nand2_1  777.60   1530.90  MX
``spare_04_nor2_1_0``   sg13g2_nor2_1   779.52   1530.90  MX
``spare_04_nor2_1_1``   sg13g2_nor2_1   781.44   1530.90  R180
``spare_04_o21ai_1_0``  sg13g2_o21ai_1  787.68   1530.90  R180
``spare_04_xor2_1_0``   sg13g2_xor2_1   799.68   1530.90  MX
``spare_05_a21oi_1_0``  sg13g2_a21oi_1  1558.08  835.38   MX
``spare_05_a22oi_1_0``  sg13g2_a22oi_1  1564.80  835.38   R180
``spare_05_buf_2_0``    sg13g2_buf_2    1592.16  839.16   R0
``spare_05_buf_4_0``    sg13g2_buf_4    1596.96  835.38   MX
``spare_05_dfrbp_1_0``  sg13g2_dfrbp_1  1579.20  835.38   MX
``spare_05_inv_1_0``    sg13g2_inv_1    1600.80  835.38   MX
``spare_05_inv_4_0``    sg13g2_inv_4    1602.24  835.38   MX
``spare_05_mux2_1_0``   sg13g2_mux2_1   1567.68  839.16   R0
``spare_05_nand2_1_0``  sg13g2_nand2_1  1549.44  835.38   MX
``spare_05_nand2_1_1``  sg13g2_nand2_1  1551.36  835.38   MX
``spare_05_nor2_1_0``   sg13g2_nor2_1   1553.28  835.38   MX
``spare_05_nor2_1_1``   sg13g2_nor2_1   1555.20  835.38   R180
``spare_05_o21ai_1_0``  sg13g2_o21ai_1  1560.48  835.38   MX
``spare_05_xor2_1_0``   sg13g2_xor2_1   1573.44  835.38   MX
``spare_06_a21oi_1_0``  sg13g2_a21oi_1  1514.88  2642.22  MX
``spare_06_a22oi_1_0``  sg13g2_a22oi_1  1522.08  2642.22  R180
``spare_06_buf_2_0``    sg13g2_buf_2    1548.96  2642.22  MX
``spare_06_buf_4_0``    sg13g2_buf_4    1551.36  2642.22  MX
``spare_06_dfrbp_1_0``  sg13g2_dfrbp_1  1535.04  2642.22  MX
``spare_06_inv_1_0``    sg13g2_inv_1    1555.20  2642.22  MX
``spare_06_inv_4_0``    sg13g2_inv_4    1556.64  2642.22  MX
``spare_06_mux2_1_0``   sg13g2_mux2_1   1524.96  2642.22  MX
``spare_06_nand2_1_0``  sg13g2_nand2_1  1504.32  2642.22  MX
``spare_06_nand2_1_1``  sg13g2_nand2_1  1506.24  2642.22  MX
``spare_06_nor2_1_0``   sg13g2_nor2_1   1508.16  2642.22  MX
``spare_06_nor2_1_1``   sg13g2_nor2_1   1510.56  2642.22  R180
``spare_06_o21ai_1_0``  sg13g2_o21ai_1  1517.28  2642.22  MX
``spare_06_xor2_1_0``   sg13g2_xor2_1   1527.84  2646.00  R0
``spare_07_a21oi_1_0``  sg13g2_a21oi_1  1162.08  1217.16  R0
``spare_07_a22oi_1_0``  sg13g2_a22oi_1  1167.36  1217.16  MY
``spare_07_buf_2_0``    sg13g2_buf_2    1195.20  1217.16  R0
``spare_07_buf_4_0``    sg13g2_buf_4    1197.60  1217.16  R0
``spare_07_dfrbp_1_0``  sg13g2_dfrbp_1  1181.28  1217.16  R0
``spare_07_inv_1_0``    sg13g2_inv_1    1201.44  1217.16  R0
``spare_07_inv_4_0``    sg13g2_inv_4    1202.88  1217.16  R0
``spare_07_mux2_1_0``   sg13g2_mux2_1   1170.72  1217.16  R0
``spare_07_nand2_1_0``  sg13g2_nand2_1  1151.04  1220.94  MX
``spare_07_nand2_1_1``  sg13g2_nand2_1  1152.96  1220.94  MX
``spare_07_nor2_1_0``   sg13g2_nor2_1   1154.88  1220.94  MX
``spare_07_nor2_1_1``   sg13g2_nor2_1   1156.80  1220.94  R180
``spare_07_o21ai_1_0``  sg13g2_o21ai_1  1162.08  1213.38  MX
``spare_07_xor2_1_0``   sg13g2_xor2_1   1175.52  1217.16  R0
``spare_08_a21oi_1_0``  sg13g2_a21oi_1  1998.24  2517.48  MY
``spare_08_a22oi_1_0``  sg13g2_a22oi_1  2005.44  2517.48  MY
``spare_08_buf_2_0``    sg13g2_buf_2    2032.32  2517.48  R0
``spare_08_buf_4_0``    sg13g2_buf_4    2034.72  2517.48  R0
``spare_08_dfrbp_1_0``  sg13g2_dfrbp_1  2018.40  2517.48  R0
``spare_08_inv_1_0``    sg13g2_inv_1    2040.00  2517.48  R0
``spare_08_inv_4_0``    sg13g2_inv_4    2041.44  2517.48  R0
``spare_08_mux2_1_0``   sg13g2_mux2_1   2009.76  2513.70  MX
``spare_08_nand2_1_0``  sg13g2_nand2_1  1988.16  2517.48  R0
``spare_08_nand2_1_1``  sg13g2_nand2_1  1990.08  2517.48  R0
``spare_08_nor2_1_0``   sg13g2_nor2_1   1992.00  2517.48  MY
``spare_08_nor2_1_1``   sg13g2_nor2_1   1989.12  2513.70  MX
``spare_08_o21ai_1_0``  sg13g2_o21ai_1  2000.64  2517.48  MY
``spare_08_xor2_1_0``   sg13g2_xor2_1   2012.16  2517.48  R0
``spare_09_a21oi_1_0``  sg13g2_a21oi_1  1423.20  597.24   R0
``spare_09_a22oi_1_0``  sg13g2_a22oi_1  1428.00  597.24   MY
``spare_09_buf_2_0``    sg13g2_buf_2    1451.04  597.24   R0
``spare_09_buf_4_0``    sg13g2_buf_4    1453.44  597.24   R0
``spare_09_dfrbp_1_0``  sg13g2_dfrbp_1  1437.12  597.24   R0
``spare_09_inv_1_0``    sg13g2_inv_1    1457.28  597.24   R0
``spare_09_inv_4_0``    sg13g2_inv_4    1458.72  597.24   R0
``spare_09_mux2_1_0``   sg13g2_mux2_1   1428.48  593.46   MX
``spare_09_nand2_1_0``  sg13g2_nand2_1  1404.96  593.46   MX
``spare_09_nand2_1_1``  sg13g2_nand2_1  1408.80  593.46   MX
``spare_09_nor2_1_0``   sg13g2_nor2_1   1413.12  593.46   MX
``spare_09_nor2_1_1``   sg13g2_nor2_1   1417.44  593.46   R180
``spare_09_o21ai_1_0``  sg13g2_o21ai_1  1425.12  593.46   MX
``spare_09_xor2_1_0``   sg13g2_xor2_1   1431.36  597.24   R0
``spare_10_a21oi_1_0``  sg13g2_a21oi_1  1052.64  2249.10  MX
``spare_10_a22oi_1_0``  sg13g2_a22oi_1  1059.36  2245.32  MY
``spare_10_buf_2_0``    sg13g2_buf_2    1086.72  2245.32  R0
``spare_10_buf_4_0``    sg13g2_buf_4    1089.12  2249.10  MX
``spare_10_dfrbp_1_0``  sg13g2_dfrbp_1  1072.80  2245.32  R0
``spare_10_inv_1_0``    sg13g2_inv_1    1092.96  2249.10  MX
``spare_10_inv_4_0``    sg13g2_inv_4    1094.40  2249.10  MX
``spare_10_mux2_1_0``   sg13g2_mux2_1   1061.76  2252.88  R0
``spare_10_nand2_1_0``  sg13g2_nand2_1  1042.56  2249.10  MX
``spare_10_nand2_1_1``  sg13g2_nand2_1  1044.48  2249.10  MX
``spare_10_nor2_1_0``   sg13g2_nor2_1   1046.40  2249.10  MX
``spare_10_nor2_1_1``   sg13g2_nor2_1   1048.32  2249.10  R180
``spare_10_o21ai_1_0``  sg13g2_o21ai_1  1055.04  2249.10  MX
``spare_10_xor2_1_0``   sg13g2_xor2_1   1068.00  2245.32  R0
``spare_11_a21oi_1_0``  sg13g2_a21oi_1  1520.16  1685.88  R0
``spare_11_a22oi_1_0``  sg13g2_a22oi_1  1524.96  1685.88  MY
``spare_11_buf_2_0``    sg13g2_buf_2    1550.40  1682.10  MX
``spare_11_buf_4_0``    sg13g2_buf_4    1555.68  1682.10  MX
``spare_11_dfrbp_1_0``  sg13g2_dfrbp_1  1542.24  1689.66  MX
``spare_11_inv_1_0``    sg13g2_inv_1    1560.00  1685.88  R0
``spare_11_inv_4_0``    sg13g2_inv_4    1561.44  1685.88  R0
``spare_11_mux2_1_0``   sg13g2_mux2_1   1527.84  1685.88  R0
``spare_11_nand2_1_0``  sg13g2_nand2_1  1507.68  1689.66  MX
``spare_11_nand2_1_1``  sg13g2_nand2_1  1509.60  1689.66  MX
``spare_11_nor2_1_0``   sg13g2_nor2_1   1511.52  1689.66  MX
``spare_11_nor2_1_1``   sg13g2_nor2_1   1513.44  1689.66  R180
``spare_11_o21ai_1_0``  sg13g2_o21ai_1  1522.56  1685.88  R0
``spare_11_xor2_1_0``   sg13g2_xor2_1   1532.16  1682.10  MX
``spare_12_a21oi_1_0``  sg13g2_a21oi_1  1387.20  2188.62  MX
``spare_12_a22oi_1_0``  sg13g2_a22oi_1  1394.40  2188.62  MX
``spare_12_buf_2_0``    sg13g2_buf_2    1422.24  2188.62  MX
``spare_12_buf_4_0``    sg13g2_buf_4    1424.64  2188.62  MX
``spare_12_dfrbp_1_0``  sg13g2_dfrbp_1  1409.76  2192.40  R0
``spare_12_inv_1_0``    sg13g2_inv_1    1428.48  2188.62  MX
``spare_12_inv_4_0``    sg13g2_inv_4    1430.40  2188.62  MX
``spare_12_mux2_1_0``   sg13g2_mux2_1   1397.28  2184.84  R0
``spare_12_nand2_1_0``  sg13g2_nand2_1  1377.60  2184.84  R0
``spare_12_nand2_1_1``  sg13g2_nand2_1  1379.52  2184.84  R0
``spare_12_nor2_1_0``   sg13g2_nor2_1   1381.92  2188.62  MX
``spare_12_nor2_1_1``   sg13g2_nor2_1   1383.84  2188.62  R180
``spare_12_o21ai_1_0``  sg13g2_o21ai_1  1394.88  2184.84  R0
``spare_12_xor2_1_0``   sg13g2_xor2_1   1402.08  2184.84  R0
``spare_13_a21oi_1_0``  sg13g2_a21oi_1  822.72   1890.00  R0
``spare_13_a22oi_1_0``  sg13g2_a22oi_1  829.92   1890.00  R0
``spare_13_buf_2_0``    sg13g2_buf_2    858.72   1886.22  MX
``spare_13_buf_4_0``    sg13g2_buf_4    861.12   1890.00  R0
``spare_13_dfrbp_1_0``  sg13g2_dfrbp_1  845.28   1890.00  R0
``spare_13_inv_1_0``    sg13g2_inv_1    864.96   1890.00  R0
``spare_13_inv_4_0``    sg13g2_inv_4    866.40   1890.00  R0
``spare_13_mux2_1_0``   sg13g2_mux2_1   832.80   1890.00  R0
``spare_13_nand2_1_0``  sg13g2_nand2_1  813.12   1890.00  R0
``spare_13_nand2_1_1``  sg13g2_nand2_1  815.04   1890.00  R0
``spare_13_nor2_1_0``   sg13g2_nor2_1   816.96   1890.00  R0
``spare_13_nor2_1_1``   sg13g2_nor2_1   818.88   1890.00  MY
``spare_13_o21ai_1_0``  sg13g2_o21ai_1  827.52   1890.00  R0
``spare_13_xor2_1_0``   sg13g2_xor2_1   837.60   1890.00  R0
``spare_14_a21oi_1_0``  sg13g2_a21oi_1  1151.52  2593.08  R0
``spare_14_a22oi_1_0``  sg13g2_a22oi_1  1160.64  2596.86  R180
``spare_14_buf_2_0``    sg13g2_buf_2    1188.00  2589.30  MX
``spare_14_buf_4_0``    sg13g2_buf_4    1190.88  2593.08  R0
``spare_14_dfrbp_1_0``  sg13g2_dfrbp_1  1173.12  2596.86  MX
``spare_14_inv_1_0``    sg13g2_inv_1    1194.72  2593.08  R0
``spare_14_inv_4_0``    sg13g2_inv_4    1196.16  2593.08  R0
``spare_14_mux2_1_0``   sg13g2_mux2_1   1164.96  2589.30  MX
``spare_14_nand2_1_0``  sg13g2_nand2_1  1144.32  2589.30  MX
``spare_14_nand2_1_1``  sg13g2_nand2_1  1146.24  2589.30  MX
``spare_14_nor2_1_0``   sg13g2_nor2_1   1147.68  2593.08  R0
``spare_14_nor2_1_1``   sg13g2_nor2_1   1149.60  2593.08  MY
``spare_14_o21ai_1_0``  sg13g2_o21ai_1  1154.40  2589.30  MX
``spare_14_xor2_1_0``   sg13g2_xor2_1   1169.76  2589.30  MX
``spare_15_a21oi_1_0``  sg13g2_a21oi_1  1292.16  899.64   R0
``spare_15_a22oi_1_0``  sg13g2_a22oi_1  1298.88  899.64   MY
``spare_15_buf_2_0``    sg13g2_buf_2    1326.24  899.64   R0
``spare_15_buf_4_0``    sg13g2_buf_4    1328.64  899.64   R0
``spare_15_dfrbp_1_0``  sg13g2_dfrbp_1  1312.32  899.64   R0
``spare_15_inv_1_0``    sg13g2_inv_1    1332.48  899.64   R0
``spare_15_inv_4_0``    sg13g2_inv_4    1340.64  899.64   R0
``spare_15_mux2_1_0``   sg13g2_mux2_1   1301.76  899.64   R0
``spare_15_nand2_1_0``  sg13g2_nand2_1  1282.56  899.64   R0
``spare_15_nand2_1_1``  sg13g2_nand2_1  1284.48  899.64   R0
``spare_15_nor2_1_0``   sg13g2_nor2_1   1286.40  899.64   R0
``spare_15_nor2_1_1``   sg13g2_nor2_1   1288.32  899.64   MY
``spare_15_o21ai_1_0``  sg13g2_o21ai_1  1294.56  899.64   R0
``spare_15_xor2_1_0``   sg13g2_xor2_1   1306.56  899.64   R0
``spare_16_a21oi_1_0``  sg13g2_a21oi_1  2291.52  2487.24  R0
``spare_16_a22oi_1_0``  sg13g2_a22oi_1  2298.24  2487.24  MY
``spare_16_buf_2_0``    sg13g2_buf_2    2326.56  2487.24  R0
``spare_16_buf_4_0``    sg13g2_buf_4    2328.96  2487.24  R0
``spare_16_dfrbp_1_0``  sg13g2_dfrbp_1  2311.68  2483.46  MX
``spare_16_inv_1_0``    sg13g2_inv_1    2332.80  2487.24  R0
``spare_16_inv_4_0``    sg13g2_inv_4    2334.24  2487.24  R0
``spare_16_mux2_1_0``   sg13g2_mux2_1   2301.12  2487.24  R0
``spare_16_nand2_1_0``  sg13g2_nand2_1  2281.92  2487.24  R0
``spare_16_nand2_1_1``  sg13g2_nand2_1  2283.84  2487.24  R0
``spare_16_nor2_1_0``   sg13g2_nor2_1   2285.76  2487.24  R0
``spare_16_nor2_1_1``   sg13g2_nor2_1   2287.68  2487.24  MY
``spare_16_o21ai_1_0``  sg13g2_o21ai_1  2293.92  2487.24  R0
``spare_16_xor2_1_0``   sg13g2_xor2_1   2304.00  2491.02  MX
``spare_17_a21oi_1_0``  sg13g2_a21oi_1  1453.44  1447.74  MX
``spare_17_a22oi_1_0``  sg13g2_a22oi_1  1458.24  1447.74  MX
``spare_17_buf_2_0``    sg13g2_buf_2    1488.00  1440.18  MX
``spare_17_buf_4_0``    sg13g2_buf_4    1488.96  1443.96  R0
``spare_17_dfrbp_1_0``  sg13g2_dfrbp_1  1473.60  1440.18  MX
``spare_17_inv_1_0``    sg13g2_inv_1    1492.80  1443.96  R0
``spare_17_inv_4_0``    sg13g2_inv_4    1495.20  1447.74  MX
``spare_17_mux2_1_0``   sg13g2_mux2_1   1464.96  1447.74  MX
``spare_17_nand2_1_0``  sg13g2_nand2_1  1443.84  1440.18  MX
``spare_17_nand2_1_1``  sg13g2_nand2_1  1446.24  1440.18  MX
``spare_17_nor2_1_0``   sg13g2_nor2_1   1449.12  1443.96  R0
``spare_17_nor2_1_1``   sg13g2_nor2_1   1451.04  1443.96  MY
``spare_17_o21ai_1_0``  sg13g2_o21ai_1  1455.84  1443.96  R0
``spare_17_xor2_1_0``   sg13g2_xor2_1   1469.76  1447.74  MX
``spare_18_a21oi_1_0``  sg13g2_a21oi_1  853.92   1224.72  R0
``spare_18_a22oi_1_0``  sg13g2_a22oi_1  860.64   1224.72  MY
``spare_18_buf_2_0``    sg13g2_buf_2    890.40   1228.50  MX
``spare_18_buf_4_0``    sg13g2_buf_4    890.40   1220.94  MX
``spare_18_dfrbp_1_0``  sg13g2_dfrbp_1  876.48   1220.94  MX
``spare_18_inv_1_0``    sg13g2_inv_1    894.24   1228.50  MX
``spare_18_inv_4_0``    sg13g2_inv_4    895.68   1228.50  MX
``spare_18_mux2_1_0``   sg13g2_mux2_1   863.52   1224.72  R0
``spare_18_nand2_1_0``  sg13g2_nand2_1  842.88   1224.72  R0
``spare_18_nand2_1_1``  sg13g2_nand2_1  844.80   1224.72  R0
``spare_18_nor2_1_0``   sg13g2_nor2_1   846.72   1224.72  R0
``spare_18_nor2_1_1``   sg13g2_nor2_1   852.00   1224.72  MY
``spare_18_o21ai_1_0``  sg13g2_o21ai_1  856.32   1224.72  R0
``spare_18_xor2_1_0``   sg13g2_xor2_1   868.80   1224.72  R0
``spare_19_a21oi_1_0``  sg13g2_a21oi_1  1808.64  2623.32  R0
``spare_19_a22oi_1_0``  sg13g2_a22oi_1  1814.40  2623.32  MY
``spare_19_buf_2_0``    sg13g2_buf_2    1844.64  2623.32  R0
``spare_19_buf_4_0``    sg13g2_buf_4    1846.08  2619.54  MX
``spare_19_dfrbp_1_0``  sg13g2_dfrbp_1  1828.80  2627.10  MX
``spare_19_inv_1_0``    sg13g2_inv_1    1847.04  2623.32  R0
``spare_19_inv_4_0``    sg13g2_inv_4    1851.36  2623.32  R0
``spare_19_mux2_1_0``   sg13g2_mux2_1   1817.28  2623.32  R0
``spare_19_nand2_1_0``  sg13g2_nand2_1  1799.04  2623.32  R0
``spare_19_nand2_1_1``  sg13g2_nand2_1  1800.96  2623.32  R0
``spare_19_nor2_1_0``   sg13g2_nor2_1   1802.88  2623.32  R0
``spare_19_nor2_1_1``   sg13g2_nor2_1   1804.80  2623.32  MY
``spare_19_o21ai_1_0``  sg13g2_o21ai_1  1811.04  2623.32  R0
``spare_19_xor2_1_0``   sg13g2_xor2_1   1822.08  2623.32  R0
``spare_20_a21oi_1_0``  sg13g2_a21oi_1  1174.56  1553.58  MX
``spare_20_a22oi_1_0``  sg13g2_a22oi_1  1183.20  1553.58  R180
``spare_20_buf_2_0``    sg13g2_buf_2    1210.56  1553.58  MX
``spare_20_buf_4_0``    sg13g2_buf_4    1212.96  1553.58  MX
``spare_20_dfrbp_1_0``  sg13g2_dfrbp_1  1196.64  1553.58  MX
``spare_20_inv_1_0``    sg13g2_inv_1    1219.68  1553.58  MX
``spare_20_inv_4_0``    sg13g2_inv_4    1221.12  1553.58  MX
``spare_20_mux2_1_0``   sg13g2_mux2_1   1186.08  1553.58  MX
``spare_20_nand2_1_0``  sg13g2_nand2_1  1166.40  1553.58  MX
``spare_20_nand2_1_1``  sg13g2_nand2_1  1168.32  1553.58  MX
``spare_20_nor2_1_0``   sg13g2_nor2_1   1170.72  1553.58  MX
``spare_20_nor2_1_1``   sg13g2_nor2_1   1171.20  1557.36  MY
``spare_20_o21ai_1_0``  sg13g2_o21ai_1  1176.96  1553.58  R180
``spare_20_xor2_1_0``   sg13g2_xor2_1   1190.88  1553.58  MX
``spare_21_a21oi_1_0``  sg13g2_a21oi_1  1200.00  1912.68  R0
``spare_21_a22oi_1_0``  sg13g2_a22oi_1  1206.72  1912.68  MY
``spare_21_buf_2_0``    sg13g2_buf_2    1235.52  1916.46  MX
``spare_21_buf_4_0``    sg13g2_buf_4    1237.92  1908.90  MX
``spare_21_dfrbp_1_0``  sg13g2_dfrbp_1  1219.68  1908.90  MX
``spare_21_inv_1_0``    sg13g2_inv_1    1241.28  1916.46  MX
``spare_21_inv_4_0``    sg13g2_inv_4    1242.72  1916.46  MX
``spare_21_mux2_1_0``   sg13g2_mux2_1   1209.60  1912.68  R0
``spare_21_nand2_1_0``  sg13g2_nand2_1  1188.48  1912.68  R0
``spare_21_nand2_1_1``  sg13g2_nand2_1  1190.40  1912.68  R0
``spare_21_nor2_1_0``   sg13g2_nor2_1   1194.24  1912.68  R0
``spare_21_nor2_1_1``   sg13g2_nor2_1   1196.16  1912.68  MY
``spare_21_o21ai_1_0``  sg13g2_o21ai_1  1202.40  1912.68  R0
``spare_21_xor2_1_0``   sg13g2_xor2_1   1214.40  1912.68  R0
``spare_22_a21oi_1_0``  sg13g2_a21oi_1  1612.32  2320.92  R0
``spare_22_a22oi_1_0``  sg13g2_a22oi_1  1619.04  2320.92  MY
``spare_22_buf_2_0``    sg13g2_buf_2    1647.84  2324.70  MX
``spare_22_buf_4_0``    sg13g2_buf_4    1649.28  2320.92  R0
``spare_22_dfrbp_1_0``  sg13g2_dfrbp_1  1632.48  2320.92  R0
``spare_22_inv_1_0``    sg13g2_inv_1    1653.12  2320.92  R0
``spare_22_inv_4_0``    sg13g2_inv_4    1654.56  2320.92  R0
``spare_22_mux2_1_0``   sg13g2_mux2_1   1621.92  2320.92  R0
``spare_22_nand2_1_0``  sg13g2_nand2_1  1602.72  2320.92  R0
``spare_22_nand2_1_1``  sg13g2_nand2_1  1604.64  2320.92  R0
``spare_22_nor2_1_0``   sg13g2_nor2_1   1606.56  2320.92  R0
``spare_22_nor2_1_1``   sg13g2_nor2_1   1608.48  2320.92  MY
``spare_22_o21ai_1_0``  sg13g2_o21ai_1  1614.72  2320.92  R0
``spare_22_xor2_1_0``   sg13g2_xor2_1   1626.72  2320.92  R0
``spare_23_a21oi_1_0``  sg13g2_a21oi_1  1542.72  1092.42  MX
``spare_23_a22oi_1_0``  sg13g2_a22oi_1  1549.92  1099.98  R180
``spare_23_buf_2_0``    sg13g2_buf_2    1577.76  1092.42  MX
``spare_23_buf_4_0``    sg13g2_buf_4    1580.16  1092.42  MX
``spare_23_dfrbp_1_0``  sg13g2_dfrbp_1  1563.84  1092.42  MX
``spare_23_inv_1_0``    sg13g2_inv_1    1584.00  1092.42  MX
``spare_23_inv_4_0``    sg13g2_inv_4    1585.44  1092.42  MX
``spare_23_mux2_1_0``   sg13g2_mux2_1   1553.28  1092.42  MX
``spare_23_nand2_1_0``  sg13g2_nand2_1  1533.12  1092.42  MX
``spare_23_nand2_1_1``  sg13g2_nand2_1  1535.04  1092.42  MX
``spare_23_nor2_1_0``   sg13g2_nor2_1   1536.96  1092.42  MX
``spare_23_nor2_1_1``   sg13g2_nor2_1   1538.88  1092.42  R180
``spare_23_o21ai_1_0``  sg13g2_o21ai_1  1545.12  1092.42  MX
``spare_23_xor2_1_0``   sg13g2_xor2_1   1558.08  1092.42  MX
``spare_24_a21oi_1_0``  sg13g2_a21oi_1  1383.84  2385.18  MX
``spare_24_a22oi_1_0``  sg13g2_a22oi_1  1399.20  2388.96  MY
``spare_24_buf_2_0``    sg13g2_buf_2    1419.36  2392.74  MX
``spare_24_buf_4_0``    sg13g2_buf_4    1421.76  2392.74  MX
``spare_24_dfrbp_1_0``  sg13g2_dfrbp_1  1402.08  2388.96  R0
``spare_24_inv_1_0``    sg13g2_inv_1    1421.28  2388.96  R0
``spare_24_inv_4_0``    sg13g2_inv_4    1425.60  2392.74  MX
``spare_24_mux2_1_0``   sg13g2_mux2_1   1392.96  2385.18  MX
``spare_24_nand2_1_0``  sg13g2_nand2_1  1372.80  2388.96  R0
``spare_24_nand2_1_1``  sg13g2_nand2_1  1374.72  2388.96  R0
``spare_24_nor2_1_0``   sg13g2_nor2_1   1376.64  2388.96  R0
``spare_24_nor2_1_1``   sg13g2_nor2_1   1378.56  2388.96  MY
``spare_24_o21ai_1_0``  sg13g2_o21ai_1  1387.20  2385.18  MX
``spare_24_xor2_1_0``   sg13g2_xor2_1   1397.76  2385.18  MX
``spare_25_a21oi_1_0``  sg13g2_a21oi_1  581.76   1924.02  MX
``spare_25_a22oi_1_0``  sg13g2_a22oi_1  588.00   1927.80  MY
``spare_25_buf_2_0``    sg13g2_buf_2    615.84   1920.24  R0
``spare_25_buf_4_0``    sg13g2_buf_4    619.68   1916.46  MX
``spare_25_dfrbp_1_0``  sg13g2_dfrbp_1  601.92   1920.24  R0
``spare_25_inv_1_0``    sg13g2_inv_1    624.00   1924.02  MX
``spare_25_inv_4_0``    sg13g2_inv_4    625.44   1924.02  MX
``spare_25_mux2_1_0``   sg13g2_mux2_1   590.88   1927.80  R0
``spare_25_nand2_1_0``  sg13g2_nand2_1  572.16   1924.02  MX
``spare_25_nand2_1_1``  sg13g2_nand2_1  574.08   1924.02  MX
``spare_25_nor2_1_0``   sg13g2_nor2_1   576.00   1924.02  MX
``spare_25_nor2_1_1``   sg13g2_nor2_1   577.92   1924.02  R180
``spare_25_o21ai_1_0``  sg13g2_o21ai_1  584.16   1920.24  R0
``spare_25_xor2_1_0``   sg13g2_xor2_1   596.16   1920.24  R0
``spare_26_a21oi_1_0``  sg13g2_a21oi_1  1028.16  2619.54  MX
``spare_26_a22oi_1_0``  sg13g2_a22oi_1  1036.80  2619.54  R180
``spare_26_buf_2_0``    sg13g2_buf_2    1070.40  2623.32  R0
``spare_26_buf_4_0``    sg13g2_buf_4    1068.00  2619.54  MX
``spare_26_dfrbp_1_0``  sg13g2_dfrbp_1  1050.24  2619.54  MX
``spare_26_inv_1_0``    sg13g2_inv_1    1071.84  2619.54  MX
``spare_26_inv_4_0``    sg13g2_inv_4    1072.80  2623.32  R0
``spare_26_mux2_1_0``   sg13g2_mux2_1   1038.24  2615.76  R0
``spare_26_nand2_1_0``  sg13g2_nand2_1  1018.56  2619.54  MX
``spare_26_nand2_1_1``  sg13g2_nand2_1  1020.48  2619.54  MX
``spare_26_nor2_1_0``   sg13g2_nor2_1   1023.36  2619.54  MX
``spare_26_nor2_1_1``   sg13g2_nor2_1   1025.76  2619.54  R180
``spare_26_o21ai_1_0``  sg13g2_o21ai_1  1032.48  2619.54  MX
``spare_26_xor2_1_0``   sg13g2_xor2_1   1043.52  2615.76  R0
``spare_27_a21oi_1_0``  sg13g2_a21oi_1  899.04   2283.12  R0
``spare_27_a22oi_1_0``  sg13g2_a22oi_1  903.84   2279.34  R180
``spare_27_buf_2_0``    sg13g2_buf_2    932.16   2283.12  R0
``spare_27_buf_4_0``    sg13g2_buf_4    934.56   2283.12  R0
``spare_27_dfrbp_1_0``  sg13g2_dfrbp_1  918.24   2283.12  R0
``spare_27_inv_1_0``    sg13g2_inv_1    938.40   2283.12  R0
``spare_27_inv_4_0``    sg13g2_inv_4    939.84   2283.12  R0
``spare_27_mux2_1_0``   sg13g2_mux2_1   906.72   2279.34  MX
``spare_27_nand2_1_0``  sg13g2_nand2_1  888.00   2283.12  R0
``spare_27_nand2_1_1``  sg13g2_nand2_1  889.92   2283.12  R0
``spare_27_nor2_1_0``   sg13g2_nor2_1   891.84   2283.12  R0
``spare_27_nor2_1_1``   sg13g2_nor2_1   893.76   2283.12  MY
``spare_27_o21ai_1_0``  sg13g2_o21ai_1  899.52   2279.34  R180
``spare_27_xor2_1_0``   sg13g2_xor2_1   912.00   2279.34  MX
``spare_28_a21oi_1_0``  sg13g2_a21oi_1  1798.08  2551.50  MX
``spare_28_a22oi_1_0``  sg13g2_a22oi_1  1804.80  2551.50  R180
``spare_28_buf_2_0``    sg13g2_buf_2    1831.68  2547.72  R0
``spare_28_buf_4_0``    sg13g2_buf_4    1834.56  2547.72  R0
``spare_28_dfrbp_1_0``  sg13g2_dfrbp_1  1818.24  2551.50  MX
``spare_28_inv_1_0``    sg13g2_inv_1    1838.40  2547.72  R0
``spare_28_inv_4_0``    sg13g2_inv_4    1841.76  2559.06  MX
``spare_28_mux2_1_0``   sg13g2_mux2_1   1807.68  2551.50  MX
``spare_28_nand2_1_0``  sg13g2_nand2_1  1788.48  2551.50  MX
``spare_28_nand2_1_1``  sg13g2_nand2_1  1790.40  2551.50  MX
``spare_28_nor2_1_0``   sg13g2_nor2_1   1792.32  2551.50  MX
``spare_28_nor2_1_1``   sg13g2_nor2_1   1794.24  2551.50  R180
``spare_28_o21ai_1_0``  sg13g2_o21ai_1  1800.48  2551.50  MX
``spare_28_xor2_1_0``   sg13g2_xor2_1   1812.48  2551.50  MX
``spare_29_a21oi_1_0``  sg13g2_a21oi_1  1117.44  2245.32  R0
``spare_29_a22oi_1_0``  sg13g2_a22oi_1  1125.12  2245.32  MY
``spare_29_buf_2_0``    sg13g2_buf_2    1151.52  2241.54  MX
``spare_29_buf_4_0``    sg13g2_buf_4    1153.92  2241.54  MX
``spare_29_dfrbp_1_0``  sg13g2_dfrbp_1  1138.56  2245.32  R0
``spare_29_inv_1_0``    sg13g2_inv_1    1159.68  2241.54  MX
``spare_29_inv_4_0``    sg13g2_inv_4    1161.12  2241.54  MX
``spare_29_mux2_1_0``   sg13g2_mux2_1   1128.00  2237.76  R0
``spare_29_nand2_1_0``  sg13g2_nand2_1  1107.36  2241.54  MX
``spare_29_nand2_1_1``  sg13g2_nand2_1  1109.28  2241.54  MX
``spare_29_nor2_1_0``   sg13g2_nor2_1   1111.20  2241.54  MX
``spare_29_nor2_1_1``   sg13g2_nor2_1   1113.12  2241.54  R180
``spare_29_o21ai_1_0``  sg13g2_o21ai_1  1120.32  2245.32  R0
``spare_29_xor2_1_0``   sg13g2_xor2_1   1132.32  2245.32  R0
``spare_30_a21oi_1_0``  sg13g2_a21oi_1  502.56   2124.36  R0
``spare_30_a22oi_1_0``  sg13g2_a22oi_1  509.28   2124.36  MY
``spare_30_buf_2_0``    sg13g2_buf_2    533.28   2124.36  R0
``spare_30_buf_4_0``    sg13g2_buf_4    531.84   2113.02  MX
``spare_30_dfrbp_1_0``  sg13g2_dfrbp_1  524.16   2120.58  MX
``spare_30_inv_1_0``    sg13g2_inv_1    535.68   2124.36  R0
``spare_30_inv_4_0``    sg13g2_inv_4    537.12   2124.36  R0
``spare_30_mux2_1_0``   sg13g2_mux2_1   512.64   2120.58  MX
``spare_30_nand2_1_0``  sg13g2_nand2_1  492.96   2124.36  R0
``spare_30_nand2_1_1``  sg13g2_nand2_1  494.88   2124.36  R0
``spare_30_nor2_1_0``   sg13g2_nor2_1   496.80   2124.36  R0
``spare_30_nor2_1_1``   sg13g2_nor2_1   498.72   2124.36  MY
``spare_30_o21ai_1_0``  sg13g2_o21ai_1  504.96   2124.36  R0
``spare_30_xor2_1_0``   sg13g2_xor2_1   518.40   2124.36  R0
``spare_31_a21oi_1_0``  sg13g2_a21oi_1  1498.08  2407.86  MX
``spare_31_a22oi_1_0``  sg13g2_a22oi_1  1506.24  2404.08  MY
``spare_31_buf_2_0``    sg13g2_buf_2    1533.60  2404.08  R0
``spare_31_buf_4_0``    sg13g2_buf_4    1536.00  2404.08  R0
``spare_31_dfrbp_1_0``  sg13g2_dfrbp_1  1522.56  2407.86  MX
``spare_31_inv_1_0``    sg13g2_inv_1    1537.92  2407.86  MX
``spare_31_inv_4_0``    sg13g2_inv_4    1539.36  2407.86  MX
``spare_31_mux2_1_0``   sg13g2_mux2_1   1509.12  2404.08  R0
``spare_31_nand2_1_0``  sg13g2_nand2_1  1489.92  2407.86  MX
``spare_31_nand2_1_1``  sg13g2_nand2_1  1491.84  2407.86  MX
``spare_31_nor2_1_0``   sg13g2_nor2_1   1493.76  2407.86  MX
``spare_31_nor2_1_1``   sg13g2_nor2_1   1495.68  2404.08  MY
``spare_31_o21ai_1_0``  sg13g2_o21ai_1  1501.92  2404.08  MY
``spare_31_xor2_1_0``   sg13g2_xor2_1   1510.56  2411.64  R0
``spare_32_a21oi_1_0``  sg13g2_a21oi_1  1467.84  2517.48  R0
``spare_32_a22oi_1_0``  sg13g2_a22oi_1  1473.60  2525.04  MY
``spare_32_buf_2_0``    sg13g2_buf_2    1500.96  2521.26  MX
``spare_32_buf_4_0``    sg13g2_buf_4    1502.40  2513.70  MX
``spare_32_dfrbp_1_0``  sg13g2_dfrbp_1  1487.04  2521.26  MX
``spare_32_inv_1_0``    sg13g2_inv_1    1508.16  2521.26  MX
``spare_32_inv_4_0``    sg13g2_inv_4    1509.60  2521.26  MX
``spare_32_mux2_1_0``   sg13g2_mux2_1   1476.48  2517.48  MY
``spare_32_nand2_1_0``  sg13g2_nand2_1  1456.80  2521.26  MX
``spare_32_nand2_1_1``  sg13g2_nand2_1  1458.72  2521.26  MX
``spare_32_nor2_1_0``   sg13g2_nor2_1   1460.64  2521.26  MX
``spare_32_nor2_1_1``   sg13g2_nor2_1   1464.00  2517.48  MY
``spare_32_o21ai_1_0``  sg13g2_o21ai_1  1470.24  2517.48  R0
``spare_32_xor2_1_0``   sg13g2_xor2_1   1489.92  2517.48  R0
``spare_33_a21oi_1_0``  sg13g2_a21oi_1  1323.36  2271.78  R180
``spare_33_a22oi_1_0``  sg13g2_a22oi_1  1330.08  2271.78  R180
``spare_33_buf_2_0``    sg13g2_buf_2    1357.44  2271.78  MX
``spare_33_buf_4_0``    sg13g2_buf_4    1359.84  2268.00  R0
``spare_33_dfrbp_1_0``  sg13g2_dfrbp_1  1343.52  2271.78  MX
``spare_33_inv_1_0``    sg13g2_inv_1    1364.64  2271.78  MX
``spare_33_inv_4_0``    sg13g2_inv_4    1366.08  2271.78  MX
``spare_33_mux2_1_0``   sg13g2_mux2_1   1332.96  2271.78  MX
``spare_33_nand2_1_0``  sg13g2_nand2_1  1313.76  2271.78  MX
``spare_33_nand2_1_1``  sg13g2_nand2_1  1315.68  2271.78  MX
``spare_33_nor2_1_0``   sg13g2_nor2_1   1317.60  2271.78  MX
``spare_33_nor2_1_1``   sg13g2_nor2_1   1320.00  2271.78  R180
``spare_33_o21ai_1_0``  sg13g2_o21ai_1  1325.76  2271.78  R180
``spare_33_xor2_1_0``   sg13g2_xor2_1   1337.76  2271.78  MX
``spare_34_a21oi_1_0``  sg13g2_a21oi_1  2576.16  2551.50  MX
``spare_34_a22oi_1_0``  sg13g2_a22oi_1  2580.96  2551.50  MX
``spare_34_buf_2_0``    sg13g2_buf_2    2609.76  2551.50  MX
``spare_34_buf_4_0``    sg13g2_buf_4    2612.16  2551.50  MX
``spare_34_dfrbp_1_0``  sg13g2_dfrbp_1  2595.84  2551.50  MX
``spare_34_inv_1_0``    sg13g2_inv_1    2616.00  2551.50  MX
``spare_34_inv_4_0``    sg13g2_inv_4    2617.44  2551.50  MX
``spare_34_mux2_1_0``   sg13g2_mux2_1   2585.28  2551.50  MX
``spare_34_nand2_1_0``  sg13g2_nand2_1  2565.60  2551.50  MX
``spare_34_nand2_1_1``  sg13g2_nand2_1  2567.52  2551.50  MX
``spare_34_nor2_1_0``   sg13g2_nor2_1   2569.44  2551.50  MX
``spare_34_nor2_1_1``   sg13g2_nor2_1   2571.84  2551.50  R180
``spare_34_o21ai_1_0``  sg13g2_o21ai_1  2579.04  2555.28  R0
``spare_34_xor2_1_0``   sg13g2_xor2_1   2590.08  2551.50  MX
``spare_35_a21oi_1_0``  sg13g2_a21oi_1  2697.60  2426.76  R0
``spare_35_a22oi_1_0``  sg13g2_a22oi_1  2701.92  2430.54  MX
``spare_35_buf_2_0``    sg13g2_buf_2    2733.60  2426.76  R0
``spare_35_buf_4_0``    sg13g2_buf_4    2736.48  2426.76  R0
``spare_35_dfrbp_1_0``  sg13g2_dfrbp_1  2719.20  2426.76  R0
``spare_35_inv_1_0``    sg13g2_inv_1    2742.72  2430.54  MX
``spare_35_inv_4_0``    sg13g2_inv_4    2744.16  2426.76  R0
``spare_35_mux2_1_0``   sg13g2_mux2_1   2709.60  2430.54  MX
``spare_35_nand2_1_0``  sg13g2_nand2_1  2685.60  2422.98  MX
``spare_35_nand2_1_1``  sg13g2_nand2_1  2686.08  2426.76  R0
``spare_35_nor2_1_0``   sg13g2_nor2_1   2689.92  2426.76  R0
``spare_35_nor2_1_1``   sg13g2_nor2_1   2693.76  2426.76  MY
``spare_35_o21ai_1_0``  sg13g2_o21ai_1  2700.00  2426.76  R0
``spare_35_xor2_1_0``   sg13g2_xor2_1   2709.60  2426.76  R0
``spare_36_a21oi_1_0``  sg13g2_a21oi_1  2702.40  2426.76  R0
``spare_36_a22oi_1_0``  sg13g2_a22oi_1  2706.72  2430.54  R180
``spare_36_buf_2_0``    sg13g2_buf_2    2737.92  2430.54  MX
``spare_36_buf_4_0``    sg13g2_buf_4    2740.32  2426.76  R0
``spare_36_dfrbp_1_0``  sg13g2_dfrbp_1  2721.60  2434.32  R0
``spare_36_inv_1_0``    sg13g2_inv_1    2747.04  2426.76  R0
``spare_36_inv_4_0``    sg13g2_inv_4    2748.96  2430.54  MX
``spare_36_mux2_1_0``   sg13g2_mux2_1   2714.40  2430.54  MX
``spare_36_nand2_1_0``  sg13g2_nand2_1  2688.00  2426.76  MY
``spare_36_nand2_1_1``  sg13g2_nand2_1  2691.84  2426.76  R0
``spare_36_nor2_1_0``   sg13g2_nor2_1   2693.76  2422.98  MX
``spare_36_nor2_1_1``   sg13g2_nor2_1   2695.68  2426.76  MY
``spare_36_o21ai_1_0``  sg13g2_o21ai_1  2704.80  2426.76  R0
``spare_36_xor2_1_0``   sg13g2_xor2_1   2715.36  2426.76  R0
``spare_37_a21oi_1_0``  sg13g2_a21oi_1  2362.56  2422.98  MX
``spare_37_a22oi_1_0``  sg13g2_a22oi_1  2369.76  2422.98  R180
``spare_37_buf_2_0``    sg13g2_buf_2    2397.60  2422.98  MX
``spare_37_buf_4_0``    sg13g2_buf_4    2400.00  2422.98  MX
``spare_37_dfrbp_1_0``  sg13g2_dfrbp_1  2383.68  2422.98  MX
``spare_37_inv_1_0``    sg13g2_inv_1    2403.84  2422.98  MX
``spare_37_inv_4_0``    sg13g2_inv_4    2405.28  2422.98  MX
``spare_37_mux2_1_0``   sg13g2_mux2_1   2372.64  2422.98  MX
``spare_37_nand2_1_0``  sg13g2_nand2_1  2352.96  2422.98  MX
``spare_37_nand2_1_1``  sg13g2_nand2_1  2354.88  2422.98  MX
``spare_37_nor2_1_0``   sg13g2_nor2_1   2356.80  2422.98  MX
``spare_37_nor2_1_1``   sg13g2_nor2_1   2358.72  2422.98  R180
``spare_37_o21ai_1_0``  sg13g2_o21ai_1  2364.96  2422.98  MX
``spare_37_xor2_1_0``   sg13g2_xor2_1   2377.44  2422.98  MX
``spare_38_a21oi_1_0``  sg13g2_a21oi_1  2735.52  2430.54  MX
``spare_38_a22oi_1_0``  sg13g2_a22oi_1  2746.08  2430.54  R180
``spare_38_buf_2_0``    sg13g2_buf_2    2769.60  2426.76  R0
``spare_38_buf_4_0``    sg13g2_buf_4    2772.00  2426.76  R0
``spare_38_dfrbp_1_0``  sg13g2_dfrbp_1  2755.68  2426.76  R0
``spare_38_inv_1_0``    sg13g2_inv_1    2775.84  2426.76  R0
``spare_38_inv_4_0``    sg13g2_inv_4    2781.12  2422.98  MX
``spare_38_mux2_1_0``   sg13g2_mux2_1   2748.96  2426.76  R0
``spare_38_nand2_1_0``  sg13g2_nand2_1  2724.96  2430.54  MX
``spare_38_nand2_1_1``  sg13g2_nand2_1  2727.36  2430.54  MX
``spare_38_nor2_1_0``   sg13g2_nor2_1   2729.76  2430.54  MX
``spare_38_nor2_1_1``   sg13g2_nor2_1   2731.68  2430.54  R180
``spare_38_o21ai_1_0``  sg13g2_o21ai_1  2740.32  2430.54  MX
``spare_38_xor2_1_0``   sg13g2_xor2_1   2754.24  2430.54  MX
``spare_39_a21oi_1_0``  sg13g2_a21oi_1  2687.04  2468.34  MX
``spare_39_a22oi_1_0``  sg13g2_a22oi_1  2693.76  2468.34  R180
``spare_39_buf_2_0``    sg13g2_buf_2    2722.56  2472.12  R0
``spare_39_buf_4_0``    sg13g2_buf_4    2724.96  2472.12  R0
``spare_39_dfrbp_1_0``  sg13g2_dfrbp_1  2708.64  2472.12  R0
``spare_39_inv_1_0``    sg13g2_inv_1    2728.80  2472.12  R0
``spare_39_inv_4_0``    sg13g2_inv_4    2730.24  2472.12  R0
``spare_39_mux2_1_0``   sg13g2_mux2_1   2701.92  2468.34  MX
``spare_39_nand2_1_0``  sg13g2_nand2_1  2677.92  2472.12  R0
``spare_39_nand2_1_1``  sg13g2_nand2_1  2679.84  2472.12  R0
``spare_39_nor2_1_0``   sg13g2_nor2_1   2681.76  2472.12  R0
``spare_39_nor2_1_1``   sg13g2_nor2_1   2683.68  2472.12  MY
``spare_39_o21ai_1_0``  sg13g2_o21ai_1  2689.44  2468.34  MX
``spare_39_xor2_1_0``   sg13g2_xor2_1   2702.88  2472.12  R0
``spare_40_a21oi_1_0``  sg13g2_a21oi_1  2521.44  2464.56  MY
``spare_40_a22oi_1_0``  sg13g2_a22oi_1  2526.72  2464.56  MY
``spare_40_buf_2_0``    sg13g2_buf_2    2556.00  2468.34  MX
``spare_40_buf_4_0``    sg13g2_buf_4    2557.92  2460.78  MX
``spare_40_dfrbp_1_0``  sg13g2_dfrbp_1  2541.12  2460.78  MX
``spare_40_inv_1_0``    sg13g2_inv_1    2561.76  2460.78  MX
``spare_40_inv_4_0``    sg13g2_inv_4    2562.72  2468.34  MX
``spare_40_mux2_1_0``   sg13g2_mux2_1   2529.60  2464.56  R0
``spare_40_nand2_1_0``  sg13g2_nand2_1  2510.88  2464.56  R0
``spare_40_nand2_1_1``  sg13g2_nand2_1  2512.80  2464.56  R0
``spare_40_nor2_1_0``   sg13g2_nor2_1   2514.72  2464.56  R0
``spare_40_nor2_1_1``   sg13g2_nor2_1   2516.64  2464.56  MY
``spare_40_o21ai_1_0``  sg13g2_o21ai_1  2523.84  2464.56  MY
``spare_40_xor2_1_0``   sg13g2_xor2_1   2535.84  2464.56  R0
``spare_41_a21oi_1_0``  sg13g2_a21oi_1  2664.48  2577.96  R0
``spare_41_a22oi_1_0``  sg13g2_a22oi_1  2670.24  2577.96  MY
``spare_41_buf_2_0``    sg13g2_buf_2    2699.04  2581.74  MX
``spare_41_buf_4_0``    sg13g2_buf_4    2701.92  2574.18  MX
``spare_41_dfrbp_1_0``  sg13g2_dfrbp_1  2684.64  2574.18  MX
``spare_41_inv_1_0``    sg13g2_inv_1    2706.72  2577.96  R0
``spare_41_inv_4_0``    sg13g2_inv_4    2708.16  2577.96  R0
``spare_41_mux2_1_0``   sg13g2_mux2_1   2673.12  2581.74  MX
``spare_41_nand2_1_0``  sg13g2_nand2_1  2653.92  2581.74  MX
``spare_41_nand2_1_1``  sg13g2_nand2_1  2655.84  2581.74  MX
``spare_41_nor2_1_0``   sg13g2_nor2_1   2660.64  2581.74  R180
``spare_41_nor2_1_1``   sg13g2_nor2_1   2660.64  2574.18  R180
``spare_41_o21ai_1_0``  sg13g2_o21ai_1  2666.88  2577.96  MY
``spare_41_xor2_1_0``   sg13g2_xor2_1   2677.92  2581.74  MX
======================  ==============  =======  =======  ===========
