.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

Runs
====

Each run that decided something has a record in this folder. The table below
gives the stage each reached and its figures at the slow corner (WNS and TNS in
ns, hold in ns at the fast corner, global-route overflow, router DRC count,
standard-cell area in um2).

=====  ==========  =============  =======  ========  ======  ========  =====  ==========
Run    Level       Stage          WNS      TNS       Hold    Overflow  DRC    Area
=====  ==========  =============  =======  ========  ======  ========  =====  ==========
001    ldpc_dec    place_detail   -0.192   -1.04     n/a     n/a       n/a    489,457
001    madras_rx   place_detail   -1.800   -103.1    n/a     n/a       n/a    812,321
002    ldpc_dec    final          +0.254   0         +0.043  0         0      n/a
002    madras_rx   final          -2.673   -1958     +0.077  0         0      n/a
003    ldpc_dec    final          +0.415   0         +0.076  0         0      639,534
004    madras_rx   final          -2.803   -2556.7   +0.021  1         0      n/a
006    madras_rx   sign-off       +0.310   0         +0.035  n/a       n/a    n/a
007    ldpc_dec    sign-off       +0.432   0         +0.069  1         0      639,534
008    madras_rx   sign-off       +0.285   0         +0.027  4         0      n/a
009    ldpc_dec    eco            +0.395   0         +0.061  n/a       0      n/a
009    madras_rx   eco            +0.176   0         +0.048  n/a       0      n/a
010    ldpc_dec    fill           +0.378   0         +0.085  n/a       n/a    n/a
010    madras_rx   fill           +0.004   0         +0.092  n/a       n/a    n/a
011    ldpc_dec    sign-off       +0.432   0         +0.069  n/a       0      639,534
011    madras_rx   sign-off       +0.178   0         +0.075  n/a       0      918,990
012    ldpc_dec    release        +0.432   0         +0.069  n/a       0      639,534
012    madras_rx   release        +0.178   0         +0.075  n/a       0      919,342
013    ldpc_dec    release        +0.432   0         +0.069  n/a       0      639,534
013    madras_rx   sign-off       +0.351   0         +0.012  n/a       0      972,105
014    madras_rx   eco            +0.243   0         +0.042  n/a       0      967,008
015    ldpc_dec    release        +0.432   0         +0.069  n/a       0      639,534
015    madras_rx   sign-off       +0.246   0         +0.030  n/a       0      967,008
016    madras_rx   antenna        n/a      n/a       n/a     n/a       n/a    n/a
017    ldpc_dec    release        +0.432   0         +0.069  n/a       0      639,534
017    madras_rx   sign-off       +0.246   0         +0.030  n/a       0      967,008
018    ldpc_dec    sign-off       +0.389   0         +0.062  n/a       n/a    n/a
018    madras_rx   sign-off       +0.228   0         +0.021  n/a       n/a    n/a
019    ldpc_dec    release        +0.640   0         +0.081  n/a       0      650,281
019    madras_rx   sign-off       +0.237   0         +0.048  n/a       0      965,107
020    ldpc_dec    release        +0.582   0         +0.062  n/a       0      649,361
020    madras_rx   sign-off       +0.179   0         +0.084  n/a       0      966,427
021    ldpc_dec    release        +0.582   0         +0.062  n/a       0      649,361
021    madras_rx   sign-off       +0.054   0         +0.074  n/a       0      965,869
=====  ==========  =============  =======  ========  ======  ========  =====  ==========

Run 016 built nothing: it ran the strict antenna check on run 015's GDS and
the top's mutant check again; that check was taken out before run 017. Run
017 cut release 1.1 from a clean clone of commit da588d2: its layouts are run
015's byte for byte, the partition is signed off, and the top is open on its
mutant check alone. Run 018 built nothing: it timed release 1.1's build on both
Liberty revisions. Run 019 cut release 1.2 from a clean clone of commit
96a043e: the partition is signed off, and the top is open on its mutant
check alone. Run 020 built release 1.3 from a clean clone of commit 89997fd:
the partition is signed off, and the top fails its rtl check and is open on
its mutant check. Run 021 built release 1.3 again from a clean clone of
commit 3c18fb8, with the settings taken into range in each unit: the
partition is signed off, and the top is open on its mutant check alone.
