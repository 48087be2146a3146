.. ============================================================================
.. 012-release.rst : both levels signed off from a clean clone, release 1.0
.. ============================================================================

Run 012: signed off, release 1.0
================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit e04fb92, beside the reference documents so that the lock check
compares the limits, with an empty build folder and no ``make -o``. It built
both levels to sealed and filled GDS, ran the partition's sign-off beside the
top's flow and then the top's, and ended with ``make signoff-checks``, in 138
minutes::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    madras_rx: SIGNOFF PASS madras_rx: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: PASS
    SIGNOFF CHECKS PASS

The top's run, in excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 77 s
    PASS  electrical   28 of 28 items passed, 278 s
    PASS  slack        72 of 72 items passed, 290 s
    PASS  ir           2 of 2 items passed, 1816 s
    PASS  mutants      2 of 2 items passed, 3223 s
    PASS  drc          3 of 3 items passed, 4931 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_frame_latency=1.0364e+05 synth_cells=51094 die_area_um2=1.024e+07 cell_area_um2=9.1934e+05
             power_mw=109.89 period_ns=8.333 setup_slack_ns=0.1781 hold_slack_ns=0.075227 timed_endpoints=70327

The release runs (``signoff run signoff/NAME.toml --release``, as ``make
release`` runs them) on the same build passed too; at the top they leave out
the kit's extra DRC rules, which the whole run above included::

    SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS madras_rx: 31 passed; not applicable: frozen, rebuilt, faults

The ``eco`` stage inserted the buffer beside the ``test_mode`` pad that run
011 lacked, with hold buffers and slew repairs. ``signoff/pending`` is empty.

Figures
-------

The table below gives the worst slacks (ns) of each level alone, as the
sign-off command timed it with the partition's views at the top, and of the
flat timing of both levels with the run's parasitics, without and with the
metal fill tied to ground (``make fill-timing`` and ``make flat-timing
FLAT_PARASITICS=fill``, on this build).

==============================  ==========  ==========
Figure                          Setup slow  Hold fast
==============================  ==========  ==========
``ldpc_dec`` sign-off           +0.432      +0.069
``madras_rx`` sign-off          +0.178      +0.075
Flat, sign-off parasitics       +0.143      +0.062
Flat, with fill                 +0.004      +0.085
==============================  ==========  ==========

The flat timing gave 2.500 ns of insertion from the ``clk`` pad at the slow
corner, 0.275 ns of skew over 12,249 flip-flops and 28 SRAM clock pins
(0.150 ns fast) and 1,315 hold cells (1.08% of the standard-cell area). The
static drop at the top is 0.763% on VDD and 0.549% on VSS (at most 2%), and
0.091% and 0.148% in the partition (at most 1%). The floorplan check read
53.2% utilization of the top at the first placement (53.8% routed) and 56.0%
in the partition. Power is 109.9 mW for the chip with the partition's 61.7 mW.

The top's mutant check passed with the survivors 12, 15, 25 and 28 of its
draw over all modules, the same as before the noise-variance change; section
7.1 of the verification plan gives for each why no specified behaviour at the
ports differs.
