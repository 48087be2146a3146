.. ============================================================================
.. 020-release-1-3.rst : release 1.3 cut from a clean clone
.. ============================================================================

Run 020: release 1.3, the partition signed off, the top failing its rtl check
=============================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 89997fd, beside the reference documents so that the lock check
compares the limits, with an empty build folder and no ``make -o``. Commit
89997fd holds release 1.3's RTL: the frame settings taken into range in
``spi_regs`` and the decoder's check sweep, with the benches' range and
syndrome runs. The run took 211 minutes, with a CI run and the partition's release run
beside it for part of the time::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    madras_rx: SIGNOFF FAIL madras_rx (not signed off): 28 passed; failed: rtl; open: mutants; not applicable: frozen, rebuilt, faults, record
    own checks: PASS

``make signoff-checks`` ended with ``SIGNOFF CHECKS PASS`` (249 PASS lines
in the summary, no FAIL). ``make handoff`` then wrote every view, and
``sha256sum -c madras_rx.sha256`` passed on all 27 files.

Layout
------

The flow built every stage from the RTL, the partition on its released
outline, pins and floorplan, the top on its die, pad ring, macro placement
and power grid. No ECO patch was used::

    c995023385a159340819ca1808743e79c662d5c47d3cdc42fee882e65122bead  ldpc_dec.gds
    0cc0bc88176584f1933f5d021e4258fb7ebb7d876463c58c7756247a4da86ee7  madras_rx.gds

The eco stage gave these lines::

    ECO madras_rx found: setup -0.050 ns and hold 0.046 ns with the trial fill, 0.123 ns and 0.015 ns without, 2 slew, capacitance or fanout violations
    ECO madras_rx limit: capacitance u_core.u_estimator_path.u_chan_est.u_est_mem.u_sram/A_DOUT[25] -0.01
    ECO madras_rx limit: reach u_pad_test_mode/p2c 2766 um
    ECO madras_rx round 1: hold repaired to 0.051 ns with the trial fill
    ECO madras_rx after round 1: setup 0.124 ns and hold 0.098 ns with the trial fill, 0.202 ns and 0.080 ns without, 0 slew, capacitance or fanout violations
    ECO ldpc_dec found: setup 0.574 ns and hold 0.070 ns with the trial fill, 0.582 ns and 0.051 ns without, 0 slew, capacitance or fanout violations
    ECO ldpc_dec: nothing to repair, the database is written unchanged

The floorplan check's first placement reads 53.9% (cells of both levels
1,561,661 um2, macros 1,745,402 um2, core 6,139,440 um2), 8,235 um2 under
the band's edge.

The top's rtl check
-------------------

::

    FAIL  rtl          4 of 6 items passed, 5862 s
            fail registers: 622 of 4164 registers' next states differ from the RTL: u_core.u_estimator_path.u_chan_est.bits_issued[10], ...
            fail macros: 54 of 2393 macro inputs differ from the RTL: u_core.u_estimator_path.u_frame_store.u_fb_c1.u_sram/A_ADDR[0], ...
            note: 2534 registers of the RTL have no partner: u_core.u_host_if.entries[95], ...

The check ran beside a CI run. Run again on the same build while only the
top's DRC ran beside it
(``signoff run signoff/madras_rx.toml --only rtl``), it failed in 570 s with
223 of 6,620 registers' next states differing, 222 registers unmatched, 653
undecided and one with a counterexample, ``u_cp_remove.col_wr_addr[6]``,
whose next state is the collection bank of the sample's phase and depends
on no setting. Release 1.2's commit d65f8d5, laid out again on this machine
from an empty build and checked the same way, passed (7 of 7 items, 6,009
of 6,652 registers proved, 1,639 s). The synthesized netlists of both
releases hold the same 6,746 registers, but for the three fields of
``spi_regs`` that release 1.3 renamed. The gate-level check (every bench
run on the final netlist) and the equivalence of the final netlist with the
synthesized one passed in the run. The unmatched registers are the frame
store's addresses and write data, the demapper's and the estimator's symbol,
pair and address counters, ``soft_symbol``'s codes, the frame controller's
queue and locks and the FFT engine's group and stage, most of which follow
the settings that release 1.3 takes into range. That synthesis used the
states that the range-taking makes unreachable is one explanation, which
was not shown. An own equivalence check of the whole top with the
equivalence tool was tried and did not reach a valid setup (it reported every
compared point different, beginning with the partition's scan inputs). No pending row is
written: the top is not signed off.

A variant was then laid out from an empty build and checked the same way
(``make all`` and ``signoff run --only bench,rtl``). It keeps release 1.2's
``spi_regs``, ``cp_remove``, ``frame_ctrl``, ``demapper`` and ``chan_est``
with three changes: ``demapper`` and ``chan_est`` take ``NSYM`` of 0 as 1 as
well as above 28 as 28, and ``NCW`` above 4 as 4 as well as 0 as 1, and
``frame_ctrl`` compares the finished symbol with the taken ``NSYM`` plus
one. Its bench check passed (17 of 17 items, the range and syndrome runs
among them) and its rtl check passed (7 of 7 items, 22,551 compare points,
647 of them on the random runs, 1,128 s). So the failure follows the
range-taking in ``spi_regs``, though why it does was not found. The variant
was not signed off and is not in the tree's RTL.

Mutants
-------

The top's draw is runs 017's and 019's, with the same verdicts::

    OPEN  mutants      1 of 2 items passed, 6228 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Survivors 12, 14, 15, 25 and 28, equivalents 5, 6 and 23, and in the control
draw survivors 94, 105 and 106 and equivalent 101 (17 of 20). The command
left survivor 14's proof undecided again, in the run and in the CI run of
commit b634bb3.

The partition's draw changed with its RTL. In the sign-off run it caught
26 of 30 (survivors 9, 14, 17 and 26) and 17 of 20 in its control draw
(survivors 98, 99 and 101). Survivor 98 updated lane 4's running zero flag
outside ``search_valid``, so that lane missed a zero posterior at any edge
but a row group's last. Commit b2fdf16 adds eight words to ``ldpc_syndrome``
that catch it and its twins in every lane. The partition's release run on
the same build, with that bench, gave::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

with 26 of 30 and 18 of 20 (survivors 99 and 101). The top's release run
was not made.

Frame latency
-------------

::

    workload   (rate 1/2)   FIGURE frame_latency 97469
    latency34  (rate 3/4)   FIGURE frame_latency 115414
    latency56  (rate 5/6)   FIGURE frame_latency 116123

The goal ``bench_max_frame_latency`` (at most 120,000) passed with 3,877
cycles to spare. Each of the twelve unconverged decodes of the measured
frame now ends on a check sweep of 778, 934 and 921 cycles
(``scripts/frame_account.py``, specification section 12.3).

Release 1.2 against release 1.3
-------------------------------

==========================================  ======================  ======================
Item                                        Run 019 (release 1.2)   Run 020 (release 1.3)
==========================================  ======================  ======================
Setup, ``ldpc_dec`` (ns)                    +0.640                  +0.582
Setup, top (ns)                             +0.237                  +0.179
Setup, flat / flat with fill (ns)           +0.238 / +0.135         +0.178 / +0.124
Hold, ``ldpc_dec`` (ns)                     +0.081                  +0.062
Hold, top (ns)                              +0.048                  +0.084
Hold, flat / flat with fill (ns)            +0.048 / +0.089         +0.062 / +0.070
Utilization, first placement                53.90%                  53.9%
Margin to the band's edge (um2)             6,008                   8,235
Clock insertion, flat, slow (ns)            2.194                   2.324
Skew, flat, slow / fast (ns)                0.209 / 0.101           0.282 / 0.158
Hold buffers, both levels                   0.94%                   1.04%
IR drop, ``ldpc_dec``                       0.100%                  0.230%
IR drop, top, VDD / VSS                     0.79% / 0.57%           0.758% / 0.550%
Rate-1/2 iteration (cycles)                 778                     778
Frame latency, rate 1/2 (cycles)            88,132                  97,469
Frame latency, rate 3/4 (cycles)            104,205                 115,414
Frame latency, rate 5/6 (cycles)            105,069                 116,123
Power, chip workload (mW)                   113.0                   110.9
Power in ``ldpc_dec`` (mW)                  63.9                    61.1
==========================================  ======================  ======================

Not run: the top's release run, flat timing on the flow's parasitics, and a
strict antenna look at the GDS.
