.. ============================================================================
.. spare_cells.rst : spare cells of the chip top
.. ============================================================================
..
.. Written by scripts/spare_table.tcl (make spare-table) from the
.. run: build build, ECO database of 2026-12-26 19:54, checkout 96a043e.
.. Edit the script or the layout, not this file.

The cells of each cluster, its tie cells included, lie inside the box that
the table below gives by its lower left corner and its size, in um from the
die's origin.

========  =========  =======  =======  ==========  ===========  ======  ====
Cluster   Region     x (um)   y (um)   Width (um)  Height (um)  Spares  Ties
========  =========  =======  =======  ==========  ===========  ======  ====
spare_00  estimator  1512.00  1935.36  57.12       7.56         14      4
spare_01  estimator  1035.36  529.20   56.16       3.78         14      4
spare_02  estimator  2159.04  2668.68  58.56       7.56         14      4
spare_03  estimator  812.64   2551.50  60.48       7.56         14      4
spare_04  estimator  773.76   1523.34  54.72       15.12        14      4
spare_05  estimator  1599.36  1031.94  59.04       7.56         14      4
spare_06  estimator  1508.64  2615.76  56.16       15.12        14      4
spare_07  estimator  1175.04  1217.16  56.16       18.90        14      4
spare_08  estimator  1456.32  589.68   56.16       11.34        14      4
spare_09  estimator  1991.52  2506.14  58.08       7.56         14      4
spare_10  estimator  1043.52  2241.54  57.12       7.56         14      4
spare_11  estimator  1129.44  2585.52  56.16       11.34        14      4
spare_12  estimator  1494.72  1685.88  58.08       11.34        14      4
spare_13  estimator  1654.56  2388.96  56.16       15.12        14      4
spare_14  estimator  1285.92  876.96   54.72       7.56         14      4
spare_15  estimator  1839.36  2630.88  57.60       7.56         14      4
spare_16  estimator  2342.88  2585.52  60.48       11.34        14      4
spare_17  estimator  781.92   1882.44  56.64       7.56         14      4
spare_18  estimator  1086.72  1538.46  64.80       11.34        14      4
spare_19  estimator  1402.08  2188.62  54.24       11.34        14      4
spare_20  estimator  1164.48  1897.56  58.08       7.56         14      4
spare_21  estimator  870.72   1213.38  58.08       11.34        14      4
spare_22  estimator  1439.52  1436.40  60.48       11.34        14      4
spare_23  estimator  1444.80  1088.64  56.64       7.56         14      4
spare_24  control    1381.92  2396.52  57.12       11.34        14      4
spare_25  control    838.56   2215.08  55.68       11.34        14      4
spare_26  control    1008.48  2615.76  55.68       11.34        14      4
spare_27  control    1080.00  2230.20  58.56       15.12        14      4
spare_28  control    1603.68  2245.32  55.68       11.34        14      4
spare_29  control    1524.96  2494.80  61.44       11.34        14      4
spare_30  control    1334.88  2298.24  62.88       11.34        14      4
spare_31  control    1524.48  2422.98  57.60       11.34        14      4
spare_32  control    1446.72  2464.56  57.60       11.34        14      4
spare_33  control    1465.44  2343.60  56.16       15.12        14      4
spare_34  host       2670.72  2464.56  59.04       15.12        14      4
spare_35  host       2741.76  2426.76  72.96       15.12        14      4
spare_36  host       2758.08  2426.76  64.80       11.34        14      4
spare_37  host       2583.84  2460.78  58.08       7.56         14      4
spare_38  host       2726.88  2566.62  58.08       11.34        14      4
spare_39  host       2772.48  2475.90  57.12       11.34        14      4
spare_40  host       2752.80  2426.76  63.84       15.12        14      4
spare_41  host       2609.28  2559.06  58.08       11.34        14      4
========  =========  =======  =======  ==========  ===========  ======  ====

Every spare cell is listed in the table below, with the lower left corner of
its outline in um. Each input is tied low by a tie cell of its own cluster
(``spare_NN_tie_K`` on net ``spare_NN_low_K``), and every output is open.

======================  ==============  =======  =======  ===========
Cell                    Master          x (um)   y (um)   Orientation
======================  ==============  =======  =======  ===========
``spare_00_a21oi_1_0``  sg13g2_a21oi_1  1524.00  1939.14  MX
``spare_00_a22oi_1_0``  sg13g2_a22oi_1  1530.72  1939.14  R180
``spare_00_buf_2_0``    sg13g2_buf_2    1556.64  1939.14  MX
``spare_00_buf_4_0``    sg13g2_buf_4    1558.56  1935.36  R0
``spare_00_dfrbp_1_0``  sg13g2_dfrbp_1  1542.72  1939.14  MX
``spare_00_inv_1_0``    sg13g2_inv_1    1562.88  1939.14  MX
``spare_00_inv_4_0``    sg13g2_inv_4    1566.24  1939.14  MX
``spare_00_mux2_1_0``   sg13g2_mux2_1   1533.60  1939.14  MX
``spare_00_nand2_1_0``  sg13g2_nand2_1  1513.92  1939.14  MX
``spare_00_nand2_1_1``  sg13g2_nand2_1  1515.84  1939.14  MX
``spare_00_nor2_1_0``   sg13g2_nor2_1   1518.24  1939.14  MX
``spare_00_nor2_1_1``   sg13g2_nor2_1   1520.16  1939.14  R180
``spare_00_o21ai_1_0``  sg13g2_o21ai_1  1526.40  1939.14  MX
``spare_00_xor2_1_0``   sg13g2_xor2_1   1539.84  1935.36  R0
``spare_01_a21oi_1_0``  sg13g2_a21oi_1  1046.88  529.20   R0
``spare_01_a22oi_1_0``  sg13g2_a22oi_1  1053.60  529.20   MY
``spare_01_buf_2_0``    sg13g2_buf_2    1080.96  529.20   R0
``spare_01_buf_4_0``    sg13g2_buf_4    1083.36  529.20   R0
``spare_01_dfrbp_1_0``  sg13g2_dfrbp_1  1067.04  529.20   R0
``spare_01_inv_1_0``    sg13g2_inv_1    1087.20  529.20   R0
``spare_01_inv_4_0``    sg13g2_inv_4    1088.64  529.20   R0
``spare_01_mux2_1_0``   sg13g2_mux2_1   1056.48  529.20   R0
``spare_01_nand2_1_0``  sg13g2_nand2_1  1037.28  529.20   R0
``spare_01_nand2_1_1``  sg13g2_nand2_1  1039.20  529.20   R0
``spare_01_nor2_1_0``   sg13g2_nor2_1   1041.12  529.20   R0
``spare_01_nor2_1_1``   sg13g2_nor2_1   1043.04  529.20   MY
``spare_01_o21ai_1_0``  sg13g2_o21ai_1  1049.28  529.20   R0
``spare_01_xor2_1_0``   sg13g2_xor2_1   1061.28  529.20   R0
``spare_02_a21oi_1_0``  sg13g2_a21oi_1  2172.48  2668.68  R0
``spare_02_a22oi_1_0``  sg13g2_a22oi_1  2179.20  2668.68  R0
``spare_02_buf_2_0``    sg13g2_buf_2    2206.56  2668.68  R0
``spare_02_buf_4_0``    sg13g2_buf_4    2206.08  2672.46  MX
``spare_02_dfrbp_1_0``  sg13g2_dfrbp_1  2192.64  2668.68  R0
``spare_02_inv_1_0``    sg13g2_inv_1    2213.76  2672.46  MX
``spare_02_inv_4_0``    sg13g2_inv_4    2214.72  2668.68  R0
``spare_02_mux2_1_0``   sg13g2_mux2_1   2182.08  2668.68  R0
``spare_02_nand2_1_0``  sg13g2_nand2_1  2162.88  2668.68  R0
``spare_02_nand2_1_1``  sg13g2_nand2_1  2164.80  2668.68  R0
``spare_02_nor2_1_0``   sg13g2_nor2_1   2166.72  2668.68  R0
``spare_02_nor2_1_1``   sg13g2_nor2_1   2168.64  2668.68  MY
``spare_02_o21ai_1_0``  sg13g2_o21ai_1  2174.88  2668.68  R0
``spare_02_xor2_1_0``   sg13g2_xor2_1   2186.88  2668.68  R0
``spare_03_a21oi_1_0``  sg13g2_a21oi_1  824.16   2555.28  R0
``spare_03_a22oi_1_0``  sg13g2_a22oi_1  830.88   2555.28  MY
``spare_03_buf_2_0``    sg13g2_buf_2    858.72   2555.28  R0
``spare_03_buf_4_0``    sg13g2_buf_4    859.68   2551.50  MX
``spare_03_dfrbp_1_0``  sg13g2_dfrbp_1  843.36   2551.50  MX
``spare_03_inv_1_0``    sg13g2_inv_1    864.48   2555.28  R0
``spare_03_inv_4_0``    sg13g2_inv_4    870.24   2555.28  R0
``spare_03_mux2_1_0``   sg13g2_mux2_1   833.76   2555.28  R0
``spare_03_nand2_1_0``  sg13g2_nand2_1  814.56   2555.28  R0
``spare_03_nand2_1_1``  sg13g2_nand2_1  816.48   2555.28  R0
``spare_03_nor2_1_0``   sg13g2_nor2_1   818.40   2555.28  R0
``spare_03_nor2_1_1``   sg13g2_nor2_1   820.32   2555.28  MY
``spare_03_o21ai_1_0``  sg13g2_o21ai_1  826.56   2555.28  R0
``spare_03_xor2_1_0``   sg13g2_xor2_1   843.84   2555.28  R0
``spare_04_a21oi_1_0``  sg13g2_a21oi_1  785.28   1530.90  R180
``spare_04_a22oi_1_0``  sg13g2_a22oi_1  791.04   1523.34  MX
``spare_04_buf_2_0``    sg13g2_buf_2    820.80   1530.90  MX
``spare_04_buf_4_0``    sg13g2_buf_4    823.20   1534.68  R0
``spare_04_dfrbp_1_0``  sg13g2_dfrbp_1  805.92   1534.68  R0
``spare_04_inv_1_0``    sg13g2_inv_1    827.04   1534.68  R0
``spare_04_inv_4_0``    sg13g2_inv_4    825.60   1530.90  MX
``spare_04_mux2_1_0``   sg13g2_mux2_1   797.76   1527.12  R0
``spare_04_nand2_1_0``  sg13g2_nand2_1  775.68   1534.68  R0
``spare_04_nand2_1_1``  sg13g2_nand2_1  777.60   1534.68  R0
``spare_04_nor2_1_0``   sg13g2_nor2_1   780.00   1534.68  R0
``spare_04_nor2_1_1``   sg13g2_nor2_1   783.36   1530.90  R180
``spare_04_o21ai_1_0``  sg13g2_o21ai_1  787.68   1530.90  R180
``spare_04_xor2_1_0``   sg13g2_xor2_1   796.80   1530.90  R180
``spare_05_a21oi_1_0``  sg13g2_a21oi_1  1613.28  1031.94  MX
``spare_05_a22oi_1_0``  sg13g2_a22oi_1  1620.00  1031.94  R180
``spare_05_buf_2_0``    sg13g2_buf_2    1650.72  1035.72  R0
``spare_05_buf_4_0``    sg13g2_buf_4    1648.80  1031.94  MX
``spare_05_dfrbp_1_0``  sg13g2_dfrbp_1  1631.52  1031.94  MX
``spare_05_inv_1_0``    sg13g2_inv_1    1652.64  1031.94  MX
``spare_05_inv_4_0``    sg13g2_inv_4    1655.52  1035.72  R0
``spare_05_mux2_1_0``   sg13g2_mux2_1   1622.88  1031.94  MX
``spare_05_nand2_1_0``  sg13g2_nand2_1  1603.68  1031.94  MX
``spare_05_nand2_1_1``  sg13g2_nand2_1  1605.60  1031.94  MX
``spare_05_nor2_1_0``   sg13g2_nor2_1   1607.52  1031.94  MX
``spare_05_nor2_1_1``   sg13g2_nor2_1   1609.44  1031.94  R180
``spare_05_o21ai_1_0``  sg13g2_o21ai_1  1615.68  1031.94  MX
``spare_05_xor2_1_0``   sg13g2_xor2_1   1627.68  1031.94  MX
``spare_06_a21oi_1_0``  sg13g2_a21oi_1  1519.68  2619.54  MX
``spare_06_a22oi_1_0``  sg13g2_a22oi_1  1527.36  2615.76  MY
``spare_06_buf_2_0``    sg13g2_buf_2    1559.52  2615.76  R0
``spare_06_buf_4_0``    sg13g2_buf_4    1560.48  2619.54  R180
``spare_06_dfrbp_1_0``  sg13g2_dfrbp_1  1540.80  2619.54  MX
``spare_06_inv_1_0``    sg13g2_inv_1    1562.40  2623.32  R0
``spare_06_inv_4_0``    sg13g2_inv_4    1561.92  2615.76  R0
``spare_06_mux2_1_0``   sg13g2_mux2_1   1527.84  2623.32  R0
``spare_06_nand2_1_0``  sg13g2_nand2_1  1511.04  2619.54  MX
``spare_06_nand2_1_1``  sg13g2_nand2_1  1512.96  2619.54  MX
``spare_06_nor2_1_0``   sg13g2_nor2_1   1514.88  2619.54  MX
``spare_06_nor2_1_1``   sg13g2_nor2_1   1518.72  2615.76  R0
``spare_06_o21ai_1_0``  sg13g2_o21ai_1  1521.12  2623.32  R0
``spare_06_xor2_1_0``   sg13g2_xor2_1   1535.52  2615.76  R0
``spare_07_a21oi_1_0``  sg13g2_a21oi_1  1183.20  1224.72  R0
``spare_07_a22oi_1_0``  sg13g2_a22oi_1  1192.80  1220.94  R180
``spare_07_buf_2_0``    sg13g2_buf_2    1220.64  1224.72  R0
``spare_07_buf_4_0``    sg13g2_buf_4    1223.04  1224.72  R0
``spare_07_dfrbp_1_0``  sg13g2_dfrbp_1  1210.56  1232.28  R0
``spare_07_inv_1_0``    sg13g2_inv_1    1226.88  1224.72  R0
``spare_07_inv_4_0``    sg13g2_inv_4    1228.32  1224.72  R0
``spare_07_mux2_1_0``   sg13g2_mux2_1   1195.68  1220.94  MX
``spare_07_nand2_1_0``  sg13g2_nand2_1  1176.96  1224.72  R0
``spare_07_nand2_1_1``  sg13g2_nand2_1  1178.88  1224.72  R0
``spare_07_nor2_1_0``   sg13g2_nor2_1   1180.80  1224.72  R0
``spare_07_nor2_1_1``   sg13g2_nor2_1   1181.76  1228.50  R180
``spare_07_o21ai_1_0``  sg13g2_o21ai_1  1189.44  1228.50  MX
``spare_07_xor2_1_0``   sg13g2_xor2_1   1200.48  1220.94  MX
``spare_08_a21oi_1_0``  sg13g2_a21oi_1  1466.88  593.46   MX
``spare_08_a22oi_1_0``  sg13g2_a22oi_1  1473.60  593.46   R180
``spare_08_buf_2_0``    sg13g2_buf_2    1505.76  589.68   R0
``spare_08_buf_4_0``    sg13g2_buf_4    1503.84  597.24   R0
``spare_08_dfrbp_1_0``  sg13g2_dfrbp_1  1488.48  593.46   MX
``spare_08_inv_1_0``    sg13g2_inv_1    1508.16  589.68   MY
``spare_08_inv_4_0``    sg13g2_inv_4    1509.60  589.68   R0
``spare_08_mux2_1_0``   sg13g2_mux2_1   1476.48  593.46   MX
``spare_08_nand2_1_0``  sg13g2_nand2_1  1458.24  593.46   MX
``spare_08_nand2_1_1``  sg13g2_nand2_1  1460.64  597.24   R0
``spare_08_nor2_1_0``   sg13g2_nor2_1   1462.56  593.46   MX
``spare_08_nor2_1_1``   sg13g2_nor2_1   1464.48  593.46   R180
``spare_08_o21ai_1_0``  sg13g2_o21ai_1  1469.28  593.46   MX
``spare_08_xor2_1_0``   sg13g2_xor2_1   1481.28  593.46   MX
``spare_09_a21oi_1_0``  sg13g2_a21oi_1  2004.48  2506.14  MX
``spare_09_a22oi_1_0``  sg13g2_a22oi_1  2011.20  2506.14  R180
``spare_09_buf_2_0``    sg13g2_buf_2    2038.08  2509.92  R0
``spare_09_buf_4_0``    sg13g2_buf_4    2041.44  2506.14  MX
``spare_09_dfrbp_1_0``  sg13g2_dfrbp_1  2024.16  2506.14  MX
``spare_09_inv_1_0``    sg13g2_inv_1    2045.28  2506.14  MX
``spare_09_inv_4_0``    sg13g2_inv_4    2046.72  2506.14  MX
``spare_09_mux2_1_0``   sg13g2_mux2_1   2013.12  2509.92  R0
``spare_09_nand2_1_0``  sg13g2_nand2_1  1993.44  2506.14  MX
``spare_09_nand2_1_1``  sg13g2_nand2_1  1995.36  2506.14  MX
``spare_09_nor2_1_0``   sg13g2_nor2_1   1997.28  2506.14  MX
``spare_09_nor2_1_1``   sg13g2_nor2_1   1999.20  2506.14  R180
``spare_09_o21ai_1_0``  sg13g2_o21ai_1  2006.88  2506.14  MX
``spare_09_xor2_1_0``   sg13g2_xor2_1   2018.40  2506.14  MX
``spare_10_a21oi_1_0``  sg13g2_a21oi_1  1055.04  2241.54  MX
``spare_10_a22oi_1_0``  sg13g2_a22oi_1  1063.68  2241.54  R180
``spare_10_buf_2_0``    sg13g2_buf_2    1089.60  2245.32  R0
``spare_10_buf_4_0``    sg13g2_buf_4    1091.52  2241.54  MX
``spare_10_dfrbp_1_0``  sg13g2_dfrbp_1  1075.68  2245.32  R0
``spare_10_inv_1_0``    sg13g2_inv_1    1095.84  2241.54  MX
``spare_10_inv_4_0``    sg13g2_inv_4    1097.76  2241.54  MX
``spare_10_mux2_1_0``   sg13g2_mux2_1   1061.76  2245.32  R0
``spare_10_nand2_1_0``  sg13g2_nand2_1  1045.44  2241.54  MX
``spare_10_nand2_1_1``  sg13g2_nand2_1  1047.36  2241.54  MX
``spare_10_nor2_1_0``   sg13g2_nor2_1   1049.28  2241.54  MX
``spare_10_nor2_1_1``   sg13g2_nor2_1   1051.20  2241.54  R180
``spare_10_o21ai_1_0``  sg13g2_o21ai_1  1057.44  2241.54  MX
``spare_10_xor2_1_0``   sg13g2_xor2_1   1070.40  2245.32  R0
``spare_11_a21oi_1_0``  sg13g2_a21oi_1  1140.96  2589.30  MX
``spare_11_a22oi_1_0``  sg13g2_a22oi_1  1147.68  2589.30  R180
``spare_11_buf_2_0``    sg13g2_buf_2    1175.04  2589.30  MX
``spare_11_buf_4_0``    sg13g2_buf_4    1177.44  2589.30  MX
``spare_11_dfrbp_1_0``  sg13g2_dfrbp_1  1166.40  2593.08  R0
``spare_11_inv_1_0``    sg13g2_inv_1    1181.28  2589.30  MX
``spare_11_inv_4_0``    sg13g2_inv_4    1182.72  2589.30  MX
``spare_11_mux2_1_0``   sg13g2_mux2_1   1150.56  2589.30  MX
``spare_11_nand2_1_0``  sg13g2_nand2_1  1131.36  2589.30  MX
``spare_11_nand2_1_1``  sg13g2_nand2_1  1133.28  2589.30  MX
``spare_11_nor2_1_0``   sg13g2_nor2_1   1135.20  2589.30  MX
``spare_11_nor2_1_1``   sg13g2_nor2_1   1137.12  2589.30  R180
``spare_11_o21ai_1_0``  sg13g2_o21ai_1  1143.36  2589.30  MX
``spare_11_xor2_1_0``   sg13g2_xor2_1   1155.36  2585.52  R0
``spare_12_a21oi_1_0``  sg13g2_a21oi_1  1509.60  1685.88  R0
``spare_12_a22oi_1_0``  sg13g2_a22oi_1  1514.40  1693.44  MY
``spare_12_buf_2_0``    sg13g2_buf_2    1541.28  1689.66  MX
``spare_12_buf_4_0``    sg13g2_buf_4    1546.56  1689.66  MX
``spare_12_dfrbp_1_0``  sg13g2_dfrbp_1  1527.36  1689.66  MX
``spare_12_inv_1_0``    sg13g2_inv_1    1550.40  1689.66  MX
``spare_12_inv_4_0``    sg13g2_inv_4    1549.92  1685.88  R0
``spare_12_mux2_1_0``   sg13g2_mux2_1   1516.80  1685.88  R0
``spare_12_nand2_1_0``  sg13g2_nand2_1  1498.08  1689.66  MX
``spare_12_nand2_1_1``  sg13g2_nand2_1  1498.56  1693.44  R0
``spare_12_nor2_1_0``   sg13g2_nor2_1   1503.36  1693.44  MY
``spare_12_nor2_1_1``   sg13g2_nor2_1   1502.88  1685.88  R0
``spare_12_o21ai_1_0``  sg13g2_o21ai_1  1510.08  1693.44  R0
``spare_12_xor2_1_0``   sg13g2_xor2_1   1521.60  1689.66  MX
``spare_13_a21oi_1_0``  sg13g2_a21oi_1  1664.16  2388.96  R0
``spare_13_a22oi_1_0``  sg13g2_a22oi_1  1672.80  2396.52  MY
``spare_13_buf_2_0``    sg13g2_buf_2    1700.16  2392.74  MX
``spare_13_buf_4_0``    sg13g2_buf_4    1702.56  2392.74  MX
``spare_13_dfrbp_1_0``  sg13g2_dfrbp_1  1684.80  2392.74  MX
``spare_13_inv_1_0``    sg13g2_inv_1    1706.40  2392.74  MX
``spare_13_inv_4_0``    sg13g2_inv_4    1707.84  2392.74  MX
``spare_13_mux2_1_0``   sg13g2_mux2_1   1676.16  2396.52  R0
``spare_13_nand2_1_0``  sg13g2_nand2_1  1656.48  2392.74  MX
``spare_13_nand2_1_1``  sg13g2_nand2_1  1656.96  2400.30  MX
``spare_13_nor2_1_0``   sg13g2_nor2_1   1661.28  2388.96  MY
``spare_13_nor2_1_1``   sg13g2_nor2_1   1661.28  2392.74  R180
``spare_13_o21ai_1_0``  sg13g2_o21ai_1  1666.08  2396.52  R0
``spare_13_xor2_1_0``   sg13g2_xor2_1   1680.00  2388.96  R0
``spare_14_a21oi_1_0``  sg13g2_a21oi_1  1297.44  876.96   R0
``spare_14_a22oi_1_0``  sg13g2_a22oi_1  1304.16  876.96   MY
``spare_14_buf_2_0``    sg13g2_buf_2    1331.52  880.74   MX
``spare_14_buf_4_0``    sg13g2_buf_4    1330.56  876.96   R0
``spare_14_dfrbp_1_0``  sg13g2_dfrbp_1  1317.60  880.74   MX
``spare_14_inv_1_0``    sg13g2_inv_1    1334.40  876.96   R0
``spare_14_inv_4_0``    sg13g2_inv_4    1337.76  880.74   MX
``spare_14_mux2_1_0``   sg13g2_mux2_1   1307.04  876.96   R0
``spare_14_nand2_1_0``  sg13g2_nand2_1  1287.84  876.96   R0
``spare_14_nand2_1_1``  sg13g2_nand2_1  1289.76  876.96   R0
``spare_14_nor2_1_0``   sg13g2_nor2_1   1291.68  876.96   R0
``spare_14_nor2_1_1``   sg13g2_nor2_1   1293.60  876.96   MY
``spare_14_o21ai_1_0``  sg13g2_o21ai_1  1299.84  876.96   R0
``spare_14_xor2_1_0``   sg13g2_xor2_1   1311.84  880.74   MX
``spare_15_a21oi_1_0``  sg13g2_a21oi_1  1849.44  2634.66  MX
``spare_15_a22oi_1_0``  sg13g2_a22oi_1  1856.16  2634.66  R180
``spare_15_buf_2_0``    sg13g2_buf_2    1884.00  2634.66  MX
``spare_15_buf_4_0``    sg13g2_buf_4    1886.40  2634.66  MX
``spare_15_dfrbp_1_0``  sg13g2_dfrbp_1  1870.08  2634.66  MX
``spare_15_inv_1_0``    sg13g2_inv_1    1890.24  2634.66  MX
``spare_15_inv_4_0``    sg13g2_inv_4    1894.08  2634.66  MX
``spare_15_mux2_1_0``   sg13g2_mux2_1   1860.48  2630.88  R0
``spare_15_nand2_1_0``  sg13g2_nand2_1  1841.28  2634.66  MX
``spare_15_nand2_1_1``  sg13g2_nand2_1  1843.20  2634.66  MX
``spare_15_nor2_1_0``   sg13g2_nor2_1   1845.12  2634.66  MX
``spare_15_nor2_1_1``   sg13g2_nor2_1   1847.04  2634.66  R180
``spare_15_o21ai_1_0``  sg13g2_o21ai_1  1851.84  2634.66  MX
``spare_15_xor2_1_0``   sg13g2_xor2_1   1866.24  2634.66  MX
``spare_16_a21oi_1_0``  sg13g2_a21oi_1  2353.44  2593.08  R0
``spare_16_a22oi_1_0``  sg13g2_a22oi_1  2362.08  2593.08  MY
``spare_16_buf_2_0``    sg13g2_buf_2    2390.40  2589.30  MX
``spare_16_buf_4_0``    sg13g2_buf_4    2390.40  2593.08  R0
``spare_16_dfrbp_1_0``  sg13g2_dfrbp_1  2375.04  2593.08  R0
``spare_16_inv_1_0``    sg13g2_inv_1    2392.80  2589.30  MX
``spare_16_inv_4_0``    sg13g2_inv_4    2400.48  2593.08  R0
``spare_16_mux2_1_0``   sg13g2_mux2_1   2365.44  2593.08  R0
``spare_16_nand2_1_0``  sg13g2_nand2_1  2344.80  2589.30  MX
``spare_16_nand2_1_1``  sg13g2_nand2_1  2346.72  2589.30  MX
``spare_16_nor2_1_0``   sg13g2_nor2_1   2348.64  2589.30  MX
``spare_16_nor2_1_1``   sg13g2_nor2_1   2350.56  2589.30  R180
``spare_16_o21ai_1_0``  sg13g2_o21ai_1  2356.32  2593.08  R0
``spare_16_xor2_1_0``   sg13g2_xor2_1   2370.24  2585.52  R0
``spare_17_a21oi_1_0``  sg13g2_a21oi_1  792.00   1886.22  MX
``spare_17_a22oi_1_0``  sg13g2_a22oi_1  800.64   1886.22  R180
``spare_17_buf_2_0``    sg13g2_buf_2    828.00   1886.22  MX
``spare_17_buf_4_0``    sg13g2_buf_4    830.40   1886.22  MX
``spare_17_dfrbp_1_0``  sg13g2_dfrbp_1  814.08   1886.22  MX
``spare_17_inv_1_0``    sg13g2_inv_1    834.24   1886.22  MX
``spare_17_inv_4_0``    sg13g2_inv_4    835.68   1886.22  MX
``spare_17_mux2_1_0``   sg13g2_mux2_1   803.52   1886.22  MX
``spare_17_nand2_1_0``  sg13g2_nand2_1  783.84   1886.22  MX
``spare_17_nand2_1_1``  sg13g2_nand2_1  785.76   1886.22  MX
``spare_17_nor2_1_0``   sg13g2_nor2_1   787.68   1886.22  MX
``spare_17_nor2_1_1``   sg13g2_nor2_1   789.60   1886.22  R180
``spare_17_o21ai_1_0``  sg13g2_o21ai_1  794.40   1886.22  MX
``spare_17_xor2_1_0``   sg13g2_xor2_1   808.32   1886.22  MX
``spare_18_a21oi_1_0``  sg13g2_a21oi_1  1105.44  1542.24  R0
``spare_18_a22oi_1_0``  sg13g2_a22oi_1  1110.24  1542.24  MY
``spare_18_buf_2_0``    sg13g2_buf_2    1138.08  1542.24  R0
``spare_18_buf_4_0``    sg13g2_buf_4    1143.36  1542.24  R0
``spare_18_dfrbp_1_0``  sg13g2_dfrbp_1  1124.16  1542.24  R0
``spare_18_inv_1_0``    sg13g2_inv_1    1147.20  1542.24  R0
``spare_18_inv_4_0``    sg13g2_inv_4    1148.64  1542.24  R0
``spare_18_mux2_1_0``   sg13g2_mux2_1   1113.12  1542.24  R0
``spare_18_nand2_1_0``  sg13g2_nand2_1  1090.56  1542.24  R0
``spare_18_nand2_1_1``  sg13g2_nand2_1  1088.64  1542.24  R0
``spare_18_nor2_1_0``   sg13g2_nor2_1   1094.88  1542.24  MY
``spare_18_nor2_1_1``   sg13g2_nor2_1   1092.48  1542.24  MY
``spare_18_o21ai_1_0``  sg13g2_o21ai_1  1107.84  1542.24  R0
``spare_18_xor2_1_0``   sg13g2_xor2_1   1111.20  1538.46  MX
``spare_19_a21oi_1_0``  sg13g2_a21oi_1  1406.88  2192.40  R0
``spare_19_a22oi_1_0``  sg13g2_a22oi_1  1418.40  2188.62  R180
``spare_19_buf_2_0``    sg13g2_buf_2    1446.72  2196.18  MX
``spare_19_buf_4_0``    sg13g2_buf_4    1449.12  2196.18  MX
``spare_19_dfrbp_1_0``  sg13g2_dfrbp_1  1432.80  2196.18  MX
``spare_19_inv_1_0``    sg13g2_inv_1    1452.00  2192.40  R0
``spare_19_inv_4_0``    sg13g2_inv_4    1453.44  2192.40  R0
``spare_19_mux2_1_0``   sg13g2_mux2_1   1422.24  2196.18  MX
``spare_19_nand2_1_0``  sg13g2_nand2_1  1403.04  2192.40  R0
``spare_19_nand2_1_1``  sg13g2_nand2_1  1404.96  2192.40  R0
``spare_19_nor2_1_0``   sg13g2_nor2_1   1405.44  2196.18  R180
``spare_19_nor2_1_1``   sg13g2_nor2_1   1405.44  2188.62  R180
``spare_19_o21ai_1_0``  sg13g2_o21ai_1  1412.64  2188.62  MX
``spare_19_xor2_1_0``   sg13g2_xor2_1   1427.04  2196.18  MX
``spare_20_a21oi_1_0``  sg13g2_a21oi_1  1176.48  1901.34  MX
``spare_20_a22oi_1_0``  sg13g2_a22oi_1  1183.20  1901.34  R180
``spare_20_buf_2_0``    sg13g2_buf_2    1210.08  1901.34  MX
``spare_20_buf_4_0``    sg13g2_buf_4    1214.40  1901.34  MX
``spare_20_dfrbp_1_0``  sg13g2_dfrbp_1  1200.00  1897.56  R0
``spare_20_inv_1_0``    sg13g2_inv_1    1218.24  1901.34  MX
``spare_20_inv_4_0``    sg13g2_inv_4    1219.68  1901.34  MX
``spare_20_mux2_1_0``   sg13g2_mux2_1   1186.08  1901.34  MX
``spare_20_nand2_1_0``  sg13g2_nand2_1  1166.40  1901.34  MX
``spare_20_nand2_1_1``  sg13g2_nand2_1  1168.32  1901.34  MX
``spare_20_nor2_1_0``   sg13g2_nor2_1   1170.24  1901.34  MX
``spare_20_nor2_1_1``   sg13g2_nor2_1   1172.64  1901.34  R180
``spare_20_o21ai_1_0``  sg13g2_o21ai_1  1178.88  1901.34  MX
``spare_20_xor2_1_0``   sg13g2_xor2_1   1192.80  1897.56  R0
``spare_21_a21oi_1_0``  sg13g2_a21oi_1  884.16   1217.16  R0
``spare_21_a22oi_1_0``  sg13g2_a22oi_1  890.88   1217.16  MY
``spare_21_buf_2_0``    sg13g2_buf_2    917.76   1220.94  MX
``spare_21_buf_4_0``    sg13g2_buf_4    920.64   1217.16  R0
``spare_21_dfrbp_1_0``  sg13g2_dfrbp_1  904.80   1213.38  MX
``spare_21_inv_1_0``    sg13g2_inv_1    924.48   1217.16  R0
``spare_21_inv_4_0``    sg13g2_inv_4    925.92   1217.16  R0
``spare_21_mux2_1_0``   sg13g2_mux2_1   893.76   1217.16  R0
``spare_21_nand2_1_0``  sg13g2_nand2_1  872.64   1217.16  R0
``spare_21_nand2_1_1``  sg13g2_nand2_1  876.48   1217.16  R0
``spare_21_nor2_1_0``   sg13g2_nor2_1   878.40   1217.16  R0
``spare_21_nor2_1_1``   sg13g2_nor2_1   880.32   1217.16  MY
``spare_21_o21ai_1_0``  sg13g2_o21ai_1  886.56   1217.16  R0
``spare_21_xor2_1_0``   sg13g2_xor2_1   899.52   1220.94  MX
``spare_22_a21oi_1_0``  sg13g2_a21oi_1  1457.28  1443.96  R0
``spare_22_a22oi_1_0``  sg13g2_a22oi_1  1464.48  1440.18  R180
``spare_22_buf_2_0``    sg13g2_buf_2    1488.96  1443.96  R0
``spare_22_buf_4_0``    sg13g2_buf_4    1494.24  1443.96  R0
``spare_22_dfrbp_1_0``  sg13g2_dfrbp_1  1476.48  1436.40  R0
``spare_22_inv_1_0``    sg13g2_inv_1    1495.68  1440.18  MX
``spare_22_inv_4_0``    sg13g2_inv_4    1497.12  1436.40  R0
``spare_22_mux2_1_0``   sg13g2_mux2_1   1467.36  1440.18  MX
``spare_22_nand2_1_0``  sg13g2_nand2_1  1441.44  1440.18  MX
``spare_22_nand2_1_1``  sg13g2_nand2_1  1442.88  1443.96  R0
``spare_22_nor2_1_0``   sg13g2_nor2_1   1445.76  1440.18  R180
``spare_22_nor2_1_1``   sg13g2_nor2_1   1444.80  1443.96  MY
``spare_22_o21ai_1_0``  sg13g2_o21ai_1  1458.72  1440.18  MX
``spare_22_xor2_1_0``   sg13g2_xor2_1   1469.28  1443.96  R0
``spare_23_a21oi_1_0``  sg13g2_a21oi_1  1456.32  1092.42  MX
``spare_23_a22oi_1_0``  sg13g2_a22oi_1  1463.04  1092.42  R180
``spare_23_buf_2_0``    sg13g2_buf_2    1488.96  1092.42  MX
``spare_23_buf_4_0``    sg13g2_buf_4    1491.36  1092.42  MX
``spare_23_dfrbp_1_0``  sg13g2_dfrbp_1  1476.48  1088.64  R0
``spare_23_inv_1_0``    sg13g2_inv_1    1497.12  1092.42  MX
``spare_23_inv_4_0``    sg13g2_inv_4    1498.56  1092.42  MX
``spare_23_mux2_1_0``   sg13g2_mux2_1   1471.68  1088.64  R0
``spare_23_nand2_1_0``  sg13g2_nand2_1  1446.72  1092.42  MX
``spare_23_nand2_1_1``  sg13g2_nand2_1  1448.64  1092.42  MX
``spare_23_nor2_1_0``   sg13g2_nor2_1   1450.56  1092.42  MX
``spare_23_nor2_1_1``   sg13g2_nor2_1   1452.48  1092.42  R180
``spare_23_o21ai_1_0``  sg13g2_o21ai_1  1458.72  1092.42  MX
``spare_23_xor2_1_0``   sg13g2_xor2_1   1467.84  1088.64  R0
``spare_24_a21oi_1_0``  sg13g2_a21oi_1  1391.52  2400.30  MX
``spare_24_a22oi_1_0``  sg13g2_a22oi_1  1400.64  2404.08  MY
``spare_24_buf_2_0``    sg13g2_buf_2    1427.52  2396.52  R0
``spare_24_buf_4_0``    sg13g2_buf_4    1429.92  2396.52  R0
``spare_24_dfrbp_1_0``  sg13g2_dfrbp_1  1413.60  2396.52  R0
``spare_24_inv_1_0``    sg13g2_inv_1    1434.24  2404.08  R0
``spare_24_inv_4_0``    sg13g2_inv_4    1436.16  2404.08  R0
``spare_24_mux2_1_0``   sg13g2_mux2_1   1403.52  2396.52  R0
``spare_24_nand2_1_0``  sg13g2_nand2_1  1383.84  2400.30  MX
``spare_24_nand2_1_1``  sg13g2_nand2_1  1385.76  2400.30  MX
``spare_24_nor2_1_0``   sg13g2_nor2_1   1387.68  2400.30  MX
``spare_24_nor2_1_1``   sg13g2_nor2_1   1389.60  2400.30  R180
``spare_24_o21ai_1_0``  sg13g2_o21ai_1  1396.32  2396.52  R0
``spare_24_xor2_1_0``   sg13g2_xor2_1   1407.84  2404.08  R0
``spare_25_a21oi_1_0``  sg13g2_a21oi_1  844.80   2218.86  MX
``spare_25_a22oi_1_0``  sg13g2_a22oi_1  855.84   2218.86  MX
``spare_25_buf_2_0``    sg13g2_buf_2    880.80   2222.64  R0
``spare_25_buf_4_0``    sg13g2_buf_4    886.08   2218.86  MX
``spare_25_dfrbp_1_0``  sg13g2_dfrbp_1  866.88   2215.08  R0
``spare_25_inv_1_0``    sg13g2_inv_1    889.92   2218.86  MX
``spare_25_inv_4_0``    sg13g2_inv_4    891.36   2218.86  MX
``spare_25_mux2_1_0``   sg13g2_mux2_1   856.32   2215.08  R0
``spare_25_nand2_1_0``  sg13g2_nand2_1  838.56   2215.08  MY
``spare_25_nand2_1_1``  sg13g2_nand2_1  840.48   2215.08  R0
``spare_25_nor2_1_0``   sg13g2_nor2_1   844.32   2215.08  R0
``spare_25_nor2_1_1``   sg13g2_nor2_1   846.24   2215.08  MY
``spare_25_o21ai_1_0``  sg13g2_o21ai_1  849.12   2218.86  MX
``spare_25_xor2_1_0``   sg13g2_xor2_1   859.68   2222.64  R0
``spare_26_a21oi_1_0``  sg13g2_a21oi_1  1020.96  2619.54  MX
``spare_26_a22oi_1_0``  sg13g2_a22oi_1  1027.68  2619.54  R180
``spare_26_buf_2_0``    sg13g2_buf_2    1035.36  2623.32  R0
``spare_26_buf_4_0``    sg13g2_buf_4    1058.40  2623.32  MY
``spare_26_dfrbp_1_0``  sg13g2_dfrbp_1  1042.56  2623.32  R0
``spare_26_inv_1_0``    sg13g2_inv_1    1062.72  2623.32  R0
``spare_26_inv_4_0``    sg13g2_inv_4    1056.96  2619.54  MX
``spare_26_mux2_1_0``   sg13g2_mux2_1   1025.28  2615.76  MY
``spare_26_nand2_1_0``  sg13g2_nand2_1  1010.40  2623.32  R0
``spare_26_nand2_1_1``  sg13g2_nand2_1  1012.32  2623.32  R0
``spare_26_nor2_1_0``   sg13g2_nor2_1   1014.24  2623.32  MY
``spare_26_nor2_1_1``   sg13g2_nor2_1   1013.28  2619.54  MX
``spare_26_o21ai_1_0``  sg13g2_o21ai_1  1023.36  2619.54  MX
``spare_26_xor2_1_0``   sg13g2_xor2_1   1035.36  2615.76  R0
``spare_27_a21oi_1_0``  sg13g2_a21oi_1  1091.04  2230.20  R0
``spare_27_a22oi_1_0``  sg13g2_a22oi_1  1100.16  2237.76  R0
``spare_27_buf_2_0``    sg13g2_buf_2    1126.08  2233.98  MX
``spare_27_buf_4_0``    sg13g2_buf_4    1128.48  2233.98  MX
``spare_27_dfrbp_1_0``  sg13g2_dfrbp_1  1112.16  2233.98  MX
``spare_27_inv_1_0``    sg13g2_inv_1    1134.24  2233.98  MX
``spare_27_inv_4_0``    sg13g2_inv_4    1135.68  2233.98  MX
``spare_27_mux2_1_0``   sg13g2_mux2_1   1103.04  2241.54  MX
``spare_27_nand2_1_0``  sg13g2_nand2_1  1082.40  2237.76  R0
``spare_27_nand2_1_1``  sg13g2_nand2_1  1084.32  2237.76  R0
``spare_27_nor2_1_0``   sg13g2_nor2_1   1086.24  2237.76  MY
``spare_27_nor2_1_1``   sg13g2_nor2_1   1086.24  2233.98  R180
``spare_27_o21ai_1_0``  sg13g2_o21ai_1  1095.84  2230.20  R0
``spare_27_xor2_1_0``   sg13g2_xor2_1   1107.36  2233.98  MX
``spare_28_a21oi_1_0``  sg13g2_a21oi_1  1617.12  2249.10  MX
``spare_28_a22oi_1_0``  sg13g2_a22oi_1  1624.80  2249.10  R180
``spare_28_buf_2_0``    sg13g2_buf_2    1651.20  2245.32  R0
``spare_28_buf_4_0``    sg13g2_buf_4    1652.16  2252.88  R0
``spare_28_dfrbp_1_0``  sg13g2_dfrbp_1  1637.76  2252.88  R0
``spare_28_inv_1_0``    sg13g2_inv_1    1657.92  2252.88  R0
``spare_28_inv_4_0``    sg13g2_inv_4    1655.04  2245.32  R0
``spare_28_mux2_1_0``   sg13g2_mux2_1   1627.20  2245.32  R0
``spare_28_nand2_1_0``  sg13g2_nand2_1  1605.60  2249.10  MX
``spare_28_nand2_1_1``  sg13g2_nand2_1  1607.52  2249.10  MX
``spare_28_nor2_1_0``   sg13g2_nor2_1   1611.36  2249.10  MX
``spare_28_nor2_1_1``   sg13g2_nor2_1   1613.28  2249.10  R180
``spare_28_o21ai_1_0``  sg13g2_o21ai_1  1620.00  2245.32  R0
``spare_28_xor2_1_0``   sg13g2_xor2_1   1632.00  2245.32  R0
``spare_29_a21oi_1_0``  sg13g2_a21oi_1  1542.72  2502.36  R0
``spare_29_a22oi_1_0``  sg13g2_a22oi_1  1547.04  2502.36  MY
``spare_29_buf_2_0``    sg13g2_buf_2    1575.84  2498.58  MX
``spare_29_buf_4_0``    sg13g2_buf_4    1578.24  2498.58  MX
``spare_29_dfrbp_1_0``  sg13g2_dfrbp_1  1560.48  2494.80  R0
``spare_29_inv_1_0``    sg13g2_inv_1    1582.08  2498.58  MX
``spare_29_inv_4_0``    sg13g2_inv_4    1583.52  2498.58  MX
``spare_29_mux2_1_0``   sg13g2_mux2_1   1553.76  2502.36  R0
``spare_29_nand2_1_0``  sg13g2_nand2_1  1530.72  2498.58  MX
``spare_29_nand2_1_1``  sg13g2_nand2_1  1532.64  2498.58  MX
``spare_29_nor2_1_0``   sg13g2_nor2_1   1534.56  2498.58  MX
``spare_29_nor2_1_1``   sg13g2_nor2_1   1536.48  2498.58  R180
``spare_29_o21ai_1_0``  sg13g2_o21ai_1  1543.68  2494.80  R0
``spare_29_xor2_1_0``   sg13g2_xor2_1   1558.56  2502.36  R0
``spare_30_a21oi_1_0``  sg13g2_a21oi_1  1346.40  2302.02  MX
``spare_30_a22oi_1_0``  sg13g2_a22oi_1  1353.12  2302.02  R180
``spare_30_buf_2_0``    sg13g2_buf_2    1381.92  2302.02  MX
``spare_30_buf_4_0``    sg13g2_buf_4    1383.36  2305.80  R0
``spare_30_dfrbp_1_0``  sg13g2_dfrbp_1  1368.00  2302.02  MX
``spare_30_inv_1_0``    sg13g2_inv_1    1387.20  2302.02  MX
``spare_30_inv_4_0``    sg13g2_inv_4    1394.88  2305.80  R0
``spare_30_mux2_1_0``   sg13g2_mux2_1   1357.44  2302.02  MX
``spare_30_nand2_1_0``  sg13g2_nand2_1  1336.80  2302.02  R180
``spare_30_nand2_1_1``  sg13g2_nand2_1  1338.72  2302.02  MX
``spare_30_nor2_1_0``   sg13g2_nor2_1   1340.64  2302.02  MX
``spare_30_nor2_1_1``   sg13g2_nor2_1   1342.56  2302.02  R180
``spare_30_o21ai_1_0``  sg13g2_o21ai_1  1348.80  2302.02  MX
``spare_30_xor2_1_0``   sg13g2_xor2_1   1360.80  2298.24  R0
``spare_31_a21oi_1_0``  sg13g2_a21oi_1  1536.00  2422.98  MX
``spare_31_a22oi_1_0``  sg13g2_a22oi_1  1544.64  2422.98  R180
``spare_31_buf_2_0``    sg13g2_buf_2    1571.52  2422.98  MX
``spare_31_buf_4_0``    sg13g2_buf_4    1573.92  2422.98  MX
``spare_31_dfrbp_1_0``  sg13g2_dfrbp_1  1557.12  2422.98  MX
``spare_31_inv_1_0``    sg13g2_inv_1    1577.76  2422.98  MX
``spare_31_inv_4_0``    sg13g2_inv_4    1579.20  2422.98  MX
``spare_31_mux2_1_0``   sg13g2_mux2_1   1547.52  2422.98  MX
``spare_31_nand2_1_0``  sg13g2_nand2_1  1526.40  2430.54  MX
``spare_31_nand2_1_1``  sg13g2_nand2_1  1528.32  2422.98  MX
``spare_31_nor2_1_0``   sg13g2_nor2_1   1530.24  2422.98  MX
``spare_31_nor2_1_1``   sg13g2_nor2_1   1532.16  2422.98  R180
``spare_31_o21ai_1_0``  sg13g2_o21ai_1  1538.40  2422.98  MX
``spare_31_xor2_1_0``   sg13g2_xor2_1   1552.32  2422.98  MX
``spare_32_a21oi_1_0``  sg13g2_a21oi_1  1459.20  2464.56  R0
``spare_32_a22oi_1_0``  sg13g2_a22oi_1  1465.92  2472.12  MY
``spare_32_buf_2_0``    sg13g2_buf_2    1492.80  2468.34  MX
``spare_32_buf_4_0``    sg13g2_buf_4    1496.16  2472.12  R0
``spare_32_dfrbp_1_0``  sg13g2_dfrbp_1  1478.88  2468.34  MX
``spare_32_inv_1_0``    sg13g2_inv_1    1497.12  2468.34  MX
``spare_32_inv_4_0``    sg13g2_inv_4    1501.44  2472.12  R0
``spare_32_mux2_1_0``   sg13g2_mux2_1   1468.80  2464.56  R0
``spare_32_nand2_1_0``  sg13g2_nand2_1  1448.64  2468.34  MX
``spare_32_nand2_1_1``  sg13g2_nand2_1  1450.56  2468.34  MX
``spare_32_nor2_1_0``   sg13g2_nor2_1   1452.48  2468.34  MX
``spare_32_nor2_1_1``   sg13g2_nor2_1   1454.40  2468.34  R180
``spare_32_o21ai_1_0``  sg13g2_o21ai_1  1461.60  2464.56  R0
``spare_32_xor2_1_0``   sg13g2_xor2_1   1473.12  2468.34  MX
``spare_33_a21oi_1_0``  sg13g2_a21oi_1  1476.48  2351.16  R0
``spare_33_a22oi_1_0``  sg13g2_a22oi_1  1479.36  2347.38  MX
``spare_33_buf_2_0``    sg13g2_buf_2    1512.48  2351.16  R0
``spare_33_buf_4_0``    sg13g2_buf_4    1513.92  2354.94  MX
``spare_33_dfrbp_1_0``  sg13g2_dfrbp_1  1492.80  2347.38  MX
``spare_33_inv_1_0``    sg13g2_inv_1    1517.28  2351.16  R0
``spare_33_inv_4_0``    sg13g2_inv_4    1518.72  2354.94  MX
``spare_33_mux2_1_0``   sg13g2_mux2_1   1484.16  2347.38  MX
``spare_33_nand2_1_0``  sg13g2_nand2_1  1467.36  2354.94  MX
``spare_33_nand2_1_1``  sg13g2_nand2_1  1469.28  2351.16  R0
``spare_33_nor2_1_0``   sg13g2_nor2_1   1471.20  2351.16  R0
``spare_33_nor2_1_1``   sg13g2_nor2_1   1473.12  2351.16  MY
``spare_33_o21ai_1_0``  sg13g2_o21ai_1  1476.96  2347.38  MX
``spare_33_xor2_1_0``   sg13g2_xor2_1   1488.96  2347.38  MX
``spare_34_a21oi_1_0``  sg13g2_a21oi_1  2684.16  2475.90  MX
``spare_34_a22oi_1_0``  sg13g2_a22oi_1  2692.32  2472.12  MY
``spare_34_buf_2_0``    sg13g2_buf_2    2717.28  2472.12  R0
``spare_34_buf_4_0``    sg13g2_buf_4    2721.60  2472.12  R0
``spare_34_dfrbp_1_0``  sg13g2_dfrbp_1  2704.80  2464.56  R0
``spare_34_inv_1_0``    sg13g2_inv_1    2725.44  2468.34  MX
``spare_34_inv_4_0``    sg13g2_inv_4    2726.88  2468.34  MX
``spare_34_mux2_1_0``   sg13g2_mux2_1   2696.16  2472.12  R0
``spare_34_nand2_1_0``  sg13g2_nand2_1  2674.08  2468.34  MX
``spare_34_nand2_1_1``  sg13g2_nand2_1  2676.00  2468.34  MX
``spare_34_nor2_1_0``   sg13g2_nor2_1   2677.92  2468.34  MX
``spare_34_nor2_1_1``   sg13g2_nor2_1   2678.40  2472.12  MY
``spare_34_o21ai_1_0``  sg13g2_o21ai_1  2688.00  2472.12  R0
``spare_34_xor2_1_0``   sg13g2_xor2_1   2699.04  2464.56  R0
``spare_35_a21oi_1_0``  sg13g2_a21oi_1  2754.72  2430.54  MX
``spare_35_a22oi_1_0``  sg13g2_a22oi_1  2767.20  2430.54  R180
``spare_35_buf_2_0``    sg13g2_buf_2    2794.08  2430.54  MX
``spare_35_buf_4_0``    sg13g2_buf_4    2799.84  2434.32  R0
``spare_35_dfrbp_1_0``  sg13g2_dfrbp_1  2780.16  2430.54  MX
``spare_35_inv_1_0``    sg13g2_inv_1    2813.28  2430.54  MX
``spare_35_inv_4_0``    sg13g2_inv_4    2807.52  2434.32  R0
``spare_35_mux2_1_0``   sg13g2_mux2_1   2769.60  2426.76  R0
``spare_35_nand2_1_0``  sg13g2_nand2_1  2743.68  2426.76  R0
``spare_35_nand2_1_1``  sg13g2_nand2_1  2745.60  2426.76  R0
``spare_35_nor2_1_0``   sg13g2_nor2_1   2752.32  2426.76  MY
``spare_35_nor2_1_1``   sg13g2_nor2_1   2750.88  2430.54  MX
``spare_35_o21ai_1_0``  sg13g2_o21ai_1  2759.04  2430.54  R180
``spare_35_xor2_1_0``   sg13g2_xor2_1   2778.24  2438.10  MX
``spare_36_a21oi_1_0``  sg13g2_a21oi_1  2771.04  2434.32  R0
``spare_36_a22oi_1_0``  sg13g2_a22oi_1  2777.28  2430.54  R180
``spare_36_buf_2_0``    sg13g2_buf_2    2816.64  2434.32  R0
``spare_36_buf_4_0``    sg13g2_buf_4    2819.04  2434.32  MY
``spare_36_dfrbp_1_0``  sg13g2_dfrbp_1  2795.04  2426.76  R0
``spare_36_inv_1_0``    sg13g2_inv_1    2816.16  2430.54  MX
``spare_36_inv_4_0``    sg13g2_inv_4    2817.60  2430.54  MX
``spare_36_mux2_1_0``   sg13g2_mux2_1   2780.16  2426.76  R0
``spare_36_nand2_1_0``  sg13g2_nand2_1  2760.96  2434.32  R0
``spare_36_nand2_1_1``  sg13g2_nand2_1  2763.36  2430.54  MX
``spare_36_nor2_1_0``   sg13g2_nor2_1   2765.28  2430.54  MX
``spare_36_nor2_1_1``   sg13g2_nor2_1   2769.12  2434.32  MY
``spare_36_o21ai_1_0``  sg13g2_o21ai_1  2775.36  2434.32  R0
``spare_36_xor2_1_0``   sg13g2_xor2_1   2786.40  2434.32  R0
``spare_37_a21oi_1_0``  sg13g2_a21oi_1  2598.24  2464.56  MY
``spare_37_a22oi_1_0``  sg13g2_a22oi_1  2602.08  2460.78  R180
``spare_37_buf_2_0``    sg13g2_buf_2    2633.28  2464.56  R0
``spare_37_buf_4_0``    sg13g2_buf_4    2632.32  2460.78  MX
``spare_37_dfrbp_1_0``  sg13g2_dfrbp_1  2619.36  2464.56  R0
``spare_37_inv_1_0``    sg13g2_inv_1    2637.60  2464.56  R0
``spare_37_inv_4_0``    sg13g2_inv_4    2639.04  2464.56  R0
``spare_37_mux2_1_0``   sg13g2_mux2_1   2605.44  2460.78  MX
``spare_37_nand2_1_0``  sg13g2_nand2_1  2587.68  2464.56  R0
``spare_37_nand2_1_1``  sg13g2_nand2_1  2589.60  2464.56  R0
``spare_37_nor2_1_0``   sg13g2_nor2_1   2591.52  2464.56  R0
``spare_37_nor2_1_1``   sg13g2_nor2_1   2593.44  2464.56  MY
``spare_37_o21ai_1_0``  sg13g2_o21ai_1  2598.24  2460.78  MX
``spare_37_xor2_1_0``   sg13g2_xor2_1   2611.20  2460.78  MX
``spare_38_a21oi_1_0``  sg13g2_a21oi_1  2738.40  2566.62  MX
``spare_38_a22oi_1_0``  sg13g2_a22oi_1  2745.12  2566.62  R180
``spare_38_buf_2_0``    sg13g2_buf_2    2772.96  2570.40  R0
``spare_38_buf_4_0``    sg13g2_buf_4    2776.80  2570.40  R0
``spare_38_dfrbp_1_0``  sg13g2_dfrbp_1  2759.04  2570.40  R0
``spare_38_inv_1_0``    sg13g2_inv_1    2780.64  2570.40  R0
``spare_38_inv_4_0``    sg13g2_inv_4    2782.08  2570.40  R0
``spare_38_mux2_1_0``   sg13g2_mux2_1   2748.00  2566.62  MX
``spare_38_nand2_1_0``  sg13g2_nand2_1  2728.80  2574.18  MX
``spare_38_nand2_1_1``  sg13g2_nand2_1  2729.28  2566.62  MX
``spare_38_nor2_1_0``   sg13g2_nor2_1   2731.20  2566.62  MX
``spare_38_nor2_1_1``   sg13g2_nor2_1   2733.12  2566.62  R180
``spare_38_o21ai_1_0``  sg13g2_o21ai_1  2740.80  2566.62  MX
``spare_38_xor2_1_0``   sg13g2_xor2_1   2752.80  2566.62  MX
``spare_39_a21oi_1_0``  sg13g2_a21oi_1  2784.00  2483.46  MX
``spare_39_a22oi_1_0``  sg13g2_a22oi_1  2785.92  2479.68  R0
``spare_39_buf_2_0``    sg13g2_buf_2    2819.04  2483.46  MX
``spare_39_buf_4_0``    sg13g2_buf_4    2821.44  2483.46  MX
``spare_39_dfrbp_1_0``  sg13g2_dfrbp_1  2805.60  2475.90  MX
``spare_39_inv_1_0``    sg13g2_inv_1    2825.28  2483.46  MX
``spare_39_inv_4_0``    sg13g2_inv_4    2826.72  2483.46  MX
``spare_39_mux2_1_0``   sg13g2_mux2_1   2792.64  2475.90  MX
``spare_39_nand2_1_0``  sg13g2_nand2_1  2774.88  2483.46  MX
``spare_39_nand2_1_1``  sg13g2_nand2_1  2778.24  2479.68  R0
``spare_39_nor2_1_0``   sg13g2_nor2_1   2780.16  2479.68  R0
``spare_39_nor2_1_1``   sg13g2_nor2_1   2782.08  2479.68  MY
``spare_39_o21ai_1_0``  sg13g2_o21ai_1  2786.40  2483.46  MX
``spare_39_xor2_1_0``   sg13g2_xor2_1   2798.88  2475.90  MX
``spare_40_a21oi_1_0``  sg13g2_a21oi_1  2766.72  2434.32  R0
``spare_40_a22oi_1_0``  sg13g2_a22oi_1  2774.40  2430.54  R180
``spare_40_buf_2_0``    sg13g2_buf_2    2810.40  2434.32  R0
``spare_40_buf_4_0``    sg13g2_buf_4    2812.80  2434.32  MY
``spare_40_dfrbp_1_0``  sg13g2_dfrbp_1  2796.48  2430.54  MX
``spare_40_inv_1_0``    sg13g2_inv_1    2814.72  2430.54  MX
``spare_40_inv_4_0``    sg13g2_inv_4    2810.40  2430.54  MX
``spare_40_mux2_1_0``   sg13g2_mux2_1   2777.76  2434.32  R0
``spare_40_nand2_1_0``  sg13g2_nand2_1  2756.16  2426.76  R0
``spare_40_nand2_1_1``  sg13g2_nand2_1  2757.12  2430.54  MX
``spare_40_nor2_1_0``   sg13g2_nor2_1   2759.04  2434.32  R0
``spare_40_nor2_1_1``   sg13g2_nor2_1   2761.44  2430.54  R180
``spare_40_o21ai_1_0``  sg13g2_o21ai_1  2772.00  2430.54  R180
``spare_40_xor2_1_0``   sg13g2_xor2_1   2782.56  2434.32  R0
``spare_41_a21oi_1_0``  sg13g2_a21oi_1  2620.80  2562.84  R0
``spare_41_a22oi_1_0``  sg13g2_a22oi_1  2626.56  2562.84  R0
``spare_41_buf_2_0``    sg13g2_buf_2    2655.36  2562.84  R0
``spare_41_buf_4_0``    sg13g2_buf_4    2657.76  2562.84  R0
``spare_41_dfrbp_1_0``  sg13g2_dfrbp_1  2641.44  2562.84  R0
``spare_41_inv_1_0``    sg13g2_inv_1    2661.60  2562.84  R0
``spare_41_inv_4_0``    sg13g2_inv_4    2664.48  2559.06  MX
``spare_41_mux2_1_0``   sg13g2_mux2_1   2631.36  2562.84  R0
``spare_41_nand2_1_0``  sg13g2_nand2_1  2611.20  2562.84  R0
``spare_41_nand2_1_1``  sg13g2_nand2_1  2613.12  2562.84  R0
``spare_41_nor2_1_0``   sg13g2_nor2_1   2615.04  2562.84  R0
``spare_41_nor2_1_1``   sg13g2_nor2_1   2616.96  2562.84  MY
``spare_41_o21ai_1_0``  sg13g2_o21ai_1  2623.20  2562.84  R0
``spare_41_xor2_1_0``   sg13g2_xor2_1   2636.16  2559.06  MX
======================  ==============  =======  =======  ===========
