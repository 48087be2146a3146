.. ============================================================================
.. 013-release-1-1.rst : release 1.1 candidate from a clean clone
.. ============================================================================

Run 013: release 1.1 candidate, top not signed off
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit a154769, beside the reference documents so that the lock check
compares the limits, with an empty build folder and no ``make -o``. It built
both levels with release 1.1's estimator, the top's spare cells and the
eco stage's trial fill, in 142 minutes::

    ldpc_dec: SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    madras_rx: SIGNOFF FAIL madras_rx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
    own checks: FAIL
        FAIL utilization: 54.1% (cells 1573085 um2, macros 1745402 um2, core 6139440 um2), target 52% +- 2
        FAIL hold/fast/func: worst slack -0.000 ns, TNS -0.000 ns

The partition's release run (``signoff run signoff/ldpc_dec.toml
--release``) on the same build passed, ``SIGNOFF PASS ldpc_dec: 30 passed``.
The top's release run was not started, since its mutant check fails in the
same way. Release 1.1 is therefore not signed off.

Partition
---------

The partition's RTL, constraints, floorplan and synthesis are release 1.0's.
Its eco stage found +0.378 ns setup and +0.085 ns hold with the trial fill
and nothing to repair, so its database is the final one, and its figures
equal run 012's (setup +0.432 ns, hold +0.069 ns, 639,534 um2 of cells,
61.7 mW). Its GDS has the checksum of release 1.0's::

    7f351679081366002d552456c1e3b6eecb4bb1f2b925f6a3d729a53fc8e39312  ldpc_dec.gds (run 012 and run 013)

The top's GDS differs, as it must (run 013:
06737c050595a638ce69f4316a1f143d37adbf1687dfae35d1da14874eec09bb).

Top
---

The eco stage timed the routed top with and without its trial fill and
repaired setup up to its margin::

    ECO madras_rx found: setup -0.044 ns and hold 0.030 ns with the trial fill, 0.128 ns and 0.006 ns without, 1 slew, capacitance or fanout violations
    ECO madras_rx after round 2: setup 0.062 ns and hold 0.029 ns with the trial fill, 0.164 ns and 0.006 ns without, 0 slew, capacitance or fanout violations
    ECO madras_rx: 28 resized, 44 inserted, 0 removed in 2 rounds

Every check of the top's sign-off but one passed, among them lock, bench,
coverage (lines 96.7%, branches 91.8%), equivalence, LVS, DRC with the
kit's extra rules, IR and slack. The mutant check failed::

    FAIL  mutants      1 of 2 items passed, 3408 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 6 (all): rtl/frontend/fft_write_queue.sv:28: u_core.u_front_end.u_fft_engine.u_write_queue.entry_addr is never reset

Survivors 12, 15, 25 and 28 are those of release 1.0 (verification plan,
section 7.1). Survivor 6 is new in the draw of this commit, whose edit of
``chan_est`` moved it. ``head_addr`` reaches the FFT buffer's address only
while ``head_valid`` is high, and every entry that a high ``head_valid``
reads was written by a push after the reset, so the reset of
``entry_addr`` changes no output. The command's proof of that was
undecided in its time, and the testbench may not reach inside the design.
A trial of the mutant check alone with the configuration's ``patience``
raised is recorded below.

The project's own checks failed twice. The first placement's utilization
is 54.1% against 52% +- 2, 0.05 point (about 3,200 um2) over: the new
estimator logic adds about 39,700 um2 of synthesized cells and the spare
clusters 8,900 um2 on release 1.0's die. The estimator's arithmetic had
already been cut for this from the exact form (55.2%). The flat timing of
both levels on sign-off's parasitics read a hold slack of -0.000 ns at the
fast corner (less than 1 ps), where the flow's extraction read +0.006 ns,
so the eco stage, which repaired hold only below 0 ns, left it.

Figures
-------

The table below compares the top with release 1.0.

==================================  ==============  ==============
Figure                              Run 012         Run 013
==================================  ==============  ==============
Top sign-off setup, slow (ns)       +0.178          +0.351
Top sign-off hold, fast (ns)        +0.075          +0.012
Flat setup, slow (ns)               +0.143          +0.255
Flat hold, fast (ns)                +0.062          -0.000
Flat with fill, setup slow (ns)     +0.004          +0.146
Flat with fill, hold fast (ns)      +0.085          +0.029
Insertion from ``clk``, slow (ns)   2.500           2.221
Skew, slow / fast (ns)              0.275 / 0.150   0.205 / 0.099
Hold cells, both levels             1.08%           0.92%
Utilization, first placement        53.2%           54.1%
Utilization, routed                 53.8%           54.7%
IR drop, top VDD / VSS              0.763 / 0.549%  0.83 / 0.55%
Synthesized top cells               51,094          54,783
Top cell area (um2)                 919,342         972,105
Power (mW)                          109.9           110.7
Frame latency (cycles)              103,638         103,638
==================================  ==============  ==============

The spare-cell table (``make spare-doc``) read 588 spare cells in 42
clusters of 14, all placed, inputs tied and outputs open. The fill timing of
each level passed (top: func setup +0.146 ns with fill against +0.270 ns
without).

Afterwards
----------

The mutant check alone, with the configuration's ``patience`` raised to 4 in
a scratch copy (``signoff run ... --only mutants``), gave the same verdict
with survivor 6 still undecided, so patience does not answer it. The
survivor is listed in ``signoff/pending`` as a tool row, and ``make
mutant-proofs`` proves with SymbiYosys (PDR, 11 s) that the FFT write queue
without the reset of its entry addresses gives the same valid flag and data,
and the same address whenever the head is valid, from a common reset and
with pops only of a valid head. With the reset of the entries' data removed
instead the proof failed (assertion on the head's data).

The ``eco`` stage now repairs hold up to its margin, as it repairs setup.
Run again on a copy of this run's final database (``make -o ...
madras_rx-eco``), it gave::

    ECO madras_rx round 1: hold repaired to 0.043 ns with the trial fill
    ECO madras_rx after round 2: setup 0.047 ns and hold 0.095 ns with the trial fill, 0.145 ns and 0.080 ns without, 0 slew, capacitance or fanout violations

The sign-off command and the flat timing were not run on that database, and
no whole run has been made with these changes.
