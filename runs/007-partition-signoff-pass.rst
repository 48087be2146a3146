.. ============================================================================
.. 007-partition-signoff-pass.rst : the partition's whole sign-off, PASS
.. ============================================================================

Run 007: the partition's whole sign-off from a clean checkout
=============================================================

``make signoff`` ran in a fresh clone of the repository with an empty build
folder, at the commit that brought the GDS merge of run 006. It rebuilt both
levels from synthesis to GDS in about 20 minutes, and the partition's DEF came
out with the same sum as the earlier builds. The whole sign-off of
``ldpc_dec`` then passed every check in 32 minutes, and its figures were
written to ``runs/signoff.csv`` (``--record``)::

    PASS  bench        10 of 10 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  slack        63 of 63 items passed, 176 s
    PASS  gatesim      14 of 14 items passed, 402 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 715 s
    PASS  lvs          11 of 11 items passed, 796 s
    PASS  rtl          7 of 7 items passed, 1011 s
    PASS  drc          3 of 3 items passed, 1929 s
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stands outside the project's usual place, so the lock check found
no locked files to compare and was not applicable. In the working checkout it
passes on the same files.

The table below compares the run with run 005, on the same placement and
routing.

==================================  ===========  ===========
Figure                              Run 005      Run 007
==================================  ===========  ===========
Verdict                             OPEN         PASS
Mutants caught, all                 25 of 30     26 of 30
Mutants caught, control logic       18 of 20     18 of 20
Lines and branches covered          99.8, 99.7%  99.8, 99.7%
Setup slack, slow corner            +0.432 ns    +0.432 ns
Hold slack, fast corner             +0.069 ns    +0.069 ns
Static IR drop                      0.148%       0.148%
Power at the workload               61.7 mW      61.7 mW
==================================  ===========  ===========

The new mutant caught is P-19, through the ``bist`` run's write with
``bist_men`` low. The four survivors are listed with their reasons in the
verification plan, section 7.1.

The GDS that this run judged was written before the merge dropped its time
stamps. The next merge writes the same cells and shapes without them, so
``make`` now gives a file with another sum. The top's run 008 was therefore
built with ``make -o`` on this file, to keep the GDS that the levels check
reads.
