.. ============================================================================
.. macro_clock.rst : clock arrival and slack at every SRAM
.. ============================================================================
..
.. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the
.. run: run 012, commit e04fb92,
.. checkout e04fb92. Edit the script or the layout, not this file.

At the slow corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     2.339  75      2.336 to 2.443  -0.003 to +0.104  64       2.343 to 2.431  +0.004 to +0.092  +0.668  +0.308
``u_fb_a0``        A     2.356  76      2.332 to 2.467  -0.024 to +0.111  64       2.407 to 2.426  +0.051 to +0.070  +0.660  +0.299
``u_fb_a1``        A     2.357  76      2.332 to 2.448  -0.025 to +0.091  64       2.407 to 2.426  +0.050 to +0.069  +0.673  +0.332
``u_fb_b0``        A     2.393  76      2.332 to 2.467  -0.061 to +0.075  64       2.341 to 2.471  -0.052 to +0.078  +0.507  +0.264
``u_fb_b1``        A     2.392  76      2.332 to 2.449  -0.060 to +0.058  64       2.351 to 2.447  -0.040 to +0.055  +0.526  +0.284
``u_fb_c0``        A     2.368  76      2.332 to 2.449  -0.036 to +0.081  64       2.338 to 2.433  -0.030 to +0.065  +0.315  +0.273
``u_fb_c1``        A     2.308  76      2.332 to 2.447  +0.025 to +0.140  64       2.407 to 2.432  +0.099 to +0.125  +0.393  +0.268
``u_fft_buf``      A     2.304  76      2.320 to 2.439  +0.016 to +0.135  64       2.342 to 2.439  +0.038 to +0.135  +0.422  +0.287
``u_ldpc/u_llr0``  A     2.239  10      2.285 to 2.307  +0.046 to +0.069  32       2.273 to 2.315  +0.035 to +0.076  +0.413  +0.262
``u_ldpc/u_llr0``  B     2.240  42      2.279 to 2.324  +0.039 to +0.084  32       2.272 to 2.302  +0.032 to +0.062  +0.552  +0.256
``u_ldpc/u_llr1``  A     2.252  10      2.285 to 2.307  +0.033 to +0.056  32       2.277 to 2.317  +0.025 to +0.066  +0.378  +0.307
``u_ldpc/u_llr1``  B     2.254  42      2.279 to 2.324  +0.025 to +0.070  32       2.276 to 2.317  +0.022 to +0.063  +0.582  +0.281
``u_ldpc/u_msg0``  A     2.240  76      2.254 to 2.308  +0.014 to +0.069  64       2.249 to 2.304  +0.009 to +0.065  +0.566  +0.247
``u_ldpc/u_msg1``  A     2.225  76      2.254 to 2.297  +0.029 to +0.073  64       2.274 to 2.317  +0.049 to +0.092  +0.414  +0.200
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======

At the fast corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     0.986  75      0.982 to 1.032  -0.004 to +0.046  64       0.972 to 1.071  -0.014 to +0.085  +5.355  +0.101
``u_fb_a0``        A     1.016  76      0.982 to 1.039  -0.034 to +0.023  64       1.025 to 1.042  +0.009 to +0.026  +5.323  +0.067
``u_fb_a1``        A     1.016  76      0.982 to 1.057  -0.035 to +0.040  64       1.025 to 1.042  +0.009 to +0.026  +5.339  +0.064
``u_fb_b0``        A     0.987  76      0.982 to 1.035  -0.005 to +0.049  64       0.982 to 1.011  -0.005 to +0.024  +5.291  +0.095
``u_fb_b1``        A     0.986  76      0.982 to 1.035  -0.004 to +0.050  64       0.973 to 1.011  -0.013 to +0.025  +5.297  +0.092
``u_fb_c0``        A     1.022  76      0.982 to 1.035  -0.040 to +0.013  64       0.988 to 1.069  -0.034 to +0.047  +5.158  +0.106
``u_fb_c1``        A     0.984  76      0.982 to 1.035  -0.002 to +0.051  64       0.991 to 1.069  +0.007 to +0.085  +5.180  +0.089
``u_fft_buf``      A     0.966  76      0.982 to 1.010  +0.016 to +0.044  64       0.983 to 1.036  +0.017 to +0.070  +5.259  +0.097
``u_ldpc/u_llr0``  A     0.926  10      0.949 to 0.955  +0.023 to +0.029  32       0.947 to 0.961  +0.021 to +0.035  +5.264  +0.093
``u_ldpc/u_llr0``  B     0.927  42      0.945 to 0.960  +0.018 to +0.033  32       0.946 to 0.960  +0.020 to +0.033  +5.323  +0.071
``u_ldpc/u_llr1``  A     0.937  10      0.949 to 0.955  +0.013 to +0.018  32       0.941 to 0.963  +0.004 to +0.027  +5.226  +0.093
``u_ldpc/u_llr1``  B     0.938  42      0.944 to 0.960  +0.006 to +0.022  32       0.948 to 0.963  +0.010 to +0.026  +5.319  +0.086
``u_ldpc/u_msg0``  A     0.936  76      0.939 to 0.959  +0.003 to +0.024  64       0.936 to 0.964  +0.000 to +0.028  +5.302  +0.062
``u_ldpc/u_msg1``  A     0.921  76      0.939 to 0.955  +0.018 to +0.034  64       0.942 to 0.963  +0.021 to +0.042  +5.217  +0.063
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
