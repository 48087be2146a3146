.. ============================================================================
.. macro_clock.rst : clock arrival and slack at every SRAM
.. ============================================================================
..
.. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the
.. run: build /var/cache/h-eco, ECO databases of 2026-12-25 13:31, flow parasitics,
.. checkout d449478 with local changes. Edit the script or the layout, not this file.

At the slow corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     1.902  75      1.911 to 1.960  +0.009 to +0.058  64       1.886 to 1.976  -0.016 to +0.074  +0.463  +0.254
``u_fb_a0``        A     1.926  76      1.913 to 1.997  -0.013 to +0.072  64       1.931 to 1.958  +0.005 to +0.032  +0.596  +0.269
``u_fb_a1``        A     1.892  76      1.913 to 1.997  +0.021 to +0.105  64       1.930 to 1.968  +0.038 to +0.077  +0.582  +0.480
``u_fb_b0``        A     1.936  76      1.913 to 1.997  -0.024 to +0.061  64       1.946 to 2.051  +0.010 to +0.115  +0.649  +0.244
``u_fb_b1``        A     1.934  76      1.913 to 1.997  -0.021 to +0.063  64       1.929 to 2.051  -0.004 to +0.117  +0.626  +0.247
``u_fb_c0``        A     1.907  76      1.913 to 1.997  +0.006 to +0.090  64       1.929 to 2.001  +0.022 to +0.094  +0.176  +0.251
``u_fb_c1``        A     1.889  76      1.913 to 1.997  +0.023 to +0.108  64       1.917 to 1.997  +0.027 to +0.108  +0.261  +0.186
``u_fft_buf``      A     1.846  76      1.913 to 2.006  +0.066 to +0.160  64       1.886 to 1.961  +0.040 to +0.115  +0.401  +0.281
``u_ldpc/u_llr0``  A     1.892  10      1.933 to 1.952  +0.040 to +0.060  32       1.926 to 1.965  +0.034 to +0.073  +0.409  +0.269
``u_ldpc/u_llr0``  B     1.893  42      1.930 to 1.976  +0.037 to +0.083  32       1.925 to 1.949  +0.032 to +0.056  +0.548  +0.265
``u_ldpc/u_llr1``  A     1.902  10      1.933 to 1.952  +0.030 to +0.050  32       1.923 to 1.971  +0.021 to +0.068  +0.395  +0.313
``u_ldpc/u_llr1``  B     1.905  42      1.930 to 1.975  +0.025 to +0.070  32       1.928 to 1.968  +0.024 to +0.063  +0.580  +0.294
``u_ldpc/u_msg0``  A     1.891  76      1.908 to 1.962  +0.017 to +0.072  64       1.905 to 1.958  +0.015 to +0.067  +0.566  +0.258
``u_ldpc/u_msg1``  A     1.876  76      1.908 to 1.951  +0.033 to +0.075  64       1.926 to 1.968  +0.050 to +0.092  +0.426  +0.206
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======

At the fast corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     0.809  75      0.795 to 0.838  -0.014 to +0.029  64       0.800 to 0.821  -0.009 to +0.011  +5.308  +0.090
``u_fb_a0``        A     0.790  76      0.798 to 0.852  +0.007 to +0.062  64       0.796 to 0.819  +0.006 to +0.029  +5.328  +0.085
``u_fb_a1``        A     0.810  76      0.797 to 0.852  -0.014 to +0.041  64       0.794 to 0.823  -0.016 to +0.012  +5.281  +0.102
``u_fb_b0``        A     0.806  76      0.801 to 0.837  -0.005 to +0.030  64       0.809 to 0.851  +0.002 to +0.045  +5.332  +0.048
``u_fb_b1``        A     0.805  76      0.801 to 0.837  -0.004 to +0.032  64       0.801 to 0.847  -0.004 to +0.042  +5.335  +0.049
``u_fb_c0``        A     0.820  76      0.801 to 0.837  -0.019 to +0.016  64       0.801 to 0.843  -0.019 to +0.023  +5.145  +0.072
``u_fb_c1``        A     0.789  76      0.801 to 0.837  +0.012 to +0.047  64       0.800 to 0.847  +0.010 to +0.058  +5.189  +0.079
``u_fft_buf``      A     0.785  76      0.805 to 0.843  +0.020 to +0.058  64       0.800 to 0.836  +0.015 to +0.051  +5.245  +0.055
``u_ldpc/u_llr0``  A     0.791  10      0.809 to 0.814  +0.018 to +0.023  32       0.810 to 0.820  +0.019 to +0.030  +5.263  +0.095
``u_ldpc/u_llr0``  B     0.791  42      0.808 to 0.823  +0.017 to +0.032  32       0.810 to 0.819  +0.019 to +0.028  +5.322  +0.078
``u_ldpc/u_llr1``  A     0.798  10      0.809 to 0.814  +0.010 to +0.015  32       0.808 to 0.824  +0.010 to +0.026  +5.243  +0.097
``u_ldpc/u_llr1``  B     0.800  42      0.808 to 0.822  +0.009 to +0.022  32       0.811 to 0.824  +0.011 to +0.025  +5.323  +0.091
``u_ldpc/u_msg0``  A     0.798  76      0.806 to 0.822  +0.009 to +0.025  64       0.804 to 0.827  +0.007 to +0.029  +5.308  +0.070
``u_ldpc/u_msg1``  A     0.785  76      0.806 to 0.818  +0.021 to +0.033  64       0.806 to 0.824  +0.021 to +0.039  +5.239  +0.061
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
