.. ============================================================================
.. 011-clean-signoff.rst : first make signoff of both levels from a clean clone
.. ============================================================================

Run 011: both levels from a clean clone
=======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 6694322 with an empty build folder and no ``make -o``: the RTL with the
refined noise variance, the corrected extraction, the ``eco`` stage and the
fill at both levels. Both levels reached sealed and filled GDS in about 15
minutes, and the partition's sign-off ran beside the top's flow.

The partition passed::

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6.3953e+05 ... power_mw=61.741 period_ns=8.333
             setup_slack_ns=0.43157 hold_slack_ns=0.069234 timed_endpoints=61630

The top failed one check of 29 and passed the rest, the kit's DRC deck with
its density and extra rules among them::

    PASS  drc          3 of 3 items passed, 5804 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_frame_latency=1.0364e+05 synth_cells=51094 die_area_um2=1.024e+07 ...
             power_mw=109.89 period_ns=8.333 setup_slack_ns=0.17809 hold_slack_ns=0.075195
    SIGNOFF FAIL madras_rx (not signed off): 28 passed; failed: electrical; ...

    FAIL  electrical   25 of 28 items passed, 315 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.245 ns (at most 1.2)
            fail slew/mbist/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.245 ns (at most 1.2)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.245 ns (at most 1.2)

The lock check read N/A, because the clone stood where the reference
documents are not found beside it.

Diagnosis
---------

The ``test_mode`` pad's core output drove the two root buffers of the
``test_mode`` tree, placed at the centres of their loads, 2.9 mm away. The
limit is the I/O library's default maximum transition. Case analysis holds
``test_mode`` in every mode, so the timer computes no transition on that net:
the flow's repairs and the ``eco`` stage's check saw none, and the ``eco``
stage also left every pin of a pad cell out of its count. In run 008 the
same net's transition had stayed under the limit.

Fix
---

The ``eco`` stage now leaves out only the pads' board-side pins and their
nets. For each port of ``flow(case_ports)`` (``test_mode``) whose core net
has loads more than ``flow(pad_reach)`` (300 um) from its pad, it inserts a
``sg13g2_buf_8`` beside the pad to drive the net, and routes it
incrementally. On run 011's layout the stage inserted that buffer, and
``signoff run --only electrical`` then passed 28 of 28 items. Run 012 is the
next clean run, on commit e04fb92.

Other results
-------------

Every other check of the top passed (design, size, structure, bench with 15
runs, placement, antenna, grid, crossings, equivalence, parasitics, slack in
every mode and corner, corners, coverage, macros, clocks, exceptions,
constraints, SDC, routing, power, gate-level simulation, IR drop, LVS, RTL,
mutants, DRC, levels and goals). The flat timing of both levels on this run's parasitics gave
+0.143 ns of setup at the slow corner and +0.062 ns of hold at the fast one,
2.499 ns of insertion from the ``clk`` pad, 0.275 ns of skew (0.150 ns fast)
and 1,315 hold cells (1.08% of the cell area). The kit's density deck on
this run's top GDS reported no marker (run 010).
