.. ============================================================================
.. spare_cells.rst : spare cells of the chip top
.. ============================================================================
..
.. Written by scripts/spare_table.tcl (make spare-table) from the
.. run: run 013, ECO database of 2026-12-26 01:39, checkout a154769 with local changes.
.. Edit the script or the layout, not this file.

The cells of each cluster, its tie cells included, lie inside the box that
the table below gives by its lower left corner and its size, in um from the
die's origin.

========  =========  =======  =======  ==========  ===========  ======  ====
Cluster   Region     x (um)   y (um)   Width (um)  Height (um)  Spares  Ties
========  =========  =======  =======  ==========  ===========  ======  ====
spare_00  estimator  1490.88  1935.36  56.16       15.12        14      4
spare_01  estimator  997.44   514.08   57.60       15.12        14      4
spare_02  estimator  2410.56  2619.54  56.16       11.34        14      4
spare_03  estimator  865.44   2574.18  49.44       15.12        14      4
spare_04  estimator  717.12   1504.44  56.64       7.56         14      4
spare_05  estimator  1545.12  1020.60  55.68       11.34        14      4
spare_06  estimator  1575.84  2646.00  57.60       11.34        14      4
spare_07  estimator  1037.28  1232.28  59.52       11.34        14      4
spare_08  estimator  1912.32  2551.50  56.16       7.56         14      4
spare_09  estimator  1160.64  1890.00  64.32       7.56         14      4
spare_10  estimator  1426.56  570.78   56.64       11.34        14      4
spare_11  estimator  1133.76  2604.42  58.08       7.56         14      4
spare_12  estimator  1493.76  1693.44  57.12       11.34        14      4
spare_13  estimator  1594.08  2320.92  61.44       7.56         14      4
spare_14  estimator  1320.48  876.96   56.64       11.34        14      4
spare_15  estimator  2069.76  2702.70  52.32       11.34        14      4
spare_16  estimator  1389.60  2184.84  56.16       15.12        14      4
spare_17  estimator  1051.68  1534.68  54.72       11.34        14      4
spare_18  estimator  1028.16  2222.64  61.92       11.34        14      4
spare_19  estimator  770.88   1893.78  59.52       18.90        14      4
spare_20  estimator  742.08   1247.40  57.12       11.34        14      4
spare_21  estimator  2196.00  2513.70  57.60       11.34        14      4
spare_22  estimator  1360.32  1508.22  52.32       11.34        14      4
spare_23  estimator  1476.96  1281.42  59.04       22.68        14      4
spare_24  control    1476.00  2487.24  59.04       11.34        14      4
spare_25  control    718.08   2207.52  60.48       11.34        14      4
spare_26  control    1003.20  2615.76  68.64       11.34        14      4
spare_27  control    1191.36  2268.00  58.08       11.34        14      4
spare_28  control    1542.24  2339.82  69.60       11.34        14      4
spare_29  control    1456.32  2570.40  56.64       11.34        14      4
spare_30  control    1272.00  2577.96  54.24       11.34        14      4
spare_31  control    1668.00  2464.56  55.68       11.34        14      4
spare_32  control    1267.68  2264.22  57.60       11.34        14      4
spare_33  control    1419.36  2404.08  59.52       15.12        14      4
spare_34  host       2570.88  2543.94  56.64       11.34        14      4
spare_35  host       2739.36  2426.76  68.64       15.12        14      4
spare_36  host       2731.68  2422.98  69.12       18.90        14      4
spare_37  host       2224.80  2453.22  59.04       11.34        14      4
spare_38  host       2733.60  2426.76  70.08       15.12        14      4
spare_39  host       2724.96  2475.90  56.16       3.78         14      4
spare_40  host       2690.40  2559.06  64.32       7.56         14      4
spare_41  host       2568.96  2453.22  55.20       11.34        14      4
========  =========  =======  =======  ==========  ===========  ======  ====

Every spare cell is listed in the table below, with the lower left corner of
its outline in um. Each input is tied low by a tie cell of its own cluster
(``spare_NN_tie_K`` on net ``spare_NN_low_K``), and every output is open.

======================  ==============  =======  =======  ===========
Cell                    Master          x (um)   y (um)   Orientation
======================  ==============  =======  =======  ===========
``spare_00_a21oi_1_0``  sg13g2_a21oi_1  1509.12  1939.14  MX
``spare_00_a22oi_1_0``  sg13g2_a22oi_1  1509.60  1942.92  MY
``spare_00_buf_2_0``    sg13g2_buf_2    1533.12  1935.36  R0
``spare_00_buf_4_0``    sg13g2_buf_4    1536.96  1939.14  MX
``spare_00_dfrbp_1_0``  sg13g2_dfrbp_1  1519.20  1935.36  R0
``spare_00_inv_1_0``    sg13g2_inv_1    1542.72  1939.14  MX
``spare_00_inv_4_0``    sg13g2_inv_4    1544.16  1939.14  MX
``spare_00_mux2_1_0``   sg13g2_mux2_1   1512.00  1939.14  MX
``spare_00_nand2_1_0``  sg13g2_nand2_1  1492.80  1939.14  MX
``spare_00_nand2_1_1``  sg13g2_nand2_1  1494.72  1939.14  MX
``spare_00_nor2_1_0``   sg13g2_nor2_1   1496.64  1939.14  R180
``spare_00_nor2_1_1``   sg13g2_nor2_1   1495.20  1942.92  MY
``spare_00_o21ai_1_0``  sg13g2_o21ai_1  1503.36  1935.36  R0
``spare_00_xor2_1_0``   sg13g2_xor2_1   1519.20  1942.92  R0
``spare_01_a21oi_1_0``  sg13g2_a21oi_1  1009.92  525.42   MX
``spare_01_a22oi_1_0``  sg13g2_a22oi_1  1016.64  525.42   R180
``spare_01_buf_2_0``    sg13g2_buf_2    1044.00  525.42   MX
``spare_01_buf_4_0``    sg13g2_buf_4    1046.88  525.42   MX
``spare_01_dfrbp_1_0``  sg13g2_dfrbp_1  1015.20  514.08   MY
``spare_01_inv_1_0``    sg13g2_inv_1    1050.72  525.42   MX
``spare_01_inv_4_0``    sg13g2_inv_4    1052.16  525.42   MX
``spare_01_mux2_1_0``   sg13g2_mux2_1   1019.52  525.42   MX
``spare_01_nand2_1_0``  sg13g2_nand2_1  999.36   525.42   MX
``spare_01_nand2_1_1``  sg13g2_nand2_1  1001.28  525.42   MX
``spare_01_nor2_1_0``   sg13g2_nor2_1   1003.68  525.42   MX
``spare_01_nor2_1_1``   sg13g2_nor2_1   1005.60  525.42   R180
``spare_01_o21ai_1_0``  sg13g2_o21ai_1  1012.32  525.42   MX
``spare_01_xor2_1_0``   sg13g2_xor2_1   1022.88  521.64   R0
``spare_02_a21oi_1_0``  sg13g2_a21oi_1  2422.08  2623.32  R0
``spare_02_a22oi_1_0``  sg13g2_a22oi_1  2427.84  2627.10  R180
``spare_02_buf_2_0``    sg13g2_buf_2    2456.16  2623.32  R0
``spare_02_buf_4_0``    sg13g2_buf_4    2458.56  2623.32  R0
``spare_02_dfrbp_1_0``  sg13g2_dfrbp_1  2442.72  2627.10  MX
``spare_02_inv_1_0``    sg13g2_inv_1    2462.40  2623.32  R0
``spare_02_inv_4_0``    sg13g2_inv_4    2463.84  2623.32  R0
``spare_02_mux2_1_0``   sg13g2_mux2_1   2430.72  2623.32  R0
``spare_02_nand2_1_0``  sg13g2_nand2_1  2412.48  2623.32  R0
``spare_02_nand2_1_1``  sg13g2_nand2_1  2414.40  2623.32  R0
``spare_02_nor2_1_0``   sg13g2_nor2_1   2416.32  2623.32  R0
``spare_02_nor2_1_1``   sg13g2_nor2_1   2418.24  2623.32  MY
``spare_02_o21ai_1_0``  sg13g2_o21ai_1  2424.48  2623.32  R0
``spare_02_xor2_1_0``   sg13g2_xor2_1   2438.88  2619.54  MX
``spare_03_a21oi_1_0``  sg13g2_a21oi_1  874.08   2574.18  MX
``spare_03_a22oi_1_0``  sg13g2_a22oi_1  880.80   2574.18  R180
``spare_03_buf_2_0``    sg13g2_buf_2    907.68   2577.96  R0
``spare_03_buf_4_0``    sg13g2_buf_4    906.72   2581.74  MX
``spare_03_dfrbp_1_0``  sg13g2_dfrbp_1  893.76   2574.18  MX
``spare_03_inv_1_0``    sg13g2_inv_1    913.44   2581.74  MX
``spare_03_inv_4_0``    sg13g2_inv_4    910.56   2581.74  MX
``spare_03_mux2_1_0``   sg13g2_mux2_1   883.68   2574.18  MX
``spare_03_nand2_1_0``  sg13g2_nand2_1  865.92   2581.74  R180
``spare_03_nand2_1_1``  sg13g2_nand2_1  865.92   2574.18  R180
``spare_03_nor2_1_0``   sg13g2_nor2_1   866.88   2577.96  R0
``spare_03_nor2_1_1``   sg13g2_nor2_1   867.84   2574.18  R180
``spare_03_o21ai_1_0``  sg13g2_o21ai_1  876.00   2581.74  MX
``spare_03_xor2_1_0``   sg13g2_xor2_1   888.96   2581.74  MX
``spare_04_a21oi_1_0``  sg13g2_a21oi_1  733.44   1508.22  MX
``spare_04_a22oi_1_0``  sg13g2_a22oi_1  735.84   1508.22  MX
``spare_04_buf_2_0``    sg13g2_buf_2    752.64   1504.44  R0
``spare_04_buf_4_0``    sg13g2_buf_4    755.04   1504.44  R0
``spare_04_dfrbp_1_0``  sg13g2_dfrbp_1  747.36   1508.22  MX
``spare_04_inv_1_0``    sg13g2_inv_1    769.44   1508.22  MX
``spare_04_inv_4_0``    sg13g2_inv_4    770.88   1508.22  MX
``spare_04_mux2_1_0``   sg13g2_mux2_1   735.36   1504.44  R0
``spare_04_nand2_1_0``  sg13g2_nand2_1  719.52   1508.22  MX
``spare_04_nand2_1_1``  sg13g2_nand2_1  720.96   1504.44  R0
``spare_04_nor2_1_0``   sg13g2_nor2_1   721.44   1508.22  MX
``spare_04_nor2_1_1``   sg13g2_nor2_1   724.80   1504.44  MY
``spare_04_o21ai_1_0``  sg13g2_o21ai_1  738.72   1508.22  MX
``spare_04_xor2_1_0``   sg13g2_xor2_1   743.52   1504.44  R0
``spare_05_a21oi_1_0``  sg13g2_a21oi_1  1555.68  1024.38  MX
``spare_05_a22oi_1_0``  sg13g2_a22oi_1  1563.84  1024.38  R180
``spare_05_buf_2_0``    sg13g2_buf_2    1590.24  1024.38  MX
``spare_05_buf_4_0``    sg13g2_buf_4    1592.64  1024.38  MX
``spare_05_dfrbp_1_0``  sg13g2_dfrbp_1  1576.80  1028.16  R0
``spare_05_inv_1_0``    sg13g2_inv_1    1596.48  1024.38  MX
``spare_05_inv_4_0``    sg13g2_inv_4    1597.92  1024.38  MX
``spare_05_mux2_1_0``   sg13g2_mux2_1   1566.72  1024.38  MX
``spare_05_nand2_1_0``  sg13g2_nand2_1  1546.08  1024.38  MX
``spare_05_nand2_1_1``  sg13g2_nand2_1  1548.00  1024.38  MX
``spare_05_nor2_1_0``   sg13g2_nor2_1   1549.92  1024.38  MX
``spare_05_nor2_1_1``   sg13g2_nor2_1   1551.84  1024.38  R180
``spare_05_o21ai_1_0``  sg13g2_o21ai_1  1558.08  1024.38  MX
``spare_05_xor2_1_0``   sg13g2_xor2_1   1571.52  1028.16  R0
``spare_06_a21oi_1_0``  sg13g2_a21oi_1  1589.28  2653.56  R0
``spare_06_a22oi_1_0``  sg13g2_a22oi_1  1598.88  2653.56  MY
``spare_06_buf_2_0``    sg13g2_buf_2    1622.88  2653.56  R0
``spare_06_buf_4_0``    sg13g2_buf_4    1625.28  2653.56  R0
``spare_06_dfrbp_1_0``  sg13g2_dfrbp_1  1608.96  2649.78  MX
``spare_06_inv_1_0``    sg13g2_inv_1    1629.60  2646.00  R0
``spare_06_inv_4_0``    sg13g2_inv_4    1630.56  2653.56  R0
``spare_06_mux2_1_0``   sg13g2_mux2_1   1598.40  2649.78  MX
``spare_06_nand2_1_0``  sg13g2_nand2_1  1578.24  2653.56  R0
``spare_06_nand2_1_1``  sg13g2_nand2_1  1580.16  2653.56  R0
``spare_06_nor2_1_0``   sg13g2_nor2_1   1582.08  2653.56  R0
``spare_06_nor2_1_1``   sg13g2_nor2_1   1584.00  2653.56  MY
``spare_06_o21ai_1_0``  sg13g2_o21ai_1  1591.68  2653.56  R0
``spare_06_xor2_1_0``   sg13g2_xor2_1   1603.20  2649.78  MX
``spare_07_a21oi_1_0``  sg13g2_a21oi_1  1050.72  1236.06  MX
``spare_07_a22oi_1_0``  sg13g2_a22oi_1  1057.44  1236.06  MX
``spare_07_buf_2_0``    sg13g2_buf_2    1088.16  1236.06  MX
``spare_07_buf_4_0``    sg13g2_buf_4    1084.32  1236.06  MX
``spare_07_dfrbp_1_0``  sg13g2_dfrbp_1  1071.84  1239.84  R0
``spare_07_inv_1_0``    sg13g2_inv_1    1092.48  1236.06  MX
``spare_07_inv_4_0``    sg13g2_inv_4    1093.92  1236.06  MX
``spare_07_mux2_1_0``   sg13g2_mux2_1   1062.24  1236.06  MX
``spare_07_nand2_1_0``  sg13g2_nand2_1  1039.20  1232.28  R0
``spare_07_nand2_1_1``  sg13g2_nand2_1  1043.52  1239.84  R0
``spare_07_nor2_1_0``   sg13g2_nor2_1   1042.56  1232.28  R0
``spare_07_nor2_1_1``   sg13g2_nor2_1   1044.48  1232.28  MY
``spare_07_o21ai_1_0``  sg13g2_o21ai_1  1053.12  1236.06  MX
``spare_07_xor2_1_0``   sg13g2_xor2_1   1066.08  1239.84  R0
``spare_08_a21oi_1_0``  sg13g2_a21oi_1  1923.84  2551.50  MX
``spare_08_a22oi_1_0``  sg13g2_a22oi_1  1930.56  2551.50  MX
``spare_08_buf_2_0``    sg13g2_buf_2    1957.92  2551.50  MX
``spare_08_buf_4_0``    sg13g2_buf_4    1960.32  2551.50  MX
``spare_08_dfrbp_1_0``  sg13g2_dfrbp_1  1944.00  2551.50  MX
``spare_08_inv_1_0``    sg13g2_inv_1    1964.16  2551.50  MX
``spare_08_inv_4_0``    sg13g2_inv_4    1965.60  2551.50  MX
``spare_08_mux2_1_0``   sg13g2_mux2_1   1933.44  2551.50  MX
``spare_08_nand2_1_0``  sg13g2_nand2_1  1914.24  2551.50  MX
``spare_08_nand2_1_1``  sg13g2_nand2_1  1916.16  2551.50  MX
``spare_08_nor2_1_0``   sg13g2_nor2_1   1918.08  2551.50  MX
``spare_08_nor2_1_1``   sg13g2_nor2_1   1920.00  2551.50  R180
``spare_08_o21ai_1_0``  sg13g2_o21ai_1  1926.24  2551.50  MX
``spare_08_xor2_1_0``   sg13g2_xor2_1   1938.24  2551.50  MX
``spare_09_a21oi_1_0``  sg13g2_a21oi_1  1172.16  1893.78  MX
``spare_09_a22oi_1_0``  sg13g2_a22oi_1  1178.88  1893.78  R180
``spare_09_buf_2_0``    sg13g2_buf_2    1190.88  1893.78  MX
``spare_09_buf_4_0``    sg13g2_buf_4    1213.92  1890.00  R0
``spare_09_dfrbp_1_0``  sg13g2_dfrbp_1  1198.08  1890.00  R0
``spare_09_inv_1_0``    sg13g2_inv_1    1217.76  1890.00  R0
``spare_09_inv_4_0``    sg13g2_inv_4    1222.08  1890.00  R0
``spare_09_mux2_1_0``   sg13g2_mux2_1   1181.76  1893.78  MX
``spare_09_nand2_1_0``  sg13g2_nand2_1  1162.56  1893.78  MX
``spare_09_nand2_1_1``  sg13g2_nand2_1  1164.48  1893.78  MX
``spare_09_nor2_1_0``   sg13g2_nor2_1   1166.40  1893.78  MX
``spare_09_nor2_1_1``   sg13g2_nor2_1   1168.32  1893.78  R180
``spare_09_o21ai_1_0``  sg13g2_o21ai_1  1174.56  1893.78  MX
``spare_09_xor2_1_0``   sg13g2_xor2_1   1186.56  1893.78  MX
``spare_10_a21oi_1_0``  sg13g2_a21oi_1  1440.00  574.56   R0
``spare_10_a22oi_1_0``  sg13g2_a22oi_1  1446.24  574.56   MY
``spare_10_buf_2_0``    sg13g2_buf_2    1473.12  578.34   MX
``spare_10_buf_4_0``    sg13g2_buf_4    1475.52  570.78   MX
``spare_10_dfrbp_1_0``  sg13g2_dfrbp_1  1458.24  570.78   MX
``spare_10_inv_1_0``    sg13g2_inv_1    1477.44  578.34   MX
``spare_10_inv_4_0``    sg13g2_inv_4    1480.32  570.78   MX
``spare_10_mux2_1_0``   sg13g2_mux2_1   1449.12  574.56   R0
``spare_10_nand2_1_0``  sg13g2_nand2_1  1428.48  574.56   R0
``spare_10_nand2_1_1``  sg13g2_nand2_1  1432.32  574.56   R0
``spare_10_nor2_1_0``   sg13g2_nor2_1   1434.24  574.56   R0
``spare_10_nor2_1_1``   sg13g2_nor2_1   1436.16  574.56   MY
``spare_10_o21ai_1_0``  sg13g2_o21ai_1  1442.40  574.56   R0
``spare_10_xor2_1_0``   sg13g2_xor2_1   1453.44  570.78   MX
``spare_11_a21oi_1_0``  sg13g2_a21oi_1  1147.20  2608.20  R0
``spare_11_a22oi_1_0``  sg13g2_a22oi_1  1153.92  2608.20  MY
``spare_11_buf_2_0``    sg13g2_buf_2    1180.80  2608.20  R0
``spare_11_buf_4_0``    sg13g2_buf_4    1182.72  2604.42  MX
``spare_11_dfrbp_1_0``  sg13g2_dfrbp_1  1167.36  2604.42  MX
``spare_11_inv_1_0``    sg13g2_inv_1    1187.04  2608.20  R0
``spare_11_inv_4_0``    sg13g2_inv_4    1188.96  2608.20  R0
``spare_11_mux2_1_0``   sg13g2_mux2_1   1156.80  2608.20  R0
``spare_11_nand2_1_0``  sg13g2_nand2_1  1135.68  2608.20  R0
``spare_11_nand2_1_1``  sg13g2_nand2_1  1137.60  2608.20  R0
``spare_11_nor2_1_0``   sg13g2_nor2_1   1139.52  2608.20  R0
``spare_11_nor2_1_1``   sg13g2_nor2_1   1141.44  2608.20  MY
``spare_11_o21ai_1_0``  sg13g2_o21ai_1  1149.60  2608.20  R0
``spare_11_xor2_1_0``   sg13g2_xor2_1   1160.16  2604.42  MX
``spare_12_a21oi_1_0``  sg13g2_a21oi_1  1506.72  1701.00  R0
``spare_12_a22oi_1_0``  sg13g2_a22oi_1  1513.44  1697.22  R180
``spare_12_buf_2_0``    sg13g2_buf_2    1540.32  1697.22  MX
``spare_12_buf_4_0``    sg13g2_buf_4    1542.72  1697.22  MX
``spare_12_dfrbp_1_0``  sg13g2_dfrbp_1  1526.40  1697.22  MX
``spare_12_inv_1_0``    sg13g2_inv_1    1546.56  1697.22  MX
``spare_12_inv_4_0``    sg13g2_inv_4    1548.00  1697.22  MX
``spare_12_mux2_1_0``   sg13g2_mux2_1   1511.52  1701.00  R0
``spare_12_nand2_1_0``  sg13g2_nand2_1  1496.16  1701.00  R0
``spare_12_nand2_1_1``  sg13g2_nand2_1  1498.56  1701.00  R0
``spare_12_nor2_1_0``   sg13g2_nor2_1   1502.88  1697.22  MX
``spare_12_nor2_1_1``   sg13g2_nor2_1   1506.24  1697.22  R180
``spare_12_o21ai_1_0``  sg13g2_o21ai_1  1508.16  1697.22  MX
``spare_12_xor2_1_0``   sg13g2_xor2_1   1520.16  1697.22  MX
``spare_13_a21oi_1_0``  sg13g2_a21oi_1  1606.08  2320.92  R0
``spare_13_a22oi_1_0``  sg13g2_a22oi_1  1615.20  2320.92  MY
``spare_13_buf_2_0``    sg13g2_buf_2    1645.92  2320.92  R0
``spare_13_buf_4_0``    sg13g2_buf_4    1644.96  2324.70  MX
``spare_13_dfrbp_1_0``  sg13g2_dfrbp_1  1628.16  2324.70  MX
``spare_13_inv_1_0``    sg13g2_inv_1    1648.32  2320.92  R0
``spare_13_inv_4_0``    sg13g2_inv_4    1652.64  2320.92  R0
``spare_13_mux2_1_0``   sg13g2_mux2_1   1618.08  2320.92  R0
``spare_13_nand2_1_0``  sg13g2_nand2_1  1596.00  2320.92  R0
``spare_13_nand2_1_1``  sg13g2_nand2_1  1597.92  2320.92  R0
``spare_13_nor2_1_0``   sg13g2_nor2_1   1602.24  2320.92  R0
``spare_13_nor2_1_1``   sg13g2_nor2_1   1604.16  2324.70  R180
``spare_13_o21ai_1_0``  sg13g2_o21ai_1  1610.88  2320.92  R0
``spare_13_xor2_1_0``   sg13g2_xor2_1   1621.92  2324.70  MX
``spare_14_a21oi_1_0``  sg13g2_a21oi_1  1332.00  880.74   MX
``spare_14_a22oi_1_0``  sg13g2_a22oi_1  1338.72  880.74   R180
``spare_14_buf_2_0``    sg13g2_buf_2    1366.56  876.96   R0
``spare_14_buf_4_0``    sg13g2_buf_4    1368.96  884.52   R0
``spare_14_dfrbp_1_0``  sg13g2_dfrbp_1  1351.20  876.96   R0
``spare_14_inv_1_0``    sg13g2_inv_1    1375.68  880.74   MX
``spare_14_inv_4_0``    sg13g2_inv_4    1374.24  876.96   R0
``spare_14_mux2_1_0``   sg13g2_mux2_1   1341.60  880.74   MX
``spare_14_nand2_1_0``  sg13g2_nand2_1  1322.40  880.74   MX
``spare_14_nand2_1_1``  sg13g2_nand2_1  1324.32  880.74   MX
``spare_14_nor2_1_0``   sg13g2_nor2_1   1326.24  880.74   MX
``spare_14_nor2_1_1``   sg13g2_nor2_1   1328.16  880.74   R180
``spare_14_o21ai_1_0``  sg13g2_o21ai_1  1334.40  880.74   MX
``spare_14_xor2_1_0``   sg13g2_xor2_1   1346.40  880.74   MX
``spare_15_a21oi_1_0``  sg13g2_a21oi_1  2077.44  2706.48  R0
``spare_15_a22oi_1_0``  sg13g2_a22oi_1  2086.08  2706.48  MY
``spare_15_buf_2_0``    sg13g2_buf_2    2111.52  2706.48  R0
``spare_15_buf_4_0``    sg13g2_buf_4    2113.92  2706.48  R0
``spare_15_dfrbp_1_0``  sg13g2_dfrbp_1  2097.60  2710.26  MX
``spare_15_inv_1_0``    sg13g2_inv_1    2117.76  2706.48  R0
``spare_15_inv_4_0``    sg13g2_inv_4    2119.20  2706.48  R0
``spare_15_mux2_1_0``   sg13g2_mux2_1   2088.96  2706.48  R0
``spare_15_nand2_1_0``  sg13g2_nand2_1  2073.60  2710.26  MX
``spare_15_nand2_1_1``  sg13g2_nand2_1  2069.76  2706.48  MY
``spare_15_nor2_1_0``   sg13g2_nor2_1   2071.68  2706.48  R0
``spare_15_nor2_1_1``   sg13g2_nor2_1   2073.60  2706.48  MY
``spare_15_o21ai_1_0``  sg13g2_o21ai_1  2079.84  2706.48  R0
``spare_15_xor2_1_0``   sg13g2_xor2_1   2095.20  2702.70  MX
``spare_16_a21oi_1_0``  sg13g2_a21oi_1  1399.20  2192.40  R0
``spare_16_a22oi_1_0``  sg13g2_a22oi_1  1405.92  2192.40  MY
``spare_16_buf_2_0``    sg13g2_buf_2    1432.80  2192.40  R0
``spare_16_buf_4_0``    sg13g2_buf_4    1434.24  2196.18  MX
``spare_16_dfrbp_1_0``  sg13g2_dfrbp_1  1420.32  2188.62  MX
``spare_16_inv_1_0``    sg13g2_inv_1    1441.44  2192.40  R0
``spare_16_inv_4_0``    sg13g2_inv_4    1442.88  2192.40  R0
``spare_16_mux2_1_0``   sg13g2_mux2_1   1408.80  2192.40  R0
``spare_16_nand2_1_0``  sg13g2_nand2_1  1389.60  2196.18  R180
``spare_16_nand2_1_1``  sg13g2_nand2_1  1391.52  2196.18  MX
``spare_16_nor2_1_0``   sg13g2_nor2_1   1393.44  2192.40  R0
``spare_16_nor2_1_1``   sg13g2_nor2_1   1395.36  2192.40  MY
``spare_16_o21ai_1_0``  sg13g2_o21ai_1  1401.60  2192.40  R0
``spare_16_xor2_1_0``   sg13g2_xor2_1   1414.08  2184.84  R0
``spare_17_a21oi_1_0``  sg13g2_a21oi_1  1061.28  1538.46  MX
``spare_17_a22oi_1_0``  sg13g2_a22oi_1  1068.00  1538.46  R180
``spare_17_buf_2_0``    sg13g2_buf_2    1095.36  1542.24  R0
``spare_17_buf_4_0``    sg13g2_buf_4    1098.24  1542.24  R0
``spare_17_dfrbp_1_0``  sg13g2_dfrbp_1  1078.56  1534.68  R0
``spare_17_inv_1_0``    sg13g2_inv_1    1102.08  1542.24  R0
``spare_17_inv_4_0``    sg13g2_inv_4    1103.52  1534.68  R0
``spare_17_mux2_1_0``   sg13g2_mux2_1   1070.88  1538.46  MX
``spare_17_nand2_1_0``  sg13g2_nand2_1  1051.68  1538.46  R180
``spare_17_nand2_1_1``  sg13g2_nand2_1  1053.60  1538.46  MX
``spare_17_nor2_1_0``   sg13g2_nor2_1   1055.52  1538.46  MX
``spare_17_nor2_1_1``   sg13g2_nor2_1   1059.36  1538.46  R180
``spare_17_o21ai_1_0``  sg13g2_o21ai_1  1063.68  1538.46  MX
``spare_17_xor2_1_0``   sg13g2_xor2_1   1075.68  1538.46  MX
``spare_18_a21oi_1_0``  sg13g2_a21oi_1  1040.64  2230.20  R0
``spare_18_a22oi_1_0``  sg13g2_a22oi_1  1049.76  2226.42  R180
``spare_18_buf_2_0``    sg13g2_buf_2    1083.84  2230.20  R0
``spare_18_buf_4_0``    sg13g2_buf_4    1086.24  2230.20  MY
``spare_18_dfrbp_1_0``  sg13g2_dfrbp_1  1065.60  2230.20  R0
``spare_18_inv_1_0``    sg13g2_inv_1    1082.40  2230.20  R0
``spare_18_inv_4_0``    sg13g2_inv_4    1079.52  2230.20  MY
``spare_18_mux2_1_0``   sg13g2_mux2_1   1052.64  2226.42  MX
``spare_18_nand2_1_0``  sg13g2_nand2_1  1030.08  2230.20  R0
``spare_18_nand2_1_1``  sg13g2_nand2_1  1032.00  2230.20  R0
``spare_18_nor2_1_0``   sg13g2_nor2_1   1033.92  2230.20  R0
``spare_18_nor2_1_1``   sg13g2_nor2_1   1038.72  2230.20  MY
``spare_18_o21ai_1_0``  sg13g2_o21ai_1  1045.44  2226.42  MX
``spare_18_xor2_1_0``   sg13g2_xor2_1   1055.52  2222.64  R0
``spare_19_a21oi_1_0``  sg13g2_a21oi_1  785.76   1905.12  MY
``spare_19_a22oi_1_0``  sg13g2_a22oi_1  770.88   1893.78  MX
``spare_19_buf_2_0``    sg13g2_buf_2    819.84   1905.12  R0
``spare_19_buf_4_0``    sg13g2_buf_4    825.12   1908.90  MX
``spare_19_dfrbp_1_0``  sg13g2_dfrbp_1  808.80   1908.90  MX
``spare_19_inv_1_0``    sg13g2_inv_1    826.08   1905.12  R0
``spare_19_inv_4_0``    sg13g2_inv_4    827.52   1905.12  R0
``spare_19_mux2_1_0``   sg13g2_mux2_1   795.36   1905.12  R0
``spare_19_nand2_1_0``  sg13g2_nand2_1  775.68   1905.12  R0
``spare_19_nand2_1_1``  sg13g2_nand2_1  777.60   1905.12  R0
``spare_19_nor2_1_0``   sg13g2_nor2_1   779.52   1905.12  R0
``spare_19_nor2_1_1``   sg13g2_nor2_1   783.84   1905.12  MY
``spare_19_o21ai_1_0``  sg13g2_o21ai_1  788.16   1905.12  R0
``spare_19_xor2_1_0``   sg13g2_xor2_1   799.68   1908.90  MX
``spare_20_a21oi_1_0``  sg13g2_a21oi_1  753.60   1251.18  MX
``spare_20_a22oi_1_0``  sg13g2_a22oi_1  759.84   1251.18  R180
``spare_20_buf_2_0``    sg13g2_buf_2    788.64   1254.96  R0
``spare_20_buf_4_0``    sg13g2_buf_4    791.04   1254.96  R0
``spare_20_dfrbp_1_0``  sg13g2_dfrbp_1  768.96   1254.96  R0
``spare_20_inv_1_0``    sg13g2_inv_1    794.88   1254.96  R0
``spare_20_inv_4_0``    sg13g2_inv_4    796.32   1254.96  R0
``spare_20_mux2_1_0``   sg13g2_mux2_1   762.72   1251.18  MX
``spare_20_nand2_1_0``  sg13g2_nand2_1  744.00   1251.18  MX
``spare_20_nand2_1_1``  sg13g2_nand2_1  745.92   1251.18  MX
``spare_20_nor2_1_0``   sg13g2_nor2_1   747.84   1251.18  MX
``spare_20_nor2_1_1``   sg13g2_nor2_1   749.76   1251.18  R180
``spare_20_o21ai_1_0``  sg13g2_o21ai_1  756.00   1251.18  MX
``spare_20_xor2_1_0``   sg13g2_xor2_1   759.36   1247.40  MY
``spare_21_a21oi_1_0``  sg13g2_a21oi_1  2206.08  2517.48  R0
``spare_21_a22oi_1_0``  sg13g2_a22oi_1  2214.72  2513.70  R180
``spare_21_buf_2_0``    sg13g2_buf_2    2242.08  2517.48  R0
``spare_21_buf_4_0``    sg13g2_buf_4    2245.44  2521.26  MX
``spare_21_dfrbp_1_0``  sg13g2_dfrbp_1  2227.20  2517.48  R0
``spare_21_inv_1_0``    sg13g2_inv_1    2249.28  2521.26  MX
``spare_21_inv_4_0``    sg13g2_inv_4    2250.72  2521.26  MX
``spare_21_mux2_1_0``   sg13g2_mux2_1   2218.08  2513.70  MX
``spare_21_nand2_1_0``  sg13g2_nand2_1  2197.92  2517.48  R0
``spare_21_nand2_1_1``  sg13g2_nand2_1  2199.84  2517.48  R0
``spare_21_nor2_1_0``   sg13g2_nor2_1   2201.76  2517.48  R0
``spare_21_nor2_1_1``   sg13g2_nor2_1   2203.68  2517.48  MY
``spare_21_o21ai_1_0``  sg13g2_o21ai_1  2209.92  2513.70  R180
``spare_21_xor2_1_0``   sg13g2_xor2_1   2220.96  2521.26  MX
``spare_22_a21oi_1_0``  sg13g2_a21oi_1  1372.32  1512.00  R0
``spare_22_a22oi_1_0``  sg13g2_a22oi_1  1377.12  1512.00  R0
``spare_22_buf_2_0``    sg13g2_buf_2    1407.36  1508.22  MX
``spare_22_buf_4_0``    sg13g2_buf_4    1404.48  1512.00  R0
``spare_22_dfrbp_1_0``  sg13g2_dfrbp_1  1393.44  1508.22  MX
``spare_22_inv_1_0``    sg13g2_inv_1    1408.32  1512.00  R0
``spare_22_inv_4_0``    sg13g2_inv_4    1409.76  1512.00  R0
``spare_22_mux2_1_0``   sg13g2_mux2_1   1383.84  1512.00  R0
``spare_22_nand2_1_0``  sg13g2_nand2_1  1360.32  1512.00  MY
``spare_22_nand2_1_1``  sg13g2_nand2_1  1362.24  1512.00  R0
``spare_22_nor2_1_0``   sg13g2_nor2_1   1364.16  1512.00  R0
``spare_22_nor2_1_1``   sg13g2_nor2_1   1366.08  1512.00  MY
``spare_22_o21ai_1_0``  sg13g2_o21ai_1  1374.72  1512.00  R0
``spare_22_xor2_1_0``   sg13g2_xor2_1   1384.80  1515.78  MX
``spare_23_a21oi_1_0``  sg13g2_a21oi_1  1489.92  1296.54  MX
``spare_23_a22oi_1_0``  sg13g2_a22oi_1  1499.04  1292.76  MY
``spare_23_buf_2_0``    sg13g2_buf_2    1529.28  1296.54  MX
``spare_23_buf_4_0``    sg13g2_buf_4    1527.36  1292.76  R0
``spare_23_dfrbp_1_0``  sg13g2_dfrbp_1  1511.04  1292.76  R0
``spare_23_inv_1_0``    sg13g2_inv_1    1531.68  1296.54  MX
``spare_23_inv_4_0``    sg13g2_inv_4    1533.12  1296.54  MX
``spare_23_mux2_1_0``   sg13g2_mux2_1   1501.92  1281.42  MX
``spare_23_nand2_1_0``  sg13g2_nand2_1  1476.96  1300.32  MY
``spare_23_nand2_1_1``  sg13g2_nand2_1  1478.88  1300.32  R0
``spare_23_nor2_1_0``   sg13g2_nor2_1   1489.44  1300.32  MY
``spare_23_nor2_1_1``   sg13g2_nor2_1   1488.00  1296.54  MX
``spare_23_o21ai_1_0``  sg13g2_o21ai_1  1491.36  1300.32  R0
``spare_23_xor2_1_0``   sg13g2_xor2_1   1505.76  1296.54  MX
``spare_24_a21oi_1_0``  sg13g2_a21oi_1  1484.64  2494.80  R0
``spare_24_a22oi_1_0``  sg13g2_a22oi_1  1498.08  2491.02  R180
``spare_24_buf_2_0``    sg13g2_buf_2    1514.40  2491.02  MX
``spare_24_buf_4_0``    sg13g2_buf_4    1524.48  2494.80  R0
``spare_24_dfrbp_1_0``  sg13g2_dfrbp_1  1509.60  2487.24  R0
``spare_24_inv_1_0``    sg13g2_inv_1    1533.60  2491.02  MX
``spare_24_inv_4_0``    sg13g2_inv_4    1531.20  2494.80  R0
``spare_24_mux2_1_0``   sg13g2_mux2_1   1497.12  2487.24  R0
``spare_24_nand2_1_0``  sg13g2_nand2_1  1477.92  2491.02  MX
``spare_24_nand2_1_1``  sg13g2_nand2_1  1479.84  2491.02  MX
``spare_24_nor2_1_0``   sg13g2_nor2_1   1481.76  2491.02  MX
``spare_24_nor2_1_1``   sg13g2_nor2_1   1483.68  2491.02  R180
``spare_24_o21ai_1_0``  sg13g2_o21ai_1  1489.44  2491.02  MX
``spare_24_xor2_1_0``   sg13g2_xor2_1   1501.92  2491.02  MX
``spare_25_a21oi_1_0``  sg13g2_a21oi_1  731.52   2207.52  R0
``spare_25_a22oi_1_0``  sg13g2_a22oi_1  740.64   2211.30  R180
``spare_25_buf_2_0``    sg13g2_buf_2    768.00   2211.30  MX
``spare_25_buf_4_0``    sg13g2_buf_4    770.40   2215.08  R0
``spare_25_dfrbp_1_0``  sg13g2_dfrbp_1  752.64   2215.08  R0
``spare_25_inv_1_0``    sg13g2_inv_1    774.24   2211.30  MX
``spare_25_inv_4_0``    sg13g2_inv_4    775.68   2211.30  MX
``spare_25_mux2_1_0``   sg13g2_mux2_1   743.52   2211.30  MX
``spare_25_nand2_1_0``  sg13g2_nand2_1  720.00   2211.30  MX
``spare_25_nand2_1_1``  sg13g2_nand2_1  724.80   2211.30  MX
``spare_25_nor2_1_0``   sg13g2_nor2_1   726.72   2211.30  MX
``spare_25_nor2_1_1``   sg13g2_nor2_1   728.64   2211.30  R180
``spare_25_o21ai_1_0``  sg13g2_o21ai_1  736.32   2211.30  MX
``spare_25_xor2_1_0``   sg13g2_xor2_1   744.96   2215.08  R0
``spare_26_a21oi_1_0``  sg13g2_a21oi_1  1015.20  2619.54  MX
``spare_26_a22oi_1_0``  sg13g2_a22oi_1  1020.00  2623.32  R0
``spare_26_buf_2_0``    sg13g2_buf_2    1059.84  2619.54  MX
``spare_26_buf_4_0``    sg13g2_buf_4    1068.00  2619.54  R180
``spare_26_dfrbp_1_0``  sg13g2_dfrbp_1  1029.60  2623.32  R0
``spare_26_inv_1_0``    sg13g2_inv_1    1065.12  2623.32  R0
``spare_26_inv_4_0``    sg13g2_inv_4    1066.56  2623.32  R0
``spare_26_mux2_1_0``   sg13g2_mux2_1   1021.92  2619.54  MX
``spare_26_nand2_1_0``  sg13g2_nand2_1  1008.96  2623.32  R0
``spare_26_nand2_1_1``  sg13g2_nand2_1  1008.96  2619.54  MX
``spare_26_nor2_1_0``   sg13g2_nor2_1   1010.88  2619.54  MX
``spare_26_nor2_1_1``   sg13g2_nor2_1   1012.80  2623.32  MY
``spare_26_o21ai_1_0``  sg13g2_o21ai_1  1019.52  2619.54  MX
``spare_26_xor2_1_0``   sg13g2_xor2_1   1028.64  2619.54  MX
``spare_27_a21oi_1_0``  sg13g2_a21oi_1  1202.88  2271.78  MX
``spare_27_a22oi_1_0``  sg13g2_a22oi_1  1213.44  2271.78  R180
``spare_27_buf_2_0``    sg13g2_buf_2    1238.88  2271.78  MX
``spare_27_buf_4_0``    sg13g2_buf_4    1241.28  2268.00  R0
``spare_27_dfrbp_1_0``  sg13g2_dfrbp_1  1224.96  2271.78  MX
``spare_27_inv_1_0``    sg13g2_inv_1    1245.12  2271.78  MX
``spare_27_inv_4_0``    sg13g2_inv_4    1246.56  2271.78  MX
``spare_27_mux2_1_0``   sg13g2_mux2_1   1216.32  2271.78  MX
``spare_27_nand2_1_0``  sg13g2_nand2_1  1193.28  2271.78  MX
``spare_27_nand2_1_1``  sg13g2_nand2_1  1195.20  2271.78  MX
``spare_27_nor2_1_0``   sg13g2_nor2_1   1197.12  2271.78  R180
``spare_27_nor2_1_1``   sg13g2_nor2_1   1197.12  2275.56  MY
``spare_27_o21ai_1_0``  sg13g2_o21ai_1  1206.24  2271.78  MX
``spare_27_xor2_1_0``   sg13g2_xor2_1   1221.12  2271.78  MX
``spare_28_a21oi_1_0``  sg13g2_a21oi_1  1557.60  2343.60  R0
``spare_28_a22oi_1_0``  sg13g2_a22oi_1  1564.32  2343.60  MY
``spare_28_buf_2_0``    sg13g2_buf_2    1590.24  2339.82  MX
``spare_28_buf_4_0``    sg13g2_buf_4    1592.64  2339.82  MX
``spare_28_dfrbp_1_0``  sg13g2_dfrbp_1  1579.68  2347.38  MX
``spare_28_inv_1_0``    sg13g2_inv_1    1588.80  2343.60  R0
``spare_28_inv_4_0``    sg13g2_inv_4    1608.96  2343.60  R0
``spare_28_mux2_1_0``   sg13g2_mux2_1   1567.20  2343.60  R0
``spare_28_nand2_1_0``  sg13g2_nand2_1  1544.16  2343.60  R0
``spare_28_nand2_1_1``  sg13g2_nand2_1  1546.08  2343.60  R0
``spare_28_nor2_1_0``   sg13g2_nor2_1   1548.00  2343.60  R0
``spare_28_nor2_1_1``   sg13g2_nor2_1   1549.92  2343.60  MY
``spare_28_o21ai_1_0``  sg13g2_o21ai_1  1560.00  2343.60  R0
``spare_28_xor2_1_0``   sg13g2_xor2_1   1570.08  2347.38  MX
``spare_29_a21oi_1_0``  sg13g2_a21oi_1  1467.84  2574.18  MX
``spare_29_a22oi_1_0``  sg13g2_a22oi_1  1474.56  2574.18  R180
``spare_29_buf_2_0``    sg13g2_buf_2    1502.40  2574.18  MX
``spare_29_buf_4_0``    sg13g2_buf_4    1504.80  2574.18  MX
``spare_29_dfrbp_1_0``  sg13g2_dfrbp_1  1488.00  2570.40  R0
``spare_29_inv_1_0``    sg13g2_inv_1    1508.64  2574.18  MX
``spare_29_inv_4_0``    sg13g2_inv_4    1510.08  2574.18  MX
``spare_29_mux2_1_0``   sg13g2_mux2_1   1477.44  2574.18  MX
``spare_29_nand2_1_0``  sg13g2_nand2_1  1460.64  2577.96  R0
``spare_29_nand2_1_1``  sg13g2_nand2_1  1461.60  2574.18  MX
``spare_29_nor2_1_0``   sg13g2_nor2_1   1463.52  2574.18  MX
``spare_29_nor2_1_1``   sg13g2_nor2_1   1464.00  2570.40  MY
``spare_29_o21ai_1_0``  sg13g2_o21ai_1  1470.24  2574.18  MX
``spare_29_xor2_1_0``   sg13g2_xor2_1   1481.28  2570.40  R0
``spare_30_a21oi_1_0``  sg13g2_a21oi_1  1280.16  2581.74  MX
``spare_30_a22oi_1_0``  sg13g2_a22oi_1  1288.32  2581.74  R180
``spare_30_buf_2_0``    sg13g2_buf_2    1315.20  2585.52  R0
``spare_30_buf_4_0``    sg13g2_buf_4    1317.60  2585.52  R0
``spare_30_dfrbp_1_0``  sg13g2_dfrbp_1  1294.08  2585.52  R0
``spare_30_inv_1_0``    sg13g2_inv_1    1321.44  2585.52  R0
``spare_30_inv_4_0``    sg13g2_inv_4    1323.36  2577.96  R0
``spare_30_mux2_1_0``   sg13g2_mux2_1   1291.20  2581.74  MX
``spare_30_nand2_1_0``  sg13g2_nand2_1  1273.92  2577.96  R0
``spare_30_nand2_1_1``  sg13g2_nand2_1  1275.84  2577.96  R0
``spare_30_nor2_1_0``   sg13g2_nor2_1   1277.76  2577.96  R0
``spare_30_nor2_1_1``   sg13g2_nor2_1   1278.24  2581.74  R180
``spare_30_o21ai_1_0``  sg13g2_o21ai_1  1284.00  2581.74  R180
``spare_30_xor2_1_0``   sg13g2_xor2_1   1290.24  2585.52  R0
``spare_31_a21oi_1_0``  sg13g2_a21oi_1  1677.60  2472.12  R0
``spare_31_a22oi_1_0``  sg13g2_a22oi_1  1685.76  2464.56  MY
``spare_31_buf_2_0``    sg13g2_buf_2    1715.52  2468.34  MX
``spare_31_buf_4_0``    sg13g2_buf_4    1716.96  2472.12  R0
``spare_31_dfrbp_1_0``  sg13g2_dfrbp_1  1689.12  2464.56  MY
``spare_31_inv_1_0``    sg13g2_inv_1    1719.84  2468.34  MX
``spare_31_inv_4_0``    sg13g2_inv_4    1720.80  2472.12  R0
``spare_31_mux2_1_0``   sg13g2_mux2_1   1704.96  2468.34  MX
``spare_31_nand2_1_0``  sg13g2_nand2_1  1674.24  2468.34  MX
``spare_31_nand2_1_1``  sg13g2_nand2_1  1677.60  2468.34  MX
``spare_31_nor2_1_0``   sg13g2_nor2_1   1675.20  2464.56  R0
``spare_31_nor2_1_1``   sg13g2_nor2_1   1677.12  2464.56  MY
``spare_31_o21ai_1_0``  sg13g2_o21ai_1  1680.00  2472.12  R0
``spare_31_xor2_1_0``   sg13g2_xor2_1   1709.76  2468.34  MX
``spare_32_a21oi_1_0``  sg13g2_a21oi_1  1280.64  2268.00  R0
``spare_32_a22oi_1_0``  sg13g2_a22oi_1  1287.36  2268.00  MY
``spare_32_buf_2_0``    sg13g2_buf_2    1314.72  2268.00  R0
``spare_32_buf_4_0``    sg13g2_buf_4    1317.12  2268.00  R0
``spare_32_dfrbp_1_0``  sg13g2_dfrbp_1  1299.36  2271.78  MX
``spare_32_inv_1_0``    sg13g2_inv_1    1320.96  2268.00  R0
``spare_32_inv_4_0``    sg13g2_inv_4    1322.40  2268.00  R0
``spare_32_mux2_1_0``   sg13g2_mux2_1   1290.24  2268.00  R0
``spare_32_nand2_1_0``  sg13g2_nand2_1  1269.60  2268.00  R0
``spare_32_nand2_1_1``  sg13g2_nand2_1  1271.52  2268.00  R0
``spare_32_nor2_1_0``   sg13g2_nor2_1   1274.88  2268.00  R0
``spare_32_nor2_1_1``   sg13g2_nor2_1   1276.80  2268.00  MY
``spare_32_o21ai_1_0``  sg13g2_o21ai_1  1283.04  2268.00  R0
``spare_32_xor2_1_0``   sg13g2_xor2_1   1294.56  2264.22  MX
``spare_33_a21oi_1_0``  sg13g2_a21oi_1  1430.88  2407.86  MX
``spare_33_a22oi_1_0``  sg13g2_a22oi_1  1433.28  2407.86  MX
``spare_33_buf_2_0``    sg13g2_buf_2    1464.48  2404.08  R0
``spare_33_buf_4_0``    sg13g2_buf_4    1470.72  2404.08  R0
``spare_33_dfrbp_1_0``  sg13g2_dfrbp_1  1450.56  2404.08  R0
``spare_33_inv_1_0``    sg13g2_inv_1    1474.56  2404.08  R0
``spare_33_inv_4_0``    sg13g2_inv_4    1476.00  2404.08  R0
``spare_33_mux2_1_0``   sg13g2_mux2_1   1440.48  2411.64  R0
``spare_33_nand2_1_0``  sg13g2_nand2_1  1421.28  2407.86  MX
``spare_33_nand2_1_1``  sg13g2_nand2_1  1423.20  2407.86  MX
``spare_33_nor2_1_0``   sg13g2_nor2_1   1425.12  2407.86  MX
``spare_33_nor2_1_1``   sg13g2_nor2_1   1427.04  2407.86  R180
``spare_33_o21ai_1_0``  sg13g2_o21ai_1  1434.24  2404.08  R0
``spare_33_xor2_1_0``   sg13g2_xor2_1   1445.28  2411.64  R0
``spare_34_a21oi_1_0``  sg13g2_a21oi_1  2582.88  2547.72  R0
``spare_34_a22oi_1_0``  sg13g2_a22oi_1  2589.12  2551.50  R180
``spare_34_buf_2_0``    sg13g2_buf_2    2616.96  2547.72  R0
``spare_34_buf_4_0``    sg13g2_buf_4    2619.36  2547.72  R0
``spare_34_dfrbp_1_0``  sg13g2_dfrbp_1  2603.04  2547.72  R0
``spare_34_inv_1_0``    sg13g2_inv_1    2623.20  2547.72  R0
``spare_34_inv_4_0``    sg13g2_inv_4    2624.64  2547.72  R0
``spare_34_mux2_1_0``   sg13g2_mux2_1   2592.00  2551.50  MX
``spare_34_nand2_1_0``  sg13g2_nand2_1  2572.80  2551.50  MX
``spare_34_nand2_1_1``  sg13g2_nand2_1  2574.72  2551.50  MX
``spare_34_nor2_1_0``   sg13g2_nor2_1   2577.12  2547.72  R0
``spare_34_nor2_1_1``   sg13g2_nor2_1   2579.04  2547.72  MY
``spare_34_o21ai_1_0``  sg13g2_o21ai_1  2584.80  2551.50  MX
``spare_34_xor2_1_0``   sg13g2_xor2_1   2596.32  2543.94  MX
``spare_35_a21oi_1_0``  sg13g2_a21oi_1  2755.68  2430.54  R180
``spare_35_a22oi_1_0``  sg13g2_a22oi_1  2762.88  2434.32  MY
``spare_35_buf_2_0``    sg13g2_buf_2    2792.64  2426.76  R0
``spare_35_buf_4_0``    sg13g2_buf_4    2796.00  2430.54  MX
``spare_35_dfrbp_1_0``  sg13g2_dfrbp_1  2773.92  2426.76  R0
``spare_35_inv_1_0``    sg13g2_inv_1    2803.68  2426.76  R0
``spare_35_inv_4_0``    sg13g2_inv_4    2805.12  2426.76  R0
``spare_35_mux2_1_0``   sg13g2_mux2_1   2765.76  2434.32  R0
``spare_35_nand2_1_0``  sg13g2_nand2_1  2745.12  2426.76  R0
``spare_35_nand2_1_1``  sg13g2_nand2_1  2743.20  2430.54  MX
``spare_35_nor2_1_0``   sg13g2_nor2_1   2748.96  2430.54  MX
``spare_35_nor2_1_1``   sg13g2_nor2_1   2749.44  2434.32  MY
``spare_35_o21ai_1_0``  sg13g2_o21ai_1  2755.68  2434.32  MY
``spare_35_xor2_1_0``   sg13g2_xor2_1   2770.08  2438.10  MX
``spare_36_a21oi_1_0``  sg13g2_a21oi_1  2750.88  2430.54  MX
``spare_36_a22oi_1_0``  sg13g2_a22oi_1  2758.08  2434.32  MY
``spare_36_buf_2_0``    sg13g2_buf_2    2787.84  2426.76  R0
``spare_36_buf_4_0``    sg13g2_buf_4    2792.64  2422.98  MX
``spare_36_dfrbp_1_0``  sg13g2_dfrbp_1  2772.48  2430.54  MX
``spare_36_inv_1_0``    sg13g2_inv_1    2795.04  2426.76  R0
``spare_36_inv_4_0``    sg13g2_inv_4    2797.92  2426.76  R0
``spare_36_mux2_1_0``   sg13g2_mux2_1   2760.48  2430.54  MX
``spare_36_nand2_1_0``  sg13g2_nand2_1  2735.52  2426.76  R0
``spare_36_nand2_1_1``  sg13g2_nand2_1  2741.28  2426.76  R0
``spare_36_nor2_1_0``   sg13g2_nor2_1   2739.36  2430.54  MX
``spare_36_nor2_1_1``   sg13g2_nor2_1   2745.12  2430.54  R180
``spare_36_o21ai_1_0``  sg13g2_o21ai_1  2753.28  2430.54  MX
``spare_36_xor2_1_0``   sg13g2_xor2_1   2762.40  2438.10  MX
``spare_37_a21oi_1_0``  sg13g2_a21oi_1  2237.28  2460.78  MX
``spare_37_a22oi_1_0``  sg13g2_a22oi_1  2243.52  2457.00  MY
``spare_37_buf_2_0``    sg13g2_buf_2    2269.44  2457.00  R0
``spare_37_buf_4_0``    sg13g2_buf_4    2274.24  2457.00  R0
``spare_37_dfrbp_1_0``  sg13g2_dfrbp_1  2256.48  2460.78  MX
``spare_37_inv_1_0``    sg13g2_inv_1    2278.08  2457.00  R0
``spare_37_inv_4_0``    sg13g2_inv_4    2280.96  2457.00  R0
``spare_37_mux2_1_0``   sg13g2_mux2_1   2246.40  2457.00  R0
``spare_37_nand2_1_0``  sg13g2_nand2_1  2226.72  2457.00  R0
``spare_37_nand2_1_1``  sg13g2_nand2_1  2228.64  2457.00  R0
``spare_37_nor2_1_0``   sg13g2_nor2_1   2230.56  2457.00  MY
``spare_37_nor2_1_1``   sg13g2_nor2_1   2229.60  2460.78  R180
``spare_37_o21ai_1_0``  sg13g2_o21ai_1  2239.20  2457.00  R0
``spare_37_xor2_1_0``   sg13g2_xor2_1   2250.72  2453.22  MX
``spare_38_a21oi_1_0``  sg13g2_a21oi_1  2751.36  2434.32  MY
``spare_38_a22oi_1_0``  sg13g2_a22oi_1  2759.52  2438.10  R180
``spare_38_buf_2_0``    sg13g2_buf_2    2790.24  2426.76  R0
``spare_38_buf_4_0``    sg13g2_buf_4    2792.16  2430.54  MX
``spare_38_dfrbp_1_0``  sg13g2_dfrbp_1  2775.84  2438.10  MX
``spare_38_inv_1_0``    sg13g2_inv_1    2796.48  2426.76  R0
``spare_38_inv_4_0``    sg13g2_inv_4    2800.80  2426.76  R0
``spare_38_mux2_1_0``   sg13g2_mux2_1   2765.28  2430.54  MX
``spare_38_nand2_1_0``  sg13g2_nand2_1  2737.44  2426.76  R0
``spare_38_nand2_1_1``  sg13g2_nand2_1  2743.20  2426.76  R0
``spare_38_nor2_1_0``   sg13g2_nor2_1   2741.28  2430.54  MX
``spare_38_nor2_1_1``   sg13g2_nor2_1   2747.04  2430.54  R180
``spare_38_o21ai_1_0``  sg13g2_o21ai_1  2758.08  2430.54  R180
``spare_38_xor2_1_0``   sg13g2_xor2_1   2766.24  2438.10  MX
``spare_39_a21oi_1_0``  sg13g2_a21oi_1  2736.48  2475.90  MX
``spare_39_a22oi_1_0``  sg13g2_a22oi_1  2743.20  2475.90  R180
``spare_39_buf_2_0``    sg13g2_buf_2    2770.56  2475.90  MX
``spare_39_buf_4_0``    sg13g2_buf_4    2772.96  2475.90  MX
``spare_39_dfrbp_1_0``  sg13g2_dfrbp_1  2756.64  2475.90  MX
``spare_39_inv_1_0``    sg13g2_inv_1    2776.80  2475.90  MX
``spare_39_inv_4_0``    sg13g2_inv_4    2778.24  2475.90  MX
``spare_39_mux2_1_0``   sg13g2_mux2_1   2746.08  2475.90  MX
``spare_39_nand2_1_0``  sg13g2_nand2_1  2726.88  2475.90  MX
``spare_39_nand2_1_1``  sg13g2_nand2_1  2728.80  2475.90  MX
``spare_39_nor2_1_0``   sg13g2_nor2_1   2730.72  2475.90  MX
``spare_39_nor2_1_1``   sg13g2_nor2_1   2732.64  2475.90  R180
``spare_39_o21ai_1_0``  sg13g2_o21ai_1  2738.88  2475.90  MX
``spare_39_xor2_1_0``   sg13g2_xor2_1   2750.88  2475.90  MX
``spare_40_a21oi_1_0``  sg13g2_a21oi_1  2706.72  2562.84  R0
``spare_40_a22oi_1_0``  sg13g2_a22oi_1  2711.52  2562.84  R0
``spare_40_buf_2_0``    sg13g2_buf_2    2739.36  2559.06  MX
``spare_40_buf_4_0``    sg13g2_buf_4    2743.20  2559.06  MX
``spare_40_dfrbp_1_0``  sg13g2_dfrbp_1  2728.80  2562.84  R0
``spare_40_inv_1_0``    sg13g2_inv_1    2744.16  2562.84  R0
``spare_40_inv_4_0``    sg13g2_inv_4    2751.84  2562.84  R0
``spare_40_mux2_1_0``   sg13g2_mux2_1   2714.40  2562.84  R0
``spare_40_nand2_1_0``  sg13g2_nand2_1  2694.24  2562.84  R0
``spare_40_nand2_1_1``  sg13g2_nand2_1  2696.16  2562.84  R0
``spare_40_nor2_1_0``   sg13g2_nor2_1   2700.96  2562.84  R0
``spare_40_nor2_1_1``   sg13g2_nor2_1   2702.88  2562.84  MY
``spare_40_o21ai_1_0``  sg13g2_o21ai_1  2709.12  2562.84  R0
``spare_40_xor2_1_0``   sg13g2_xor2_1   2719.20  2562.84  R0
``spare_41_a21oi_1_0``  sg13g2_a21oi_1  2580.96  2457.00  R0
``spare_41_a22oi_1_0``  sg13g2_a22oi_1  2585.76  2457.00  MY
``spare_41_buf_2_0``    sg13g2_buf_2    2617.44  2457.00  R0
``spare_41_buf_4_0``    sg13g2_buf_4    2616.96  2460.78  MX
``spare_41_dfrbp_1_0``  sg13g2_dfrbp_1  2599.20  2457.00  R0
``spare_41_inv_1_0``    sg13g2_inv_1    2619.84  2457.00  R0
``spare_41_inv_4_0``    sg13g2_inv_4    2621.28  2457.00  R0
``spare_41_mux2_1_0``   sg13g2_mux2_1   2588.64  2457.00  R0
``spare_41_nand2_1_0``  sg13g2_nand2_1  2570.88  2457.00  R0
``spare_41_nand2_1_1``  sg13g2_nand2_1  2572.80  2457.00  R0
``spare_41_nor2_1_0``   sg13g2_nor2_1   2574.72  2457.00  R0
``spare_41_nor2_1_1``   sg13g2_nor2_1   2576.64  2457.00  MY
``spare_41_o21ai_1_0``  sg13g2_o21ai_1  2583.36  2457.00  R0
``spare_41_xor2_1_0``   sg13g2_xor2_1   2593.44  2457.00  R0
======================  ==============  =======  =======  ===========
