.. ============================================================================
.. 017-release-1-1.rst : release 1.1 cut from a clean clone, the top open
.. ============================================================================

Run 017: release 1.1 cut from a clean clone, the top open on its mutant check
=============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit da588d2, beside the reference documents so that the lock check
compares the limits, with an empty build folder and no ``make -o``. Commit
da588d2 is run 015's commit 45ee919 with the edited antenna deck of run 016
and its targets taken out again; nothing that the flow reads changed. The
run took 138 minutes::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    madras_rx: SIGNOFF OPEN madras_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own checks: PASS

``make signoff`` ended with an error, as it does when a level is not SIGNOFF
PASS. ``make signoff-checks`` ended with ``SIGNOFF CHECKS PASS`` (248 PASS
lines in the summary, no FAIL), and the summary is line for line run 015's.

Release runs
------------

Each level's release run ran on the same build, in a folder of its own, the
partition's beside the top's sign-off run and the top's after it, with 8
cores each. ``make release`` was not changed::

    make release SIGNOFF_LEVELS=ldpc_dec RELEASE_DIR=build/release-ldpc_dec      (19 minutes)
    ldpc_dec: SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make release SIGNOFF_LEVELS=madras_rx RELEASE_DIR=build/release-madras_rx    (55 minutes)
    madras_rx: SIGNOFF FAIL madras_rx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's release run passed its 30 other checks, among them the record's
17 figures, and failed on the mutant check alone (25 of 30 caught, the same
survivors 6, 12, 15, 25 and 28; mutants 9 and 10 ended as hung, which
counts as caught), which a release run does not admit as open. Release 1.1 is cut from this run with that item
open: ``ldpc_dec`` is signed off, ``madras_rx`` is not signed off by the
command, and ``make mutant-proofs`` stands in for the one item (its
``PASS proof/write_queue`` line is in this run's own checks).

Layout
------

The flow found every stage's inputs new and ran every stage. Its databases
and GDS files are byte for byte those of run 015::

    7f351679081366002d552456c1e3b6eecb4bb1f2b925f6a3d729a53fc8e39312  ldpc_dec.gds (runs 012, 013, 015 and 017)
    7e39a90085f6c588e8da14aecf051de27bac395b0a3757fde844f7f40cc5c967  madras_rx.gds (runs 015 and 017)

The eco stage gave run 015's lines::

    ECO madras_rx found: setup -0.302 ns and hold 0.061 ns with the trial fill, -0.107 ns and 0.051 ns without, 9 slew, capacitance or fanout violations
    ECO madras_rx round 1: 18 resized, 54 inserted, 0 removed, 117 nets to route again
    ECO madras_rx after round 1: setup 0.125 ns and hold 0.061 ns with the trial fill, 0.243 ns and 0.042 ns without, 0 slew, capacitance or fanout violations
    ECO ldpc_dec found: setup 0.378 ns and hold 0.085 ns with the trial fill, 0.395 ns and 0.061 ns without, 0 slew, capacitance or fanout violations
    ECO ldpc_dec: nothing to repair, the database is written unchanged

The top's mutant check
----------------------

::

    OPEN  mutants      1 of 2 items passed, 3290 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 6 (all): rtl/frontend/fft_write_queue.sv:28: u_core.u_front_end.u_fft_engine.u_write_queue.entry_addr is never reset

Its ``mutants.csv`` gives survivors 6, 12, 15, 25 and 28 and equivalents 5,
14 and 23 in the draw over all modules, and survivors 94, 105 and 106 and
equivalent 101 in the control draw (17 of 20, bar 14): run 015's numbers.
Mutant 1 ended as hung on ``aligned``, which counts as caught, where
``passes`` caught it in run 015; the command also ran the tests in another
order. The tool row of ``signoff/pending`` was brought to these numbers
after the run; the verdict does not read the row's text.

The partition's check caught 26 of 30 (survivors 9, 14, 17 and 27,
equivalent 15) and 18 of 20 in its control draw (survivors 98 and 100), as
in release 1.0.

Figures
-------

Every figure of the sign-off command's reports of both levels equals run
015's, and ``runs/signoff.csv`` was rewritten unchanged. The table below
gives both runs.

==================================  ==============  ==============
Figure                              Run 015         Run 017
==================================  ==============  ==============
Top sign-off setup, slow (ns)       +0.246          +0.246
Top sign-off hold, fast (ns)        +0.030          +0.030
Partition setup / hold (ns)         +0.432/+0.069   +0.432/+0.069
Flat setup, slow (ns)               +0.220          +0.220
Flat hold, fast (ns)                +0.021          +0.021
Flat with fill, setup slow (ns)     +0.124          +0.124
Flat with fill, hold fast (ns)      +0.061          +0.061
Insertion from ``clk``, slow (ns)   2.045           2.045
Skew, slow / fast (ns)              0.189 / 0.115   0.189 / 0.115
Hold cells, both levels             0.88%           0.88%
Utilization, first placement        53.99%          53.99%
IR drop, top VDD / VSS              0.92 / 0.65%    0.92 / 0.65%
Synthesized top cells (sign-off)    53,759          53,759
Top cell area (um2)                 967,008         967,008
Power (mW)                          110.5           110.5
Frame latency (cycles)              103,638         103,638
Wall time of ``make signoff``       156 min         138 min
==================================  ==============  ==============

Hand-off
--------

``make handoff THREADS=4`` wrote every view from this build in 2 minutes.
``sha256sum -c madras_rx.sha256`` passed in the folder, and the sums file
equals run 015's (its own sum
ff9653072f2d4176bd0307c3e75843236ab9681d8e98800ef8c0db87dbb30a7a).

Model
-----

The model is not part of the build. At commit db5b088, which follows this
run's commit, ``python3 model/selftest.py`` passed 21 checks, failed none
and reported the two listed misses of the verification plan (section 3.6),
exiting with status 3::

    MISS release 1.0's top_interferer frame: seed 11: codeword 0 fails pass 3; P / R carrier 31 0.80, 0.82; carrier 14 0.47, 0.73 against t[4] = 0.906; no codeword fails pass 1 and decodes on pass 2 or 3
    PASS release 1.0's top_interferer frame, old refinement: release 1.0's refinement: seed 11: codeword 0 decodes on pass 3
    MISS two-bin test: missed carrier 31: |J| 1654 against 1595, +0.3 dB; passes 3- 3- 2+ 2+, not decoded; ... | missed carrier 44: |J| 0 against 1599 after the second refinement; passes 3- 3- 3- 1+, not decoded; ...
    21 passed, 0 failed, 2 missed (listed in the verification plan, section 3.6)
