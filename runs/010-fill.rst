.. ============================================================================
.. 010-fill.rst : metal fill at both levels and its effect on timing
.. ============================================================================

Run 010: fill at both levels
============================

Run 008 failed the kit's density rules at the top::

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 26 of '... coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/M3Fil.h: 15, rule/M4Fil.h: 12, rule/M5Fil.h: 12

Diagnosis
---------

The fill of run 008 placed 5.0 by 2.0 um bars at a pitch of 6.2 by 3.2 um,
1.0 um from the layer's wires, on the top alone. Between routes, where the
gaps are a few tracks wide, no bar fitted, so Metal2 fill covered 7.2% of the
die. The partition was not filled at its own level. An area count of run
008's GDS by region (a KLayout script run by hand, not committed) gave Metal2
30.3% in the pad ring, 20.5% over the partition and 16.3% over the top's
standard cells, and showed that the I/O cells hold 0% to 31% of Metal2 but
72% to 81% of Metal3 to TopMetal1. The windows under 25% lay over the
partition, which is large enough to hold a whole window.

Fix
---

``flow/scripts/fill.py`` now fills each level in its own GDS. After the bars
it places 1.0 um slots up to 4.6 um long along the layer's routing direction
and 1.0 um squares in what the bars leave, each polygon on its own grid, 0.45
um from wires. The partition fills its front end and Metal1 to Metal5 with
bars 0.6 um apart; the top keeps those layers 1.0 um clear of the partition,
fills Metal1 and Metal2 densely and Metal3 to Metal5 sparsely, and fills
Metal2 inside the I/O cells too. The targets are derived in section 10.7 of
the specification. In the partition alone, with the same area count, the
slots lifted Metal2 from 29.5% to 32.5% and its worst 800 um window from
24.6% to 28.2%.

The first full fill of the top took 18 minutes, because a layer lookup while
inserting each array updated the whole layout. With the lookups done first
the top's fill takes 159 s and the partition's 45 s (run 011's log).

Results
-------

The kit's density deck (``run_drc.py --density_only``, 6 threads, 1,219 s)
on the top's GDS of run 011 reported no marker, and the densities of the
table below.

==========  ========  ========
Layer       Run 008   Run 011
==========  ========  ========
Activ       37.03%    37.32%
GatPoly     15.90%    15.91%
Metal1      34.88%    42.67%
Metal2      25.23%    44.83%
Metal3      40.11%    45.27%
Metal4      40.72%    47.95%
Metal5      41.54%    47.71%
TopMetal1   43.82%    43.82%
TopMetal2   39.37%    39.37%
==========  ========  ========

``make fill-timing`` put each level's metal fill into its ECO database as the
wires of one grounded net (492,509 shapes in the partition, 1,581,278 at the
top), extracted it and compared the slacks with the same extraction without
fill. The extractor found no fill touching a wire. The worst slacks moved as
the table below gives (ns, mode ``mbist`` equal to ``func``). The top's
setup at the slow corner keeps +0.004 ns with the fill tied to ground, which
bounds the effect of floating fill from above. Sign-off's own extraction does
not see the fill, so its figures are those without fill.

==========  =====  ======  ============  ============  ===========  ===========
Level       Mode   Corner  Setup, bare   Setup, fill   Hold, bare   Hold, fill
==========  =====  ======  ============  ============  ===========  ===========
ldpc_dec    func   slow    +0.395        +0.378        +0.206       +0.279
ldpc_dec    func   fast    +4.402        +4.364        +0.061       +0.085
ldpc_dec    shift  slow    +17.264       +17.173       +0.206       +0.279
ldpc_dec    shift  fast    +18.695       +18.665       +0.061       +0.085
madras_rx   func   slow    +0.149        +0.004        +0.268       +0.279
madras_rx   func   fast    +2.995        +2.960        +0.081       +0.092
madras_rx   shift  slow    +14.060       +13.699       +0.268       +0.279
madras_rx   shift  fast    +19.859       +19.743       +0.081       +0.092
==========  =====  ======  ============  ============  ===========  ===========

The top's figures above take the partition's timing views, which were not
written again with its fill. Flat timing across both levels on the fill
extractions (``make flat-timing FLAT_PARASITICS=fill`` on run 011's build)
gave the worst slacks of the table below (ns), against +0.143 ns of setup and
+0.062 ns of hold on sign-off's parasitics without fill.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   slow    +0.004      +0.279
func   fast    +2.960      +0.085
shift  slow    +13.550     +0.279
shift  fast    +19.691     +0.085
mbist  slow    +0.004      +0.279
mbist  fast    +2.960      +0.085
=====  ======  ==========  ==========
