.. ============================================================================
.. macro_clock.rst : clock arrival and slack at every SRAM
.. ============================================================================
..
.. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the
.. run: build build, ECO databases of 2026-12-27 07:29, signoff parasitics,
.. checkout 89997fd with local changes. Edit the script or the layout, not this file.

At the slow corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     2.155  75      2.208 to 2.315  +0.053 to +0.160  64       2.201 to 2.323  +0.046 to +0.168  +0.378  +0.269
``u_fb_a0``        A     2.202  76      2.209 to 2.296  +0.007 to +0.094  64       2.223 to 2.280  +0.021 to +0.078  +0.571  +0.281
``u_fb_a1``        A     2.216  76      2.209 to 2.296  -0.007 to +0.079  64       2.221 to 2.282  +0.004 to +0.065  +0.538  +0.292
``u_fb_b0``        A     2.216  76      2.209 to 2.296  -0.007 to +0.079  64       2.238 to 2.306  +0.021 to +0.089  +0.549  +0.333
``u_fb_b1``        A     2.208  76      2.209 to 2.296  +0.001 to +0.088  64       2.228 to 2.296  +0.020 to +0.088  +0.586  +0.292
``u_fb_c0``        A     2.161  76      2.209 to 2.296  +0.048 to +0.135  64       2.222 to 2.324  +0.061 to +0.163  +0.244  +0.247
``u_fb_c1``        A     2.162  76      2.209 to 2.296  +0.047 to +0.134  64       2.212 to 2.318  +0.050 to +0.156  +0.268  +0.259
``u_fft_buf``      A     2.197  76      2.191 to 2.294  -0.006 to +0.098  64       2.204 to 2.277  +0.008 to +0.080  +0.294  +0.307
``u_ldpc/u_llr0``  A     2.047  10      2.142 to 2.183  +0.095 to +0.136  32       2.097 to 2.228  +0.050 to +0.181  +0.621  +0.271
``u_ldpc/u_llr0``  B     2.047  42      2.152 to 2.204  +0.105 to +0.157  32       2.095 to 2.228  +0.048 to +0.181  +0.633  +0.300
``u_ldpc/u_llr1``  A     2.084  10      2.142 to 2.183  +0.058 to +0.098  32       2.108 to 2.183  +0.024 to +0.099  +0.582  +0.271
``u_ldpc/u_llr1``  B     2.081  42      2.135 to 2.204  +0.055 to +0.124  32       2.108 to 2.183  +0.027 to +0.103  +0.599  +0.238
``u_ldpc/u_msg0``  A     2.055  76      2.123 to 2.190  +0.068 to +0.135  64       2.117 to 2.176  +0.062 to +0.121  +0.774  +0.325
``u_ldpc/u_msg1``  A     2.042  76      2.128 to 2.168  +0.086 to +0.126  64       2.101 to 2.147  +0.059 to +0.105  +0.788  +0.207
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======

At the fast corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     0.985  75      0.993 to 1.049  +0.008 to +0.063  64       0.981 to 1.025  -0.004 to +0.039  +5.201  +0.084
``u_fb_a0``        A     0.957  76      0.984 to 1.030  +0.027 to +0.073  64       0.977 to 0.993  +0.020 to +0.036  +5.330  +0.095
``u_fb_a1``        A     0.967  76      0.984 to 1.030  +0.017 to +0.064  64       0.982 to 1.000  +0.015 to +0.034  +5.310  +0.098
``u_fb_b0``        A     1.016  76      0.984 to 1.030  -0.032 to +0.014  64       0.988 to 1.026  -0.028 to +0.009  +5.246  +0.097
``u_fb_b1``        A     1.013  76      0.984 to 1.030  -0.029 to +0.018  64       0.969 to 1.012  -0.044 to -0.001  +5.264  +0.097
``u_fb_c0``        A     0.975  76      0.981 to 1.030  +0.007 to +0.055  64       0.978 to 1.026  +0.003 to +0.051  +5.162  +0.091
``u_fb_c1``        A     0.976  76      0.980 to 1.030  +0.005 to +0.055  64       0.978 to 1.025  +0.002 to +0.049  +5.153  +0.088
``u_fft_buf``      A     1.010  76      0.976 to 1.037  -0.034 to +0.027  64       1.006 to 1.058  -0.004 to +0.047  +5.207  +0.089
``u_ldpc/u_llr0``  A     0.907  10      0.933 to 0.958  +0.026 to +0.051  32       0.931 to 0.976  +0.023 to +0.069  +5.340  +0.086
``u_ldpc/u_llr0``  B     0.907  42      0.950 to 0.979  +0.043 to +0.072  32       0.923 to 0.976  +0.016 to +0.069  +5.339  +0.062
``u_ldpc/u_llr1``  A     0.943  10      0.933 to 0.958  -0.010 to +0.015  32       0.952 to 0.975  +0.009 to +0.032  +5.314  +0.086
``u_ldpc/u_llr1``  B     0.932  42      0.950 to 0.979  +0.018 to +0.047  32       0.952 to 0.975  +0.020 to +0.043  +5.330  +0.074
``u_ldpc/u_msg0``  A     0.909  76      0.949 to 0.976  +0.039 to +0.067  64       0.940 to 0.968  +0.031 to +0.058  +5.371  +0.073
``u_ldpc/u_msg1``  A     0.914  76      0.949 to 0.967  +0.035 to +0.053  64       0.940 to 0.967  +0.027 to +0.054  +5.389  +0.070
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
