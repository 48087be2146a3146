.. ============================================================================
.. macro_clock.rst : clock arrival and slack at every SRAM
.. ============================================================================
..
.. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the
.. run: build build, ECO databases of 2026-12-26 05:19, signoff parasitics,
.. checkout 45ee919 with local changes. Edit the script or the layout, not this file.

At the slow corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     1.921  75      1.900 to 1.990  -0.021 to +0.069  64       1.877 to 2.010  -0.044 to +0.089  +0.329  +0.179
``u_fb_a0``        A     1.929  76      1.942 to 2.010  +0.013 to +0.082  64       1.900 to 1.975  -0.028 to +0.046  +0.428  +0.275
``u_fb_a1``        A     1.927  76      1.942 to 2.010  +0.015 to +0.083  64       1.900 to 1.975  -0.028 to +0.048  +0.332  +0.286
``u_fb_b0``        A     1.911  76      1.942 to 2.010  +0.031 to +0.099  64       1.917 to 2.015  +0.005 to +0.103  +0.599  +0.253
``u_fb_b1``        A     1.940  76      1.942 to 2.010  +0.002 to +0.071  64       1.914 to 2.012  -0.026 to +0.072  +0.479  +0.294
``u_fb_c0``        A     1.919  76      1.942 to 2.010  +0.023 to +0.091  64       1.962 to 2.011  +0.043 to +0.092  +0.319  +0.246
``u_fb_c1``        A     1.917  76      1.942 to 2.010  +0.025 to +0.093  64       1.951 to 2.011  +0.034 to +0.094  +0.249  +0.247
``u_fft_buf``      A     2.013  76      1.940 to 2.010  -0.073 to -0.003  64       1.927 to 2.011  -0.086 to -0.002  +0.220  +0.304
``u_ldpc/u_llr0``  A     1.917  10      1.963 to 1.986  +0.046 to +0.069  32       1.952 to 1.993  +0.035 to +0.076  +0.413  +0.262
``u_ldpc/u_llr0``  B     1.918  42      1.957 to 2.002  +0.039 to +0.084  32       1.950 to 1.980  +0.032 to +0.062  +0.552  +0.256
``u_ldpc/u_llr1``  A     1.930  10      1.963 to 1.986  +0.033 to +0.056  32       1.955 to 1.995  +0.025 to +0.066  +0.378  +0.307
``u_ldpc/u_llr1``  B     1.932  42      1.957 to 2.002  +0.025 to +0.070  32       1.954 to 1.995  +0.022 to +0.063  +0.582  +0.281
``u_ldpc/u_msg0``  A     1.918  76      1.932 to 1.987  +0.014 to +0.069  64       1.927 to 1.982  +0.009 to +0.065  +0.566  +0.247
``u_ldpc/u_msg1``  A     1.903  76      1.932 to 1.976  +0.029 to +0.073  64       1.952 to 1.995  +0.049 to +0.092  +0.414  +0.200
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======

At the fast corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     0.858  75      0.844 to 0.890  -0.013 to +0.032  64       0.845 to 0.889  -0.012 to +0.032  +5.271  +0.053
``u_fb_a0``        A     0.878  76      0.852 to 0.942  -0.026 to +0.064  64       0.848 to 0.898  -0.030 to +0.020  +5.251  +0.021
``u_fb_a1``        A     0.877  76      0.852 to 0.895  -0.025 to +0.018  64       0.848 to 0.899  -0.030 to +0.021  +5.217  +0.048
``u_fb_b0``        A     0.874  76      0.852 to 0.942  -0.022 to +0.068  64       0.868 to 0.899  -0.005 to +0.025  +5.281  +0.081
``u_fb_b1``        A     0.870  76      0.852 to 0.899  -0.018 to +0.029  64       0.867 to 0.892  -0.003 to +0.021  +5.259  +0.094
``u_fb_c0``        A     0.834  76      0.852 to 0.899  +0.018 to +0.064  64       0.860 to 0.899  +0.025 to +0.065  +5.197  +0.079
``u_fb_c1``        A     0.832  76      0.852 to 0.898  +0.020 to +0.066  64       0.859 to 0.899  +0.027 to +0.067  +5.158  +0.080
``u_fft_buf``      A     0.891  76      0.840 to 0.890  -0.051 to -0.000  64       0.844 to 0.890  -0.047 to -0.001  +5.170  +0.031
``u_ldpc/u_llr0``  A     0.837  10      0.860 to 0.866  +0.023 to +0.029  32       0.858 to 0.872  +0.021 to +0.035  +5.264  +0.093
``u_ldpc/u_llr0``  B     0.837  42      0.855 to 0.870  +0.018 to +0.033  32       0.857 to 0.871  +0.020 to +0.033  +5.323  +0.070
``u_ldpc/u_llr1``  A     0.847  10      0.860 to 0.866  +0.013 to +0.018  32       0.851 to 0.874  +0.004 to +0.027  +5.226  +0.093
``u_ldpc/u_llr1``  B     0.848  42      0.854 to 0.870  +0.006 to +0.022  32       0.859 to 0.874  +0.010 to +0.026  +5.319  +0.086
``u_ldpc/u_msg0``  A     0.846  76      0.850 to 0.870  +0.003 to +0.024  64       0.847 to 0.875  +0.000 to +0.028  +5.302  +0.062
``u_ldpc/u_msg1``  A     0.832  76      0.850 to 0.866  +0.018 to +0.034  64       0.853 to 0.874  +0.021 to +0.042  +5.217  +0.063
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
