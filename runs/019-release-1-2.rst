.. ============================================================================
.. 019-release-1-2.rst : release 1.2 cut from a clean clone
.. ============================================================================

Run 019: release 1.2 cut from a clean clone, the top open on its mutant check
=============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 96a043e, beside the reference documents so that the lock check
compares the limits, with an empty build folder and no ``make -o``. Commit
96a043e holds release 1.2's changes to the RTL: the decoder's ROM order
(specification, section 3.10) and ``soft_symbol``'s reads after a
refinement's start (section 6.5), with the worst-case latency runs at rates
3/4 and 5/6, the specification's new latency goal and sign-off on the kit's
Liberty. The run took 171 minutes::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    madras_rx: SIGNOFF OPEN madras_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own checks: PASS

``make signoff`` ended with an error, as it does when a level is not SIGNOFF
PASS. ``make signoff-checks`` ended with ``SIGNOFF CHECKS PASS`` (248 PASS
lines in the summary, no FAIL).

Release runs
------------

Each level's release run ran on the same build, in a folder of its own, the
partition's beside the top's sign-off run and the top's after it, beside
the own checks and ``make handoff``, with 8 cores each. ``make release`` was not changed::

    make release SIGNOFF_LEVELS=ldpc_dec RELEASE_DIR=build/release-ldpc_dec      (21 minutes)
    ldpc_dec: SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make release SIGNOFF_LEVELS=madras_rx RELEASE_DIR=build/release-madras_rx    (73 minutes)
    madras_rx: SIGNOFF FAIL madras_rx (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's release run passed its 30 other checks, among them the record's
figures, and failed on the mutant check alone (25 of 30 caught, the same
survivors 12, 14, 15, 25 and 28; mutants 1, 9, 10 and 30 ended as hung,
which counts as caught), which a release run does not admit as open.
Release 1.2 is cut from this run with that item open: ``ldpc_dec`` is
signed off, ``madras_rx`` is not signed off by the command, and ``make
mutant-proofs`` stands in for the one item. ``make handoff`` then wrote
every view in 2 minutes, and ``sha256sum -c madras_rx.sha256`` passed on
all 27 files. The die's LEF, the six constraint files, the lead list and
the bonding diagram are byte for byte release 1.1's.

Layout
------

The flow built every stage from the RTL. The partition was laid out again on
its released outline, pins and floorplan, and the top on its die, pad ring,
macro placement and power grid::

    41f310a83590b5a983336ec766c9332b461de1e17c67d40df4ea8652e9693089  ldpc_dec.gds
    8ef2c83cd31d58fd45a919abbbcbaf9aa041174376bea4fc14bcecb7d5d29323  madras_rx.gds

The eco stage gave these lines::

    ECO madras_rx found: setup 0.119 ns and hold 0.019 ns with the trial fill, 0.216 ns and 0.010 ns without, 3 slew, capacitance or fanout violations
    ECO madras_rx limit: capacitance u_core.u_estimator_path.u_chan_est.u_est_mem.u_sram/A_DOUT[29] -0.01
    ECO madras_rx limit: capacitance u_core.u_estimator_path.u_chan_est.u_est_mem.u_sram/A_DOUT[18] -0.00
    ECO madras_rx limit: reach u_pad_test_mode/p2c 2858 um
    ECO madras_rx round 1: hold repaired to 0.029 ns with the trial fill
    ECO madras_rx round 1: 24 resized, 100 inserted, 0 removed, 196 nets to route again
    ECO madras_rx after round 1: setup 0.119 ns and hold 0.089 ns with the trial fill, 0.216 ns and 0.068 ns without, 0 slew, capacitance or fanout violations
    ECO ldpc_dec found: setup 0.480 ns and hold 0.104 ns with the trial fill, 0.644 ns and 0.084 ns without, 0 slew, capacitance or fanout violations
    ECO ldpc_dec: nothing to repair, the database is written unchanged

The two capacitance items are the 64 fF limit of the kit's SRAM Liberty on
the estimate memory's read data, which the flow reads, and which the repair
cleared. The floorplan check's first placement reads 53.9% (cells of both
levels 1,563,888 um2, macros 1,745,402 um2, core 6,139,440 um2), 6,008 um2
under the band's edge, against release 1.1's 858.6 um2.

Frame latency
-------------

The chip bench's latency runs gave, in the sign-off run's bench check::

    workload   (rate 1/2)   FIGURE frame_latency 88132
    latency34  (rate 3/4)   FIGURE frame_latency 104205
    latency56  (rate 5/6)   FIGURE frame_latency 105069
    figures: bench_frame_latency=88132 bench_min_frame_latency=88132 bench_max_frame_latency=105069

The goal ``bench_max_frame_latency`` (at most 120,000) passed with 14,931
cycles to spare. The same runs on release 1.1's RTL gave 103,638, 122,879
and 120,575 cycles. Rate 2/3 has no run and is derived at about 84,000
cycles (specification, section 12.3).

The partition against release 1.1
---------------------------------

The partition's figures in its sign-off run are given in the table below
against run 017's. Its mutant draw is release 1.1's, at the same places,
with the same verdicts: 26 of 30 caught (survivors 9, 14, 17 and 27, 15
proved equivalent) and 18 of 20 in the control draw (98 and 100).

==============================================  ============  ============
Figure                                          Run 017       Run 019
==============================================  ============  ============
Setup, slow corner (ns)                         +0.432        +0.640
Hold, fast corner (ns)                          +0.069        +0.081
Setup, typical / fast corner (ns)               +3.522 / +4.420  +3.143 / +4.012
Synthesized cells                               28,093        28,158
Standard-cell area (um2)                        639,534       650,281
Utilization (command)                           56.0%         56.5%
Wire length (um)                                2,476,525     2,401,546
Clock insertion, slow (ns)                      1.199         1.144
Clock skew (ns)                                 0.084         0.088
Static IR drop                                  0.148%        0.100%
Power, chip workload (mW)                       61.74         63.94
Iteration, rate 1/2, ``W`` = 10 (cycles)        805           778
Loop excess over the row degree                 8             8
Mutants, all / control                          26 / 18       26 / 18
Line and branch coverage                        99.8% / 99.7% 99.8% / 99.7%
==============================================  ============  ============

Run 017 timed on the flow package's Liberty and run 019 on the kit's, which
takes about 0.04 ns of setup and 0.007 ns of hold from the partition
(run 018). The power rises 0.42 mW with the Liberty and the rest with the
workload's shorter run, in which the decoder is busy for a larger share of
the time (961.8 us against 986.5 us).

The top's mutant check
----------------------

::

    OPEN  mutants      1 of 2 items passed, 4307 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The draw is release 1.1's, at the same places. The command now proved
survivor 6 (the FFT write queue's entry addresses not reset) equivalent,
and left survivor 14 (the edge generator's shift split loading its first
payload register while it is cleared) undecided, which it had proved
equivalent in runs 015 and 017. Its ``mutants.csv`` gives survivors 12, 14,
15, 25 and 28, equivalents 5, 6 and 23, and hung mutants 1 and 29 (caught),
and in the control draw survivors 94, 105 and 106 and equivalent 101 (17 of
20, bar 14). A mutant check of the working tree on the same RTL, before the
run, gave the same verdicts. Survivor 14 changes no output: ``make
mutant-proofs`` proves the split's valid outputs the same (PASS in this
run's own checks for the queue alone; the split's proof was added after the
run, see below), and ``make mutant-proof-edge-gen`` proves every valid edge
of the whole generator the same. The tool row of ``signoff/pending`` was
brought to these numbers after the run; the verdict does not read the row's
text.

Checks after the run
--------------------

Commits after 96a043e add the split's proof to ``make mutant-proofs`` and
the ``mutant-proof-edge-gen`` target, the run records, the frame account's
and the verification plan's text, and the README and integration notes.
None of them changes a file that the flow or the sign-off command reads
except the text of the tool row. The RTL is 96a043e's. On it, after the
run, ``make mutant-proofs`` gave::

    PASS proof/write_queue: the head is the same without the address reset whenever it is valid
    PASS proof/shift_split: valid flags, shifts and every valid payload are the same with the payload loaded under clear

and ``make mutant-proof-edge-gen`` gave ``PASS proof/edge_gen: every valid
edge is the same with the split's payload loaded under clear`` in 533 s.
The split's proof fails at step 5 when the split's valid flag, instead of
its payload, loads under clear.

Release 1.1 against release 1.2
-------------------------------

The README's table is given below for run 017 and run 019.

==========================================  ======================  ======================
Item                                        Run 017 (release 1.1)   Run 019 (release 1.2)
==========================================  ======================  ======================
Setup, ``ldpc_dec`` (ns)                    +0.432                  +0.640
Setup, top (ns)                             +0.246                  +0.237
Setup, flat / flat with fill (ns)           +0.220 / +0.124         +0.238 / +0.135
Hold, ``ldpc_dec`` (ns)                     +0.069                  +0.081
Hold, top (ns)                              +0.030                  +0.048
Hold, flat / flat with fill (ns)            +0.021 / +0.061         +0.048 / +0.089
Utilization, first placement                53.99%                  53.90%
Margin to the band's edge (um2)             858.6                   6,008
Utilization, routed                         54.6%                   54.7%
Clock insertion, flat, slow (ns)            2.045                   2.194
Skew, flat, slow / fast (ns)                0.189 / 0.115           0.209 / 0.101
Hold buffers, both levels                   0.88%                   0.94%
IR drop, ``ldpc_dec``                       0.148%                  0.100%
IR drop, top, VDD / VSS                     0.92% / 0.65%           0.79% / 0.57%
Density                                     no marker               no marker
Layered loop                                degree + 8              degree + 8
Rate-1/2 iteration (cycles)                 805                     778
Frame latency, rate 1/2 (cycles)            103,638                 88,132
Frame latency, rate 3/4 (cycles)            122,879 (1)             104,205
Frame latency, rate 5/6 (cycles)            120,575 (1)             105,069
Power, chip workload (mW)                   110.5                   113.0
Power in ``ldpc_dec`` (mW)                  61.7                    63.9
==========================================  ======================  ======================

(1) Measured on release 1.1's RTL with the runs of release 1.2's bench,
before any fix; run 017 itself had no such run. Run 017 timed on the flow
package's Liberty and run 019 on the kit's (run 018).
