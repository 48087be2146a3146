.. ============================================================================
.. 021-release-1-3.rst : release 1.3 with the settings taken into range per unit
.. ============================================================================

Run 021: release 1.3, the partition signed off, the top open on its mutants
===========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 3c18fb8, beside the reference documents so that the lock check
compares the limits, with an empty build folder and no ``make -o``. Commit
3c18fb8 holds release 1.3's RTL as released: ``spi_regs`` again holds the
frame settings as written, and ``cp_remove``, ``frame_ctrl``, ``demapper``
and ``chan_est`` take them into range through the functions of
``frame_range_pkg``. The decoder's check sweep is run 020's. The run took
187 minutes::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    madras_rx: SIGNOFF OPEN madras_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    own checks: PASS

``make signoff-checks`` ended with ``SIGNOFF CHECKS PASS`` (249 PASS lines
in the summary, no FAIL). ``make handoff`` then wrote every view. The
partition's release run on the same build, beside the top's sign-off, gave::

    SIGNOFF PASS ldpc_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run was not made, because its mutant check is open.

Why the settings moved back into the units
------------------------------------------

In run 020 the clamps sat in ``spi_regs`` as combinational outputs, and the
top's rtl check failed on registers that follow those settings, with no
cause found. Before this run, the form of commit 3c18fb8 was laid out from a
copy of run 020's partition build at four threads (``make all``) and checked
with ``signoff run signoff/madras_rx.toml --only rtl``::

    PASS  rtl          7 of 7 items passed, 1156 s

Its synthesized netlist is not the same as that of the per-unit variant
described in run 020 (53,571 cells against 53,872), although both take the
fields alike. In this run the check passed again::

    PASS  rtl          7 of 7 items passed, 5100 s
            note: not a full proof: 646 of 22550 compare points rest on 20000 random cycles

Layout
------

The flow built every stage from the RTL. The partition's GDS is run 020's
byte for byte, since its RTL and flow did not change; the four-thread layout
before the run gave the same eco lines as the run at eight::

    c995023385a159340819ca1808743e79c662d5c47d3cdc42fee882e65122bead  ldpc_dec.gds
    7d2db50f2238832c9ae10b2260ffc079b9d508b994ed0af8409c4133230a866d  madras_rx.gds

The top's eco stage gave these lines::

    ECO madras_rx found: setup -0.172 ns and hold 0.002 ns with the trial fill, 0.014 ns and -0.019 ns without, 1 slew, capacitance or fanout violations
    ECO madras_rx limit: reach u_pad_test_mode/p2c 3075 um
    ECO madras_rx round 1: hold repaired to 0.042 ns with the trial fill
    ECO madras_rx after round 1: setup 0.047 ns and hold 0.097 ns with the trial fill, 0.095 ns and 0.071 ns without, 0 slew, capacitance or fanout violations
    ECO madras_rx after round 2: setup 0.054 ns and hold 0.097 ns with the trial fill, 0.095 ns and 0.071 ns without, 0 slew, capacitance or fanout violations

The top's worst setup path at the slow corner is now the read capture of
``u_fb_c0``, from the macro's ``A_DOUT[51]`` to ``rdata[51]`` (+0.054 ns),
where run 020's was the scan input of ``spi_regs`` (+0.179 ns). The
macro's clock-to-output takes most of the cycle on this path (integration
notes, macro clock table). The floorplan check's first placement reads
53.9% (cells of both levels 1,563,385 um2, macros 1,745,402 um2, core
6,139,440 um2), 6,511 um2 under the band's edge.

Mutants
-------

The new file ``frame_range_pkg`` added a mutant site and moved the top's
draw by one place. Mutant 26 is new (``passes == 2'd0`` stuck at 0, so a
pass field of 0 is taken as 0 by ``frame_ctrl``), the old 28 is now 29, and
the old 32 (caught) left the draw::

    OPEN  mutants      1 of 2 items passed, 5567 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

No run played a pass field of 0, and with that mutant a frame that fails
pass 1 runs four passes. Commit e089a78 adds ``top_interferer_pass0`` to the
``interferer`` run. In a copy of the tree with the mutant written into the
RTL, that run failed (``byte 0: 06e, expected 86e``, the error flag
missing). The mutant check, run again on this build from a clone of commit
e089a78 (``signoff run signoff/madras_rx.toml --only mutants -j 8``, 15
minutes), gave::

    OPEN  mutants      1 of 2 items passed, 896 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

with survivors 12, 14, 15, 25 and 29 and the control draw's 94, 105 and 106
(17 of 20). The same clone's ``--only bench,coverage,gatesim`` on this
build gave bench 17 of 17, coverage 3 of 3 and gatesim 24 of 24 (1,662 s).
The partition's draw is run 020's, with the same verdicts.

Frame latency
-------------

::

    workload   (rate 1/2)   FIGURE frame_latency 97469
    latency34  (rate 3/4)   FIGURE frame_latency 115414
    latency56  (rate 5/6)   FIGURE frame_latency 116123

The same as run 020, with 3,877 cycles to spare at rate 5/6.

Run 020 against run 021
-----------------------

==========================================  ======================  ======================
Item                                        Run 020                 Run 021
==========================================  ======================  ======================
Top rtl check                               FAIL                    PASS (7 of 7)
Setup, ``ldpc_dec`` (ns)                    +0.582                  +0.582
Setup, top (ns)                             +0.179                  +0.054
Setup, flat / flat with fill (ns)           +0.178 / +0.124         +0.054 / +0.055
Hold, ``ldpc_dec`` (ns)                     +0.062                  +0.062
Hold, top (ns)                              +0.084                  +0.074
Hold, flat / flat with fill (ns)            +0.062 / +0.070         +0.062 / +0.070
Synthesized top cells                       53,797                  53,619
Utilization, first placement                53.9%                   53.9%
Margin to the band's edge (um2)             8,235                   6,511
Clock insertion, flat, slow (ns)            2.324                   2.382
Skew, flat, slow / fast (ns)                0.282 / 0.158           0.264 / 0.155
Hold buffers, both levels                   1.04%                   1.03%
IR drop, ``ldpc_dec``                       0.230%                  0.230%
IR drop, top, VDD / VSS                     0.758% / 0.550%         0.758% / 0.581%
Frame latency, rate 5/6 (cycles)            116,123                 116,123
Power, chip workload (mW)                   110.9                   110.7
==========================================  ======================  ======================

Not run: the top's release run, flat timing on the flow's parasitics, and a
strict antenna look at the GDS.
