.. ============================================================================
.. macro_clock.rst : clock arrival and slack at every SRAM
.. ============================================================================
..
.. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the
.. run: run 013, commit a154769, ECO databases of 2026-12-26 01:39, signoff parasitics,
.. checkout a154769 with local changes. Edit the script or the layout, not this file.

At the slow corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     2.048  75      2.080 to 2.181  +0.032 to +0.133  64       2.097 to 2.180  +0.049 to +0.132  +0.553  +0.213
``u_fb_a0``        A     2.093  76      2.094 to 2.182  +0.001 to +0.089  64       2.077 to 2.189  -0.017 to +0.096  +0.336  +0.299
``u_fb_a1``        A     2.092  76      2.094 to 2.188  +0.002 to +0.096  64       2.034 to 2.193  -0.058 to +0.101  +0.410  +0.237
``u_fb_b0``        A     2.133  76      2.094 to 2.212  -0.039 to +0.079  64       2.131 to 2.199  -0.002 to +0.066  +0.345  +0.322
``u_fb_b1``        A     2.158  76      2.094 to 2.170  -0.064 to +0.012  64       2.142 to 2.189  -0.016 to +0.031  +0.559  +0.336
``u_fb_c0``        A     2.070  76      2.094 to 2.155  +0.025 to +0.086  64       2.086 to 2.175  +0.016 to +0.105  +0.324  +0.230
``u_fb_c1``        A     2.085  76      2.094 to 2.155  +0.010 to +0.071  64       2.088 to 2.175  +0.003 to +0.090  +0.304  +0.246
``u_fft_buf``      A     2.074  76      2.048 to 2.156  -0.026 to +0.081  64       2.059 to 2.113  -0.015 to +0.039  +0.447  +0.220
``u_ldpc/u_llr0``  A     2.096  10      2.142 to 2.164  +0.046 to +0.069  32       2.130 to 2.172  +0.035 to +0.076  +0.413  +0.262
``u_ldpc/u_llr0``  B     2.097  42      2.136 to 2.181  +0.039 to +0.084  32       2.129 to 2.159  +0.032 to +0.062  +0.552  +0.256
``u_ldpc/u_llr1``  A     2.109  10      2.142 to 2.164  +0.033 to +0.056  32       2.134 to 2.174  +0.025 to +0.066  +0.378  +0.307
``u_ldpc/u_llr1``  B     2.111  42      2.136 to 2.181  +0.025 to +0.070  32       2.133 to 2.174  +0.022 to +0.063  +0.582  +0.281
``u_ldpc/u_msg0``  A     2.096  76      2.110 to 2.165  +0.014 to +0.069  64       2.106 to 2.161  +0.009 to +0.065  +0.566  +0.247
``u_ldpc/u_msg1``  A     2.082  76      2.110 to 2.154  +0.029 to +0.073  64       2.131 to 2.174  +0.049 to +0.092  +0.414  +0.200
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======

At the fast corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     0.903  75      0.900 to 0.934  -0.003 to +0.031  64       0.900 to 0.941  -0.003 to +0.038  +5.292  +0.033
``u_fb_a0``        A     0.895  76      0.900 to 0.943  +0.005 to +0.048  64       0.907 to 0.970  +0.012 to +0.075  +5.236  +0.075
``u_fb_a1``        A     0.895  76      0.900 to 0.943  +0.006 to +0.049  64       0.887 to 0.971  -0.008 to +0.077  +5.259  -0.000
``u_fb_b0``        A     0.893  76      0.909 to 0.954  +0.016 to +0.061  64       0.904 to 0.938  +0.011 to +0.046  +5.256  +0.104
``u_fb_b1``        A     0.924  76      0.904 to 0.943  -0.020 to +0.019  64       0.902 to 0.936  -0.022 to +0.012  +5.298  +0.097
``u_fb_c0``        A     0.896  76      0.900 to 0.943  +0.003 to +0.047  64       0.902 to 0.947  +0.005 to +0.051  +5.184  +0.083
``u_fb_c1``        A     0.905  76      0.899 to 0.948  -0.006 to +0.043  64       0.902 to 0.947  -0.003 to +0.042  +5.172  +0.092
``u_fft_buf``      A     0.903  76      0.894 to 0.943  -0.009 to +0.040  64       0.890 to 0.925  -0.013 to +0.023  +5.283  +0.048
``u_ldpc/u_llr0``  A     0.884  10      0.907 to 0.913  +0.023 to +0.029  32       0.905 to 0.919  +0.021 to +0.035  +5.264  +0.093
``u_ldpc/u_llr0``  B     0.885  42      0.903 to 0.918  +0.018 to +0.033  32       0.904 to 0.918  +0.020 to +0.033  +5.323  +0.070
``u_ldpc/u_llr1``  A     0.895  10      0.907 to 0.913  +0.013 to +0.018  32       0.898 to 0.921  +0.004 to +0.027  +5.226  +0.093
``u_ldpc/u_llr1``  B     0.896  42      0.902 to 0.918  +0.006 to +0.022  32       0.906 to 0.921  +0.010 to +0.026  +5.319  +0.086
``u_ldpc/u_msg0``  A     0.894  76      0.897 to 0.917  +0.003 to +0.024  64       0.894 to 0.922  +0.000 to +0.028  +5.302  +0.062
``u_ldpc/u_msg1``  A     0.879  76      0.897 to 0.913  +0.018 to +0.034  64       0.900 to 0.921  +0.021 to +0.042  +5.217  +0.063
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
