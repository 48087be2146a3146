.. ============================================================================
.. 016-strict-antenna.rst : antennas with the kit's deck made strict, mutants
.. ============================================================================

Run 016: antennas of run 015's GDS with a strict deck, the mutant check again
=============================================================================

The layout is run 015's (commit 45ee919); nothing was built again. This run
adds an own check of antennas across the partition's edge, which neither the
sign-off command nor the kit's deck judges, and tries the top's open mutant
check again.

The check was taken out again in commit da588d2, before run 017: it ran an
edited copy of the kit's antenna deck, and the requirements let the project
write no copy, wrapper or test of the sign-off command's checks, antennas
among them, and use the kit's files only as the kit has them. The antenna
sign-off of both levels is the command's. This record stays as the account
of what was run and found. One statement below was also wrong: the
partition's final LEF, which the top's flow and sign-off run read, does carry
antenna figures on its pins (integration notes, section 13); what the top
does not hold is the partition's own layout behind them.

Antennas across the partition's edge
------------------------------------

The sign-off command's antenna check reads the top's routed database, in
which ``ldpc_dec`` is an abstract: its pins carry no antenna figures, and the
diffusion of the drivers behind its outputs is not in it. In run 015's top
database the partition's 93 outputs, on Metal3 (80) and Metal2 (13), drive
227 gate inputs, and none of those nets has a diode; 121 of its 122 inputs
have the diode that the ``route_global`` stage places beside each, and the
net into ``scan_en``, a two-pin net from a buffer, has none (not traced
further, since the deck below passes it). The kit's antenna deck
reads the whole GDS, but passes every gate of a net that holds 0.16 um2 of
diffusion at any layer, also where that diffusion joins the net only through
a higher metal than the wire that is being etched.

``scripts/strict_antenna_deck.py`` writes a copy of the kit's deck, at each
run and into the build folder, in which a layer's cumulative ratio is
cleared only where that diffusion is joined at that layer, with the kit's
limits unchanged. ``make antenna-strict`` runs it over the top's final GDS
(seal ring and fill included), and ``scripts/antenna_report.py`` reads the
report. On its generated bad input (``make antenna-strict-bad``) the strict
copy flagged both long wires, and the kit's deck only the one without a
driver::

    FAIL antenna-strict/bad/strict: 28 items (Ant.b_Metal1 4, Ant.b_Metal2 4, ... Ant.b_TopMetal2 4)
    FAIL antenna-strict/bad/kit: 14 items (Ant.b_Metal1 2, Ant.b_Metal2 2, ... Ant.b_TopMetal2 2)
    PASS antenna-strict/bad: the strict deck flags both long wires, the kit's deck the floating one only

On run 015's top GDS the same copy of the deck, run first by hand
(``klayout -b -r``, 8 threads), took 87 minutes on one core and 5.1 GB, and
its report held no item in 31 categories. ``make antenna-strict THREADS=8``
then ran in run 015's clone with the scripts of commit 430f6d6 and its own
output folder (``CHECKS_OUT``); it found the build's stages unchanged, and
the target took 94 minutes::

    strict antenna deck on build/madras_rx/final/madras_rx.gds
    PASS antenna-strict/madras_rx: no gate over the antenna rules in 31 categories

A run of the target with commit 6f54af9's scripts, beside it, lost its
report to the path fault that the verification plan (section 8.6)
describes; read from where the deck had put it, that report held no item
either. The partition's own final GDS, with the same copy of the deck run by
hand (4 threads), also gave no item, in 16 minutes.

``make signoff`` starts the target beside the top's sign-off run; that
arrangement has not yet been exercised in a whole run.

So the partition's outputs need no diodes at the top in this layout: no
gate that they drive is over a ratio at any layer. ``make signoff`` now
starts the check beside the top's sign-off run and ``make signoff-checks``
judges it.

The top's mutant check
----------------------

The check alone, ``signoff run signoff/madras_rx.toml --only mutants -j 8``,
gave the verdict of runs 013 and 015 again::

    OPEN  mutants      1 of 2 items passed, 756 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 6 (all): rtl/frontend/fft_write_queue.sv:28: u_core.u_front_end.u_fft_engine.u_write_queue.entry_addr is never reset

Its equivalence proof of survivor 6 ended at its CPU limit with nothing
printed, as in run 015.

A trial with the configuration's ``patience`` set to 40 showed why raising
it (to 4 in run 013) changed nothing: the command's equivalence proof of
each survivor still ran under a CPU limit of 20 s and its idle-pin analysis
under 37 s, the limits of a run without patience. The analysis of survivor 6
was still adding frames when it was stopped. The trial was stopped after
the survivors' proofs, and the setting was not kept.
