.. ============================================================================
.. macro_clock.rst : clock arrival and slack at every SRAM
.. ============================================================================
..
.. Written by scripts/macro_clock_table.tcl (make macro-clock-table) from the
.. run: build build, ECO databases of 2026-12-26 19:54, signoff parasitics,
.. checkout 96a043e with local changes. Edit the script or the layout, not this file.

At the slow corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     2.107  75      2.046 to 2.147  -0.061 to +0.040  64       2.071 to 2.124  -0.036 to +0.018  +0.469  +0.262
``u_fb_a0``        A     2.045  76      2.072 to 2.131  +0.027 to +0.086  64       2.083 to 2.143  +0.037 to +0.097  +0.592  +0.223
``u_fb_a1``        A     2.135  76      2.072 to 2.131  -0.062 to -0.003  64       2.045 to 2.144  -0.089 to +0.009  +0.512  +0.383
``u_fb_b0``        A     2.130  76      2.072 to 2.179  -0.057 to +0.049  64       2.074 to 2.179  -0.056 to +0.050  +0.470  +0.324
``u_fb_b1``        A     2.080  76      2.072 to 2.178  -0.008 to +0.098  64       2.100 to 2.180  +0.020 to +0.100  +0.498  +0.293
``u_fb_c0``        A     2.050  76      2.071 to 2.156  +0.021 to +0.105  64       2.074 to 2.112  +0.023 to +0.062  +0.270  +0.230
``u_fb_c1``        A     2.039  76      2.071 to 2.156  +0.033 to +0.117  64       2.074 to 2.123  +0.035 to +0.084  +0.293  +0.218
``u_fft_buf``      A     2.109  76      2.066 to 2.151  -0.044 to +0.041  64       2.124 to 2.151  +0.014 to +0.041  +0.555  +0.280
``u_ldpc/u_llr0``  A     1.987  10      2.084 to 2.109  +0.097 to +0.122  32       2.052 to 2.140  +0.065 to +0.152  +0.665  +0.291
``u_ldpc/u_llr0``  B     1.993  42      2.086 to 2.122  +0.092 to +0.129  32       2.052 to 2.140  +0.058 to +0.146  +0.638  +0.254
``u_ldpc/u_llr1``  A     1.988  10      2.084 to 2.109  +0.096 to +0.121  32       2.078 to 2.109  +0.090 to +0.121  +0.652  +0.319
``u_ldpc/u_llr1``  B     1.989  42      2.086 to 2.123  +0.097 to +0.134  32       2.078 to 2.109  +0.089 to +0.120  +0.654  +0.332
``u_ldpc/u_msg0``  A     1.986  76      2.065 to 2.125  +0.078 to +0.139  64       2.064 to 2.125  +0.078 to +0.139  +0.774  +0.312
``u_ldpc/u_msg1``  A     1.987  76      2.057 to 2.125  +0.070 to +0.138  64       2.060 to 2.096  +0.073 to +0.109  +0.772  +0.219
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======

At the fast corner the figures are those of the table below, in ns.

=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
SRAM               Port  Clock  Launch  Launch          Launch less       Capture  Capture         Capture less      Setup   Hold
                         pin    flops   arrival         clock pin         flops    arrival         clock pin         slack   slack
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
``u_est_mem``      A     0.958  75      0.910 to 0.978  -0.048 to +0.020  64       0.910 to 0.974  -0.048 to +0.016  +5.177  +0.094
``u_fb_a0``        A     0.888  76      0.901 to 0.966  +0.012 to +0.078  64       0.907 to 0.941  +0.018 to +0.052  +5.333  +0.076
``u_fb_a1``        A     0.941  76      0.901 to 0.966  -0.041 to +0.025  64       0.907 to 0.945  -0.035 to +0.004  +5.286  +0.048
``u_fb_b0``        A     0.936  76      0.908 to 0.966  -0.028 to +0.030  64       0.911 to 0.982  -0.025 to +0.046  +5.275  +0.108
``u_fb_b1``        A     0.930  76      0.910 to 0.966  -0.019 to +0.036  64       0.913 to 0.981  -0.017 to +0.051  +5.262  +0.080
``u_fb_c0``        A     0.927  76      0.910 to 0.966  -0.017 to +0.039  64       0.912 to 0.964  -0.014 to +0.037  +5.168  +0.086
``u_fb_c1``        A     0.923  76      0.910 to 0.966  -0.013 to +0.043  64       0.912 to 0.963  -0.011 to +0.040  +5.169  +0.077
``u_fft_buf``      A     0.960  76      0.901 to 0.978  -0.059 to +0.019  64       0.961 to 0.981  +0.002 to +0.022  +5.317  +0.091
``u_ldpc/u_llr0``  A     0.894  10      0.937 to 0.947  +0.044 to +0.053  32       0.927 to 0.959  +0.033 to +0.066  +5.364  +0.093
``u_ldpc/u_llr0``  B     0.896  42      0.939 to 0.954  +0.043 to +0.058  32       0.926 to 0.959  +0.030 to +0.063  +5.357  +0.100
``u_ldpc/u_llr1``  A     0.888  10      0.937 to 0.947  +0.049 to +0.059  32       0.930 to 0.944  +0.042 to +0.056  +5.362  +0.116
``u_ldpc/u_llr1``  B     0.888  42      0.939 to 0.954  +0.051 to +0.066  32       0.930 to 0.943  +0.042 to +0.056  +5.364  +0.107
``u_ldpc/u_msg0``  A     0.894  76      0.926 to 0.952  +0.032 to +0.058  64       0.932 to 0.957  +0.038 to +0.063  +5.396  +0.103
``u_ldpc/u_msg1``  A     0.887  76      0.923 to 0.952  +0.036 to +0.064  64       0.926 to 0.942  +0.038 to +0.055  +5.393  +0.081
=================  ====  =====  ======  ==============  ================  =======  ==============  ================  ======  ======
