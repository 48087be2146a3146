.. ============================================================================
.. macro_clock.rst : clock arrival and slack at every SRAM
.. ============================================================================
..
.. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the
.. run: build build, ECO databases of 2026-12-27 12:51, signoff parasitics,
.. checkout 3c18fb8 with local changes. Edit the script or the layout, not this file.

At the slow corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     2.243  75      2.202 to 2.306  -0.041 to +0.062  64       2.222 to 2.297  -0.021 to +0.054  +0.468  +0.247
``u_fb_a0``        A     2.291  76      2.290 to 2.368  -0.001 to +0.077  64       2.215 to 2.324  -0.076 to +0.033  +0.457  +0.245
``u_fb_a1``        A     2.288  76      2.289 to 2.368  +0.001 to +0.080  64       2.213 to 2.327  -0.075 to +0.038  +0.453  +0.304
``u_fb_b0``        A     2.258  76      2.296 to 2.368  +0.038 to +0.111  64       2.262 to 2.353  +0.004 to +0.095  +0.486  +0.279
``u_fb_b1``        A     2.313  76      2.293 to 2.368  -0.020 to +0.055  64       2.259 to 2.382  -0.055 to +0.069  +0.450  +0.297
``u_fb_c0``        A     2.323  76      2.286 to 2.368  -0.037 to +0.045  64       2.244 to 2.318  -0.080 to -0.005  +0.054  +0.289
``u_fb_c1``        A     2.278  76      2.286 to 2.368  +0.009 to +0.091  64       2.257 to 2.318  -0.020 to +0.041  +0.186  +0.211
``u_fft_buf``      A     2.269  76      2.258 to 2.368  -0.012 to +0.099  64       2.245 to 2.330  -0.024 to +0.061  +0.334  +0.319
``u_ldpc/u_llr0``  A     2.124  10      2.219 to 2.259  +0.095 to +0.136  32       2.174 to 2.304  +0.050 to +0.181  +0.621  +0.271
``u_ldpc/u_llr0``  B     2.124  42      2.229 to 2.281  +0.105 to +0.157  32       2.172 to 2.304  +0.048 to +0.181  +0.633  +0.300
``u_ldpc/u_llr1``  A     2.161  10      2.219 to 2.259  +0.058 to +0.098  32       2.185 to 2.260  +0.024 to +0.099  +0.582  +0.271
``u_ldpc/u_llr1``  B     2.157  42      2.212 to 2.281  +0.055 to +0.124  32       2.185 to 2.260  +0.027 to +0.103  +0.599  +0.238
``u_ldpc/u_msg0``  A     2.132  76      2.200 to 2.267  +0.068 to +0.135  64       2.194 to 2.253  +0.062 to +0.121  +0.774  +0.325
``u_ldpc/u_msg1``  A     2.119  76      2.204 to 2.244  +0.086 to +0.126  64       2.178 to 2.224  +0.059 to +0.105  +0.788  +0.207
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======

At the fast corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     0.989  75      0.965 to 1.019  -0.023 to +0.030  64       0.974 to 0.995  -0.015 to +0.007  +5.259  +0.083
``u_fb_a0``        A     0.960  76      0.965 to 1.051  +0.005 to +0.090  64       0.950 to 0.991  -0.010 to +0.030  +5.298  +0.092
``u_fb_a1``        A     0.959  76      0.964 to 1.051  +0.006 to +0.092  64       0.963 to 0.994  +0.004 to +0.035  +5.290  +0.084
``u_fb_b0``        A     0.954  76      0.959 to 1.051  +0.005 to +0.096  64       0.971 to 1.002  +0.016 to +0.047  +5.301  +0.074
``u_fb_b1``        A     0.982  76      0.972 to 1.051  -0.010 to +0.069  64       0.986 to 1.024  +0.003 to +0.041  +5.287  +0.096
``u_fb_c0``        A     1.042  76      0.969 to 1.051  -0.073 to +0.009  64       0.980 to 1.022  -0.062 to -0.020  +5.079  +0.093
``u_fb_c1``        A     0.967  76      0.969 to 1.051  +0.002 to +0.084  64       0.981 to 1.022  +0.014 to +0.055  +5.174  +0.101
``u_fft_buf``      A     0.997  76      0.995 to 1.028  -0.002 to +0.031  64       0.986 to 1.045  -0.012 to +0.048  +5.228  +0.098
``u_ldpc/u_llr0``  A     0.899  10      0.925 to 0.950  +0.026 to +0.051  32       0.922 to 0.968  +0.023 to +0.069  +5.340  +0.086
``u_ldpc/u_llr0``  B     0.899  42      0.942 to 0.971  +0.043 to +0.072  32       0.915 to 0.968  +0.016 to +0.069  +5.339  +0.062
``u_ldpc/u_llr1``  A     0.934  10      0.925 to 0.950  -0.010 to +0.015  32       0.944 to 0.967  +0.009 to +0.032  +5.314  +0.086
``u_ldpc/u_llr1``  B     0.924  42      0.942 to 0.971  +0.018 to +0.047  32       0.944 to 0.967  +0.020 to +0.043  +5.330  +0.074
``u_ldpc/u_msg0``  A     0.901  76      0.941 to 0.968  +0.039 to +0.067  64       0.932 to 0.960  +0.031 to +0.058  +5.371  +0.073
``u_ldpc/u_msg1``  A     0.905  76      0.941 to 0.959  +0.035 to +0.053  64       0.932 to 0.959  +0.027 to +0.054  +5.389  +0.070
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
