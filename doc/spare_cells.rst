.. ============================================================================
.. spare_cells.rst : spare cells of the chip top
.. ============================================================================
..
.. Written by scripts/spare_table.tcl (make spare-table) from the
.. run: build build, ECO database of 2026-12-26 00:52, checkout ecc70eb.
.. Edit the script or the layout, not this file.

The cells of each cluster, its tie cells included, lie inside the box that
the table below gives by its lower left corner and its size, in um from the
die's origin.

========  =========  =======  =======  ==========  ===========  ======  ====
Cluster   Region     x (um)   y (um)   Width (um)  Height (um)  Spares  Ties
========  =========  =======  =======  ==========  ===========  ======  ====
spare_00  estimator  1493.28  1946.70  61.44       15.12        14      4
spare_01  estimator  977.76   548.10   56.16       7.56         14      4
spare_02  estimator  2290.08  2657.34  54.72       11.34        14      4
spare_03  estimator  780.96   2562.84  56.64       7.56         14      4
spare_04  estimator  774.24   1519.56  60.96       11.34        14      4
spare_05  estimator  1605.12  997.92   57.12       7.56         14      4
spare_06  estimator  1584.48  2676.24  60.00       7.56         14      4
spare_07  estimator  1104.00  1220.94  58.56       11.34        14      4
spare_08  estimator  1413.12  570.78   53.28       18.90        14      4
spare_09  estimator  1153.92  1912.68  56.16       7.56         14      4
spare_10  estimator  1898.40  2562.84  56.64       11.34        14      4
spare_11  estimator  1091.04  2551.50  59.04       7.56         14      4
spare_12  estimator  1467.84  1398.60  56.64       11.34        14      4
spare_13  estimator  1582.56  2332.26  59.04       18.90        14      4
spare_14  estimator  1274.88  876.96   56.16       11.34        14      4
spare_15  estimator  1152.96  1534.68  56.16       11.34        14      4
spare_16  estimator  1352.16  2199.96  56.16       11.34        14      4
spare_17  estimator  2102.88  2517.48  56.64       11.34        14      4
spare_18  estimator  810.24   1194.48  59.52       22.68        14      4
spare_19  estimator  1044.00  2222.64  56.64       3.78         14      4
spare_20  estimator  2388.00  2509.92  56.16       7.56         14      4
spare_21  estimator  807.84   1912.68  56.64       11.34        14      4
spare_22  estimator  1484.64  1115.10  65.76       15.12        14      4
spare_23  estimator  1476.48  1701.00  62.40       11.34        14      4
spare_24  control    1449.60  2468.34  53.28       11.34        14      4
spare_25  control    846.24   2181.06  59.04       11.34        14      4
spare_26  control    1002.24  2615.76  60.48       11.34        14      4
spare_27  control    1168.32  2264.22  56.16       15.12        14      4
spare_28  control    1466.40  2366.28  52.32       11.34        14      4
spare_29  control    1282.08  2574.18  64.80       11.34        14      4
spare_30  control    1456.32  2581.74  56.16       7.56         14      4
spare_31  control    966.72   2286.90  59.52       11.34        14      4
spare_32  control    1567.68  2449.44  53.28       11.34        14      4
spare_33  control    1302.72  2294.46  61.44       11.34        14      4
spare_34  host       2617.92  2513.70  57.60       11.34        14      4
spare_35  host       2667.84  2422.98  57.60       3.78         14      4
spare_36  host       2753.28  2426.76  69.60       11.34        14      4
spare_37  host       2759.04  2426.76  68.16       15.12        14      4
spare_38  host       2526.24  2468.34  56.64       7.56         14      4
spare_39  host       2744.64  2422.98  70.56       15.12        14      4
spare_40  host       2724.00  2562.84  59.04       11.34        14      4
spare_41  host       2745.60  2472.12  57.12       11.34        14      4
========  =========  =======  =======  ==========  ===========  ======  ====

Every spare cell is listed in the table below, with the lower left corner of
its outline in um. Each input is tied low by a tie cell of its own cluster
(``spare_NN_tie_K`` on net ``spare_NN_low_K``), and every output is open.

======================  ==============  =======  =======  ===========
Cell                    Master          x (um)   y (um)   Orientation
======================  ==============  =======  =======  ===========
``spare_00_a21oi_1_0``  sg13g2_a21oi_1  1508.64  1950.48  R0
``spare_00_a22oi_1_0``  sg13g2_a22oi_1  1516.32  1950.48  R0
``spare_00_buf_2_0``    sg13g2_buf_2    1544.16  1950.48  R0
``spare_00_buf_4_0``    sg13g2_buf_4    1546.56  1950.48  R0
``spare_00_dfrbp_1_0``  sg13g2_dfrbp_1  1529.76  1946.70  MX
``spare_00_inv_1_0``    sg13g2_inv_1    1550.40  1950.48  R0
``spare_00_inv_4_0``    sg13g2_inv_4    1551.84  1950.48  R0
``spare_00_mux2_1_0``   sg13g2_mux2_1   1519.20  1950.48  R0
``spare_00_nand2_1_0``  sg13g2_nand2_1  1498.08  1950.48  R0
``spare_00_nand2_1_1``  sg13g2_nand2_1  1500.00  1950.48  R0
``spare_00_nor2_1_0``   sg13g2_nor2_1   1503.36  1954.26  MX
``spare_00_nor2_1_1``   sg13g2_nor2_1   1504.80  1950.48  MY
``spare_00_o21ai_1_0``  sg13g2_o21ai_1  1511.04  1950.48  R0
``spare_00_xor2_1_0``   sg13g2_xor2_1   1519.20  1958.04  R0
``spare_01_a21oi_1_0``  sg13g2_a21oi_1  989.28   551.88   R0
``spare_01_a22oi_1_0``  sg13g2_a22oi_1  996.00   551.88   MY
``spare_01_buf_2_0``    sg13g2_buf_2    1023.36  551.88   R0
``spare_01_buf_4_0``    sg13g2_buf_4    1025.76  551.88   R0
``spare_01_dfrbp_1_0``  sg13g2_dfrbp_1  1009.44  551.88   R0
``spare_01_inv_1_0``    sg13g2_inv_1    1029.60  551.88   R0
``spare_01_inv_4_0``    sg13g2_inv_4    1031.04  551.88   R0
``spare_01_mux2_1_0``   sg13g2_mux2_1   998.88   551.88   R0
``spare_01_nand2_1_0``  sg13g2_nand2_1  979.68   551.88   R0
``spare_01_nand2_1_1``  sg13g2_nand2_1  981.60   551.88   R0
``spare_01_nor2_1_0``   sg13g2_nor2_1   983.52   551.88   R0
``spare_01_nor2_1_1``   sg13g2_nor2_1   985.44   551.88   MY
``spare_01_o21ai_1_0``  sg13g2_o21ai_1  991.68   551.88   R0
``spare_01_xor2_1_0``   sg13g2_xor2_1   1003.20  548.10   MX
``spare_02_a21oi_1_0``  sg13g2_a21oi_1  2300.64  2661.12  MY
``spare_02_a22oi_1_0``  sg13g2_a22oi_1  2306.88  2661.12  MY
``spare_02_buf_2_0``    sg13g2_buf_2    2337.12  2661.12  R0
``spare_02_buf_4_0``    sg13g2_buf_4    2339.52  2661.12  R0
``spare_02_dfrbp_1_0``  sg13g2_dfrbp_1  2320.32  2661.12  R0
``spare_02_inv_1_0``    sg13g2_inv_1    2343.36  2661.12  R0
``spare_02_inv_4_0``    sg13g2_inv_4    2340.96  2664.90  MX
``spare_02_mux2_1_0``   sg13g2_mux2_1   2309.76  2661.12  R0
``spare_02_nand2_1_0``  sg13g2_nand2_1  2292.00  2657.34  MX
``spare_02_nand2_1_1``  sg13g2_nand2_1  2293.92  2657.34  MX
``spare_02_nor2_1_0``   sg13g2_nor2_1   2294.88  2661.12  R0
``spare_02_nor2_1_1``   sg13g2_nor2_1   2298.72  2661.12  MY
``spare_02_o21ai_1_0``  sg13g2_o21ai_1  2304.48  2661.12  MY
``spare_02_xor2_1_0``   sg13g2_xor2_1   2314.56  2661.12  R0
``spare_03_a21oi_1_0``  sg13g2_a21oi_1  792.48   2562.84  R0
``spare_03_a22oi_1_0``  sg13g2_a22oi_1  799.20   2562.84  MY
``spare_03_buf_2_0``    sg13g2_buf_2    827.04   2562.84  R0
``spare_03_buf_4_0``    sg13g2_buf_4    829.44   2562.84  R0
``spare_03_dfrbp_1_0``  sg13g2_dfrbp_1  812.64   2566.62  MX
``spare_03_inv_1_0``    sg13g2_inv_1    833.28   2562.84  R0
``spare_03_inv_4_0``    sg13g2_inv_4    834.72   2562.84  R0
``spare_03_mux2_1_0``   sg13g2_mux2_1   802.08   2562.84  R0
``spare_03_nand2_1_0``  sg13g2_nand2_1  782.88   2562.84  R0
``spare_03_nand2_1_1``  sg13g2_nand2_1  784.80   2562.84  R0
``spare_03_nor2_1_0``   sg13g2_nor2_1   786.72   2562.84  R0
``spare_03_nor2_1_1``   sg13g2_nor2_1   788.64   2562.84  MY
``spare_03_o21ai_1_0``  sg13g2_o21ai_1  794.88   2562.84  R0
``spare_03_xor2_1_0``   sg13g2_xor2_1   806.88   2566.62  MX
``spare_04_a21oi_1_0``  sg13g2_a21oi_1  789.12   1527.12  R0
``spare_04_a22oi_1_0``  sg13g2_a22oi_1  794.88   1519.56  MY
``spare_04_buf_2_0``    sg13g2_buf_2    823.68   1523.34  MX
``spare_04_buf_4_0``    sg13g2_buf_4    825.60   1519.56  R0
``spare_04_dfrbp_1_0``  sg13g2_dfrbp_1  807.84   1523.34  MX
``spare_04_inv_1_0``    sg13g2_inv_1    828.00   1523.34  MX
``spare_04_inv_4_0``    sg13g2_inv_4    832.32   1523.34  MX
``spare_04_mux2_1_0``   sg13g2_mux2_1   797.28   1527.12  R0
``spare_04_nand2_1_0``  sg13g2_nand2_1  776.64   1523.34  MX
``spare_04_nand2_1_1``  sg13g2_nand2_1  779.52   1523.34  MX
``spare_04_nor2_1_0``   sg13g2_nor2_1   782.40   1523.34  MX
``spare_04_nor2_1_1``   sg13g2_nor2_1   785.28   1527.12  MY
``spare_04_o21ai_1_0``  sg13g2_o21ai_1  790.56   1519.56  R0
``spare_04_xor2_1_0``   sg13g2_xor2_1   802.56   1523.34  MX
``spare_05_a21oi_1_0``  sg13g2_a21oi_1  1616.64  1001.70  MX
``spare_05_a22oi_1_0``  sg13g2_a22oi_1  1623.36  1001.70  R180
``spare_05_buf_2_0``    sg13g2_buf_2    1649.76  997.92   R0
``spare_05_buf_4_0``    sg13g2_buf_4    1652.64  997.92   R0
``spare_05_dfrbp_1_0``  sg13g2_dfrbp_1  1636.80  1001.70  MX
``spare_05_inv_1_0``    sg13g2_inv_1    1657.44  997.92   R0
``spare_05_inv_4_0``    sg13g2_inv_4    1659.36  997.92   R0
``spare_05_mux2_1_0``   sg13g2_mux2_1   1626.24  1001.70  MX
``spare_05_nand2_1_0``  sg13g2_nand2_1  1607.04  1001.70  MX
``spare_05_nand2_1_1``  sg13g2_nand2_1  1608.96  1001.70  MX
``spare_05_nor2_1_0``   sg13g2_nor2_1   1610.88  1001.70  MX
``spare_05_nor2_1_1``   sg13g2_nor2_1   1612.80  1001.70  R180
``spare_05_o21ai_1_0``  sg13g2_o21ai_1  1619.04  1001.70  R180
``spare_05_xor2_1_0``   sg13g2_xor2_1   1631.04  1001.70  MX
``spare_06_a21oi_1_0``  sg13g2_a21oi_1  1599.84  2676.24  R0
``spare_06_a22oi_1_0``  sg13g2_a22oi_1  1606.56  2676.24  MY
``spare_06_buf_2_0``    sg13g2_buf_2    1633.44  2676.24  R0
``spare_06_buf_4_0``    sg13g2_buf_4    1635.84  2676.24  R0
``spare_06_dfrbp_1_0``  sg13g2_dfrbp_1  1617.60  2680.02  MX
``spare_06_inv_1_0``    sg13g2_inv_1    1639.68  2676.24  R0
``spare_06_inv_4_0``    sg13g2_inv_4    1641.60  2676.24  R0
``spare_06_mux2_1_0``   sg13g2_mux2_1   1609.44  2676.24  R0
``spare_06_nand2_1_0``  sg13g2_nand2_1  1586.40  2676.24  R0
``spare_06_nand2_1_1``  sg13g2_nand2_1  1588.32  2676.24  R0
``spare_06_nor2_1_0``   sg13g2_nor2_1   1594.08  2676.24  R0
``spare_06_nor2_1_1``   sg13g2_nor2_1   1596.00  2676.24  MY
``spare_06_o21ai_1_0``  sg13g2_o21ai_1  1602.24  2676.24  R0
``spare_06_xor2_1_0``   sg13g2_xor2_1   1611.84  2680.02  MX
``spare_07_a21oi_1_0``  sg13g2_a21oi_1  1119.84  1224.72  R0
``spare_07_a22oi_1_0``  sg13g2_a22oi_1  1126.08  1224.72  MY
``spare_07_buf_2_0``    sg13g2_buf_2    1152.48  1224.72  R0
``spare_07_buf_4_0``    sg13g2_buf_4    1153.44  1228.50  MX
``spare_07_dfrbp_1_0``  sg13g2_dfrbp_1  1143.84  1220.94  MX
``spare_07_inv_1_0``    sg13g2_inv_1    1161.12  1224.72  R0
``spare_07_inv_4_0``    sg13g2_inv_4    1157.28  1228.50  MX
``spare_07_mux2_1_0``   sg13g2_mux2_1   1128.96  1224.72  R0
``spare_07_nand2_1_0``  sg13g2_nand2_1  1104.00  1220.94  R180
``spare_07_nand2_1_1``  sg13g2_nand2_1  1105.92  1220.94  MX
``spare_07_nor2_1_0``   sg13g2_nor2_1   1114.08  1224.72  R0
``spare_07_nor2_1_1``   sg13g2_nor2_1   1116.00  1224.72  MY
``spare_07_o21ai_1_0``  sg13g2_o21ai_1  1122.24  1224.72  R0
``spare_07_xor2_1_0``   sg13g2_xor2_1   1133.28  1228.50  MX
``spare_08_a21oi_1_0``  sg13g2_a21oi_1  1426.08  570.78   MX
``spare_08_a22oi_1_0``  sg13g2_a22oi_1  1433.28  582.12   MY
``spare_08_buf_2_0``    sg13g2_buf_2    1458.72  582.12   R0
``spare_08_buf_4_0``    sg13g2_buf_4    1462.56  578.34   R180
``spare_08_dfrbp_1_0``  sg13g2_dfrbp_1  1441.44  578.34   MX
``spare_08_inv_1_0``    sg13g2_inv_1    1457.28  582.12   MY
``spare_08_inv_4_0``    sg13g2_inv_4    1454.40  582.12   R0
``spare_08_mux2_1_0``   sg13g2_mux2_1   1433.28  585.90   MX
``spare_08_nand2_1_0``  sg13g2_nand2_1  1416.96  582.12   R0
``spare_08_nand2_1_1``  sg13g2_nand2_1  1420.32  578.34   MX
``spare_08_nor2_1_0``   sg13g2_nor2_1   1422.24  578.34   MX
``spare_08_nor2_1_1``   sg13g2_nor2_1   1424.64  578.34   R180
``spare_08_o21ai_1_0``  sg13g2_o21ai_1  1428.96  582.12   R0
``spare_08_xor2_1_0``   sg13g2_xor2_1   1435.68  578.34   MX
``spare_09_a21oi_1_0``  sg13g2_a21oi_1  1167.84  1916.46  MX
``spare_09_a22oi_1_0``  sg13g2_a22oi_1  1174.56  1916.46  R180
``spare_09_buf_2_0``    sg13g2_buf_2    1200.48  1912.68  R0
``spare_09_buf_4_0``    sg13g2_buf_4    1204.80  1916.46  MX
``spare_09_dfrbp_1_0``  sg13g2_dfrbp_1  1188.00  1916.46  MX
``spare_09_inv_1_0``    sg13g2_inv_1    1208.64  1916.46  MX
``spare_09_inv_4_0``    sg13g2_inv_4    1201.92  1916.46  MX
``spare_09_mux2_1_0``   sg13g2_mux2_1   1177.44  1916.46  MX
``spare_09_nand2_1_0``  sg13g2_nand2_1  1155.84  1916.46  MX
``spare_09_nand2_1_1``  sg13g2_nand2_1  1160.16  1916.46  MX
``spare_09_nor2_1_0``   sg13g2_nor2_1   1162.08  1916.46  MX
``spare_09_nor2_1_1``   sg13g2_nor2_1   1164.00  1916.46  R180
``spare_09_o21ai_1_0``  sg13g2_o21ai_1  1170.24  1916.46  MX
``spare_09_xor2_1_0``   sg13g2_xor2_1   1184.16  1916.46  MX
``spare_10_a21oi_1_0``  sg13g2_a21oi_1  1909.92  2566.62  MX
``spare_10_a22oi_1_0``  sg13g2_a22oi_1  1917.60  2566.62  R180
``spare_10_buf_2_0``    sg13g2_buf_2    1944.48  2566.62  MX
``spare_10_buf_4_0``    sg13g2_buf_4    1946.88  2566.62  MX
``spare_10_dfrbp_1_0``  sg13g2_dfrbp_1  1932.96  2570.40  R0
``spare_10_inv_1_0``    sg13g2_inv_1    1950.72  2566.62  MX
``spare_10_inv_4_0``    sg13g2_inv_4    1952.16  2566.62  MX
``spare_10_mux2_1_0``   sg13g2_mux2_1   1920.48  2566.62  MX
``spare_10_nand2_1_0``  sg13g2_nand2_1  1900.32  2566.62  MX
``spare_10_nand2_1_1``  sg13g2_nand2_1  1902.24  2566.62  MX
``spare_10_nor2_1_0``   sg13g2_nor2_1   1904.16  2566.62  MX
``spare_10_nor2_1_1``   sg13g2_nor2_1   1906.08  2566.62  R180
``spare_10_o21ai_1_0``  sg13g2_o21ai_1  1912.32  2566.62  MX
``spare_10_xor2_1_0``   sg13g2_xor2_1   1924.32  2570.40  R0
``spare_11_a21oi_1_0``  sg13g2_a21oi_1  1103.04  2551.50  MX
``spare_11_a22oi_1_0``  sg13g2_a22oi_1  1111.68  2551.50  R180
``spare_11_buf_2_0``    sg13g2_buf_2    1139.52  2555.28  R0
``spare_11_buf_4_0``    sg13g2_buf_4    1141.92  2555.28  R0
``spare_11_dfrbp_1_0``  sg13g2_dfrbp_1  1125.60  2555.28  R0
``spare_11_inv_1_0``    sg13g2_inv_1    1145.76  2555.28  R0
``spare_11_inv_4_0``    sg13g2_inv_4    1147.20  2555.28  R0
``spare_11_mux2_1_0``   sg13g2_mux2_1   1113.60  2555.28  R0
``spare_11_nand2_1_0``  sg13g2_nand2_1  1092.96  2551.50  MX
``spare_11_nand2_1_1``  sg13g2_nand2_1  1095.36  2551.50  MX
``spare_11_nor2_1_0``   sg13g2_nor2_1   1100.16  2555.28  R0
``spare_11_nor2_1_1``   sg13g2_nor2_1   1102.08  2555.28  MY
``spare_11_o21ai_1_0``  sg13g2_o21ai_1  1105.44  2551.50  MX
``spare_11_xor2_1_0``   sg13g2_xor2_1   1118.40  2555.28  R0
``spare_12_a21oi_1_0``  sg13g2_a21oi_1  1478.88  1402.38  MX
``spare_12_a22oi_1_0``  sg13g2_a22oi_1  1486.56  1406.16  R0
``spare_12_buf_2_0``    sg13g2_buf_2    1513.92  1402.38  MX
``spare_12_buf_4_0``    sg13g2_buf_4    1516.32  1402.38  MX
``spare_12_dfrbp_1_0``  sg13g2_dfrbp_1  1500.00  1402.38  MX
``spare_12_inv_1_0``    sg13g2_inv_1    1520.16  1402.38  MX
``spare_12_inv_4_0``    sg13g2_inv_4    1521.60  1402.38  MX
``spare_12_mux2_1_0``   sg13g2_mux2_1   1489.44  1406.16  R0
``spare_12_nand2_1_0``  sg13g2_nand2_1  1469.76  1406.16  R0
``spare_12_nand2_1_1``  sg13g2_nand2_1  1471.68  1406.16  R0
``spare_12_nor2_1_0``   sg13g2_nor2_1   1473.12  1402.38  MX
``spare_12_nor2_1_1``   sg13g2_nor2_1   1475.04  1402.38  R180
``spare_12_o21ai_1_0``  sg13g2_o21ai_1  1481.28  1402.38  MX
``spare_12_xor2_1_0``   sg13g2_xor2_1   1494.72  1398.60  R0
``spare_13_a21oi_1_0``  sg13g2_a21oi_1  1597.44  2339.82  MX
``spare_13_a22oi_1_0``  sg13g2_a22oi_1  1601.28  2347.38  R180
``spare_13_buf_2_0``    sg13g2_buf_2    1631.04  2343.60  R0
``spare_13_buf_4_0``    sg13g2_buf_4    1633.44  2343.60  R0
``spare_13_dfrbp_1_0``  sg13g2_dfrbp_1  1613.28  2339.82  MX
``spare_13_inv_1_0``    sg13g2_inv_1    1637.28  2343.60  R0
``spare_13_inv_4_0``    sg13g2_inv_4    1638.72  2343.60  R0
``spare_13_mux2_1_0``   sg13g2_mux2_1   1604.16  2347.38  MX
``spare_13_nand2_1_0``  sg13g2_nand2_1  1584.48  2347.38  MX
``spare_13_nand2_1_1``  sg13g2_nand2_1  1592.16  2343.60  R0
``spare_13_nor2_1_0``   sg13g2_nor2_1   1588.80  2347.38  MX
``spare_13_nor2_1_1``   sg13g2_nor2_1   1591.20  2347.38  MX
``spare_13_o21ai_1_0``  sg13g2_o21ai_1  1596.96  2347.38  R180
``spare_13_xor2_1_0``   sg13g2_xor2_1   1608.96  2347.38  MX
``spare_14_a21oi_1_0``  sg13g2_a21oi_1  1286.40  880.74   MX
``spare_14_a22oi_1_0``  sg13g2_a22oi_1  1293.12  880.74   R180
``spare_14_buf_2_0``    sg13g2_buf_2    1317.12  876.96   R0
``spare_14_buf_4_0``    sg13g2_buf_4    1325.28  876.96   R0
``spare_14_dfrbp_1_0``  sg13g2_dfrbp_1  1308.96  884.52   R0
``spare_14_inv_1_0``    sg13g2_inv_1    1326.72  880.74   MX
``spare_14_inv_4_0``    sg13g2_inv_4    1328.16  880.74   MX
``spare_14_mux2_1_0``   sg13g2_mux2_1   1296.00  880.74   MX
``spare_14_nand2_1_0``  sg13g2_nand2_1  1276.80  880.74   MX
``spare_14_nand2_1_1``  sg13g2_nand2_1  1278.72  880.74   MX
``spare_14_nor2_1_0``   sg13g2_nor2_1   1280.64  880.74   MX
``spare_14_nor2_1_1``   sg13g2_nor2_1   1282.56  880.74   R180
``spare_14_o21ai_1_0``  sg13g2_o21ai_1  1288.80  880.74   MX
``spare_14_xor2_1_0``   sg13g2_xor2_1   1300.32  876.96   R0
``spare_15_a21oi_1_0``  sg13g2_a21oi_1  1164.48  1538.46  MX
``spare_15_a22oi_1_0``  sg13g2_a22oi_1  1171.68  1538.46  MX
``spare_15_buf_2_0``    sg13g2_buf_2    1200.00  1538.46  MX
``spare_15_buf_4_0``    sg13g2_buf_4    1204.80  1534.68  MY
``spare_15_dfrbp_1_0``  sg13g2_dfrbp_1  1190.88  1534.68  R0
``spare_15_inv_1_0``    sg13g2_inv_1    1204.80  1538.46  MX
``spare_15_inv_4_0``    sg13g2_inv_4    1206.24  1538.46  MX
``spare_15_mux2_1_0``   sg13g2_mux2_1   1174.56  1538.46  MX
``spare_15_nand2_1_0``  sg13g2_nand2_1  1154.88  1538.46  MX
``spare_15_nand2_1_1``  sg13g2_nand2_1  1156.80  1538.46  MX
``spare_15_nor2_1_0``   sg13g2_nor2_1   1158.72  1538.46  MX
``spare_15_nor2_1_1``   sg13g2_nor2_1   1160.64  1538.46  R180
``spare_15_o21ai_1_0``  sg13g2_o21ai_1  1166.88  1538.46  MX
``spare_15_xor2_1_0``   sg13g2_xor2_1   1179.36  1538.46  MX
``spare_16_a21oi_1_0``  sg13g2_a21oi_1  1363.68  2203.74  MX
``spare_16_a22oi_1_0``  sg13g2_a22oi_1  1366.08  2199.96  R0
``spare_16_buf_2_0``    sg13g2_buf_2    1398.72  2207.52  R0
``spare_16_buf_4_0``    sg13g2_buf_4    1400.16  2203.74  MX
``spare_16_dfrbp_1_0``  sg13g2_dfrbp_1  1384.80  2203.74  MX
``spare_16_inv_1_0``    sg13g2_inv_1    1404.00  2203.74  MX
``spare_16_inv_4_0``    sg13g2_inv_4    1405.44  2203.74  MX
``spare_16_mux2_1_0``   sg13g2_mux2_1   1373.28  2207.52  R0
``spare_16_nand2_1_0``  sg13g2_nand2_1  1354.08  2203.74  MX
``spare_16_nand2_1_1``  sg13g2_nand2_1  1356.00  2203.74  MX
``spare_16_nor2_1_0``   sg13g2_nor2_1   1357.92  2203.74  MX
``spare_16_nor2_1_1``   sg13g2_nor2_1   1361.76  2203.74  R180
``spare_16_o21ai_1_0``  sg13g2_o21ai_1  1366.56  2207.52  R0
``spare_16_xor2_1_0``   sg13g2_xor2_1   1373.76  2199.96  R0
``spare_17_a21oi_1_0``  sg13g2_a21oi_1  2114.88  2517.48  R0
``spare_17_a22oi_1_0``  sg13g2_a22oi_1  2119.68  2525.04  R0
``spare_17_buf_2_0``    sg13g2_buf_2    2148.96  2521.26  MX
``spare_17_buf_4_0``    sg13g2_buf_4    2151.36  2521.26  MX
``spare_17_dfrbp_1_0``  sg13g2_dfrbp_1  2135.52  2525.04  R0
``spare_17_inv_1_0``    sg13g2_inv_1    2155.20  2521.26  MX
``spare_17_inv_4_0``    sg13g2_inv_4    2156.64  2521.26  MX
``spare_17_mux2_1_0``   sg13g2_mux2_1   2125.44  2517.48  R0
``spare_17_nand2_1_0``  sg13g2_nand2_1  2104.80  2517.48  R0
``spare_17_nand2_1_1``  sg13g2_nand2_1  2107.68  2525.04  R0
``spare_17_nor2_1_0``   sg13g2_nor2_1   2105.76  2521.26  MX
``spare_17_nor2_1_1``   sg13g2_nor2_1   2111.04  2517.48  MY
``spare_17_o21ai_1_0``  sg13g2_o21ai_1  2117.28  2517.48  R0
``spare_17_xor2_1_0``   sg13g2_xor2_1   2129.28  2525.04  R0
``spare_18_a21oi_1_0``  sg13g2_a21oi_1  823.68   1209.60  R0
``spare_18_a22oi_1_0``  sg13g2_a22oi_1  829.44   1213.38  R180
``spare_18_buf_2_0``    sg13g2_buf_2    857.28   1205.82  MX
``spare_18_buf_4_0``    sg13g2_buf_4    859.68   1205.82  MX
``spare_18_dfrbp_1_0``  sg13g2_dfrbp_1  855.84   1209.60  R0
``spare_18_inv_1_0``    sg13g2_inv_1    865.92   1194.48  R0
``spare_18_inv_4_0``    sg13g2_inv_4    866.40   1205.82  MX
``spare_18_mux2_1_0``   sg13g2_mux2_1   840.00   1205.82  MX
``spare_18_nand2_1_0``  sg13g2_nand2_1  812.64   1205.82  MX
``spare_18_nand2_1_1``  sg13g2_nand2_1  810.24   1209.60  MY
``spare_18_nor2_1_0``   sg13g2_nor2_1   812.16   1209.60  R0
``spare_18_nor2_1_1``   sg13g2_nor2_1   820.80   1205.82  R180
``spare_18_o21ai_1_0``  sg13g2_o21ai_1  826.08   1209.60  R0
``spare_18_xor2_1_0``   sg13g2_xor2_1   833.28   1209.60  R0
``spare_19_a21oi_1_0``  sg13g2_a21oi_1  1055.52  2222.64  R0
``spare_19_a22oi_1_0``  sg13g2_a22oi_1  1062.24  2222.64  MY
``spare_19_buf_2_0``    sg13g2_buf_2    1090.08  2222.64  R0
``spare_19_buf_4_0``    sg13g2_buf_4    1092.48  2222.64  R0
``spare_19_dfrbp_1_0``  sg13g2_dfrbp_1  1075.68  2222.64  R0
``spare_19_inv_1_0``    sg13g2_inv_1    1096.32  2222.64  R0
``spare_19_inv_4_0``    sg13g2_inv_4    1097.76  2222.64  R0
``spare_19_mux2_1_0``   sg13g2_mux2_1   1065.12  2222.64  R0
``spare_19_nand2_1_0``  sg13g2_nand2_1  1045.92  2222.64  R0
``spare_19_nand2_1_1``  sg13g2_nand2_1  1047.84  2222.64  R0
``spare_19_nor2_1_0``   sg13g2_nor2_1   1049.76  2222.64  R0
``spare_19_nor2_1_1``   sg13g2_nor2_1   1051.68  2222.64  MY
``spare_19_o21ai_1_0``  sg13g2_o21ai_1  1057.92  2222.64  R0
``spare_19_xor2_1_0``   sg13g2_xor2_1   1069.92  2222.64  R0
``spare_20_a21oi_1_0``  sg13g2_a21oi_1  2399.04  2513.70  MX
``spare_20_a22oi_1_0``  sg13g2_a22oi_1  2401.44  2513.70  MX
``spare_20_buf_2_0``    sg13g2_buf_2    2433.60  2513.70  MX
``spare_20_buf_4_0``    sg13g2_buf_4    2436.00  2513.70  MX
``spare_20_dfrbp_1_0``  sg13g2_dfrbp_1  2419.68  2509.92  R0
``spare_20_inv_1_0``    sg13g2_inv_1    2439.84  2513.70  MX
``spare_20_inv_4_0``    sg13g2_inv_4    2441.28  2513.70  MX
``spare_20_mux2_1_0``   sg13g2_mux2_1   2409.12  2509.92  R0
``spare_20_nand2_1_0``  sg13g2_nand2_1  2389.92  2509.92  R0
``spare_20_nand2_1_1``  sg13g2_nand2_1  2396.64  2513.70  MX
``spare_20_nor2_1_0``   sg13g2_nor2_1   2393.76  2509.92  R0
``spare_20_nor2_1_1``   sg13g2_nor2_1   2395.68  2509.92  R0
``spare_20_o21ai_1_0``  sg13g2_o21ai_1  2401.44  2509.92  R0
``spare_20_xor2_1_0``   sg13g2_xor2_1   2414.40  2509.92  R0
``spare_21_a21oi_1_0``  sg13g2_a21oi_1  821.28   1916.46  MX
``spare_21_a22oi_1_0``  sg13g2_a22oi_1  827.04   1916.46  R180
``spare_21_buf_2_0``    sg13g2_buf_2    853.92   1916.46  MX
``spare_21_buf_4_0``    sg13g2_buf_4    856.32   1916.46  MX
``spare_21_dfrbp_1_0``  sg13g2_dfrbp_1  840.00   1912.68  R0
``spare_21_inv_1_0``    sg13g2_inv_1    860.16   1916.46  MX
``spare_21_inv_4_0``    sg13g2_inv_4    861.60   1916.46  MX
``spare_21_mux2_1_0``   sg13g2_mux2_1   829.92   1916.46  MX
``spare_21_nand2_1_0``  sg13g2_nand2_1  809.76   1916.46  MX
``spare_21_nand2_1_1``  sg13g2_nand2_1  811.68   1916.46  MX
``spare_21_nor2_1_0``   sg13g2_nor2_1   813.60   1916.46  MX
``spare_21_nor2_1_1``   sg13g2_nor2_1   815.52   1916.46  R180
``spare_21_o21ai_1_0``  sg13g2_o21ai_1  822.24   1920.24  R0
``spare_21_xor2_1_0``   sg13g2_xor2_1   834.24   1912.68  R0
``spare_22_a21oi_1_0``  sg13g2_a21oi_1  1504.80  1122.66  MX
``spare_22_a22oi_1_0``  sg13g2_a22oi_1  1509.60  1122.66  MX
``spare_22_buf_2_0``    sg13g2_buf_2    1539.84  1122.66  MX
``spare_22_buf_4_0``    sg13g2_buf_4    1542.24  1122.66  MX
``spare_22_dfrbp_1_0``  sg13g2_dfrbp_1  1526.88  1115.10  MX
``spare_22_inv_1_0``    sg13g2_inv_1    1546.08  1122.66  MX
``spare_22_inv_4_0``    sg13g2_inv_4    1547.52  1122.66  MX
``spare_22_mux2_1_0``   sg13g2_mux2_1   1512.48  1122.66  MX
``spare_22_nand2_1_0``  sg13g2_nand2_1  1486.56  1122.66  MX
``spare_22_nand2_1_1``  sg13g2_nand2_1  1497.12  1122.66  MX
``spare_22_nor2_1_0``   sg13g2_nor2_1   1499.04  1122.66  MX
``spare_22_nor2_1_1``   sg13g2_nor2_1   1500.96  1122.66  R180
``spare_22_o21ai_1_0``  sg13g2_o21ai_1  1507.20  1122.66  MX
``spare_22_xor2_1_0``   sg13g2_xor2_1   1518.24  1126.44  R0
``spare_23_a21oi_1_0``  sg13g2_a21oi_1  1489.92  1708.56  R0
``spare_23_a22oi_1_0``  sg13g2_a22oi_1  1496.64  1704.78  R180
``spare_23_buf_2_0``    sg13g2_buf_2    1524.96  1708.56  R0
``spare_23_buf_4_0``    sg13g2_buf_4    1527.36  1708.56  R0
``spare_23_dfrbp_1_0``  sg13g2_dfrbp_1  1511.04  1701.00  R0
``spare_23_inv_1_0``    sg13g2_inv_1    1530.24  1701.00  R0
``spare_23_inv_4_0``    sg13g2_inv_4    1536.00  1701.00  R0
``spare_23_mux2_1_0``   sg13g2_mux2_1   1501.92  1708.56  R0
``spare_23_nand2_1_0``  sg13g2_nand2_1  1479.36  1704.78  MX
``spare_23_nand2_1_1``  sg13g2_nand2_1  1481.28  1704.78  MX
``spare_23_nor2_1_0``   sg13g2_nor2_1   1483.20  1704.78  MX
``spare_23_nor2_1_1``   sg13g2_nor2_1   1485.12  1704.78  R180
``spare_23_o21ai_1_0``  sg13g2_o21ai_1  1490.40  1704.78  R180
``spare_23_xor2_1_0``   sg13g2_xor2_1   1505.28  1701.00  R0
``spare_24_a21oi_1_0``  sg13g2_a21oi_1  1459.20  2472.12  R0
``spare_24_a22oi_1_0``  sg13g2_a22oi_1  1464.48  2475.90  MX
``spare_24_buf_2_0``    sg13g2_buf_2    1491.84  2468.34  MX
``spare_24_buf_4_0``    sg13g2_buf_4    1494.72  2472.12  R0
``spare_24_dfrbp_1_0``  sg13g2_dfrbp_1  1478.40  2472.12  R0
``spare_24_inv_1_0``    sg13g2_inv_1    1498.56  2472.12  R0
``spare_24_inv_4_0``    sg13g2_inv_4    1500.00  2472.12  R0
``spare_24_mux2_1_0``   sg13g2_mux2_1   1467.84  2472.12  R0
``spare_24_nand2_1_0``  sg13g2_nand2_1  1455.36  2472.12  R0
``spare_24_nand2_1_1``  sg13g2_nand2_1  1450.56  2475.90  MX
``spare_24_nor2_1_0``   sg13g2_nor2_1   1451.52  2468.34  MX
``spare_24_nor2_1_1``   sg13g2_nor2_1   1453.44  2468.34  MX
``spare_24_o21ai_1_0``  sg13g2_o21ai_1  1461.60  2472.12  R0
``spare_24_xor2_1_0``   sg13g2_xor2_1   1472.64  2472.12  R0
``spare_25_a21oi_1_0``  sg13g2_a21oi_1  859.68   2184.84  MY
``spare_25_a22oi_1_0``  sg13g2_a22oi_1  861.60   2188.62  MX
``spare_25_buf_2_0``    sg13g2_buf_2    888.48   2184.84  R0
``spare_25_buf_4_0``    sg13g2_buf_4    897.12   2184.84  R0
``spare_25_dfrbp_1_0``  sg13g2_dfrbp_1  880.80   2181.06  MX
``spare_25_inv_1_0``    sg13g2_inv_1    900.96   2184.84  R0
``spare_25_inv_4_0``    sg13g2_inv_4    902.40   2184.84  R0
``spare_25_mux2_1_0``   sg13g2_mux2_1   869.76   2181.06  MX
``spare_25_nand2_1_0``  sg13g2_nand2_1  848.16   2184.84  R0
``spare_25_nand2_1_1``  sg13g2_nand2_1  852.48   2184.84  R0
``spare_25_nor2_1_0``   sg13g2_nor2_1   856.32   2184.84  R0
``spare_25_nor2_1_1``   sg13g2_nor2_1   855.84   2181.06  MX
``spare_25_o21ai_1_0``  sg13g2_o21ai_1  862.08   2181.06  MX
``spare_25_xor2_1_0``   sg13g2_xor2_1   874.56   2181.06  MX
``spare_26_a21oi_1_0``  sg13g2_a21oi_1  1014.72  2619.54  MX
``spare_26_a22oi_1_0``  sg13g2_a22oi_1  1021.44  2619.54  R180
``spare_26_buf_2_0``    sg13g2_buf_2    1043.52  2619.54  MX
``spare_26_buf_4_0``    sg13g2_buf_4    1043.04  2623.32  R0
``spare_26_dfrbp_1_0``  sg13g2_dfrbp_1  1037.28  2615.76  R0
``spare_26_inv_1_0``    sg13g2_inv_1    1058.40  2623.32  R0
``spare_26_inv_4_0``    sg13g2_inv_4    1059.84  2623.32  R0
``spare_26_mux2_1_0``   sg13g2_mux2_1   1024.80  2619.54  MX
``spare_26_nand2_1_0``  sg13g2_nand2_1  1006.08  2623.32  R0
``spare_26_nand2_1_1``  sg13g2_nand2_1  1007.04  2619.54  MX
``spare_26_nor2_1_0``   sg13g2_nor2_1   1008.96  2619.54  MX
``spare_26_nor2_1_1``   sg13g2_nor2_1   1010.88  2619.54  R180
``spare_26_o21ai_1_0``  sg13g2_o21ai_1  1017.12  2619.54  MX
``spare_26_xor2_1_0``   sg13g2_xor2_1   1033.44  2615.76  R0
``spare_27_a21oi_1_0``  sg13g2_a21oi_1  1180.80  2275.56  R0
``spare_27_a22oi_1_0``  sg13g2_a22oi_1  1185.12  2275.56  MY
``spare_27_buf_2_0``    sg13g2_buf_2    1214.88  2271.78  MX
``spare_27_buf_4_0``    sg13g2_buf_4    1215.36  2268.00  R0
``spare_27_dfrbp_1_0``  sg13g2_dfrbp_1  1200.00  2264.22  MX
``spare_27_inv_1_0``    sg13g2_inv_1    1220.16  2271.78  MX
``spare_27_inv_4_0``    sg13g2_inv_4    1221.60  2271.78  MX
``spare_27_mux2_1_0``   sg13g2_mux2_1   1191.36  2271.78  MX
``spare_27_nand2_1_0``  sg13g2_nand2_1  1170.24  2268.00  R0
``spare_27_nand2_1_1``  sg13g2_nand2_1  1174.08  2268.00  R0
``spare_27_nor2_1_0``   sg13g2_nor2_1   1177.44  2271.78  R180
``spare_27_nor2_1_1``   sg13g2_nor2_1   1172.16  2268.00  R0
``spare_27_o21ai_1_0``  sg13g2_o21ai_1  1185.12  2271.78  MX
``spare_27_xor2_1_0``   sg13g2_xor2_1   1191.36  2275.56  R0
``spare_28_a21oi_1_0``  sg13g2_a21oi_1  1477.92  2370.06  R180
``spare_28_a22oi_1_0``  sg13g2_a22oi_1  1484.64  2370.06  R180
``spare_28_buf_2_0``    sg13g2_buf_2    1512.00  2370.06  MX
``spare_28_buf_4_0``    sg13g2_buf_4    1514.40  2373.84  MY
``spare_28_dfrbp_1_0``  sg13g2_dfrbp_1  1498.08  2370.06  MX
``spare_28_inv_1_0``    sg13g2_inv_1    1514.40  2370.06  MX
``spare_28_inv_4_0``    sg13g2_inv_4    1515.84  2370.06  MX
``spare_28_mux2_1_0``   sg13g2_mux2_1   1487.52  2370.06  MX
``spare_28_nand2_1_0``  sg13g2_nand2_1  1468.32  2370.06  MX
``spare_28_nand2_1_1``  sg13g2_nand2_1  1470.24  2370.06  MX
``spare_28_nor2_1_0``   sg13g2_nor2_1   1472.16  2366.28  R0
``spare_28_nor2_1_1``   sg13g2_nor2_1   1476.00  2370.06  R180
``spare_28_o21ai_1_0``  sg13g2_o21ai_1  1480.32  2370.06  R180
``spare_28_xor2_1_0``   sg13g2_xor2_1   1492.32  2370.06  MX
``spare_29_a21oi_1_0``  sg13g2_a21oi_1  1295.04  2577.96  R0
``spare_29_a22oi_1_0``  sg13g2_a22oi_1  1300.32  2577.96  MY
``spare_29_buf_2_0``    sg13g2_buf_2    1326.24  2574.18  MX
``spare_29_buf_4_0``    sg13g2_buf_4    1343.04  2577.96  MY
``spare_29_dfrbp_1_0``  sg13g2_dfrbp_1  1312.32  2574.18  MX
``spare_29_inv_1_0``    sg13g2_inv_1    1338.72  2577.96  R0
``spare_29_inv_4_0``    sg13g2_inv_4    1340.16  2577.96  R0
``spare_29_mux2_1_0``   sg13g2_mux2_1   1306.08  2577.96  R0
``spare_29_nand2_1_0``  sg13g2_nand2_1  1284.00  2577.96  R0
``spare_29_nand2_1_1``  sg13g2_nand2_1  1285.92  2577.96  R0
``spare_29_nor2_1_0``   sg13g2_nor2_1   1287.84  2577.96  R0
``spare_29_nor2_1_1``   sg13g2_nor2_1   1289.76  2577.96  MY
``spare_29_o21ai_1_0``  sg13g2_o21ai_1  1296.96  2574.18  MX
``spare_29_xor2_1_0``   sg13g2_xor2_1   1308.48  2574.18  MX
``spare_30_a21oi_1_0``  sg13g2_a21oi_1  1467.84  2585.52  R0
``spare_30_a22oi_1_0``  sg13g2_a22oi_1  1474.56  2585.52  MY
``spare_30_buf_2_0``    sg13g2_buf_2    1502.88  2585.52  R0
``spare_30_buf_4_0``    sg13g2_buf_4    1504.80  2581.74  MX
``spare_30_dfrbp_1_0``  sg13g2_dfrbp_1  1488.00  2585.52  R0
``spare_30_inv_1_0``    sg13g2_inv_1    1505.76  2585.52  R0
``spare_30_inv_4_0``    sg13g2_inv_4    1509.60  2581.74  MX
``spare_30_mux2_1_0``   sg13g2_mux2_1   1477.44  2585.52  R0
``spare_30_nand2_1_0``  sg13g2_nand2_1  1458.24  2585.52  R0
``spare_30_nand2_1_1``  sg13g2_nand2_1  1460.16  2585.52  R0
``spare_30_nor2_1_0``   sg13g2_nor2_1   1462.08  2585.52  R0
``spare_30_nor2_1_1``   sg13g2_nor2_1   1464.00  2585.52  MY
``spare_30_o21ai_1_0``  sg13g2_o21ai_1  1470.24  2585.52  R0
``spare_30_xor2_1_0``   sg13g2_xor2_1   1482.24  2585.52  R0
``spare_31_a21oi_1_0``  sg13g2_a21oi_1  978.24   2290.68  R0
``spare_31_a22oi_1_0``  sg13g2_a22oi_1  985.92   2294.46  MX
``spare_31_buf_2_0``    sg13g2_buf_2    1020.00  2290.68  R0
``spare_31_buf_4_0``    sg13g2_buf_4    1022.40  2290.68  MY
``spare_31_dfrbp_1_0``  sg13g2_dfrbp_1  1000.80  2286.90  MX
``spare_31_inv_1_0``    sg13g2_inv_1    1017.12  2290.68  R0
``spare_31_inv_4_0``    sg13g2_inv_4    1014.24  2290.68  MY
``spare_31_mux2_1_0``   sg13g2_mux2_1   988.80   2290.68  R0
``spare_31_nand2_1_0``  sg13g2_nand2_1  968.64   2290.68  R0
``spare_31_nand2_1_1``  sg13g2_nand2_1  970.56   2290.68  R0
``spare_31_nor2_1_0``   sg13g2_nor2_1   972.48   2290.68  R0
``spare_31_nor2_1_1``   sg13g2_nor2_1   974.40   2290.68  MY
``spare_31_o21ai_1_0``  sg13g2_o21ai_1  984.48   2290.68  R0
``spare_31_xor2_1_0``   sg13g2_xor2_1   993.60   2290.68  R0
``spare_32_a21oi_1_0``  sg13g2_a21oi_1  1574.88  2457.00  R0
``spare_32_a22oi_1_0``  sg13g2_a22oi_1  1583.04  2453.22  R180
``spare_32_buf_2_0``    sg13g2_buf_2    1610.40  2453.22  MX
``spare_32_buf_4_0``    sg13g2_buf_4    1612.80  2453.22  MX
``spare_32_dfrbp_1_0``  sg13g2_dfrbp_1  1596.48  2453.22  MX
``spare_32_inv_1_0``    sg13g2_inv_1    1616.64  2453.22  MX
``spare_32_inv_4_0``    sg13g2_inv_4    1618.08  2453.22  MX
``spare_32_mux2_1_0``   sg13g2_mux2_1   1585.92  2453.22  MX
``spare_32_nand2_1_0``  sg13g2_nand2_1  1569.60  2449.44  R0
``spare_32_nand2_1_1``  sg13g2_nand2_1  1574.40  2453.22  MX
``spare_32_nor2_1_0``   sg13g2_nor2_1   1576.32  2453.22  R180
``spare_32_nor2_1_1``   sg13g2_nor2_1   1571.04  2457.00  R0
``spare_32_o21ai_1_0``  sg13g2_o21ai_1  1578.72  2453.22  MX
``spare_32_xor2_1_0``   sg13g2_xor2_1   1590.72  2453.22  MX
``spare_33_a21oi_1_0``  sg13g2_a21oi_1  1321.92  2302.02  MX
``spare_33_a22oi_1_0``  sg13g2_a22oi_1  1326.72  2302.02  R180
``spare_33_buf_2_0``    sg13g2_buf_2    1353.12  2294.46  MX
``spare_33_buf_4_0``    sg13g2_buf_4    1353.12  2302.02  MX
``spare_33_dfrbp_1_0``  sg13g2_dfrbp_1  1339.20  2294.46  MX
``spare_33_inv_1_0``    sg13g2_inv_1    1359.84  2294.46  MX
``spare_33_inv_4_0``    sg13g2_inv_4    1361.28  2294.46  MX
``spare_33_mux2_1_0``   sg13g2_mux2_1   1329.12  2294.46  MX
``spare_33_nand2_1_0``  sg13g2_nand2_1  1304.64  2298.24  R0
``spare_33_nand2_1_1``  sg13g2_nand2_1  1306.56  2298.24  R0
``spare_33_nor2_1_0``   sg13g2_nor2_1   1312.80  2302.02  MX
``spare_33_nor2_1_1``   sg13g2_nor2_1   1315.20  2294.46  R180
``spare_33_o21ai_1_0``  sg13g2_o21ai_1  1322.40  2294.46  MX
``spare_33_xor2_1_0``   sg13g2_xor2_1   1333.44  2302.02  MX
``spare_34_a21oi_1_0``  sg13g2_a21oi_1  2633.28  2517.48  R0
``spare_34_a22oi_1_0``  sg13g2_a22oi_1  2642.88  2517.48  MY
``spare_34_buf_2_0``    sg13g2_buf_2    2673.12  2513.70  R180
``spare_34_buf_4_0``    sg13g2_buf_4    2668.80  2517.48  MY
``spare_34_dfrbp_1_0``  sg13g2_dfrbp_1  2652.96  2517.48  R0
``spare_34_inv_1_0``    sg13g2_inv_1    2668.80  2513.70  R180
``spare_34_inv_4_0``    sg13g2_inv_4    2670.24  2513.70  MX
``spare_34_mux2_1_0``   sg13g2_mux2_1   2641.92  2521.26  MX
``spare_34_nand2_1_0``  sg13g2_nand2_1  2623.68  2517.48  R0
``spare_34_nand2_1_1``  sg13g2_nand2_1  2625.60  2517.48  R0
``spare_34_nor2_1_0``   sg13g2_nor2_1   2627.52  2517.48  R0
``spare_34_nor2_1_1``   sg13g2_nor2_1   2629.44  2517.48  MY
``spare_34_o21ai_1_0``  sg13g2_o21ai_1  2635.68  2517.48  R0
``spare_34_xor2_1_0``   sg13g2_xor2_1   2647.20  2517.48  R0
``spare_35_a21oi_1_0``  sg13g2_a21oi_1  2679.36  2422.98  MX
``spare_35_a22oi_1_0``  sg13g2_a22oi_1  2687.52  2422.98  R180
``spare_35_buf_2_0``    sg13g2_buf_2    2714.88  2422.98  MX
``spare_35_buf_4_0``    sg13g2_buf_4    2717.28  2422.98  MX
``spare_35_dfrbp_1_0``  sg13g2_dfrbp_1  2700.96  2422.98  MX
``spare_35_inv_1_0``    sg13g2_inv_1    2721.12  2422.98  MX
``spare_35_inv_4_0``    sg13g2_inv_4    2722.56  2422.98  MX
``spare_35_mux2_1_0``   sg13g2_mux2_1   2690.40  2422.98  MX
``spare_35_nand2_1_0``  sg13g2_nand2_1  2669.76  2422.98  MX
``spare_35_nand2_1_1``  sg13g2_nand2_1  2671.68  2422.98  MX
``spare_35_nor2_1_0``   sg13g2_nor2_1   2673.60  2422.98  MX
``spare_35_nor2_1_1``   sg13g2_nor2_1   2675.52  2422.98  R180
``spare_35_o21ai_1_0``  sg13g2_o21ai_1  2682.24  2422.98  MX
``spare_35_xor2_1_0``   sg13g2_xor2_1   2695.20  2422.98  MX
``spare_36_a21oi_1_0``  sg13g2_a21oi_1  2772.00  2426.76  R0
``spare_36_a22oi_1_0``  sg13g2_a22oi_1  2778.72  2430.54  R180
``spare_36_buf_2_0``    sg13g2_buf_2    2811.36  2430.54  MX
``spare_36_buf_4_0``    sg13g2_buf_4    2808.48  2426.76  R0
``spare_36_dfrbp_1_0``  sg13g2_dfrbp_1  2794.56  2426.76  R0
``spare_36_inv_1_0``    sg13g2_inv_1    2814.72  2426.76  R0
``spare_36_inv_4_0``    sg13g2_inv_4    2820.00  2426.76  R0
``spare_36_mux2_1_0``   sg13g2_mux2_1   2781.12  2434.32  R0
``spare_36_nand2_1_0``  sg13g2_nand2_1  2757.12  2426.76  R0
``spare_36_nand2_1_1``  sg13g2_nand2_1  2760.00  2430.54  MX
``spare_36_nor2_1_0``   sg13g2_nor2_1   2760.96  2426.76  R0
``spare_36_nor2_1_1``   sg13g2_nor2_1   2765.76  2430.54  R180
``spare_36_o21ai_1_0``  sg13g2_o21ai_1  2771.04  2434.32  R0
``spare_36_xor2_1_0``   sg13g2_xor2_1   2785.92  2426.76  R0
``spare_37_a21oi_1_0``  sg13g2_a21oi_1  2776.32  2430.54  R180
``spare_37_a22oi_1_0``  sg13g2_a22oi_1  2784.00  2430.54  R180
``spare_37_buf_2_0``    sg13g2_buf_2    2812.32  2426.76  R0
``spare_37_buf_4_0``    sg13g2_buf_4    2816.16  2426.76  R0
``spare_37_dfrbp_1_0``  sg13g2_dfrbp_1  2797.44  2430.54  MX
``spare_37_inv_1_0``    sg13g2_inv_1    2822.88  2426.76  R0
``spare_37_inv_4_0``    sg13g2_inv_4    2824.32  2426.76  R0
``spare_37_mux2_1_0``   sg13g2_mux2_1   2786.88  2430.54  MX
``spare_37_nand2_1_0``  sg13g2_nand2_1  2763.84  2430.54  MX
``spare_37_nand2_1_1``  sg13g2_nand2_1  2767.68  2430.54  MX
``spare_37_nor2_1_0``   sg13g2_nor2_1   2769.60  2430.54  MX
``spare_37_nor2_1_1``   sg13g2_nor2_1   2771.52  2430.54  R180
``spare_37_o21ai_1_0``  sg13g2_o21ai_1  2781.60  2430.54  R180
``spare_37_xor2_1_0``   sg13g2_xor2_1   2787.84  2434.32  R0
``spare_38_a21oi_1_0``  sg13g2_a21oi_1  2537.76  2472.12  R0
``spare_38_a22oi_1_0``  sg13g2_a22oi_1  2544.48  2472.12  MY
``spare_38_buf_2_0``    sg13g2_buf_2    2572.80  2468.34  MX
``spare_38_buf_4_0``    sg13g2_buf_4    2574.72  2472.12  R0
``spare_38_dfrbp_1_0``  sg13g2_dfrbp_1  2557.92  2472.12  R0
``spare_38_inv_1_0``    sg13g2_inv_1    2578.56  2472.12  R0
``spare_38_inv_4_0``    sg13g2_inv_4    2580.00  2472.12  R0
``spare_38_mux2_1_0``   sg13g2_mux2_1   2547.36  2472.12  R0
``spare_38_nand2_1_0``  sg13g2_nand2_1  2528.16  2472.12  R0
``spare_38_nand2_1_1``  sg13g2_nand2_1  2530.08  2472.12  R0
``spare_38_nor2_1_0``   sg13g2_nor2_1   2532.00  2472.12  R0
``spare_38_nor2_1_1``   sg13g2_nor2_1   2533.92  2472.12  MY
``spare_38_o21ai_1_0``  sg13g2_o21ai_1  2540.16  2472.12  R0
``spare_38_xor2_1_0``   sg13g2_xor2_1   2552.16  2472.12  R0
``spare_39_a21oi_1_0``  sg13g2_a21oi_1  2762.88  2426.76  R0
``spare_39_a22oi_1_0``  sg13g2_a22oi_1  2773.44  2430.54  R180
``spare_39_buf_2_0``    sg13g2_buf_2    2795.04  2430.54  MX
``spare_39_buf_4_0``    sg13g2_buf_4    2807.52  2434.32  R0
``spare_39_dfrbp_1_0``  sg13g2_dfrbp_1  2791.68  2434.32  R0
``spare_39_inv_1_0``    sg13g2_inv_1    2813.76  2430.54  MX
``spare_39_inv_4_0``    sg13g2_inv_4    2811.36  2434.32  R0
``spare_39_mux2_1_0``   sg13g2_mux2_1   2774.40  2426.76  R0
``spare_39_nand2_1_0``  sg13g2_nand2_1  2749.44  2426.76  R0
``spare_39_nand2_1_1``  sg13g2_nand2_1  2751.36  2426.76  R0
``spare_39_nor2_1_0``   sg13g2_nor2_1   2755.20  2426.76  R0
``spare_39_nor2_1_1``   sg13g2_nor2_1   2758.08  2430.54  R180
``spare_39_o21ai_1_0``  sg13g2_o21ai_1  2766.72  2434.32  R0
``spare_39_xor2_1_0``   sg13g2_xor2_1   2777.28  2434.32  R0
``spare_40_a21oi_1_0``  sg13g2_a21oi_1  2736.48  2566.62  MX
``spare_40_a22oi_1_0``  sg13g2_a22oi_1  2743.20  2566.62  R180
``spare_40_buf_2_0``    sg13g2_buf_2    2772.48  2566.62  MX
``spare_40_buf_4_0``    sg13g2_buf_4    2774.88  2566.62  MX
``spare_40_dfrbp_1_0``  sg13g2_dfrbp_1  2758.08  2562.84  R0
``spare_40_inv_1_0``    sg13g2_inv_1    2778.72  2566.62  MX
``spare_40_inv_4_0``    sg13g2_inv_4    2780.16  2566.62  MX
``spare_40_mux2_1_0``   sg13g2_mux2_1   2746.08  2566.62  MX
``spare_40_nand2_1_0``  sg13g2_nand2_1  2725.92  2566.62  MX
``spare_40_nand2_1_1``  sg13g2_nand2_1  2728.32  2566.62  MX
``spare_40_nor2_1_0``   sg13g2_nor2_1   2730.24  2566.62  MX
``spare_40_nor2_1_1``   sg13g2_nor2_1   2732.64  2566.62  R180
``spare_40_o21ai_1_0``  sg13g2_o21ai_1  2738.88  2566.62  MX
``spare_40_xor2_1_0``   sg13g2_xor2_1   2750.88  2562.84  R0
``spare_41_a21oi_1_0``  sg13g2_a21oi_1  2758.08  2472.12  MY
``spare_41_a22oi_1_0``  sg13g2_a22oi_1  2765.28  2479.68  MY
``spare_41_buf_2_0``    sg13g2_buf_2    2792.16  2475.90  MX
``spare_41_buf_4_0``    sg13g2_buf_4    2794.56  2475.90  MX
``spare_41_dfrbp_1_0``  sg13g2_dfrbp_1  2778.24  2472.12  R0
``spare_41_inv_1_0``    sg13g2_inv_1    2798.40  2475.90  MX
``spare_41_inv_4_0``    sg13g2_inv_4    2799.84  2475.90  MX
``spare_41_mux2_1_0``   sg13g2_mux2_1   2767.68  2472.12  R0
``spare_41_nand2_1_0``  sg13g2_nand2_1  2745.60  2475.90  R180
``spare_41_nand2_1_1``  sg13g2_nand2_1  2749.44  2472.12  R0
``spare_41_nor2_1_0``   sg13g2_nor2_1   2752.32  2479.68  R0
``spare_41_nor2_1_1``   sg13g2_nor2_1   2754.24  2472.12  MY
``spare_41_o21ai_1_0``  sg13g2_o21ai_1  2760.48  2479.68  MY
``spare_41_xor2_1_0``   sg13g2_xor2_1   2771.52  2479.68  R0
======================  ==============  =======  =======  ===========
