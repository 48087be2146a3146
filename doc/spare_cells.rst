.. ============================================================================
.. spare_cells.rst : spare cells of the chip top
.. ============================================================================
..
.. Written by scripts/spare_table.tcl (make spare-table) from the
.. run: build build, ECO database of 2026-12-27 07:29, checkout 89997fd with local changes.
.. Edit the script or the layout, not this file.

The cells of each cluster, its tie cells included, lie inside the box that
the table below gives by its lower left corner and its size, in um from the
die's origin.

========  =========  =======  =======  ==========  ===========  ======  ====
Cluster   Region     x (um)   y (um)   Width (um)  Height (um)  Spares  Ties
========  =========  =======  =======  ==========  ===========  ======  ====
spare_00  estimator  1470.72  1890.00  57.12       11.34        14      4
spare_01  estimator  918.24   521.64   56.64       11.34        14      4
spare_02  estimator  2386.08  2547.72  56.64       11.34        14      4
spare_03  estimator  852.00   2562.84  56.64       11.34        14      4
spare_04  estimator  735.36   1515.78  55.68       26.46        14      4
spare_05  estimator  1515.84  865.62   56.64       7.56         14      4
spare_06  estimator  1536.00  2589.30  55.68       11.34        14      4
spare_07  estimator  1150.56  1213.38  53.28       15.12        14      4
spare_08  estimator  1833.60  2577.96  60.48       11.34        14      4
spare_09  estimator  1390.08  574.56   57.12       11.34        14      4
spare_10  estimator  1050.72  1893.78  48.48       11.34        14      4
spare_11  estimator  1148.16  2562.84  61.92       15.12        14      4
spare_12  estimator  1517.76  1666.98  55.68       7.56         14      4
spare_13  estimator  1572.96  2305.80  62.40       18.90        14      4
spare_14  estimator  1197.12  861.84   56.16       7.56         14      4
spare_15  estimator  2076.00  2468.34  54.72       15.12        14      4
spare_16  estimator  970.56   2241.54  65.28       7.56         14      4
spare_17  estimator  1385.28  1440.18  56.16       11.34        14      4
spare_18  estimator  851.52   1243.62  57.60       11.34        14      4
spare_19  estimator  1070.40  1527.12  52.32       18.90        14      4
spare_20  estimator  1380.96  2177.28  55.68       7.56         14      4
spare_21  estimator  2190.72  2634.66  56.64       7.56         14      4
spare_22  estimator  741.60   1890.00  54.72       15.12        14      4
spare_23  estimator  1488.00  1096.20  56.16       3.78         14      4
spare_24  control    1364.64  2332.26  56.64       7.56         14      4
spare_25  control    693.60   2203.74  59.04       11.34        14      4
spare_26  control    1012.80  2615.76  57.60       11.34        14      4
spare_27  control    1651.68  2407.86  59.52       18.90        14      4
spare_28  control    976.80   2233.98  57.12       11.34        14      4
spare_29  control    1197.60  2555.28  53.76       7.56         14      4
spare_30  control    1574.40  2203.74  58.56       15.12        14      4
spare_31  control    1422.24  2426.76  65.28       11.34        14      4
spare_32  control    976.32   2555.28  57.12       11.34        14      4
spare_33  control    1186.08  2256.66  58.08       7.56         14      4
spare_34  host       2554.08  2547.72  58.56       7.56         14      4
spare_35  host       2639.04  2422.98  85.44       18.90        14      4
spare_36  host       2628.00  2422.98  67.68       15.12        14      4
spare_37  host       2480.16  2445.66  54.72       11.34        14      4
spare_38  host       2711.04  2483.46  57.60       11.34        14      4
spare_39  host       2660.16  2566.62  62.88       18.90        14      4
spare_40  host       2592.00  2457.00  55.20       7.56         14      4
spare_41  host       2629.92  2422.98  63.36       18.90        14      4
========  =========  =======  =======  ==========  ===========  ======  ====

Every spare cell is listed in the table below, with the lower left corner of
its outline in um. Each input is tied low by a tie cell of its own cluster
(``spare_NN_tie_K`` on net ``spare_NN_low_K``), and every output is open.

======================  ==============  =======  =======  ===========
Cell                    Master          x (um)   y (um)   Orientation
======================  ==============  =======  =======  ===========
``spare_00_a21oi_1_0``  sg13g2_a21oi_1  1484.16  1893.78  MX
``spare_00_a22oi_1_0``  sg13g2_a22oi_1  1488.96  1893.78  R180
``spare_00_buf_2_0``    sg13g2_buf_2    1517.76  1893.78  MX
``spare_00_buf_4_0``    sg13g2_buf_4    1519.20  1897.56  R0
``spare_00_dfrbp_1_0``  sg13g2_dfrbp_1  1501.92  1893.78  MX
``spare_00_inv_1_0``    sg13g2_inv_1    1522.56  1890.00  R0
``spare_00_inv_4_0``    sg13g2_inv_4    1524.96  1897.56  R0
``spare_00_mux2_1_0``   sg13g2_mux2_1   1491.84  1893.78  MX
``spare_00_nand2_1_0``  sg13g2_nand2_1  1473.12  1893.78  MX
``spare_00_nand2_1_1``  sg13g2_nand2_1  1475.04  1893.78  MX
``spare_00_nor2_1_0``   sg13g2_nor2_1   1476.96  1893.78  MX
``spare_00_nor2_1_1``   sg13g2_nor2_1   1478.88  1893.78  R180
``spare_00_o21ai_1_0``  sg13g2_o21ai_1  1488.48  1897.56  MY
``spare_00_xor2_1_0``   sg13g2_xor2_1   1502.40  1897.56  R0
``spare_01_a21oi_1_0``  sg13g2_a21oi_1  925.92   529.20   R0
``spare_01_a22oi_1_0``  sg13g2_a22oi_1  936.96   525.42   R180
``spare_01_buf_2_0``    sg13g2_buf_2    964.32   521.64   R0
``spare_01_buf_4_0``    sg13g2_buf_4    966.72   521.64   R0
``spare_01_dfrbp_1_0``  sg13g2_dfrbp_1  948.96   525.42   MX
``spare_01_inv_1_0``    sg13g2_inv_1    964.32   525.42   MX
``spare_01_inv_4_0``    sg13g2_inv_4    972.00   521.64   R0
``spare_01_mux2_1_0``   sg13g2_mux2_1   939.84   525.42   MX
``spare_01_nand2_1_0``  sg13g2_nand2_1  918.24   525.42   R180
``spare_01_nand2_1_1``  sg13g2_nand2_1  924.48   525.42   MX
``spare_01_nor2_1_0``   sg13g2_nor2_1   926.40   525.42   MX
``spare_01_nor2_1_1``   sg13g2_nor2_1   928.32   525.42   R180
``spare_01_o21ai_1_0``  sg13g2_o21ai_1  930.24   525.42   MX
``spare_01_xor2_1_0``   sg13g2_xor2_1   945.12   521.64   R0
``spare_02_a21oi_1_0``  sg13g2_a21oi_1  2397.60  2551.50  MX
``spare_02_a22oi_1_0``  sg13g2_a22oi_1  2404.32  2551.50  R180
``spare_02_buf_2_0``    sg13g2_buf_2    2432.16  2551.50  MX
``spare_02_buf_4_0``    sg13g2_buf_4    2434.56  2551.50  MX
``spare_02_dfrbp_1_0``  sg13g2_dfrbp_1  2414.40  2555.28  R0
``spare_02_inv_1_0``    sg13g2_inv_1    2438.40  2551.50  MX
``spare_02_inv_4_0``    sg13g2_inv_4    2439.84  2551.50  MX
``spare_02_mux2_1_0``   sg13g2_mux2_1   2407.20  2551.50  MX
``spare_02_nand2_1_0``  sg13g2_nand2_1  2388.00  2551.50  MX
``spare_02_nand2_1_1``  sg13g2_nand2_1  2389.92  2551.50  MX
``spare_02_nor2_1_0``   sg13g2_nor2_1   2391.84  2551.50  MX
``spare_02_nor2_1_1``   sg13g2_nor2_1   2393.76  2551.50  R180
``spare_02_o21ai_1_0``  sg13g2_o21ai_1  2400.00  2551.50  MX
``spare_02_xor2_1_0``   sg13g2_xor2_1   2411.52  2547.72  R0
``spare_03_a21oi_1_0``  sg13g2_a21oi_1  862.08   2566.62  MX
``spare_03_a22oi_1_0``  sg13g2_a22oi_1  867.84   2566.62  MX
``spare_03_buf_2_0``    sg13g2_buf_2    898.08   2566.62  MX
``spare_03_buf_4_0``    sg13g2_buf_4    900.48   2566.62  MX
``spare_03_dfrbp_1_0``  sg13g2_dfrbp_1  885.60   2562.84  R0
``spare_03_inv_1_0``    sg13g2_inv_1    904.32   2566.62  MX
``spare_03_inv_4_0``    sg13g2_inv_4    905.76   2566.62  MX
``spare_03_mux2_1_0``   sg13g2_mux2_1   872.64   2566.62  MX
``spare_03_nand2_1_0``  sg13g2_nand2_1  853.92   2566.62  MX
``spare_03_nand2_1_1``  sg13g2_nand2_1  855.84   2566.62  MX
``spare_03_nor2_1_0``   sg13g2_nor2_1   857.76   2566.62  MX
``spare_03_nor2_1_1``   sg13g2_nor2_1   859.68   2566.62  R180
``spare_03_o21ai_1_0``  sg13g2_o21ai_1  865.44   2566.62  R180
``spare_03_xor2_1_0``   sg13g2_xor2_1   879.84   2562.84  R0
``spare_04_a21oi_1_0``  sg13g2_a21oi_1  748.80   1527.12  R0
``spare_04_a22oi_1_0``  sg13g2_a22oi_1  756.00   1527.12  MY
``spare_04_buf_2_0``    sg13g2_buf_2    780.48   1527.12  R0
``spare_04_buf_4_0``    sg13g2_buf_4    782.88   1527.12  MY
``spare_04_dfrbp_1_0``  sg13g2_dfrbp_1  765.60   1527.12  R0
``spare_04_inv_1_0``    sg13g2_inv_1    786.72   1527.12  MY
``spare_04_inv_4_0``    sg13g2_inv_4    788.16   1527.12  R0
``spare_04_mux2_1_0``   sg13g2_mux2_1   758.88   1527.12  R0
``spare_04_nand2_1_0``  sg13g2_nand2_1  751.20   1538.46  MX
``spare_04_nand2_1_1``  sg13g2_nand2_1  740.16   1523.34  MX
``spare_04_nor2_1_0``   sg13g2_nor2_1   744.48   1523.34  MX
``spare_04_nor2_1_1``   sg13g2_nor2_1   744.00   1515.78  MX
``spare_04_o21ai_1_0``  sg13g2_o21ai_1  751.68   1527.12  R0
``spare_04_xor2_1_0``   sg13g2_xor2_1   765.12   1519.56  R0
``spare_05_a21oi_1_0``  sg13g2_a21oi_1  1527.36  869.40   R0
``spare_05_a22oi_1_0``  sg13g2_a22oi_1  1537.92  869.40   MY
``spare_05_buf_2_0``    sg13g2_buf_2    1561.92  869.40   R0
``spare_05_buf_4_0``    sg13g2_buf_4    1564.32  869.40   R0
``spare_05_dfrbp_1_0``  sg13g2_dfrbp_1  1548.00  869.40   R0
``spare_05_inv_1_0``    sg13g2_inv_1    1568.16  869.40   R0
``spare_05_inv_4_0``    sg13g2_inv_4    1569.60  869.40   R0
``spare_05_mux2_1_0``   sg13g2_mux2_1   1540.80  869.40   R0
``spare_05_nand2_1_0``  sg13g2_nand2_1  1517.76  869.40   R0
``spare_05_nand2_1_1``  sg13g2_nand2_1  1519.68  869.40   R0
``spare_05_nor2_1_0``   sg13g2_nor2_1   1521.60  869.40   R0
``spare_05_nor2_1_1``   sg13g2_nor2_1   1523.52  869.40   MY
``spare_05_o21ai_1_0``  sg13g2_o21ai_1  1529.76  869.40   R0
``spare_05_xor2_1_0``   sg13g2_xor2_1   1544.64  865.62   MX
``spare_06_a21oi_1_0``  sg13g2_a21oi_1  1547.52  2593.08  R0
``spare_06_a22oi_1_0``  sg13g2_a22oi_1  1554.24  2589.30  R180
``spare_06_buf_2_0``    sg13g2_buf_2    1581.60  2593.08  R0
``spare_06_buf_4_0``    sg13g2_buf_4    1583.52  2596.86  MX
``spare_06_dfrbp_1_0``  sg13g2_dfrbp_1  1564.80  2596.86  MX
``spare_06_inv_1_0``    sg13g2_inv_1    1587.36  2593.08  R0
``spare_06_inv_4_0``    sg13g2_inv_4    1588.80  2593.08  R0
``spare_06_mux2_1_0``   sg13g2_mux2_1   1556.16  2593.08  R0
``spare_06_nand2_1_0``  sg13g2_nand2_1  1537.92  2593.08  R0
``spare_06_nand2_1_1``  sg13g2_nand2_1  1539.84  2593.08  R0
``spare_06_nor2_1_0``   sg13g2_nor2_1   1541.76  2593.08  R0
``spare_06_nor2_1_1``   sg13g2_nor2_1   1542.72  2589.30  R180
``spare_06_o21ai_1_0``  sg13g2_o21ai_1  1549.92  2593.08  R0
``spare_06_xor2_1_0``   sg13g2_xor2_1   1560.96  2589.30  MX
``spare_07_a21oi_1_0``  sg13g2_a21oi_1  1162.08  1224.72  R0
``spare_07_a22oi_1_0``  sg13g2_a22oi_1  1168.80  1224.72  MY
``spare_07_buf_2_0``    sg13g2_buf_2    1197.12  1224.72  R0
``spare_07_buf_4_0``    sg13g2_buf_4    1199.52  1224.72  MY
``spare_07_dfrbp_1_0``  sg13g2_dfrbp_1  1183.20  1224.72  R0
``spare_07_inv_1_0``    sg13g2_inv_1    1199.52  1220.94  MX
``spare_07_inv_4_0``    sg13g2_inv_4    1200.96  1220.94  MX
``spare_07_mux2_1_0``   sg13g2_mux2_1   1171.68  1224.72  R0
``spare_07_nand2_1_0``  sg13g2_nand2_1  1152.48  1224.72  R0
``spare_07_nand2_1_1``  sg13g2_nand2_1  1154.40  1224.72  R0
``spare_07_nor2_1_0``   sg13g2_nor2_1   1156.32  1224.72  R0
``spare_07_nor2_1_1``   sg13g2_nor2_1   1158.24  1224.72  MY
``spare_07_o21ai_1_0``  sg13g2_o21ai_1  1164.48  1224.72  R0
``spare_07_xor2_1_0``   sg13g2_xor2_1   1183.68  1213.38  MX
``spare_08_a21oi_1_0``  sg13g2_a21oi_1  1847.52  2581.74  MX
``spare_08_a22oi_1_0``  sg13g2_a22oi_1  1852.32  2581.74  MX
``spare_08_buf_2_0``    sg13g2_buf_2    1882.08  2581.74  MX
``spare_08_buf_4_0``    sg13g2_buf_4    1884.48  2581.74  MX
``spare_08_dfrbp_1_0``  sg13g2_dfrbp_1  1867.20  2585.52  R0
``spare_08_inv_1_0``    sg13g2_inv_1    1888.32  2581.74  MX
``spare_08_inv_4_0``    sg13g2_inv_4    1891.20  2577.96  R0
``spare_08_mux2_1_0``   sg13g2_mux2_1   1859.04  2581.74  MX
``spare_08_nand2_1_0``  sg13g2_nand2_1  1837.92  2581.74  MX
``spare_08_nand2_1_1``  sg13g2_nand2_1  1839.84  2581.74  MX
``spare_08_nor2_1_0``   sg13g2_nor2_1   1841.76  2581.74  MX
``spare_08_nor2_1_1``   sg13g2_nor2_1   1843.68  2581.74  R180
``spare_08_o21ai_1_0``  sg13g2_o21ai_1  1849.92  2581.74  MX
``spare_08_xor2_1_0``   sg13g2_xor2_1   1861.92  2585.52  R0
``spare_09_a21oi_1_0``  sg13g2_a21oi_1  1410.24  582.12   R0
``spare_09_a22oi_1_0``  sg13g2_a22oi_1  1415.04  582.12   R0
``spare_09_buf_2_0``    sg13g2_buf_2    1436.64  582.12   R0
``spare_09_buf_4_0``    sg13g2_buf_4    1438.08  578.34   MX
``spare_09_dfrbp_1_0``  sg13g2_dfrbp_1  1426.56  574.56   R0
``spare_09_inv_1_0``    sg13g2_inv_1    1442.88  582.12   R0
``spare_09_inv_4_0``    sg13g2_inv_4    1444.32  582.12   R0
``spare_09_mux2_1_0``   sg13g2_mux2_1   1417.92  578.34   MX
``spare_09_nand2_1_0``  sg13g2_nand2_1  1390.08  578.34   R180
``spare_09_nand2_1_1``  sg13g2_nand2_1  1399.20  582.12   R0
``spare_09_nor2_1_0``   sg13g2_nor2_1   1397.28  578.34   MX
``spare_09_nor2_1_1``   sg13g2_nor2_1   1400.64  578.34   R180
``spare_09_o21ai_1_0``  sg13g2_o21ai_1  1412.64  582.12   R0
``spare_09_xor2_1_0``   sg13g2_xor2_1   1417.92  574.56   MY
``spare_10_a21oi_1_0``  sg13g2_a21oi_1  1057.44  1897.56  R0
``spare_10_a22oi_1_0``  sg13g2_a22oi_1  1058.40  1893.78  MX
``spare_10_buf_2_0``    sg13g2_buf_2    1091.04  1901.34  MX
``spare_10_buf_4_0``    sg13g2_buf_4    1093.44  1901.34  MX
``spare_10_dfrbp_1_0``  sg13g2_dfrbp_1  1079.52  1897.56  R0
``spare_10_inv_1_0``    sg13g2_inv_1    1097.28  1897.56  R0
``spare_10_inv_4_0``    sg13g2_inv_4    1096.32  1893.78  MX
``spare_10_mux2_1_0``   sg13g2_mux2_1   1061.28  1893.78  MX
``spare_10_nand2_1_0``  sg13g2_nand2_1  1052.64  1901.34  MX
``spare_10_nand2_1_1``  sg13g2_nand2_1  1054.56  1901.34  MX
``spare_10_nor2_1_0``   sg13g2_nor2_1   1051.68  1897.56  R0
``spare_10_nor2_1_1``   sg13g2_nor2_1   1053.60  1897.56  R0
``spare_10_o21ai_1_0``  sg13g2_o21ai_1  1059.36  1901.34  MX
``spare_10_xor2_1_0``   sg13g2_xor2_1   1066.08  1893.78  MX
``spare_11_a21oi_1_0``  sg13g2_a21oi_1  1155.84  2570.40  R0
``spare_11_a22oi_1_0``  sg13g2_a22oi_1  1162.56  2570.40  MY
``spare_11_buf_2_0``    sg13g2_buf_2    1190.88  2566.62  MX
``spare_11_buf_4_0``    sg13g2_buf_4    1189.92  2562.84  R0
``spare_11_dfrbp_1_0``  sg13g2_dfrbp_1  1174.56  2566.62  MX
``spare_11_inv_1_0``    sg13g2_inv_1    1197.60  2566.62  MX
``spare_11_inv_4_0``    sg13g2_inv_4    1207.20  2570.40  R0
``spare_11_mux2_1_0``   sg13g2_mux2_1   1165.44  2570.40  R0
``spare_11_nand2_1_0``  sg13g2_nand2_1  1153.92  2566.62  MX
``spare_11_nand2_1_1``  sg13g2_nand2_1  1148.16  2570.40  MY
``spare_11_nor2_1_0``   sg13g2_nor2_1   1150.08  2570.40  R0
``spare_11_nor2_1_1``   sg13g2_nor2_1   1152.00  2570.40  R0
``spare_11_o21ai_1_0``  sg13g2_o21ai_1  1158.24  2570.40  R0
``spare_11_xor2_1_0``   sg13g2_xor2_1   1169.76  2574.18  MX
``spare_12_a21oi_1_0``  sg13g2_a21oi_1  1527.36  1670.76  R0
``spare_12_a22oi_1_0``  sg13g2_a22oi_1  1536.48  1670.76  MY
``spare_12_buf_2_0``    sg13g2_buf_2    1562.88  1670.76  R0
``spare_12_buf_4_0``    sg13g2_buf_4    1565.28  1670.76  R0
``spare_12_dfrbp_1_0``  sg13g2_dfrbp_1  1548.96  1670.76  R0
``spare_12_inv_1_0``    sg13g2_inv_1    1569.12  1670.76  R0
``spare_12_inv_4_0``    sg13g2_inv_4    1570.56  1670.76  R0
``spare_12_mux2_1_0``   sg13g2_mux2_1   1539.36  1670.76  R0
``spare_12_nand2_1_0``  sg13g2_nand2_1  1525.44  1666.98  MX
``spare_12_nand2_1_1``  sg13g2_nand2_1  1521.60  1666.98  MX
``spare_12_nor2_1_0``   sg13g2_nor2_1   1523.52  1666.98  MX
``spare_12_nor2_1_1``   sg13g2_nor2_1   1517.76  1666.98  MX
``spare_12_o21ai_1_0``  sg13g2_o21ai_1  1532.16  1670.76  R0
``spare_12_xor2_1_0``   sg13g2_xor2_1   1544.16  1670.76  R0
``spare_13_a21oi_1_0``  sg13g2_a21oi_1  1593.60  2309.58  MX
``spare_13_a22oi_1_0``  sg13g2_a22oi_1  1597.92  2313.36  MY
``spare_13_buf_2_0``    sg13g2_buf_2    1624.80  2313.36  R0
``spare_13_buf_4_0``    sg13g2_buf_4    1627.20  2313.36  R0
``spare_13_dfrbp_1_0``  sg13g2_dfrbp_1  1608.96  2317.14  MX
``spare_13_inv_1_0``    sg13g2_inv_1    1631.04  2313.36  R0
``spare_13_inv_4_0``    sg13g2_inv_4    1632.48  2313.36  R0
``spare_13_mux2_1_0``   sg13g2_mux2_1   1602.24  2309.58  MX
``spare_13_nand2_1_0``  sg13g2_nand2_1  1574.40  2320.92  R0
``spare_13_nand2_1_1``  sg13g2_nand2_1  1589.76  2309.58  MX
``spare_13_nor2_1_0``   sg13g2_nor2_1   1585.44  2305.80  R0
``spare_13_nor2_1_1``   sg13g2_nor2_1   1591.68  2313.36  MY
``spare_13_o21ai_1_0``  sg13g2_o21ai_1  1593.60  2313.36  R0
``spare_13_xor2_1_0``   sg13g2_xor2_1   1607.52  2320.92  R0
``spare_14_a21oi_1_0``  sg13g2_a21oi_1  1208.64  865.62   MX
``spare_14_a22oi_1_0``  sg13g2_a22oi_1  1215.36  865.62   R180
``spare_14_buf_2_0``    sg13g2_buf_2    1242.72  865.62   MX
``spare_14_buf_4_0``    sg13g2_buf_4    1245.12  865.62   MX
``spare_14_dfrbp_1_0``  sg13g2_dfrbp_1  1228.80  865.62   MX
``spare_14_inv_1_0``    sg13g2_inv_1    1248.96  865.62   MX
``spare_14_inv_4_0``    sg13g2_inv_4    1250.40  865.62   MX
``spare_14_mux2_1_0``   sg13g2_mux2_1   1218.24  865.62   MX
``spare_14_nand2_1_0``  sg13g2_nand2_1  1199.04  865.62   MX
``spare_14_nand2_1_1``  sg13g2_nand2_1  1200.96  865.62   MX
``spare_14_nor2_1_0``   sg13g2_nor2_1   1202.88  865.62   MX
``spare_14_nor2_1_1``   sg13g2_nor2_1   1204.80  865.62   R180
``spare_14_o21ai_1_0``  sg13g2_o21ai_1  1211.04  865.62   MX
``spare_14_xor2_1_0``   sg13g2_xor2_1   1223.04  865.62   MX
``spare_15_a21oi_1_0``  sg13g2_a21oi_1  2083.68  2479.68  R0
``spare_15_a22oi_1_0``  sg13g2_a22oi_1  2091.84  2479.68  MY
``spare_15_buf_2_0``    sg13g2_buf_2    2121.12  2479.68  R0
``spare_15_buf_4_0``    sg13g2_buf_4    2120.64  2475.90  MX
``spare_15_dfrbp_1_0``  sg13g2_dfrbp_1  2106.72  2479.68  R0
``spare_15_inv_1_0``    sg13g2_inv_1    2123.52  2479.68  R0
``spare_15_inv_4_0``    sg13g2_inv_4    2127.84  2479.68  R0
``spare_15_mux2_1_0``   sg13g2_mux2_1   2096.16  2468.34  MX
``spare_15_nand2_1_0``  sg13g2_nand2_1  2078.40  2475.90  MX
``spare_15_nand2_1_1``  sg13g2_nand2_1  2076.00  2479.68  MY
``spare_15_nor2_1_0``   sg13g2_nor2_1   2077.92  2479.68  R0
``spare_15_nor2_1_1``   sg13g2_nor2_1   2079.84  2479.68  MY
``spare_15_o21ai_1_0``  sg13g2_o21ai_1  2086.08  2479.68  R0
``spare_15_xor2_1_0``   sg13g2_xor2_1   2099.52  2475.90  MX
``spare_16_a21oi_1_0``  sg13g2_a21oi_1  991.20   2245.32  R0
``spare_16_a22oi_1_0``  sg13g2_a22oi_1  992.64   2241.54  MX
``spare_16_buf_2_0``    sg13g2_buf_2    1025.28  2245.32  R0
``spare_16_buf_4_0``    sg13g2_buf_4    1027.68  2245.32  R0
``spare_16_dfrbp_1_0``  sg13g2_dfrbp_1  1008.96  2245.32  R0
``spare_16_inv_1_0``    sg13g2_inv_1    1031.52  2245.32  R0
``spare_16_inv_4_0``    sg13g2_inv_4    1032.96  2245.32  R0
``spare_16_mux2_1_0``   sg13g2_mux2_1   998.88   2241.54  MX
``spare_16_nand2_1_0``  sg13g2_nand2_1  977.28   2241.54  MX
``spare_16_nand2_1_1``  sg13g2_nand2_1  970.56   2245.32  MY
``spare_16_nor2_1_0``   sg13g2_nor2_1   989.28   2245.32  MY
``spare_16_nor2_1_1``   sg13g2_nor2_1   985.92   2241.54  MX
``spare_16_o21ai_1_0``  sg13g2_o21ai_1  993.60   2245.32  R0
``spare_16_xor2_1_0``   sg13g2_xor2_1   1003.20  2245.32  R0
``spare_17_a21oi_1_0``  sg13g2_a21oi_1  1396.80  1443.96  R0
``spare_17_a22oi_1_0``  sg13g2_a22oi_1  1403.52  1443.96  MY
``spare_17_buf_2_0``    sg13g2_buf_2    1431.84  1447.74  MX
``spare_17_buf_4_0``    sg13g2_buf_4    1433.28  1443.96  R0
``spare_17_dfrbp_1_0``  sg13g2_dfrbp_1  1410.72  1443.96  R0
``spare_17_inv_1_0``    sg13g2_inv_1    1437.12  1443.96  R0
``spare_17_inv_4_0``    sg13g2_inv_4    1438.56  1443.96  R0
``spare_17_mux2_1_0``   sg13g2_mux2_1   1405.44  1440.18  MX
``spare_17_nand2_1_0``  sg13g2_nand2_1  1387.20  1443.96  R0
``spare_17_nand2_1_1``  sg13g2_nand2_1  1389.12  1443.96  R0
``spare_17_nor2_1_0``   sg13g2_nor2_1   1391.04  1443.96  R0
``spare_17_nor2_1_1``   sg13g2_nor2_1   1392.96  1443.96  MY
``spare_17_o21ai_1_0``  sg13g2_o21ai_1  1399.20  1443.96  R0
``spare_17_xor2_1_0``   sg13g2_xor2_1   1406.88  1447.74  MX
``spare_18_a21oi_1_0``  sg13g2_a21oi_1  863.04   1247.40  R0
``spare_18_a22oi_1_0``  sg13g2_a22oi_1  871.20   1247.40  MY
``spare_18_buf_2_0``    sg13g2_buf_2    898.08   1243.62  MX
``spare_18_buf_4_0``    sg13g2_buf_4    900.96   1243.62  MX
``spare_18_dfrbp_1_0``  sg13g2_dfrbp_1  883.68   1251.18  MX
``spare_18_inv_1_0``    sg13g2_inv_1    904.80   1243.62  MX
``spare_18_inv_4_0``    sg13g2_inv_4    906.24   1243.62  MX
``spare_18_mux2_1_0``   sg13g2_mux2_1   874.08   1247.40  R0
``spare_18_nand2_1_0``  sg13g2_nand2_1  853.44   1247.40  R0
``spare_18_nand2_1_1``  sg13g2_nand2_1  855.36   1247.40  R0
``spare_18_nor2_1_0``   sg13g2_nor2_1   857.28   1247.40  R0
``spare_18_nor2_1_1``   sg13g2_nor2_1   859.20   1247.40  MY
``spare_18_o21ai_1_0``  sg13g2_o21ai_1  865.44   1247.40  R0
``spare_18_xor2_1_0``   sg13g2_xor2_1   879.84   1251.18  MX
``spare_19_a21oi_1_0``  sg13g2_a21oi_1  1080.96  1534.68  R0
``spare_19_a22oi_1_0``  sg13g2_a22oi_1  1085.28  1530.90  MX
``spare_19_buf_2_0``    sg13g2_buf_2    1107.36  1527.12  R0
``spare_19_buf_4_0``    sg13g2_buf_4    1111.68  1527.12  R0
``spare_19_dfrbp_1_0``  sg13g2_dfrbp_1  1088.64  1538.46  R180
``spare_19_inv_1_0``    sg13g2_inv_1    1116.00  1527.12  R0
``spare_19_inv_4_0``    sg13g2_inv_4    1119.84  1527.12  R0
``spare_19_mux2_1_0``   sg13g2_mux2_1   1088.16  1530.90  MX
``spare_19_nand2_1_0``  sg13g2_nand2_1  1072.32  1530.90  MX
``spare_19_nand2_1_1``  sg13g2_nand2_1  1074.24  1530.90  MX
``spare_19_nor2_1_0``   sg13g2_nor2_1   1076.16  1530.90  MX
``spare_19_nor2_1_1``   sg13g2_nor2_1   1078.08  1530.90  R180
``spare_19_o21ai_1_0``  sg13g2_o21ai_1  1082.88  1530.90  MX
``spare_19_xor2_1_0``   sg13g2_xor2_1   1093.92  1527.12  MY
``spare_20_a21oi_1_0``  sg13g2_a21oi_1  1394.40  2181.06  MX
``spare_20_a22oi_1_0``  sg13g2_a22oi_1  1399.68  2181.06  MX
``spare_20_buf_2_0``    sg13g2_buf_2    1430.40  2177.28  R0
``spare_20_buf_4_0``    sg13g2_buf_4    1432.80  2177.28  MY
``spare_20_dfrbp_1_0``  sg13g2_dfrbp_1  1409.76  2181.06  MX
``spare_20_inv_1_0``    sg13g2_inv_1    1428.96  2177.28  R0
``spare_20_inv_4_0``    sg13g2_inv_4    1423.68  2181.06  R180
``spare_20_mux2_1_0``   sg13g2_mux2_1   1403.04  2177.28  R0
``spare_20_nand2_1_0``  sg13g2_nand2_1  1381.92  2177.28  R0
``spare_20_nand2_1_1``  sg13g2_nand2_1  1383.84  2181.06  MX
``spare_20_nor2_1_0``   sg13g2_nor2_1   1385.76  2181.06  MX
``spare_20_nor2_1_1``   sg13g2_nor2_1   1387.68  2181.06  R180
``spare_20_o21ai_1_0``  sg13g2_o21ai_1  1400.64  2177.28  R0
``spare_20_xor2_1_0``   sg13g2_xor2_1   1405.92  2181.06  MX
``spare_21_a21oi_1_0``  sg13g2_a21oi_1  2202.24  2634.66  MX
``spare_21_a22oi_1_0``  sg13g2_a22oi_1  2209.92  2634.66  R180
``spare_21_buf_2_0``    sg13g2_buf_2    2232.48  2638.44  R0
``spare_21_buf_4_0``    sg13g2_buf_4    2234.88  2638.44  R0
``spare_21_dfrbp_1_0``  sg13g2_dfrbp_1  2222.88  2634.66  MX
``spare_21_inv_1_0``    sg13g2_inv_1    2243.04  2634.66  MX
``spare_21_inv_4_0``    sg13g2_inv_4    2244.48  2634.66  MX
``spare_21_mux2_1_0``   sg13g2_mux2_1   2212.80  2634.66  MX
``spare_21_nand2_1_0``  sg13g2_nand2_1  2192.64  2634.66  MX
``spare_21_nand2_1_1``  sg13g2_nand2_1  2194.56  2634.66  MX
``spare_21_nor2_1_0``   sg13g2_nor2_1   2196.48  2634.66  MX
``spare_21_nor2_1_1``   sg13g2_nor2_1   2198.40  2634.66  R180
``spare_21_o21ai_1_0``  sg13g2_o21ai_1  2204.64  2634.66  MX
``spare_21_xor2_1_0``   sg13g2_xor2_1   2219.04  2634.66  MX
``spare_22_a21oi_1_0``  sg13g2_a21oi_1  753.12   1897.56  R0
``spare_22_a22oi_1_0``  sg13g2_a22oi_1  762.24   1901.34  R180
``spare_22_buf_2_0``    sg13g2_buf_2    785.76   1901.34  MX
``spare_22_buf_4_0``    sg13g2_buf_4    786.24   1897.56  R0
``spare_22_dfrbp_1_0``  sg13g2_dfrbp_1  772.32   1897.56  R0
``spare_22_inv_1_0``    sg13g2_inv_1    792.00   1901.34  MX
``spare_22_inv_4_0``    sg13g2_inv_4    793.44   1901.34  MX
``spare_22_mux2_1_0``   sg13g2_mux2_1   761.76   1897.56  R0
``spare_22_nand2_1_0``  sg13g2_nand2_1  743.52   1897.56  R0
``spare_22_nand2_1_1``  sg13g2_nand2_1  741.60   1901.34  R180
``spare_22_nor2_1_0``   sg13g2_nor2_1   745.44   1897.56  R0
``spare_22_nor2_1_1``   sg13g2_nor2_1   747.36   1897.56  MY
``spare_22_o21ai_1_0``  sg13g2_o21ai_1  755.52   1897.56  R0
``spare_22_xor2_1_0``   sg13g2_xor2_1   768.48   1897.56  R0
``spare_23_a21oi_1_0``  sg13g2_a21oi_1  1499.52  1096.20  R0
``spare_23_a22oi_1_0``  sg13g2_a22oi_1  1506.24  1096.20  MY
``spare_23_buf_2_0``    sg13g2_buf_2    1533.60  1096.20  R0
``spare_23_buf_4_0``    sg13g2_buf_4    1536.00  1096.20  R0
``spare_23_dfrbp_1_0``  sg13g2_dfrbp_1  1519.68  1096.20  R0
``spare_23_inv_1_0``    sg13g2_inv_1    1539.84  1096.20  R0
``spare_23_inv_4_0``    sg13g2_inv_4    1541.28  1096.20  R0
``spare_23_mux2_1_0``   sg13g2_mux2_1   1509.12  1096.20  R0
``spare_23_nand2_1_0``  sg13g2_nand2_1  1489.92  1096.20  R0
``spare_23_nand2_1_1``  sg13g2_nand2_1  1491.84  1096.20  R0
``spare_23_nor2_1_0``   sg13g2_nor2_1   1493.76  1096.20  R0
``spare_23_nor2_1_1``   sg13g2_nor2_1   1495.68  1096.20  MY
``spare_23_o21ai_1_0``  sg13g2_o21ai_1  1501.92  1096.20  R0
``spare_23_xor2_1_0``   sg13g2_xor2_1   1513.92  1096.20  R0
``spare_24_a21oi_1_0``  sg13g2_a21oi_1  1376.16  2332.26  MX
``spare_24_a22oi_1_0``  sg13g2_a22oi_1  1383.36  2332.26  R180
``spare_24_buf_2_0``    sg13g2_buf_2    1406.40  2332.26  MX
``spare_24_buf_4_0``    sg13g2_buf_4    1411.68  2336.04  R0
``spare_24_dfrbp_1_0``  sg13g2_dfrbp_1  1395.84  2336.04  R0
``spare_24_inv_1_0``    sg13g2_inv_1    1416.48  2336.04  R0
``spare_24_inv_4_0``    sg13g2_inv_4    1418.40  2336.04  R0
``spare_24_mux2_1_0``   sg13g2_mux2_1   1386.24  2332.26  MX
``spare_24_nand2_1_0``  sg13g2_nand2_1  1366.56  2332.26  MX
``spare_24_nand2_1_1``  sg13g2_nand2_1  1368.48  2332.26  MX
``spare_24_nor2_1_0``   sg13g2_nor2_1   1370.40  2332.26  MX
``spare_24_nor2_1_1``   sg13g2_nor2_1   1372.32  2332.26  R180
``spare_24_o21ai_1_0``  sg13g2_o21ai_1  1378.56  2332.26  MX
``spare_24_xor2_1_0``   sg13g2_xor2_1   1391.04  2332.26  MX
``spare_25_a21oi_1_0``  sg13g2_a21oi_1  705.12   2207.52  R0
``spare_25_a22oi_1_0``  sg13g2_a22oi_1  709.92   2207.52  R0
``spare_25_buf_2_0``    sg13g2_buf_2    738.72   2207.52  R0
``spare_25_buf_4_0``    sg13g2_buf_4    741.12   2207.52  R0
``spare_25_dfrbp_1_0``  sg13g2_dfrbp_1  721.92   2211.30  MX
``spare_25_inv_1_0``    sg13g2_inv_1    746.40   2207.52  R0
``spare_25_inv_4_0``    sg13g2_inv_4    749.76   2207.52  R0
``spare_25_mux2_1_0``   sg13g2_mux2_1   717.12   2207.52  R0
``spare_25_nand2_1_0``  sg13g2_nand2_1  695.52   2203.74  MX
``spare_25_nand2_1_1``  sg13g2_nand2_1  697.44   2203.74  R180
``spare_25_nor2_1_0``   sg13g2_nor2_1   699.36   2203.74  MX
``spare_25_nor2_1_1``   sg13g2_nor2_1   701.28   2203.74  R180
``spare_25_o21ai_1_0``  sg13g2_o21ai_1  707.52   2207.52  R0
``spare_25_xor2_1_0``   sg13g2_xor2_1   716.16   2211.30  MX
``spare_26_a21oi_1_0``  sg13g2_a21oi_1  1027.20  2619.54  MX
``spare_26_a22oi_1_0``  sg13g2_a22oi_1  1033.92  2619.54  R180
``spare_26_buf_2_0``    sg13g2_buf_2    1059.84  2615.76  R0
``spare_26_buf_4_0``    sg13g2_buf_4    1062.24  2615.76  R0
``spare_26_dfrbp_1_0``  sg13g2_dfrbp_1  1036.32  2623.32  R0
``spare_26_inv_1_0``    sg13g2_inv_1    1066.08  2615.76  R0
``spare_26_inv_4_0``    sg13g2_inv_4    1067.52  2615.76  R0
``spare_26_mux2_1_0``   sg13g2_mux2_1   1036.32  2615.76  R0
``spare_26_nand2_1_0``  sg13g2_nand2_1  1016.64  2623.32  R0
``spare_26_nand2_1_1``  sg13g2_nand2_1  1018.08  2619.54  MX
``spare_26_nor2_1_0``   sg13g2_nor2_1   1020.48  2619.54  MX
``spare_26_nor2_1_1``   sg13g2_nor2_1   1022.88  2619.54  R180
``spare_26_o21ai_1_0``  sg13g2_o21ai_1  1029.60  2619.54  MX
``spare_26_xor2_1_0``   sg13g2_xor2_1   1039.20  2619.54  MX
``spare_27_a21oi_1_0``  sg13g2_a21oi_1  1672.32  2411.64  R0
``spare_27_a22oi_1_0``  sg13g2_a22oi_1  1676.64  2411.64  MY
``spare_27_buf_2_0``    sg13g2_buf_2    1703.52  2411.64  R0
``spare_27_buf_4_0``    sg13g2_buf_4    1705.92  2411.64  R0
``spare_27_dfrbp_1_0``  sg13g2_dfrbp_1  1685.28  2407.86  MX
``spare_27_inv_1_0``    sg13g2_inv_1    1709.76  2411.64  R0
``spare_27_inv_4_0``    sg13g2_inv_4    1688.16  2422.98  MX
``spare_27_mux2_1_0``   sg13g2_mux2_1   1676.64  2407.86  MX
``spare_27_nand2_1_0``  sg13g2_nand2_1  1653.60  2411.64  R0
``spare_27_nand2_1_1``  sg13g2_nand2_1  1657.92  2415.42  MX
``spare_27_nor2_1_0``   sg13g2_nor2_1   1659.84  2415.42  MX
``spare_27_nor2_1_1``   sg13g2_nor2_1   1664.64  2415.42  R180
``spare_27_o21ai_1_0``  sg13g2_o21ai_1  1670.40  2415.42  MX
``spare_27_xor2_1_0``   sg13g2_xor2_1   1681.44  2407.86  MX
``spare_28_a21oi_1_0``  sg13g2_a21oi_1  990.24   2237.76  R0
``spare_28_a22oi_1_0``  sg13g2_a22oi_1  996.96   2237.76  MY
``spare_28_buf_2_0``    sg13g2_buf_2    1017.60  2237.76  R0
``spare_28_buf_4_0``    sg13g2_buf_4    1025.28  2233.98  MX
``spare_28_dfrbp_1_0``  sg13g2_dfrbp_1  1011.84  2241.54  MX
``spare_28_inv_1_0``    sg13g2_inv_1    1029.60  2237.76  R0
``spare_28_inv_4_0``    sg13g2_inv_4    1031.04  2237.76  R0
``spare_28_mux2_1_0``   sg13g2_mux2_1   993.60   2233.98  R180
``spare_28_nand2_1_0``  sg13g2_nand2_1  978.72   2237.76  R0
``spare_28_nand2_1_1``  sg13g2_nand2_1  980.64   2237.76  R0
``spare_28_nor2_1_0``   sg13g2_nor2_1   982.56   2237.76  R0
``spare_28_nor2_1_1``   sg13g2_nor2_1   986.40   2237.76  MY
``spare_28_o21ai_1_0``  sg13g2_o21ai_1  992.64   2237.76  R0
``spare_28_xor2_1_0``   sg13g2_xor2_1   1000.32  2237.76  R0
``spare_29_a21oi_1_0``  sg13g2_a21oi_1  1206.72  2559.06  MX
``spare_29_a22oi_1_0``  sg13g2_a22oi_1  1209.12  2555.28  R0
``spare_29_buf_2_0``    sg13g2_buf_2    1248.96  2559.06  R180
``spare_29_buf_4_0``    sg13g2_buf_4    1240.32  2559.06  MX
``spare_29_dfrbp_1_0``  sg13g2_dfrbp_1  1226.40  2559.06  MX
``spare_29_inv_1_0``    sg13g2_inv_1    1247.52  2559.06  MX
``spare_29_inv_4_0``    sg13g2_inv_4    1244.16  2559.06  MX
``spare_29_mux2_1_0``   sg13g2_mux2_1   1219.68  2555.28  R0
``spare_29_nand2_1_0``  sg13g2_nand2_1  1197.60  2555.28  MY
``spare_29_nand2_1_1``  sg13g2_nand2_1  1199.52  2555.28  R0
``spare_29_nor2_1_0``   sg13g2_nor2_1   1201.92  2559.06  MX
``spare_29_nor2_1_1``   sg13g2_nor2_1   1203.84  2559.06  R180
``spare_29_o21ai_1_0``  sg13g2_o21ai_1  1209.12  2559.06  MX
``spare_29_xor2_1_0``   sg13g2_xor2_1   1218.24  2559.06  R180
``spare_30_a21oi_1_0``  sg13g2_a21oi_1  1585.92  2211.30  MX
``spare_30_a22oi_1_0``  sg13g2_a22oi_1  1597.44  2211.30  R180
``spare_30_buf_2_0``    sg13g2_buf_2    1620.48  2211.30  MX
``spare_30_buf_4_0``    sg13g2_buf_4    1622.88  2207.52  R0
``spare_30_dfrbp_1_0``  sg13g2_dfrbp_1  1606.56  2203.74  MX
``spare_30_inv_1_0``    sg13g2_inv_1    1628.64  2211.30  MX
``spare_30_inv_4_0``    sg13g2_inv_4    1630.08  2211.30  MX
``spare_30_mux2_1_0``   sg13g2_mux2_1   1595.04  2203.74  MX
``spare_30_nand2_1_0``  sg13g2_nand2_1  1576.80  2215.08  R0
``spare_30_nand2_1_1``  sg13g2_nand2_1  1578.72  2215.08  R0
``spare_30_nor2_1_0``   sg13g2_nor2_1   1580.16  2211.30  MX
``spare_30_nor2_1_1``   sg13g2_nor2_1   1582.08  2211.30  R180
``spare_30_o21ai_1_0``  sg13g2_o21ai_1  1588.32  2211.30  MX
``spare_30_xor2_1_0``   sg13g2_xor2_1   1592.64  2215.08  R0
``spare_31_a21oi_1_0``  sg13g2_a21oi_1  1436.64  2430.54  MX
``spare_31_a22oi_1_0``  sg13g2_a22oi_1  1441.92  2430.54  MX
``spare_31_buf_2_0``    sg13g2_buf_2    1476.00  2430.54  MX
``spare_31_buf_4_0``    sg13g2_buf_4    1474.08  2434.32  R0
``spare_31_dfrbp_1_0``  sg13g2_dfrbp_1  1462.08  2430.54  MX
``spare_31_inv_1_0``    sg13g2_inv_1    1484.64  2430.54  MX
``spare_31_inv_4_0``    sg13g2_inv_4    1484.64  2426.76  R0
``spare_31_mux2_1_0``   sg13g2_mux2_1   1444.80  2430.54  MX
``spare_31_nand2_1_0``  sg13g2_nand2_1  1424.16  2430.54  MX
``spare_31_nand2_1_1``  sg13g2_nand2_1  1428.96  2430.54  MX
``spare_31_nor2_1_0``   sg13g2_nor2_1   1430.88  2430.54  MX
``spare_31_nor2_1_1``   sg13g2_nor2_1   1432.80  2430.54  R180
``spare_31_o21ai_1_0``  sg13g2_o21ai_1  1439.52  2430.54  MX
``spare_31_xor2_1_0``   sg13g2_xor2_1   1456.32  2430.54  MX
``spare_32_a21oi_1_0``  sg13g2_a21oi_1  987.36   2555.28  R0
``spare_32_a22oi_1_0``  sg13g2_a22oi_1  994.56   2555.28  MY
``spare_32_buf_2_0``    sg13g2_buf_2    1027.20  2559.06  R180
``spare_32_buf_4_0``    sg13g2_buf_4    1029.60  2559.06  R180
``spare_32_dfrbp_1_0``  sg13g2_dfrbp_1  1008.96  2559.06  MX
``spare_32_inv_1_0``    sg13g2_inv_1    1025.76  2559.06  R180
``spare_32_inv_4_0``    sg13g2_inv_4    1022.88  2559.06  R180
``spare_32_mux2_1_0``   sg13g2_mux2_1   997.44   2555.28  R0
``spare_32_nand2_1_0``  sg13g2_nand2_1  976.32   2562.84  MY
``spare_32_nand2_1_1``  sg13g2_nand2_1  983.52   2559.06  MX
``spare_32_nor2_1_0``   sg13g2_nor2_1   979.68   2555.28  R0
``spare_32_nor2_1_1``   sg13g2_nor2_1   981.60   2555.28  R0
``spare_32_o21ai_1_0``  sg13g2_o21ai_1  985.44   2559.06  MX
``spare_32_xor2_1_0``   sg13g2_xor2_1   1002.24  2555.28  R0
``spare_33_a21oi_1_0``  sg13g2_a21oi_1  1197.60  2256.66  MX
``spare_33_a22oi_1_0``  sg13g2_a22oi_1  1208.64  2260.44  MY
``spare_33_buf_2_0``    sg13g2_buf_2    1233.12  2260.44  R0
``spare_33_buf_4_0``    sg13g2_buf_4    1235.52  2260.44  R0
``spare_33_dfrbp_1_0``  sg13g2_dfrbp_1  1220.64  2256.66  MX
``spare_33_inv_1_0``    sg13g2_inv_1    1239.36  2260.44  R0
``spare_33_inv_4_0``    sg13g2_inv_4    1241.28  2260.44  R0
``spare_33_mux2_1_0``   sg13g2_mux2_1   1206.24  2256.66  MX
``spare_33_nand2_1_0``  sg13g2_nand2_1  1188.00  2260.44  R0
``spare_33_nand2_1_1``  sg13g2_nand2_1  1189.92  2260.44  R0
``spare_33_nor2_1_0``   sg13g2_nor2_1   1191.84  2256.66  MX
``spare_33_nor2_1_1``   sg13g2_nor2_1   1193.76  2256.66  R180
``spare_33_o21ai_1_0``  sg13g2_o21ai_1  1200.00  2256.66  MX
``spare_33_xor2_1_0``   sg13g2_xor2_1   1214.88  2256.66  MX
``spare_34_a21oi_1_0``  sg13g2_a21oi_1  2565.60  2551.50  MX
``spare_34_a22oi_1_0``  sg13g2_a22oi_1  2572.32  2551.50  R180
``spare_34_buf_2_0``    sg13g2_buf_2    2602.08  2551.50  MX
``spare_34_buf_4_0``    sg13g2_buf_4    2604.48  2551.50  MX
``spare_34_dfrbp_1_0``  sg13g2_dfrbp_1  2582.40  2551.50  MX
``spare_34_inv_1_0``    sg13g2_inv_1    2608.32  2551.50  MX
``spare_34_inv_4_0``    sg13g2_inv_4    2609.76  2551.50  MX
``spare_34_mux2_1_0``   sg13g2_mux2_1   2575.20  2551.50  MX
``spare_34_nand2_1_0``  sg13g2_nand2_1  2556.00  2547.72  R0
``spare_34_nand2_1_1``  sg13g2_nand2_1  2557.92  2551.50  MX
``spare_34_nor2_1_0``   sg13g2_nor2_1   2559.84  2551.50  MX
``spare_34_nor2_1_1``   sg13g2_nor2_1   2561.76  2551.50  R180
``spare_34_o21ai_1_0``  sg13g2_o21ai_1  2568.00  2551.50  MX
``spare_34_xor2_1_0``   sg13g2_xor2_1   2580.00  2547.72  R0
``spare_35_a21oi_1_0``  sg13g2_a21oi_1  2655.84  2430.54  MX
``spare_35_a22oi_1_0``  sg13g2_a22oi_1  2660.64  2430.54  R180
``spare_35_buf_2_0``    sg13g2_buf_2    2693.28  2426.76  R0
``spare_35_buf_4_0``    sg13g2_buf_4    2695.68  2426.76  R0
``spare_35_dfrbp_1_0``  sg13g2_dfrbp_1  2677.44  2430.54  MX
``spare_35_inv_1_0``    sg13g2_inv_1    2699.52  2426.76  R0
``spare_35_inv_4_0``    sg13g2_inv_4    2721.60  2422.98  MX
``spare_35_mux2_1_0``   sg13g2_mux2_1   2666.40  2434.32  R0
``spare_35_nand2_1_0``  sg13g2_nand2_1  2643.36  2426.76  R0
``spare_35_nand2_1_1``  sg13g2_nand2_1  2645.28  2426.76  R0
``spare_35_nor2_1_0``   sg13g2_nor2_1   2647.20  2426.76  R0
``spare_35_nor2_1_1``   sg13g2_nor2_1   2649.12  2426.76  MY
``spare_35_o21ai_1_0``  sg13g2_o21ai_1  2658.24  2430.54  MX
``spare_35_xor2_1_0``   sg13g2_xor2_1   2671.20  2434.32  R0
``spare_36_a21oi_1_0``  sg13g2_a21oi_1  2640.48  2430.54  MX
``spare_36_a22oi_1_0``  sg13g2_a22oi_1  2650.08  2430.54  MX
``spare_36_buf_2_0``    sg13g2_buf_2    2678.40  2434.32  R0
``spare_36_buf_4_0``    sg13g2_buf_4    2683.20  2434.32  R0
``spare_36_dfrbp_1_0``  sg13g2_dfrbp_1  2666.40  2426.76  R0
``spare_36_inv_1_0``    sg13g2_inv_1    2688.96  2426.76  R0
``spare_36_inv_4_0``    sg13g2_inv_4    2692.80  2430.54  MX
``spare_36_mux2_1_0``   sg13g2_mux2_1   2657.76  2434.32  R0
``spare_36_nand2_1_0``  sg13g2_nand2_1  2628.00  2426.76  MY
``spare_36_nand2_1_1``  sg13g2_nand2_1  2631.84  2426.76  R0
``spare_36_nor2_1_0``   sg13g2_nor2_1   2635.68  2426.76  R0
``spare_36_nor2_1_1``   sg13g2_nor2_1   2637.60  2434.32  MY
``spare_36_o21ai_1_0``  sg13g2_o21ai_1  2645.28  2430.54  MX
``spare_36_xor2_1_0``   sg13g2_xor2_1   2661.60  2426.76  R0
``spare_37_a21oi_1_0``  sg13g2_a21oi_1  2493.12  2453.22  R180
``spare_37_a22oi_1_0``  sg13g2_a22oi_1  2501.28  2449.44  MY
``spare_37_buf_2_0``    sg13g2_buf_2    2524.32  2449.44  R0
``spare_37_buf_4_0``    sg13g2_buf_4    2526.72  2449.44  R0
``spare_37_dfrbp_1_0``  sg13g2_dfrbp_1  2510.40  2449.44  R0
``spare_37_inv_1_0``    sg13g2_inv_1    2530.56  2449.44  R0
``spare_37_inv_4_0``    sg13g2_inv_4    2532.00  2449.44  R0
``spare_37_mux2_1_0``   sg13g2_mux2_1   2494.08  2445.66  MX
``spare_37_nand2_1_0``  sg13g2_nand2_1  2480.16  2453.22  R180
``spare_37_nand2_1_1``  sg13g2_nand2_1  2482.08  2453.22  R180
``spare_37_nor2_1_0``   sg13g2_nor2_1   2482.56  2449.44  R0
``spare_37_nor2_1_1``   sg13g2_nor2_1   2480.64  2449.44  MY
``spare_37_o21ai_1_0``  sg13g2_o21ai_1  2490.72  2453.22  R180
``spare_37_xor2_1_0``   sg13g2_xor2_1   2504.16  2449.44  R0
``spare_38_a21oi_1_0``  sg13g2_a21oi_1  2730.72  2487.24  R0
``spare_38_a22oi_1_0``  sg13g2_a22oi_1  2735.52  2487.24  R0
``spare_38_buf_2_0``    sg13g2_buf_2    2758.08  2487.24  R0
``spare_38_buf_4_0``    sg13g2_buf_4    2760.48  2487.24  R0
``spare_38_dfrbp_1_0``  sg13g2_dfrbp_1  2744.16  2487.24  R0
``spare_38_inv_1_0``    sg13g2_inv_1    2764.32  2487.24  R0
``spare_38_inv_4_0``    sg13g2_inv_4    2765.76  2487.24  R0
``spare_38_mux2_1_0``   sg13g2_mux2_1   2733.60  2491.02  R180
``spare_38_nand2_1_0``  sg13g2_nand2_1  2712.96  2487.24  R0
``spare_38_nand2_1_1``  sg13g2_nand2_1  2718.72  2487.24  R0
``spare_38_nor2_1_0``   sg13g2_nor2_1   2716.80  2487.24  R0
``spare_38_nor2_1_1``   sg13g2_nor2_1   2714.88  2487.24  MY
``spare_38_o21ai_1_0``  sg13g2_o21ai_1  2733.12  2487.24  MY
``spare_38_xor2_1_0``   sg13g2_xor2_1   2738.40  2487.24  R0
``spare_39_a21oi_1_0``  sg13g2_a21oi_1  2677.92  2566.62  MX
``spare_39_a22oi_1_0``  sg13g2_a22oi_1  2683.20  2570.40  R0
``spare_39_buf_2_0``    sg13g2_buf_2    2713.92  2581.74  MX
``spare_39_buf_4_0``    sg13g2_buf_4    2714.88  2570.40  R0
``spare_39_dfrbp_1_0``  sg13g2_dfrbp_1  2700.00  2581.74  MX
``spare_39_inv_1_0``    sg13g2_inv_1    2718.72  2570.40  R0
``spare_39_inv_4_0``    sg13g2_inv_4    2720.16  2570.40  R0
``spare_39_mux2_1_0``   sg13g2_mux2_1   2687.52  2570.40  R0
``spare_39_nand2_1_0``  sg13g2_nand2_1  2668.32  2566.62  MX
``spare_39_nand2_1_1``  sg13g2_nand2_1  2660.16  2566.62  R180
``spare_39_nor2_1_0``   sg13g2_nor2_1   2664.00  2566.62  MX
``spare_39_nor2_1_1``   sg13g2_nor2_1   2674.08  2566.62  R180
``spare_39_o21ai_1_0``  sg13g2_o21ai_1  2680.80  2570.40  MY
``spare_39_xor2_1_0``   sg13g2_xor2_1   2689.44  2574.18  MX
``spare_40_a21oi_1_0``  sg13g2_a21oi_1  2603.52  2460.78  MX
``spare_40_a22oi_1_0``  sg13g2_a22oi_1  2610.24  2460.78  R180
``spare_40_buf_2_0``    sg13g2_buf_2    2629.92  2457.00  MY
``spare_40_buf_4_0``    sg13g2_buf_4    2638.56  2457.00  MY
``spare_40_dfrbp_1_0``  sg13g2_dfrbp_1  2623.68  2460.78  MX
``spare_40_inv_1_0``    sg13g2_inv_1    2642.40  2460.78  R180
``spare_40_inv_4_0``    sg13g2_inv_4    2644.32  2460.78  MX
``spare_40_mux2_1_0``   sg13g2_mux2_1   2613.12  2460.78  MX
``spare_40_nand2_1_0``  sg13g2_nand2_1  2593.92  2460.78  MX
``spare_40_nand2_1_1``  sg13g2_nand2_1  2595.84  2460.78  MX
``spare_40_nor2_1_0``   sg13g2_nor2_1   2597.76  2460.78  MX
``spare_40_nor2_1_1``   sg13g2_nor2_1   2599.68  2460.78  R180
``spare_40_o21ai_1_0``  sg13g2_o21ai_1  2605.92  2460.78  MX
``spare_40_xor2_1_0``   sg13g2_xor2_1   2620.80  2457.00  R0
``spare_41_a21oi_1_0``  sg13g2_a21oi_1  2642.88  2430.54  MX
``spare_41_a22oi_1_0``  sg13g2_a22oi_1  2652.96  2430.54  MX
``spare_41_buf_2_0``    sg13g2_buf_2    2680.80  2434.32  R0
``spare_41_buf_4_0``    sg13g2_buf_4    2687.04  2434.32  R0
``spare_41_dfrbp_1_0``  sg13g2_dfrbp_1  2663.52  2430.54  MX
``spare_41_inv_1_0``    sg13g2_inv_1    2691.36  2430.54  MX
``spare_41_inv_4_0``    sg13g2_inv_4    2690.40  2426.76  R0
``spare_41_mux2_1_0``   sg13g2_mux2_1   2656.80  2426.76  R0
``spare_41_nand2_1_0``  sg13g2_nand2_1  2629.92  2426.76  MY
``spare_41_nand2_1_1``  sg13g2_nand2_1  2633.76  2426.76  R0
``spare_41_nor2_1_0``   sg13g2_nor2_1   2637.60  2426.76  MY
``spare_41_nor2_1_1``   sg13g2_nor2_1   2637.60  2430.54  R180
``spare_41_o21ai_1_0``  sg13g2_o21ai_1  2647.68  2430.54  MX
``spare_41_xor2_1_0``   sg13g2_xor2_1   2661.60  2438.10  MX
======================  ==============  =======  =======  ===========
