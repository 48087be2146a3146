.. ============================================================================
.. spare_cells.rst : spare cells of the chip top
.. ============================================================================
..
.. Written by scripts/spare_table.tcl (make spare-table) from the
.. run: build build, ECO database of 2026-12-26 05:19, checkout 45ee919.
.. Edit the script or the layout, not this file.

The cells of each cluster, its tie cells included, lie inside the box that
the table below gives by its lower left corner and its size, in um from the
die's origin.

========  =========  =======  =======  ==========  ===========  ======  ====
Cluster   Region     x (um)   y (um)   Width (um)  Height (um)  Spares  Ties
========  =========  =======  =======  ==========  ===========  ======  ====
spare_00  estimator  1473.60  1908.90  55.20       11.34        14      4
spare_01  estimator  944.16   521.64   60.00       11.34        14      4
spare_02  estimator  2379.36  2736.72  61.92       18.90        14      4
spare_03  estimator  959.04   2562.84  56.16       7.56         14      4
spare_04  estimator  811.68   1523.34  60.00       7.56         14      4
spare_05  estimator  1531.20  869.40   56.16       11.34        14      4
spare_06  estimator  1522.56  2646.00  55.68       11.34        14      4
spare_07  estimator  1128.96  1220.94  56.64       11.34        14      4
spare_08  estimator  1402.08  574.56   68.64       15.12        14      4
spare_09  estimator  1978.08  2528.82  57.12       11.34        14      4
spare_10  estimator  1076.64  1897.56  56.16       15.12        14      4
spare_11  estimator  1375.20  2184.84  58.08       11.34        14      4
spare_12  estimator  1524.48  1674.54  56.16       11.34        14      4
spare_13  estimator  1293.60  888.30   56.16       3.78         14      4
spare_14  estimator  1473.60  1409.94  56.64       11.34        14      4
spare_15  estimator  1579.68  2305.80  59.52       11.34        14      4
spare_16  estimator  1059.84  2241.54  56.64       7.56         14      4
spare_17  estimator  2379.36  2525.04  57.12       11.34        14      4
spare_18  estimator  2186.40  2566.62  53.76       11.34        14      4
spare_19  estimator  762.24   1908.90  62.88       11.34        14      4
spare_20  estimator  1519.20  1092.42  60.48       7.56         14      4
spare_21  estimator  822.72   1220.94  60.00       7.56         14      4
spare_22  estimator  1200.00  1534.68  56.64       15.12        14      4
spare_23  estimator  1790.88  2574.18  60.96       11.34        14      4
spare_24  control    1458.24  2479.68  59.52       11.34        14      4
spare_25  control    851.04   2203.74  59.04       11.34        14      4
spare_26  control    1012.32  2615.76  59.52       11.34        14      4
spare_27  control    1113.12  2245.32  58.08       11.34        14      4
spare_28  control    1642.08  2475.90  60.96       11.34        14      4
spare_29  control    1489.44  2343.60  61.44       11.34        14      4
spare_30  control    1258.56  2559.06  58.56       11.34        14      4
spare_31  control    1383.36  2385.18  57.12       11.34        14      4
spare_32  control    1470.72  2562.84  54.72       11.34        14      4
spare_33  control    977.76   2286.90  58.08       7.56         14      4
spare_34  host       2618.40  2475.90  59.52       3.78         14      4
spare_35  host       2717.76  2422.98  57.60       15.12        14      4
spare_36  host       2741.76  2422.98  59.04       11.34        14      4
spare_37  host       2469.12  2434.32  64.32       11.34        14      4
spare_38  host       2716.80  2479.68  55.68       15.12        14      4
spare_39  host       2681.28  2570.40  55.20       15.12        14      4
spare_40  host       2536.32  2475.90  52.80       11.34        14      4
spare_41  host       2571.36  2574.18  60.48       11.34        14      4
========  =========  =======  =======  ==========  ===========  ======  ====

Every spare cell is listed in the table below, with the lower left corner of
its outline in um. Each input is tied low by a tie cell of its own cluster
(``spare_NN_tie_K`` on net ``spare_NN_low_K``), and every output is open.

======================  ==============  =======  =======  ===========
Cell                    Master          x (um)   y (um)   Orientation
======================  ==============  =======  =======  ===========
``spare_00_a21oi_1_0``  sg13g2_a21oi_1  1485.60  1908.90  R180
``spare_00_a22oi_1_0``  sg13g2_a22oi_1  1490.40  1912.68  MY
``spare_00_buf_2_0``    sg13g2_buf_2    1518.24  1912.68  R0
``spare_00_buf_4_0``    sg13g2_buf_4    1520.64  1912.68  R0
``spare_00_dfrbp_1_0``  sg13g2_dfrbp_1  1504.32  1912.68  R0
``spare_00_inv_1_0``    sg13g2_inv_1    1524.48  1912.68  R0
``spare_00_inv_4_0``    sg13g2_inv_4    1525.92  1912.68  R0
``spare_00_mux2_1_0``   sg13g2_mux2_1   1493.28  1912.68  R0
``spare_00_nand2_1_0``  sg13g2_nand2_1  1474.08  1916.46  R180
``spare_00_nand2_1_1``  sg13g2_nand2_1  1477.44  1916.46  MX
``spare_00_nor2_1_0``   sg13g2_nor2_1   1484.16  1912.68  MY
``spare_00_nor2_1_1``   sg13g2_nor2_1   1480.32  1916.46  MX
``spare_00_o21ai_1_0``  sg13g2_o21ai_1  1486.56  1912.68  MY
``spare_00_xor2_1_0``   sg13g2_xor2_1   1499.52  1912.68  R0
``spare_01_a21oi_1_0``  sg13g2_a21oi_1  957.60   521.64   R0
``spare_01_a22oi_1_0``  sg13g2_a22oi_1  961.44   529.20   MY
``spare_01_buf_2_0``    sg13g2_buf_2    990.24   525.42   MX
``spare_01_buf_4_0``    sg13g2_buf_4    994.56   525.42   MX
``spare_01_dfrbp_1_0``  sg13g2_dfrbp_1  976.32   525.42   MX
``spare_01_inv_1_0``    sg13g2_inv_1    999.84   525.42   MX
``spare_01_inv_4_0``    sg13g2_inv_4    1001.28  525.42   MX
``spare_01_mux2_1_0``   sg13g2_mux2_1   966.72   529.20   R0
``spare_01_nand2_1_0``  sg13g2_nand2_1  946.08   521.64   R0
``spare_01_nand2_1_1``  sg13g2_nand2_1  945.60   525.42   MX
``spare_01_nor2_1_0``   sg13g2_nor2_1   947.52   525.42   MX
``spare_01_nor2_1_1``   sg13g2_nor2_1   953.28   529.20   MY
``spare_01_o21ai_1_0``  sg13g2_o21ai_1  957.12   529.20   R0
``spare_01_xor2_1_0``   sg13g2_xor2_1   970.56   525.42   MX
``spare_02_a21oi_1_0``  sg13g2_a21oi_1  2397.60  2744.28  MY
``spare_02_a22oi_1_0``  sg13g2_a22oi_1  2396.64  2736.72  R0
``spare_02_buf_2_0``    sg13g2_buf_2    2436.96  2751.84  R0
``spare_02_buf_4_0``    sg13g2_buf_4    2432.16  2740.50  MX
``spare_02_dfrbp_1_0``  sg13g2_dfrbp_1  2415.36  2740.50  MX
``spare_02_inv_1_0``    sg13g2_inv_1    2436.48  2740.50  MX
``spare_02_inv_4_0``    sg13g2_inv_4    2438.40  2740.50  MX
``spare_02_mux2_1_0``   sg13g2_mux2_1   2404.32  2740.50  MX
``spare_02_nand2_1_0``  sg13g2_nand2_1  2386.08  2744.28  R0
``spare_02_nand2_1_1``  sg13g2_nand2_1  2384.16  2748.06  MX
``spare_02_nor2_1_0``   sg13g2_nor2_1   2388.00  2744.28  R0
``spare_02_nor2_1_1``   sg13g2_nor2_1   2389.92  2744.28  MY
``spare_02_o21ai_1_0``  sg13g2_o21ai_1  2394.24  2736.72  MY
``spare_02_xor2_1_0``   sg13g2_xor2_1   2409.12  2740.50  MX
``spare_03_a21oi_1_0``  sg13g2_a21oi_1  970.56   2566.62  MX
``spare_03_a22oi_1_0``  sg13g2_a22oi_1  977.28   2566.62  R180
``spare_03_buf_2_0``    sg13g2_buf_2    1004.64  2566.62  MX
``spare_03_buf_4_0``    sg13g2_buf_4    1007.04  2566.62  MX
``spare_03_dfrbp_1_0``  sg13g2_dfrbp_1  990.72   2566.62  MX
``spare_03_inv_1_0``    sg13g2_inv_1    1010.88  2566.62  MX
``spare_03_inv_4_0``    sg13g2_inv_4    1012.32  2566.62  MX
``spare_03_mux2_1_0``   sg13g2_mux2_1   980.16   2566.62  MX
``spare_03_nand2_1_0``  sg13g2_nand2_1  960.96   2562.84  R0
``spare_03_nand2_1_1``  sg13g2_nand2_1  962.88   2562.84  R0
``spare_03_nor2_1_0``   sg13g2_nor2_1   964.80   2562.84  R0
``spare_03_nor2_1_1``   sg13g2_nor2_1   966.72   2562.84  MY
``spare_03_o21ai_1_0``  sg13g2_o21ai_1  972.96   2566.62  MX
``spare_03_xor2_1_0``   sg13g2_xor2_1   984.96   2566.62  MX
``spare_04_a21oi_1_0``  sg13g2_a21oi_1  824.16   1527.12  R0
``spare_04_a22oi_1_0``  sg13g2_a22oi_1  829.92   1523.34  R180
``spare_04_buf_2_0``    sg13g2_buf_2    857.28   1523.34  MX
``spare_04_buf_4_0``    sg13g2_buf_4    859.68   1523.34  MX
``spare_04_dfrbp_1_0``  sg13g2_dfrbp_1  843.36   1523.34  MX
``spare_04_inv_1_0``    sg13g2_inv_1    863.52   1523.34  MX
``spare_04_inv_4_0``    sg13g2_inv_4    868.80   1523.34  MX
``spare_04_mux2_1_0``   sg13g2_mux2_1   832.80   1523.34  MX
``spare_04_nand2_1_0``  sg13g2_nand2_1  813.60   1523.34  MX
``spare_04_nand2_1_1``  sg13g2_nand2_1  815.52   1523.34  MX
``spare_04_nor2_1_0``   sg13g2_nor2_1   817.44   1523.34  MX
``spare_04_nor2_1_1``   sg13g2_nor2_1   819.36   1523.34  R180
``spare_04_o21ai_1_0``  sg13g2_o21ai_1  825.60   1523.34  MX
``spare_04_xor2_1_0``   sg13g2_xor2_1   837.60   1523.34  MX
``spare_05_a21oi_1_0``  sg13g2_a21oi_1  1543.20  876.96   R0
``spare_05_a22oi_1_0``  sg13g2_a22oi_1  1549.92  876.96   MY
``spare_05_buf_2_0``    sg13g2_buf_2    1576.80  876.96   R0
``spare_05_buf_4_0``    sg13g2_buf_4    1579.20  876.96   R0
``spare_05_dfrbp_1_0``  sg13g2_dfrbp_1  1562.88  876.96   R0
``spare_05_inv_1_0``    sg13g2_inv_1    1583.04  876.96   R0
``spare_05_inv_4_0``    sg13g2_inv_4    1584.48  876.96   R0
``spare_05_mux2_1_0``   sg13g2_mux2_1   1552.32  873.18   MX
``spare_05_nand2_1_0``  sg13g2_nand2_1  1533.12  869.40   R0
``spare_05_nand2_1_1``  sg13g2_nand2_1  1535.04  876.96   R0
``spare_05_nor2_1_0``   sg13g2_nor2_1   1536.96  876.96   R0
``spare_05_nor2_1_1``   sg13g2_nor2_1   1538.88  876.96   MY
``spare_05_o21ai_1_0``  sg13g2_o21ai_1  1545.60  876.96   R0
``spare_05_xor2_1_0``   sg13g2_xor2_1   1557.12  876.96   R0
``spare_06_a21oi_1_0``  sg13g2_a21oi_1  1534.08  2646.00  R0
``spare_06_a22oi_1_0``  sg13g2_a22oi_1  1544.64  2649.78  R180
``spare_06_buf_2_0``    sg13g2_buf_2    1568.16  2649.78  MX
``spare_06_buf_4_0``    sg13g2_buf_4    1570.08  2653.56  R0
``spare_06_dfrbp_1_0``  sg13g2_dfrbp_1  1556.16  2653.56  R0
``spare_06_inv_1_0``    sg13g2_inv_1    1573.92  2649.78  MX
``spare_06_inv_4_0``    sg13g2_inv_4    1575.36  2649.78  MX
``spare_06_mux2_1_0``   sg13g2_mux2_1   1543.20  2646.00  R0
``spare_06_nand2_1_0``  sg13g2_nand2_1  1522.56  2649.78  R180
``spare_06_nand2_1_1``  sg13g2_nand2_1  1525.44  2646.00  R0
``spare_06_nor2_1_0``   sg13g2_nor2_1   1524.48  2649.78  MX
``spare_06_nor2_1_1``   sg13g2_nor2_1   1530.24  2646.00  MY
``spare_06_o21ai_1_0``  sg13g2_o21ai_1  1536.48  2646.00  R0
``spare_06_xor2_1_0``   sg13g2_xor2_1   1548.00  2653.56  R0
``spare_07_a21oi_1_0``  sg13g2_a21oi_1  1136.64  1224.72  R0
``spare_07_a22oi_1_0``  sg13g2_a22oi_1  1149.60  1228.50  R180
``spare_07_buf_2_0``    sg13g2_buf_2    1175.04  1224.72  R0
``spare_07_buf_4_0``    sg13g2_buf_4    1177.44  1224.72  R0
``spare_07_dfrbp_1_0``  sg13g2_dfrbp_1  1161.12  1224.72  R0
``spare_07_inv_1_0``    sg13g2_inv_1    1181.28  1224.72  R0
``spare_07_inv_4_0``    sg13g2_inv_4    1182.72  1220.94  MX
``spare_07_mux2_1_0``   sg13g2_mux2_1   1151.04  1220.94  MX
``spare_07_nand2_1_0``  sg13g2_nand2_1  1132.32  1224.72  R0
``spare_07_nand2_1_1``  sg13g2_nand2_1  1133.76  1220.94  MX
``spare_07_nor2_1_0``   sg13g2_nor2_1   1134.72  1224.72  R0
``spare_07_nor2_1_1``   sg13g2_nor2_1   1139.04  1228.50  R180
``spare_07_o21ai_1_0``  sg13g2_o21ai_1  1142.88  1228.50  R180
``spare_07_xor2_1_0``   sg13g2_xor2_1   1155.84  1220.94  MX
``spare_08_a21oi_1_0``  sg13g2_a21oi_1  1423.68  582.12   R0
``spare_08_a22oi_1_0``  sg13g2_a22oi_1  1430.40  582.12   MY
``spare_08_buf_2_0``    sg13g2_buf_2    1454.88  582.12   R0
``spare_08_buf_4_0``    sg13g2_buf_4    1464.00  582.12   R0
``spare_08_dfrbp_1_0``  sg13g2_dfrbp_1  1415.04  574.56   MY
``spare_08_inv_1_0``    sg13g2_inv_1    1462.56  582.12   R0
``spare_08_inv_4_0``    sg13g2_inv_4    1467.84  582.12   R0
``spare_08_mux2_1_0``   sg13g2_mux2_1   1429.92  585.90   MX
``spare_08_nand2_1_0``  sg13g2_nand2_1  1405.92  582.12   R0
``spare_08_nand2_1_1``  sg13g2_nand2_1  1415.52  578.34   MX
``spare_08_nor2_1_0``   sg13g2_nor2_1   1419.84  578.34   R180
``spare_08_nor2_1_1``   sg13g2_nor2_1   1419.84  582.12   MY
``spare_08_o21ai_1_0``  sg13g2_o21ai_1  1426.08  582.12   R0
``spare_08_xor2_1_0``   sg13g2_xor2_1   1425.12  578.34   R180
``spare_09_a21oi_1_0``  sg13g2_a21oi_1  1990.08  2536.38  MX
``spare_09_a22oi_1_0``  sg13g2_a22oi_1  1996.80  2528.82  R180
``spare_09_buf_2_0``    sg13g2_buf_2    2023.20  2532.60  R0
``spare_09_buf_4_0``    sg13g2_buf_4    2027.04  2532.60  R0
``spare_09_dfrbp_1_0``  sg13g2_dfrbp_1  2010.24  2536.38  MX
``spare_09_inv_1_0``    sg13g2_inv_1    2030.88  2532.60  R0
``spare_09_inv_4_0``    sg13g2_inv_4    2032.32  2532.60  R0
``spare_09_mux2_1_0``   sg13g2_mux2_1   1999.68  2536.38  MX
``spare_09_nand2_1_0``  sg13g2_nand2_1  1980.00  2532.60  R0
``spare_09_nand2_1_1``  sg13g2_nand2_1  1981.92  2532.60  R0
``spare_09_nor2_1_0``   sg13g2_nor2_1   1983.84  2532.60  R0
``spare_09_nor2_1_1``   sg13g2_nor2_1   1986.24  2536.38  R180
``spare_09_o21ai_1_0``  sg13g2_o21ai_1  1992.48  2536.38  MX
``spare_09_xor2_1_0``   sg13g2_xor2_1   2002.56  2532.60  R0
``spare_10_a21oi_1_0``  sg13g2_a21oi_1  1086.72  1901.34  MX
``spare_10_a22oi_1_0``  sg13g2_a22oi_1  1094.40  1897.56  MY
``spare_10_buf_2_0``    sg13g2_buf_2    1124.64  1901.34  MX
``spare_10_buf_4_0``    sg13g2_buf_4    1124.64  1897.56  R0
``spare_10_dfrbp_1_0``  sg13g2_dfrbp_1  1107.84  1901.34  MX
``spare_10_inv_1_0``    sg13g2_inv_1    1128.48  1897.56  R0
``spare_10_inv_4_0``    sg13g2_inv_4    1129.92  1897.56  R0
``spare_10_mux2_1_0``   sg13g2_mux2_1   1097.76  1897.56  R0
``spare_10_nand2_1_0``  sg13g2_nand2_1  1082.40  1905.12  R0
``spare_10_nand2_1_1``  sg13g2_nand2_1  1084.32  1905.12  R0
``spare_10_nor2_1_0``   sg13g2_nor2_1   1086.24  1905.12  MY
``spare_10_nor2_1_1``   sg13g2_nor2_1   1084.32  1901.34  R180
``spare_10_o21ai_1_0``  sg13g2_o21ai_1  1090.08  1897.56  MY
``spare_10_xor2_1_0``   sg13g2_xor2_1   1104.00  1901.34  MX
``spare_11_a21oi_1_0``  sg13g2_a21oi_1  1386.72  2188.62  R180
``spare_11_a22oi_1_0``  sg13g2_a22oi_1  1389.12  2188.62  MX
``spare_11_buf_2_0``    sg13g2_buf_2    1422.72  2188.62  MX
``spare_11_buf_4_0``    sg13g2_buf_4    1425.12  2188.62  MX
``spare_11_dfrbp_1_0``  sg13g2_dfrbp_1  1408.80  2188.62  MX
``spare_11_inv_1_0``    sg13g2_inv_1    1428.96  2188.62  MX
``spare_11_inv_4_0``    sg13g2_inv_4    1430.40  2188.62  MX
``spare_11_mux2_1_0``   sg13g2_mux2_1   1396.32  2188.62  MX
``spare_11_nand2_1_0``  sg13g2_nand2_1  1377.12  2188.62  MX
``spare_11_nand2_1_1``  sg13g2_nand2_1  1379.04  2188.62  MX
``spare_11_nor2_1_0``   sg13g2_nor2_1   1380.96  2188.62  MX
``spare_11_nor2_1_1``   sg13g2_nor2_1   1382.88  2188.62  R180
``spare_11_o21ai_1_0``  sg13g2_o21ai_1  1385.28  2192.40  MY
``spare_11_xor2_1_0``   sg13g2_xor2_1   1401.12  2188.62  MX
``spare_12_a21oi_1_0``  sg13g2_a21oi_1  1536.48  1678.32  R0
``spare_12_a22oi_1_0``  sg13g2_a22oi_1  1543.68  1678.32  MY
``spare_12_buf_2_0``    sg13g2_buf_2    1570.08  1678.32  R0
``spare_12_buf_4_0``    sg13g2_buf_4    1572.48  1678.32  R0
``spare_12_dfrbp_1_0``  sg13g2_dfrbp_1  1557.12  1674.54  MX
``spare_12_inv_1_0``    sg13g2_inv_1    1576.32  1678.32  R0
``spare_12_inv_4_0``    sg13g2_inv_4    1577.76  1678.32  R0
``spare_12_mux2_1_0``   sg13g2_mux2_1   1545.12  1682.10  MX
``spare_12_nand2_1_0``  sg13g2_nand2_1  1526.40  1678.32  R0
``spare_12_nand2_1_1``  sg13g2_nand2_1  1528.32  1678.32  R0
``spare_12_nor2_1_0``   sg13g2_nor2_1   1530.24  1678.32  R0
``spare_12_nor2_1_1``   sg13g2_nor2_1   1532.16  1678.32  MY
``spare_12_o21ai_1_0``  sg13g2_o21ai_1  1538.88  1678.32  R0
``spare_12_xor2_1_0``   sg13g2_xor2_1   1549.92  1682.10  MX
``spare_13_a21oi_1_0``  sg13g2_a21oi_1  1305.12  888.30   MX
``spare_13_a22oi_1_0``  sg13g2_a22oi_1  1311.84  888.30   R180
``spare_13_buf_2_0``    sg13g2_buf_2    1339.20  888.30   MX
``spare_13_buf_4_0``    sg13g2_buf_4    1341.60  888.30   MX
``spare_13_dfrbp_1_0``  sg13g2_dfrbp_1  1325.28  888.30   MX
``spare_13_inv_1_0``    sg13g2_inv_1    1345.44  888.30   MX
``spare_13_inv_4_0``    sg13g2_inv_4    1346.88  888.30   MX
``spare_13_mux2_1_0``   sg13g2_mux2_1   1314.72  888.30   MX
``spare_13_nand2_1_0``  sg13g2_nand2_1  1295.52  888.30   MX
``spare_13_nand2_1_1``  sg13g2_nand2_1  1297.44  888.30   MX
``spare_13_nor2_1_0``   sg13g2_nor2_1   1299.36  888.30   MX
``spare_13_nor2_1_1``   sg13g2_nor2_1   1301.28  888.30   R180
``spare_13_o21ai_1_0``  sg13g2_o21ai_1  1307.52  888.30   MX
``spare_13_xor2_1_0``   sg13g2_xor2_1   1319.52  888.30   MX
``spare_14_a21oi_1_0``  sg13g2_a21oi_1  1485.60  1413.72  MY
``spare_14_a22oi_1_0``  sg13g2_a22oi_1  1492.32  1413.72  MY
``spare_14_buf_2_0``    sg13g2_buf_2    1519.68  1413.72  R0
``spare_14_buf_4_0``    sg13g2_buf_4    1522.08  1413.72  R0
``spare_14_dfrbp_1_0``  sg13g2_dfrbp_1  1505.76  1413.72  R0
``spare_14_inv_1_0``    sg13g2_inv_1    1525.92  1413.72  R0
``spare_14_inv_4_0``    sg13g2_inv_4    1527.36  1413.72  R0
``spare_14_mux2_1_0``   sg13g2_mux2_1   1495.20  1413.72  R0
``spare_14_nand2_1_0``  sg13g2_nand2_1  1475.52  1417.50  MX
``spare_14_nand2_1_1``  sg13g2_nand2_1  1482.24  1413.72  R0
``spare_14_nor2_1_0``   sg13g2_nor2_1   1476.48  1409.94  MX
``spare_14_nor2_1_1``   sg13g2_nor2_1   1474.56  1409.94  MX
``spare_14_o21ai_1_0``  sg13g2_o21ai_1  1488.00  1413.72  MY
``spare_14_xor2_1_0``   sg13g2_xor2_1   1500.00  1413.72  R0
``spare_15_a21oi_1_0``  sg13g2_a21oi_1  1592.16  2305.80  MY
``spare_15_a22oi_1_0``  sg13g2_a22oi_1  1598.40  2309.58  R180
``spare_15_buf_2_0``    sg13g2_buf_2    1625.28  2305.80  R0
``spare_15_buf_4_0``    sg13g2_buf_4    1629.60  2305.80  R0
``spare_15_dfrbp_1_0``  sg13g2_dfrbp_1  1605.12  2305.80  R0
``spare_15_inv_1_0``    sg13g2_inv_1    1634.88  2309.58  MX
``spare_15_inv_4_0``    sg13g2_inv_4    1636.32  2309.58  MX
``spare_15_mux2_1_0``   sg13g2_mux2_1   1601.28  2309.58  MX
``spare_15_nand2_1_0``  sg13g2_nand2_1  1581.60  2305.80  R0
``spare_15_nand2_1_1``  sg13g2_nand2_1  1583.52  2305.80  R0
``spare_15_nor2_1_0``   sg13g2_nor2_1   1585.44  2305.80  R0
``spare_15_nor2_1_1``   sg13g2_nor2_1   1587.84  2305.80  MY
``spare_15_o21ai_1_0``  sg13g2_o21ai_1  1595.52  2313.36  R0
``spare_15_xor2_1_0``   sg13g2_xor2_1   1606.08  2309.58  MX
``spare_16_a21oi_1_0``  sg13g2_a21oi_1  1071.36  2245.32  R0
``spare_16_a22oi_1_0``  sg13g2_a22oi_1  1077.12  2245.32  R0
``spare_16_buf_2_0``    sg13g2_buf_2    1105.92  2245.32  R0
``spare_16_buf_4_0``    sg13g2_buf_4    1108.32  2245.32  R0
``spare_16_dfrbp_1_0``  sg13g2_dfrbp_1  1091.52  2245.32  R0
``spare_16_inv_1_0``    sg13g2_inv_1    1112.16  2245.32  R0
``spare_16_inv_4_0``    sg13g2_inv_4    1113.60  2245.32  R0
``spare_16_mux2_1_0``   sg13g2_mux2_1   1080.00  2245.32  R0
``spare_16_nand2_1_0``  sg13g2_nand2_1  1061.76  2245.32  R0
``spare_16_nand2_1_1``  sg13g2_nand2_1  1063.68  2245.32  R0
``spare_16_nor2_1_0``   sg13g2_nor2_1   1065.60  2245.32  R0
``spare_16_nor2_1_1``   sg13g2_nor2_1   1067.52  2245.32  MY
``spare_16_o21ai_1_0``  sg13g2_o21ai_1  1073.76  2245.32  R0
``spare_16_xor2_1_0``   sg13g2_xor2_1   1084.80  2245.32  R0
``spare_17_a21oi_1_0``  sg13g2_a21oi_1  2392.32  2528.82  R180
``spare_17_a22oi_1_0``  sg13g2_a22oi_1  2399.04  2528.82  R180
``spare_17_buf_2_0``    sg13g2_buf_2    2425.92  2528.82  MX
``spare_17_buf_4_0``    sg13g2_buf_4    2428.32  2528.82  MX
``spare_17_dfrbp_1_0``  sg13g2_dfrbp_1  2412.00  2525.04  R0
``spare_17_inv_1_0``    sg13g2_inv_1    2432.16  2528.82  MX
``spare_17_inv_4_0``    sg13g2_inv_4    2433.60  2528.82  MX
``spare_17_mux2_1_0``   sg13g2_mux2_1   2401.92  2528.82  MX
``spare_17_nand2_1_0``  sg13g2_nand2_1  2381.76  2528.82  MX
``spare_17_nand2_1_1``  sg13g2_nand2_1  2383.68  2528.82  MX
``spare_17_nor2_1_0``   sg13g2_nor2_1   2385.60  2528.82  MX
``spare_17_nor2_1_1``   sg13g2_nor2_1   2388.00  2528.82  R180
``spare_17_o21ai_1_0``  sg13g2_o21ai_1  2394.72  2528.82  R180
``spare_17_xor2_1_0``   sg13g2_xor2_1   2408.16  2525.04  R0
``spare_18_a21oi_1_0``  sg13g2_a21oi_1  2190.24  2574.18  MX
``spare_18_a22oi_1_0``  sg13g2_a22oi_1  2197.92  2566.62  MX
``spare_18_buf_2_0``    sg13g2_buf_2    2229.60  2574.18  MX
``spare_18_buf_4_0``    sg13g2_buf_4    2232.48  2574.18  MX
``spare_18_dfrbp_1_0``  sg13g2_dfrbp_1  2216.16  2566.62  MX
``spare_18_inv_1_0``    sg13g2_inv_1    2230.08  2570.40  R0
``spare_18_inv_4_0``    sg13g2_inv_4    2237.28  2574.18  MX
``spare_18_mux2_1_0``   sg13g2_mux2_1   2204.16  2574.18  MX
``spare_18_nand2_1_0``  sg13g2_nand2_1  2188.32  2574.18  R180
``spare_18_nand2_1_1``  sg13g2_nand2_1  2186.40  2574.18  R180
``spare_18_nor2_1_0``   sg13g2_nor2_1   2189.76  2566.62  MX
``spare_18_nor2_1_1``   sg13g2_nor2_1   2191.68  2566.62  R180
``spare_18_o21ai_1_0``  sg13g2_o21ai_1  2192.64  2574.18  R180
``spare_18_xor2_1_0``   sg13g2_xor2_1   2212.80  2574.18  MX
``spare_19_a21oi_1_0``  sg13g2_a21oi_1  778.56   1912.68  R0
``spare_19_a22oi_1_0``  sg13g2_a22oi_1  782.40   1912.68  R0
``spare_19_buf_2_0``    sg13g2_buf_2    812.64   1912.68  R0
``spare_19_buf_4_0``    sg13g2_buf_4    814.56   1908.90  MX
``spare_19_dfrbp_1_0``  sg13g2_dfrbp_1  795.36   1908.90  MX
``spare_19_inv_1_0``    sg13g2_inv_1    816.96   1912.68  R0
``spare_19_inv_4_0``    sg13g2_inv_4    822.24   1912.68  R0
``spare_19_mux2_1_0``   sg13g2_mux2_1   786.72   1908.90  MX
``spare_19_nand2_1_0``  sg13g2_nand2_1  762.24   1912.68  MY
``spare_19_nand2_1_1``  sg13g2_nand2_1  769.92   1912.68  R0
``spare_19_nor2_1_0``   sg13g2_nor2_1   770.88   1908.90  MX
``spare_19_nor2_1_1``   sg13g2_nor2_1   772.80   1908.90  R180
``spare_19_o21ai_1_0``  sg13g2_o21ai_1  779.52   1908.90  MX
``spare_19_xor2_1_0``   sg13g2_xor2_1   791.52   1908.90  MX
``spare_20_a21oi_1_0``  sg13g2_a21oi_1  1532.16  1096.20  MY
``spare_20_a22oi_1_0``  sg13g2_a22oi_1  1536.96  1096.20  MY
``spare_20_buf_2_0``    sg13g2_buf_2    1565.28  1096.20  R0
``spare_20_buf_4_0``    sg13g2_buf_4    1569.60  1096.20  R0
``spare_20_dfrbp_1_0``  sg13g2_dfrbp_1  1552.32  1092.42  MX
``spare_20_inv_1_0``    sg13g2_inv_1    1573.44  1096.20  R0
``spare_20_inv_4_0``    sg13g2_inv_4    1576.80  1096.20  R0
``spare_20_mux2_1_0``   sg13g2_mux2_1   1539.84  1096.20  R0
``spare_20_nand2_1_0``  sg13g2_nand2_1  1521.12  1096.20  R0
``spare_20_nand2_1_1``  sg13g2_nand2_1  1523.04  1096.20  R0
``spare_20_nor2_1_0``   sg13g2_nor2_1   1524.96  1096.20  R0
``spare_20_nor2_1_1``   sg13g2_nor2_1   1527.36  1096.20  MY
``spare_20_o21ai_1_0``  sg13g2_o21ai_1  1534.56  1096.20  MY
``spare_20_xor2_1_0``   sg13g2_xor2_1   1544.64  1092.42  MX
``spare_21_a21oi_1_0``  sg13g2_a21oi_1  839.04   1224.72  R0
``spare_21_a22oi_1_0``  sg13g2_a22oi_1  845.76   1224.72  MY
``spare_21_buf_2_0``    sg13g2_buf_2    872.16   1224.72  R0
``spare_21_buf_4_0``    sg13g2_buf_4    874.56   1224.72  MY
``spare_21_dfrbp_1_0``  sg13g2_dfrbp_1  858.24   1224.72  R0
``spare_21_inv_1_0``    sg13g2_inv_1    881.28   1224.72  R0
``spare_21_inv_4_0``    sg13g2_inv_4    878.40   1224.72  MY
``spare_21_mux2_1_0``   sg13g2_mux2_1   847.68   1220.94  MX
``spare_21_nand2_1_0``  sg13g2_nand2_1  826.08   1224.72  R0
``spare_21_nand2_1_1``  sg13g2_nand2_1  828.00   1224.72  R0
``spare_21_nor2_1_0``   sg13g2_nor2_1   833.28   1224.72  R0
``spare_21_nor2_1_1``   sg13g2_nor2_1   835.20   1224.72  MY
``spare_21_o21ai_1_0``  sg13g2_o21ai_1  841.44   1224.72  R0
``spare_21_xor2_1_0``   sg13g2_xor2_1   852.48   1224.72  R0
``spare_22_a21oi_1_0``  sg13g2_a21oi_1  1212.00  1542.24  MY
``spare_22_a22oi_1_0``  sg13g2_a22oi_1  1218.72  1542.24  MY
``spare_22_buf_2_0``    sg13g2_buf_2    1248.96  1542.24  R0
``spare_22_buf_4_0``    sg13g2_buf_4    1246.56  1538.46  MX
``spare_22_dfrbp_1_0``  sg13g2_dfrbp_1  1237.92  1534.68  R0
``spare_22_inv_1_0``    sg13g2_inv_1    1252.32  1542.24  R0
``spare_22_inv_4_0``    sg13g2_inv_4    1253.76  1542.24  R0
``spare_22_mux2_1_0``   sg13g2_mux2_1   1219.20  1546.02  MX
``spare_22_nand2_1_0``  sg13g2_nand2_1  1201.92  1542.24  R0
``spare_22_nand2_1_1``  sg13g2_nand2_1  1203.84  1542.24  R0
``spare_22_nor2_1_0``   sg13g2_nor2_1   1206.24  1546.02  MX
``spare_22_nor2_1_1``   sg13g2_nor2_1   1207.20  1542.24  MY
``spare_22_o21ai_1_0``  sg13g2_o21ai_1  1214.40  1542.24  MY
``spare_22_xor2_1_0``   sg13g2_xor2_1   1224.96  1542.24  R0
``spare_23_a21oi_1_0``  sg13g2_a21oi_1  1801.44  2581.74  MX
``spare_23_a22oi_1_0``  sg13g2_a22oi_1  1806.24  2577.96  R0
``spare_23_buf_2_0``    sg13g2_buf_2    1844.16  2574.18  MX
``spare_23_buf_4_0``    sg13g2_buf_4    1842.24  2581.74  MX
``spare_23_dfrbp_1_0``  sg13g2_dfrbp_1  1825.92  2577.96  R0
``spare_23_inv_1_0``    sg13g2_inv_1    1842.72  2574.18  MX
``spare_23_inv_4_0``    sg13g2_inv_4    1848.96  2581.74  MX
``spare_23_mux2_1_0``   sg13g2_mux2_1   1810.56  2574.18  MX
``spare_23_nand2_1_0``  sg13g2_nand2_1  1792.80  2577.96  R0
``spare_23_nand2_1_1``  sg13g2_nand2_1  1794.72  2577.96  R0
``spare_23_nor2_1_0``   sg13g2_nor2_1   1796.64  2577.96  R0
``spare_23_nor2_1_1``   sg13g2_nor2_1   1800.48  2577.96  MY
``spare_23_o21ai_1_0``  sg13g2_o21ai_1  1803.84  2577.96  R0
``spare_23_xor2_1_0``   sg13g2_xor2_1   1814.88  2581.74  MX
``spare_24_a21oi_1_0``  sg13g2_a21oi_1  1473.12  2483.46  R180
``spare_24_a22oi_1_0``  sg13g2_a22oi_1  1478.40  2483.46  R180
``spare_24_buf_2_0``    sg13g2_buf_2    1506.24  2479.68  R0
``spare_24_buf_4_0``    sg13g2_buf_4    1508.64  2479.68  R0
``spare_24_dfrbp_1_0``  sg13g2_dfrbp_1  1491.84  2483.46  MX
``spare_24_inv_1_0``    sg13g2_inv_1    1511.04  2483.46  MX
``spare_24_inv_4_0``    sg13g2_inv_4    1514.88  2483.46  MX
``spare_24_mux2_1_0``   sg13g2_mux2_1   1481.28  2483.46  MX
``spare_24_nand2_1_0``  sg13g2_nand2_1  1460.16  2483.46  MX
``spare_24_nand2_1_1``  sg13g2_nand2_1  1464.00  2483.46  MX
``spare_24_nor2_1_0``   sg13g2_nor2_1   1467.36  2483.46  MX
``spare_24_nor2_1_1``   sg13g2_nor2_1   1469.28  2483.46  R180
``spare_24_o21ai_1_0``  sg13g2_o21ai_1  1475.52  2483.46  R180
``spare_24_xor2_1_0``   sg13g2_xor2_1   1486.08  2483.46  MX
``spare_25_a21oi_1_0``  sg13g2_a21oi_1  862.56   2203.74  MX
``spare_25_a22oi_1_0``  sg13g2_a22oi_1  869.76   2207.52  MY
``spare_25_buf_2_0``    sg13g2_buf_2    896.64   2211.30  MX
``spare_25_buf_4_0``    sg13g2_buf_4    899.04   2211.30  MX
``spare_25_dfrbp_1_0``  sg13g2_dfrbp_1  884.64   2203.74  MX
``spare_25_inv_1_0``    sg13g2_inv_1    901.44   2207.52  R0
``spare_25_inv_4_0``    sg13g2_inv_4    907.20   2211.30  MX
``spare_25_mux2_1_0``   sg13g2_mux2_1   872.64   2207.52  R0
``spare_25_nand2_1_0``  sg13g2_nand2_1  852.96   2207.52  R0
``spare_25_nand2_1_1``  sg13g2_nand2_1  854.88   2207.52  R0
``spare_25_nor2_1_0``   sg13g2_nor2_1   857.28   2203.74  MX
``spare_25_nor2_1_1``   sg13g2_nor2_1   859.20   2207.52  MY
``spare_25_o21ai_1_0``  sg13g2_o21ai_1  864.00   2207.52  R0
``spare_25_xor2_1_0``   sg13g2_xor2_1   876.96   2203.74  MX
``spare_26_a21oi_1_0``  sg13g2_a21oi_1  1025.28  2619.54  MX
``spare_26_a22oi_1_0``  sg13g2_a22oi_1  1032.00  2619.54  R180
``spare_26_buf_2_0``    sg13g2_buf_2    1060.32  2619.54  MX
``spare_26_buf_4_0``    sg13g2_buf_4    1064.64  2619.54  MX
``spare_26_dfrbp_1_0``  sg13g2_dfrbp_1  1044.96  2619.54  MX
``spare_26_inv_1_0``    sg13g2_inv_1    1070.40  2619.54  MX
``spare_26_inv_4_0``    sg13g2_inv_4    1065.60  2623.32  R0
``spare_26_mux2_1_0``   sg13g2_mux2_1   1038.24  2615.76  R0
``spare_26_nand2_1_0``  sg13g2_nand2_1  1014.24  2623.32  R0
``spare_26_nand2_1_1``  sg13g2_nand2_1  1015.20  2619.54  MX
``spare_26_nor2_1_0``   sg13g2_nor2_1   1019.04  2619.54  MX
``spare_26_nor2_1_1``   sg13g2_nor2_1   1021.44  2619.54  R180
``spare_26_o21ai_1_0``  sg13g2_o21ai_1  1027.68  2619.54  MX
``spare_26_xor2_1_0``   sg13g2_xor2_1   1039.20  2619.54  MX
``spare_27_a21oi_1_0``  sg13g2_a21oi_1  1126.08  2249.10  R180
``spare_27_a22oi_1_0``  sg13g2_a22oi_1  1133.28  2249.10  R180
``spare_27_buf_2_0``    sg13g2_buf_2    1159.68  2252.88  R0
``spare_27_buf_4_0``    sg13g2_buf_4    1159.68  2245.32  R0
``spare_27_dfrbp_1_0``  sg13g2_dfrbp_1  1145.76  2245.32  R0
``spare_27_inv_1_0``    sg13g2_inv_1    1166.88  2245.32  R0
``spare_27_inv_4_0``    sg13g2_inv_4    1168.32  2245.32  R0
``spare_27_mux2_1_0``   sg13g2_mux2_1   1136.16  2249.10  MX
``spare_27_nand2_1_0``  sg13g2_nand2_1  1115.04  2252.88  R0
``spare_27_nand2_1_1``  sg13g2_nand2_1  1119.36  2252.88  R0
``spare_27_nor2_1_0``   sg13g2_nor2_1   1121.28  2252.88  R0
``spare_27_nor2_1_1``   sg13g2_nor2_1   1123.68  2249.10  R180
``spare_27_o21ai_1_0``  sg13g2_o21ai_1  1130.40  2249.10  R180
``spare_27_xor2_1_0``   sg13g2_xor2_1   1138.08  2252.88  R0
``spare_28_a21oi_1_0``  sg13g2_a21oi_1  1653.60  2479.68  R0
``spare_28_a22oi_1_0``  sg13g2_a22oi_1  1663.20  2479.68  MY
``spare_28_buf_2_0``    sg13g2_buf_2    1689.12  2483.46  MX
``spare_28_buf_4_0``    sg13g2_buf_4    1691.52  2483.46  MX
``spare_28_dfrbp_1_0``  sg13g2_dfrbp_1  1676.64  2479.68  R0
``spare_28_inv_1_0``    sg13g2_inv_1    1698.72  2475.90  MX
``spare_28_inv_4_0``    sg13g2_inv_4    1700.16  2475.90  MX
``spare_28_mux2_1_0``   sg13g2_mux2_1   1666.08  2479.68  R0
``spare_28_nand2_1_0``  sg13g2_nand2_1  1644.00  2479.68  R0
``spare_28_nand2_1_1``  sg13g2_nand2_1  1645.92  2479.68  R0
``spare_28_nor2_1_0``   sg13g2_nor2_1   1647.84  2479.68  R0
``spare_28_nor2_1_1``   sg13g2_nor2_1   1649.76  2479.68  MY
``spare_28_o21ai_1_0``  sg13g2_o21ai_1  1658.88  2479.68  R0
``spare_28_xor2_1_0``   sg13g2_xor2_1   1670.88  2479.68  R0
``spare_29_a21oi_1_0``  sg13g2_a21oi_1  1505.28  2347.38  MX
``spare_29_a22oi_1_0``  sg13g2_a22oi_1  1510.56  2343.60  R0
``spare_29_buf_2_0``    sg13g2_buf_2    1544.64  2347.38  MX
``spare_29_buf_4_0``    sg13g2_buf_4    1532.64  2347.38  MX
``spare_29_dfrbp_1_0``  sg13g2_dfrbp_1  1534.08  2343.60  R0
``spare_29_inv_1_0``    sg13g2_inv_1    1547.04  2347.38  MX
``spare_29_inv_4_0``    sg13g2_inv_4    1548.00  2343.60  R0
``spare_29_mux2_1_0``   sg13g2_mux2_1   1515.36  2351.16  R0
``spare_29_nand2_1_0``  sg13g2_nand2_1  1493.28  2347.38  MX
``spare_29_nand2_1_1``  sg13g2_nand2_1  1495.20  2347.38  MX
``spare_29_nor2_1_0``   sg13g2_nor2_1   1501.44  2347.38  R180
``spare_29_nor2_1_1``   sg13g2_nor2_1   1497.12  2347.38  R180
``spare_29_o21ai_1_0``  sg13g2_o21ai_1  1508.64  2351.16  R0
``spare_29_xor2_1_0``   sg13g2_xor2_1   1520.16  2351.16  R0
``spare_30_a21oi_1_0``  sg13g2_a21oi_1  1270.08  2562.84  R0
``spare_30_a22oi_1_0``  sg13g2_a22oi_1  1276.80  2562.84  MY
``spare_30_buf_2_0``    sg13g2_buf_2    1304.16  2562.84  R0
``spare_30_buf_4_0``    sg13g2_buf_4    1305.60  2559.06  MX
``spare_30_dfrbp_1_0``  sg13g2_dfrbp_1  1291.68  2566.62  MX
``spare_30_inv_1_0``    sg13g2_inv_1    1310.40  2562.84  R0
``spare_30_inv_4_0``    sg13g2_inv_4    1314.24  2562.84  R0
``spare_30_mux2_1_0``   sg13g2_mux2_1   1279.68  2562.84  R0
``spare_30_nand2_1_0``  sg13g2_nand2_1  1260.48  2562.84  R0
``spare_30_nand2_1_1``  sg13g2_nand2_1  1262.40  2562.84  R0
``spare_30_nor2_1_0``   sg13g2_nor2_1   1264.32  2562.84  R0
``spare_30_nor2_1_1``   sg13g2_nor2_1   1266.24  2562.84  MY
``spare_30_o21ai_1_0``  sg13g2_o21ai_1  1272.48  2562.84  R0
``spare_30_xor2_1_0``   sg13g2_xor2_1   1284.00  2566.62  MX
``spare_31_a21oi_1_0``  sg13g2_a21oi_1  1394.88  2388.96  R0
``spare_31_a22oi_1_0``  sg13g2_a22oi_1  1401.60  2388.96  MY
``spare_31_buf_2_0``    sg13g2_buf_2    1430.88  2392.74  MX
``spare_31_buf_4_0``    sg13g2_buf_4    1432.32  2388.96  R0
``spare_31_dfrbp_1_0``  sg13g2_dfrbp_1  1416.00  2388.96  R0
``spare_31_inv_1_0``    sg13g2_inv_1    1436.16  2388.96  R0
``spare_31_inv_4_0``    sg13g2_inv_4    1437.60  2388.96  R0
``spare_31_mux2_1_0``   sg13g2_mux2_1   1404.96  2385.18  MX
``spare_31_nand2_1_0``  sg13g2_nand2_1  1385.28  2392.74  MX
``spare_31_nand2_1_1``  sg13g2_nand2_1  1391.04  2392.74  MX
``spare_31_nor2_1_0``   sg13g2_nor2_1   1388.64  2385.18  MX
``spare_31_nor2_1_1``   sg13g2_nor2_1   1390.56  2385.18  MX
``spare_31_o21ai_1_0``  sg13g2_o21ai_1  1397.28  2388.96  R0
``spare_31_xor2_1_0``   sg13g2_xor2_1   1408.80  2388.96  R0
``spare_32_a21oi_1_0``  sg13g2_a21oi_1  1480.80  2566.62  R180
``spare_32_a22oi_1_0``  sg13g2_a22oi_1  1488.00  2566.62  MX
``spare_32_buf_2_0``    sg13g2_buf_2    1517.28  2562.84  R0
``spare_32_buf_4_0``    sg13g2_buf_4    1520.64  2566.62  MX
``spare_32_dfrbp_1_0``  sg13g2_dfrbp_1  1503.36  2566.62  MX
``spare_32_inv_1_0``    sg13g2_inv_1    1518.24  2566.62  MX
``spare_32_inv_4_0``    sg13g2_inv_4    1522.56  2570.40  R0
``spare_32_mux2_1_0``   sg13g2_mux2_1   1492.80  2566.62  MX
``spare_32_nand2_1_0``  sg13g2_nand2_1  1472.64  2566.62  MX
``spare_32_nand2_1_1``  sg13g2_nand2_1  1474.56  2570.40  R0
``spare_32_nor2_1_0``   sg13g2_nor2_1   1474.56  2566.62  MX
``spare_32_nor2_1_1``   sg13g2_nor2_1   1470.72  2566.62  MX
``spare_32_o21ai_1_0``  sg13g2_o21ai_1  1485.60  2566.62  R180
``spare_32_xor2_1_0``   sg13g2_xor2_1   1497.60  2566.62  MX
``spare_33_a21oi_1_0``  sg13g2_a21oi_1  990.72   2286.90  MX
``spare_33_a22oi_1_0``  sg13g2_a22oi_1  997.44   2286.90  R180
``spare_33_buf_2_0``    sg13g2_buf_2    1023.84  2286.90  MX
``spare_33_buf_4_0``    sg13g2_buf_4    1026.72  2290.68  R0
``spare_33_dfrbp_1_0``  sg13g2_dfrbp_1  1010.40  2290.68  R0
``spare_33_inv_1_0``    sg13g2_inv_1    1031.04  2290.68  R0
``spare_33_inv_4_0``    sg13g2_inv_4    1032.96  2290.68  R0
``spare_33_mux2_1_0``   sg13g2_mux2_1   1000.32  2286.90  MX
``spare_33_nand2_1_0``  sg13g2_nand2_1  979.68   2286.90  MX
``spare_33_nand2_1_1``  sg13g2_nand2_1  982.08   2286.90  MX
``spare_33_nor2_1_0``   sg13g2_nor2_1   984.00   2286.90  MX
``spare_33_nor2_1_1``   sg13g2_nor2_1   986.40   2286.90  R180
``spare_33_o21ai_1_0``  sg13g2_o21ai_1  993.12   2286.90  MX
``spare_33_xor2_1_0``   sg13g2_xor2_1   1004.64  2290.68  R0
``spare_34_a21oi_1_0``  sg13g2_a21oi_1  2630.40  2475.90  MX
``spare_34_a22oi_1_0``  sg13g2_a22oi_1  2637.12  2475.90  R180
``spare_34_buf_2_0``    sg13g2_buf_2    2664.48  2475.90  MX
``spare_34_buf_4_0``    sg13g2_buf_4    2669.76  2475.90  MX
``spare_34_dfrbp_1_0``  sg13g2_dfrbp_1  2650.56  2475.90  MX
``spare_34_inv_1_0``    sg13g2_inv_1    2673.60  2475.90  MX
``spare_34_inv_4_0``    sg13g2_inv_4    2675.04  2475.90  MX
``spare_34_mux2_1_0``   sg13g2_mux2_1   2640.00  2475.90  MX
``spare_34_nand2_1_0``  sg13g2_nand2_1  2620.80  2475.90  MX
``spare_34_nand2_1_1``  sg13g2_nand2_1  2622.72  2475.90  MX
``spare_34_nor2_1_0``   sg13g2_nor2_1   2624.64  2475.90  MX
``spare_34_nor2_1_1``   sg13g2_nor2_1   2626.56  2475.90  R180
``spare_34_o21ai_1_0``  sg13g2_o21ai_1  2632.80  2475.90  MX
``spare_34_xor2_1_0``   sg13g2_xor2_1   2644.80  2475.90  MX
``spare_35_a21oi_1_0``  sg13g2_a21oi_1  2729.28  2422.98  R180
``spare_35_a22oi_1_0``  sg13g2_a22oi_1  2734.08  2426.76  MY
``spare_35_buf_2_0``    sg13g2_buf_2    2762.88  2430.54  MX
``spare_35_buf_4_0``    sg13g2_buf_4    2766.72  2434.32  R0
``spare_35_dfrbp_1_0``  sg13g2_dfrbp_1  2752.32  2426.76  R0
``spare_35_inv_1_0``    sg13g2_inv_1    2770.56  2430.54  MX
``spare_35_inv_4_0``    sg13g2_inv_4    2772.48  2426.76  R0
``spare_35_mux2_1_0``   sg13g2_mux2_1   2736.96  2426.76  R0
``spare_35_nand2_1_0``  sg13g2_nand2_1  2719.68  2422.98  MX
``spare_35_nand2_1_1``  sg13g2_nand2_1  2721.60  2422.98  MX
``spare_35_nor2_1_0``   sg13g2_nor2_1   2723.52  2422.98  MX
``spare_35_nor2_1_1``   sg13g2_nor2_1   2725.44  2422.98  R180
``spare_35_o21ai_1_0``  sg13g2_o21ai_1  2729.76  2426.76  MY
``spare_35_xor2_1_0``   sg13g2_xor2_1   2741.28  2430.54  MX
``spare_36_a21oi_1_0``  sg13g2_a21oi_1  2749.92  2426.76  R0
``spare_36_a22oi_1_0``  sg13g2_a22oi_1  2760.00  2430.54  R180
``spare_36_buf_2_0``    sg13g2_buf_2    2788.32  2430.54  MX
``spare_36_buf_4_0``    sg13g2_buf_4    2790.72  2430.54  MX
``spare_36_dfrbp_1_0``  sg13g2_dfrbp_1  2775.36  2426.76  R0
``spare_36_inv_1_0``    sg13g2_inv_1    2796.48  2422.98  MX
``spare_36_inv_4_0``    sg13g2_inv_4    2797.92  2422.98  MX
``spare_36_mux2_1_0``   sg13g2_mux2_1   2765.28  2430.54  MX
``spare_36_nand2_1_0``  sg13g2_nand2_1  2743.68  2426.76  R0
``spare_36_nand2_1_1``  sg13g2_nand2_1  2745.60  2426.76  R0
``spare_36_nor2_1_0``   sg13g2_nor2_1   2747.52  2426.76  R0
``spare_36_nor2_1_1``   sg13g2_nor2_1   2749.92  2430.54  R180
``spare_36_o21ai_1_0``  sg13g2_o21ai_1  2755.68  2430.54  MX
``spare_36_xor2_1_0``   sg13g2_xor2_1   2766.72  2426.76  R0
``spare_37_a21oi_1_0``  sg13g2_a21oi_1  2481.12  2438.10  MX
``spare_37_a22oi_1_0``  sg13g2_a22oi_1  2487.36  2434.32  MY
``spare_37_buf_2_0``    sg13g2_buf_2    2516.64  2441.88  R0
``spare_37_buf_4_0``    sg13g2_buf_4    2525.28  2438.10  R180
``spare_37_dfrbp_1_0``  sg13g2_dfrbp_1  2501.28  2434.32  R0
``spare_37_inv_1_0``    sg13g2_inv_1    2529.12  2438.10  MX
``spare_37_inv_4_0``    sg13g2_inv_4    2530.56  2438.10  MX
``spare_37_mux2_1_0``   sg13g2_mux2_1   2490.72  2434.32  R0
``spare_37_nand2_1_0``  sg13g2_nand2_1  2471.04  2438.10  MX
``spare_37_nand2_1_1``  sg13g2_nand2_1  2473.44  2438.10  MX
``spare_37_nor2_1_0``   sg13g2_nor2_1   2475.36  2438.10  MX
``spare_37_nor2_1_1``   sg13g2_nor2_1   2477.28  2438.10  R180
``spare_37_o21ai_1_0``  sg13g2_o21ai_1  2483.52  2438.10  MX
``spare_37_xor2_1_0``   sg13g2_xor2_1   2494.08  2441.88  R0
``spare_38_a21oi_1_0``  sg13g2_a21oi_1  2726.40  2479.68  MY
``spare_38_a22oi_1_0``  sg13g2_a22oi_1  2733.60  2491.02  MX
``spare_38_buf_2_0``    sg13g2_buf_2    2761.44  2483.46  MX
``spare_38_buf_4_0``    sg13g2_buf_4    2763.84  2483.46  MX
``spare_38_dfrbp_1_0``  sg13g2_dfrbp_1  2745.60  2487.24  R0
``spare_38_inv_1_0``    sg13g2_inv_1    2767.68  2483.46  MX
``spare_38_inv_4_0``    sg13g2_inv_4    2769.60  2483.46  MX
``spare_38_mux2_1_0``   sg13g2_mux2_1   2741.76  2491.02  MX
``spare_38_nand2_1_0``  sg13g2_nand2_1  2718.72  2479.68  R0
``spare_38_nand2_1_1``  sg13g2_nand2_1  2719.68  2483.46  MX
``spare_38_nor2_1_0``   sg13g2_nor2_1   2721.60  2483.46  MX
``spare_38_nor2_1_1``   sg13g2_nor2_1   2723.52  2483.46  R180
``spare_38_o21ai_1_0``  sg13g2_o21ai_1  2725.44  2483.46  R180
``spare_38_xor2_1_0``   sg13g2_xor2_1   2741.76  2487.24  R0
``spare_39_a21oi_1_0``  sg13g2_a21oi_1  2690.40  2577.96  R0
``spare_39_a22oi_1_0``  sg13g2_a22oi_1  2699.52  2577.96  MY
``spare_39_buf_2_0``    sg13g2_buf_2    2725.92  2574.18  MX
``spare_39_buf_4_0``    sg13g2_buf_4    2727.84  2570.40  R0
``spare_39_dfrbp_1_0``  sg13g2_dfrbp_1  2712.00  2574.18  MX
``spare_39_inv_1_0``    sg13g2_inv_1    2732.16  2574.18  MX
``spare_39_inv_4_0``    sg13g2_inv_4    2733.60  2574.18  MX
``spare_39_mux2_1_0``   sg13g2_mux2_1   2682.72  2581.74  R180
``spare_39_nand2_1_0``  sg13g2_nand2_1  2683.20  2570.40  R0
``spare_39_nand2_1_1``  sg13g2_nand2_1  2682.72  2577.96  R0
``spare_39_nor2_1_0``   sg13g2_nor2_1   2684.64  2577.96  R0
``spare_39_nor2_1_1``   sg13g2_nor2_1   2685.60  2574.18  R180
``spare_39_o21ai_1_0``  sg13g2_o21ai_1  2693.28  2577.96  R0
``spare_39_xor2_1_0``   sg13g2_xor2_1   2704.32  2574.18  MX
``spare_40_a21oi_1_0``  sg13g2_a21oi_1  2547.84  2479.68  R0
``spare_40_a22oi_1_0``  sg13g2_a22oi_1  2554.56  2479.68  MY
``spare_40_buf_2_0``    sg13g2_buf_2    2583.36  2483.46  MX
``spare_40_buf_4_0``    sg13g2_buf_4    2585.28  2475.90  R180
``spare_40_dfrbp_1_0``  sg13g2_dfrbp_1  2564.16  2475.90  MX
``spare_40_inv_1_0``    sg13g2_inv_1    2584.32  2479.68  R0
``spare_40_inv_4_0``    sg13g2_inv_4    2585.76  2479.68  R0
``spare_40_mux2_1_0``   sg13g2_mux2_1   2557.44  2479.68  R0
``spare_40_nand2_1_0``  sg13g2_nand2_1  2538.24  2479.68  R0
``spare_40_nand2_1_1``  sg13g2_nand2_1  2540.16  2479.68  R0
``spare_40_nor2_1_0``   sg13g2_nor2_1   2542.08  2479.68  R0
``spare_40_nor2_1_1``   sg13g2_nor2_1   2544.00  2479.68  MY
``spare_40_o21ai_1_0``  sg13g2_o21ai_1  2550.24  2479.68  R0
``spare_40_xor2_1_0``   sg13g2_xor2_1   2558.40  2475.90  MX
``spare_41_a21oi_1_0``  sg13g2_a21oi_1  2585.28  2574.18  MX
``spare_41_a22oi_1_0``  sg13g2_a22oi_1  2593.44  2574.18  MX
``spare_41_buf_2_0``    sg13g2_buf_2    2621.28  2577.96  R0
``spare_41_buf_4_0``    sg13g2_buf_4    2623.68  2577.96  R0
``spare_41_dfrbp_1_0``  sg13g2_dfrbp_1  2607.84  2581.74  MX
``spare_41_inv_1_0``    sg13g2_inv_1    2627.52  2577.96  R0
``spare_41_inv_4_0``    sg13g2_inv_4    2628.96  2577.96  R0
``spare_41_mux2_1_0``   sg13g2_mux2_1   2597.28  2577.96  R0
``spare_41_nand2_1_0``  sg13g2_nand2_1  2573.28  2574.18  MX
``spare_41_nand2_1_1``  sg13g2_nand2_1  2578.08  2581.74  MX
``spare_41_nor2_1_0``   sg13g2_nor2_1   2577.12  2574.18  R180
``spare_41_nor2_1_1``   sg13g2_nor2_1   2575.20  2574.18  R180
``spare_41_o21ai_1_0``  sg13g2_o21ai_1  2590.56  2577.96  R0
``spare_41_xor2_1_0``   sg13g2_xor2_1   2602.08  2581.74  MX
======================  ==============  =======  =======  ===========
