.. ============================================================================
.. padlist.rst : lead list of the 80-lead package
.. ============================================================================
..
.. Written by scripts/pad_list.py from build/madras_rx/eco.def (make padlist-doc).
.. Edit the script or the layout, not this file.

====  =====  ======================  ===================  =================  ======  ======  =========
Lead  Side   Pad                     Cell                 Net                X (um)  Y (um)  Direction
====  =====  ======================  ===================  =================  ======  ======  =========
1     West   ``u_pad_afe_data_11``   sg13g2_IOPadIn       ``afe_data[11]``   105     2816    input
2     West   ``u_pad_afe_data_10``   sg13g2_IOPadIn       ``afe_data[10]``   105     2688    input
3     West   ``u_pad_afe_data_9``    sg13g2_IOPadIn       ``afe_data[9]``    105     2560    input
4     West   ``u_pad_afe_data_8``    sg13g2_IOPadIn       ``afe_data[8]``    105     2432    input
5     West   ``u_pad_afe_data_7``    sg13g2_IOPadIn       ``afe_data[7]``    105     2304    input
6     West   ``u_pad_afe_data_6``    sg13g2_IOPadIn       ``afe_data[6]``    105     2176    input
7     West   ``u_pad_iovdd_w1``      sg13g2_IOPadIOVdd    ``IOVDD``          105     2048    power
8     West   ``u_pad_vdd_w1``        sg13g2_IOPadVdd      ``VDD``            105     1920    power
9     West   ``u_pad_afe_phase_1``   sg13g2_IOPadIn       ``afe_phase[1]``   105     1792    input
10    West   ``u_pad_afe_frame``     sg13g2_IOPadIn       ``afe_frame``      105     1664    input
11    West   ``u_pad_afe_clk``       sg13g2_IOPadIn       ``afe_clk``        105     1536    input
12    West   ``u_pad_afe_phase_0``   sg13g2_IOPadIn       ``afe_phase[0]``   105     1408    input
13    West   ``u_pad_vss_w1``        sg13g2_IOPadVss      ``VSS``            105     1280    ground
14    West   ``u_pad_iovss_w1``      sg13g2_IOPadIOVss    ``IOVSS``          105     1152    ground
15    West   ``u_pad_afe_data_5``    sg13g2_IOPadIn       ``afe_data[5]``    105     1024    input
16    West   ``u_pad_afe_data_4``    sg13g2_IOPadIn       ``afe_data[4]``    105     896     input
17    West   ``u_pad_afe_data_3``    sg13g2_IOPadIn       ``afe_data[3]``    105     768     input
18    West   ``u_pad_afe_data_2``    sg13g2_IOPadIn       ``afe_data[2]``    105     640     input
19    West   ``u_pad_afe_data_1``    sg13g2_IOPadIn       ``afe_data[1]``    105     512     input
20    West   ``u_pad_afe_data_0``    sg13g2_IOPadIn       ``afe_data[0]``    105     384     input
21    South  ``u_pad_vdd_s1``        sg13g2_IOPadVdd      ``VDD``            384     105     power
22    South  ``u_pad_vss_s1``        sg13g2_IOPadVss      ``VSS``            512     105     ground
23    South  ``u_pad_iovdd_s1``      sg13g2_IOPadIOVdd    ``IOVDD``          640     105     power
24    South  ``u_pad_iovss_s1``      sg13g2_IOPadIOVss    ``IOVSS``          768     105     ground
25    South  ``u_pad_scan_in_0``     sg13g2_IOPadIn       ``scan_in[0]``     896     105     input
26    South  ``u_pad_scan_in_1``     sg13g2_IOPadIn       ``scan_in[1]``     1024    105     input
27    South  ``u_pad_scan_in_2``     sg13g2_IOPadIn       ``scan_in[2]``     1152    105     input
28    South  ``u_pad_scan_in_3``     sg13g2_IOPadIn       ``scan_in[3]``     1280    105     input
29    South  ``u_pad_vdd_s2``        sg13g2_IOPadVdd      ``VDD``            1408    105     power
30    South  ``u_pad_vss_s2``        sg13g2_IOPadVss      ``VSS``            1536    105     ground
31    South  ``u_pad_scan_en``       sg13g2_IOPadIn       ``scan_en``        1664    105     input
32    South  ``u_pad_test_mode``     sg13g2_IOPadIn       ``test_mode``      1792    105     input
33    South  ``u_pad_scan_out_0``    sg13g2_IOPadOut16mA  ``scan_out[0]``    1920    105     output
34    South  ``u_pad_scan_out_1``    sg13g2_IOPadOut16mA  ``scan_out[1]``    2048    105     output
35    South  ``u_pad_scan_out_2``    sg13g2_IOPadOut16mA  ``scan_out[2]``    2176    105     output
36    South  ``u_pad_scan_out_3``    sg13g2_IOPadOut16mA  ``scan_out[3]``    2304    105     output
37    South  ``u_pad_iovdd_s2``      sg13g2_IOPadIOVdd    ``IOVDD``          2432    105     power
38    South  ``u_pad_iovss_s2``      sg13g2_IOPadIOVss    ``IOVSS``          2560    105     ground
39    South  ``u_pad_vdd_s3``        sg13g2_IOPadVdd      ``VDD``            2688    105     power
40    South  ``u_pad_vss_s3``        sg13g2_IOPadVss      ``VSS``            2816    105     ground
41    East   ``u_pad_host_data_0``   sg13g2_IOPadOut16mA  ``host_data[0]``   3095    384     output
42    East   ``u_pad_host_data_1``   sg13g2_IOPadOut16mA  ``host_data[1]``   3095    512     output
43    East   ``u_pad_host_data_2``   sg13g2_IOPadOut16mA  ``host_data[2]``   3095    640     output
44    East   ``u_pad_host_data_3``   sg13g2_IOPadOut16mA  ``host_data[3]``   3095    768     output
45    East   ``u_pad_iovss_e1``      sg13g2_IOPadIOVss    ``IOVSS``          3095    896     ground
46    East   ``u_pad_vss_e1``        sg13g2_IOPadVss      ``VSS``            3095    1024    ground
47    East   ``u_pad_host_valid``    sg13g2_IOPadOut16mA  ``host_valid``     3095    1152    output
48    East   ``u_pad_host_phase_0``  sg13g2_IOPadOut16mA  ``host_phase[0]``  3095    1280    output
49    East   ``u_pad_host_ready``    sg13g2_IOPadIn       ``host_ready``     3095    1408    input
50    East   ``u_pad_host_clk``      sg13g2_IOPadOut16mA  ``host_clk``       3095    1536    output
51    East   ``u_pad_host_last``     sg13g2_IOPadOut16mA  ``host_last``      3095    1664    output
52    East   ``u_pad_host_phase_1``  sg13g2_IOPadOut16mA  ``host_phase[1]``  3095    1792    output
53    East   ``u_pad_host_error``    sg13g2_IOPadOut16mA  ``host_error``     3095    1920    output
54    East   ``u_pad_vdd_e1``        sg13g2_IOPadVdd      ``VDD``            3095    2048    power
55    East   ``u_pad_iovdd_e1``      sg13g2_IOPadIOVdd    ``IOVDD``          3095    2176    power
56    East   ``u_pad_host_data_4``   sg13g2_IOPadOut16mA  ``host_data[4]``   3095    2304    output
57    East   ``u_pad_host_data_5``   sg13g2_IOPadOut16mA  ``host_data[5]``   3095    2432    output
58    East   ``u_pad_host_data_6``   sg13g2_IOPadOut16mA  ``host_data[6]``   3095    2560    output
59    East   ``u_pad_host_data_7``   sg13g2_IOPadOut16mA  ``host_data[7]``   3095    2688    output
60    East   -                       I/O filler           -                  -       -       -
61    North  -                       I/O filler           -                  -       -       -
62    North  -                       I/O filler           -                  -       -       -
63    North  ``u_pad_vss_n3``        sg13g2_IOPadVss      ``VSS``            2560    3095    ground
64    North  ``u_pad_vdd_n3``        sg13g2_IOPadVdd      ``VDD``            2432    3095    power
65    North  ``u_pad_iovss_n2``      sg13g2_IOPadIOVss    ``IOVSS``          2304    3095    ground
66    North  ``u_pad_iovdd_n2``      sg13g2_IOPadIOVdd    ``IOVDD``          2176    3095    power
67    North  ``u_pad_vss_n2``        sg13g2_IOPadVss      ``VSS``            2048    3095    ground
68    North  ``u_pad_vdd_n2``        sg13g2_IOPadVdd      ``VDD``            1920    3095    power
69    North  ``u_pad_irq``           sg13g2_IOPadOut16mA  ``irq``            1792    3095    output
70    North  ``u_pad_rst_n``         sg13g2_IOPadIn       ``rst_n``          1664    3095    input
71    North  ``u_pad_clk``           sg13g2_IOPadIn       ``clk``            1536    3095    input
72    North  ``u_pad_spi_miso``      sg13g2_IOPadOut16mA  ``spi_miso``       1408    3095    output
73    North  ``u_pad_spi_mosi``      sg13g2_IOPadIn       ``spi_mosi``       1280    3095    input
74    North  ``u_pad_spi_sclk``      sg13g2_IOPadIn       ``spi_sclk``       1152    3095    input
75    North  ``u_pad_spi_cs_n``      sg13g2_IOPadIn       ``spi_cs_n``       1024    3095    input
76    North  ``u_pad_iovss_n1``      sg13g2_IOPadIOVss    ``IOVSS``          896     3095    ground
77    North  ``u_pad_iovdd_n1``      sg13g2_IOPadIOVdd    ``IOVDD``          768     3095    power
78    North  ``u_pad_vss_n1``        sg13g2_IOPadVss      ``VSS``            640     3095    ground
79    North  ``u_pad_vdd_n1``        sg13g2_IOPadVdd      ``VDD``            512     3095    power
80    North  -                       I/O filler           -                  -       -       -
====  =====  ======================  ===================  =================  ======  ======  =========
