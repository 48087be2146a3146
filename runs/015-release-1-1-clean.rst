.. ============================================================================
.. 015-release-1-1-clean.rst : release 1.1 from a clean clone, top open
.. ============================================================================

Run 015: release 1.1 from a clean clone, the top open on its mutant check
=========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 45ee919, beside the reference documents so that the lock check
compares the limits, with an empty build folder and no ``make -o``. It built
both levels with the top synthesized for area (run 014) and the eco stage's
hold margin, in 156 minutes::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    madras_rx: SIGNOFF OPEN madras_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own checks: PASS

The partition's release run (``make release SIGNOFF_LEVELS=ldpc_dec``) on
the same build passed, ``SIGNOFF PASS ldpc_dec: 30 passed``. The top's
mutant check is the one item open, with the tool row of ``signoff/pending``;
its result is given below. The top's release run (``make release
SIGNOFF_LEVELS=madras_rx``, 6 cores) on the same build passed every other
check, the record's 17 figures among them, and failed on the mutant check,
which a release run does not admit as open::

    madras_rx: SIGNOFF FAIL madras_rx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Partition
---------

The partition's layout is that of runs 012 and 013. Its eco stage found
+0.378 ns setup and +0.085 ns hold with the trial fill, +0.395 ns and
+0.061 ns without, and nothing to repair. Its GDS has the checksum of
release 1.0's::

    7f351679081366002d552456c1e3b6eecb4bb1f2b925f6a3d729a53fc8e39312  ldpc_dec.gds (runs 012, 013 and 015)

The top's GDS is
7e39a90085f6c588e8da14aecf051de27bac395b0a3757fde844f7f40cc5c967.

Top
---

The top's flow reproduced run 014 byte for byte from the synthesis to the
detailed route. The eco stage repaired setup in one round::

    ECO madras_rx found: setup -0.302 ns and hold 0.061 ns with the trial fill, -0.107 ns and 0.051 ns without, 9 slew, capacitance or fanout violations
    ECO madras_rx after round 1: setup 0.125 ns and hold 0.061 ns with the trial fill, 0.243 ns and 0.042 ns without, 0 slew, capacitance or fanout violations

The mutant check gave the verdict of run 013, with the same survivors::

    OPEN  mutants      1 of 2 items passed, 3508 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 6 (all): rtl/frontend/fft_write_queue.sv:28: u_core.u_front_end.u_fft_engine.u_write_queue.entry_addr is never reset

The project's own checks (``make signoff-checks``) passed every item::

    PASS utilization: 54.0% (cells 1569037 um2, macros 1745402 um2, core 6139440 um2), target 52% +- 2
    PASS setup/slow/func: worst slack 0.220 ns, TNS 0.000 ns        (flat-timing)
    PASS hold/fast/func: worst slack 0.021 ns, TNS 0.000 ns         (flat-timing)
    PASS setup/slow/func: worst slack 0.124 ns, TNS 0.000 ns        (flat-timing-fill)
    PASS hold/fast/func: worst slack 0.061 ns, TNS 0.000 ns         (flat-timing-fill)
    SIGNOFF CHECKS PASS

Figures
-------

The table below compares the top with runs 012 and 013.

==================================  ==============  ==============  ==============
Figure                              Run 012         Run 013         Run 015
==================================  ==============  ==============  ==============
Top sign-off setup, slow (ns)       +0.178          +0.351          +0.246
Top sign-off hold, fast (ns)        +0.075          +0.012          +0.030
Flat setup, slow (ns)               +0.143          +0.255          +0.220
Flat hold, fast (ns)                +0.062          -0.000          +0.021
Flat with fill, setup slow (ns)     +0.004          +0.146          +0.124
Flat with fill, hold fast (ns)      +0.085          +0.029          +0.061
Insertion from ``clk``, slow (ns)   2.500           2.221           2.045
Skew, slow / fast (ns)              0.275 / 0.150   0.205 / 0.099   0.189 / 0.115
Hold cells, both levels             1.08%           0.92%           0.88%
Utilization, first placement        53.2%           54.1%           54.0% (53.99%)
Utilization, routed                 53.8%           54.7%           54.6%
IR drop, top VDD / VSS              0.763 / 0.549%  0.83 / 0.55%    0.92 / 0.65%
Synthesized top cells (sign-off)    51,094          54,783          53,759
Top cell area (um2)                 919,342         972,105         967,008
Power (mW)                          109.9           110.7           110.5
Frame latency (cycles)              103,638         103,638         103,638
==================================  ==============  ==============  ==============

The least flat hold slack is into the input pins of ``u_fb_a0`` at the fast
corner. The flat setup with fill lost 0.096 ns against the flat setup
without it (run 012: 0.139 ns). ``make handoff`` wrote every view from this
build, and ``make spare-doc`` read 588 spare cells in 42 clusters of 14, all
placed, inputs tied and outputs open.
