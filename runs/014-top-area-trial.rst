.. ============================================================================
.. 014-top-area-trial.rst : the top built for area, to the fill
.. ============================================================================

Run 014: the top synthesized for area, trial to the fill
========================================================

Run 013 missed the starting utilization: the first placement read 54.1%
(cells of both levels 1,573,085 um2, macros 1,745,402 um2, core
6,139,440 um2) against 52% +- 2, about 3,100 um2 over. The die, pad ring,
macro placement and power grid are release 1.0's, the RTL is release 1.1's,
and the spare cells are required, so the area had to come from the build of
the same RTL.

Synthesis
---------

The top was synthesized alone from the RTL of commit 2fee222 (that of run
013), with the synthesis tool's effort and goal changed one at a time. The
builds and their areas are listed in Implementation tools, section 3. The
standard cells came to 770,649 um2 at high effort for area against 776,972
um2 at the default, and the highest effort and four tries each kept the
same build. A build without the register keep policy dropped 190 registers
(the collars' BIST addresses, which equal each other, and constant bits)
for 760,729 um2, but the sign-off command's rtl check pairs registers by
name and would lose them, so that build was not taken. The top is built at
high effort for area (commit e6e9a67); the partition's build is unchanged.

Layout
------

The trial ran ``make THREADS=8 all`` on a clone of commit e6e9a67's tree,
with the partition's build copied from run 013. The partition's synthesis,
placement, routing, final and eco databases, LEF and fast timing view came
out byte-identical to run 013's. The top's figures are given in the table
below, against run 013's.

========================================  ==============  ==============
Figure                                    Run 013         Run 014
========================================  ==============  ==============
Top cells at the first placement (um2)    941,557         937,510
Utilization, first placement              54.1% (FAIL)    54.0% (PASS)
Setup at the first placement (ns)         +0.320          +0.226
Setup at the final stage, flow (ns)       +0.128          -0.107
eco: setup / hold, no fill (ns)           +0.164 / 0.006  +0.243 / 0.042
eco: setup / hold, trial fill (ns)        +0.062 / 0.029  +0.125 / 0.061
Flat setup / hold, flow parasitics (ns)   not run         +0.243 / 0.042
Flat with fill, setup / hold (ns)         +0.146 / 0.029  +0.124 / 0.061
Insertion from ``clk``, slow (ns)         2.221           2.002
Skew, slow / fast (ns)                    0.205 / 0.099   0.211 / 0.068
Hold cells, both levels                   0.92%           0.88%
========================================  ==============  ==============

The first placement's utilization is 53.99% ((1,569,037 + 1,745,402) /
6,139,440), 985 um2 under the band's edge. The final stage's worst path is
the recovery of the datapath reset into ``chan_est`` through its buffer
tree, which the eco stage repaired in one round (18 resized, 54 inserted,
among them slew buffers on the estimate memory's read data). The eco stage
ran with the hold margin of commit 7e9a651 in a whole flow for the first
time here. The check of the routed database (``make check-final``) passed.

The sign-off command was not run on this build: run 015 signs off the same
commit's successor from a clean clone.
