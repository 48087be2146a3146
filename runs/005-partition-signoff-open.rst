.. ============================================================================
.. 005-partition-signoff-open.rst : the partition's whole sign-off, OPEN
.. ============================================================================

Run 005: the partition's whole sign-off after the bench fixes
=============================================================

The whole sign-off of ``ldpc_dec`` ran again on run 003's layout once the
benches judged nothing before the first reset and started ``rst_n`` high, and
recorded its figures in ``runs/signoff.csv``. Gate-level simulation now passes
on the synthesized and the final netlists from every start state. The only
open item is the mutant bar, listed with its reasons in ``signoff/pending``::

    PASS  gatesim      14 of 14 items passed, 2438 s
    OPEN  mutants      1 of 2 items passed, 3344 s
    PASS  rtl          7 of 7 items passed, 3601 s
    figures: bench_iteration_cycles=805 bench_lanes=8 bench_loop_excess=8 synth_cells=28093
             cell_area_um2=6.3953e+05 power_mw=61.741 setup_slack_ns=0.43157 hold_slack_ns=0.069234
    SIGNOFF OPEN ldpc_dec (not signed off): 28 passed; open: mutants
