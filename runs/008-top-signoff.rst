.. ============================================================================
.. 008-top-signoff.rst : the top's whole sign-off on the partition of run 007
.. ============================================================================

Run 008: the top's whole sign-off
=================================

The top was built in the clone of run 007 with the antenna diodes beside the
partition's inputs and the GDS merge that shares equal subcells, keeping the
partition's GDS that run 007 judged (``make -o`` on it). ``make signoff
SIGNOFF_LEVELS=madras_rx SIGNOFF_FLAGS=--record`` then ran the top's whole
sign-off. It gave SIGNOFF FAIL: 27 checks passed, the routing's top-layer
item is open, and the DRC failed on the kit's density rules alone::

    PASS  bench        14 of 14 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 217 s
    PASS  crossings    13 of 13 items passed, 302 s
    PASS  slack        72 of 72 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 498 s
    PASS  clocks       27 of 27 items passed, 622 s
    OPEN  routing      5 of 6 items passed, 1437 s
    PASS  gatesim      18 of 18 items passed, 1530 s
    PASS  power        5 of 5 items passed, 1603 s
    PASS  ir           2 of 2 items passed, 1757 s
    PASS  mutants      2 of 2 items passed, 2275 s
    PASS  rtl          7 of 7 items passed, 2544 s
    PASS  lvs          26 of 26 items passed, 2855 s
    FAIL  drc          3 of 9 items passed, 5486 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/M2Fil.h: 26 of '... coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/M3Fil.h: 15, rule/M4Fil.h: 12, rule/M5Fil.h: 12
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_frame_latency=1.0364e+05 synth_cells=48266 die_area_um2=1.024e+07 power_mw=108.74
             setup_slack_ns=0.28463 hold_slack_ns=0.026801 timed_endpoints=68627
    SIGNOFF FAIL madras_rx (not signed off): 27 passed; failed: drc; open: routing

Timing
------

The top alone, with the partition's timing views, and the flat timing of both
levels with the run's parasitics gave the worst slacks of the table below
(ns).

======  =====  ===========  ==========  ===========  ==========
Mode    Corner Setup, top   Hold, top   Setup, flat  Hold, flat
======  =====  ===========  ==========  ===========  ==========
func    slow   +0.285       +0.089      +0.231       +0.071
func    fast   +3.121       +0.027      +3.101       +0.016
mbist   slow   +0.285       +0.089      +0.231       +0.071
mbist   fast   +3.121       +0.027      +3.101       +0.016
shift   slow   +17.051      +0.089      +13.924      +0.071
shift   fast   +21.177      +0.027      +19.750      +0.016
======  =====  ===========  ==========  ===========  ==========

The flat timing gave 2.259 ns of insertion from the ``clk`` pad and 0.272 ns
of skew over 12,079 flip-flops and 28 SRAM clock pins at the slow corner
(0.129 ns at the fast corner), and 1,200 hold cells, 1.03% of the cell area.
The static drop is 0.76% on VDD and 0.55% on VSS, within the top's 2%.

Fixes before this run
---------------------

A first pass of the run on the layout before the diodes failed three checks.

- antenna: ``net11706`` into ``u_core.u_ldpc/scan_in[3]`` had a Metal4 ratio
  of 878 against 200. The router's own repair had judged it clean. Every
  input of the partition now has a diode beside it (122 cells).
- equiv: the partition's four scan inputs differed from the synthesized
  netlist, where no chain drives them. The check now holds them at 0 with
  ``scan_en``.
- routing: the top-layer item counts the 48 bond pads' TopMetal2 port shapes
  as signal nets above Metal5. It stands in ``signoff/pending`` as a fault of
  the command.

The DRC of that pass also marked 218 areas under the minimum inside the
partition. The merge had renamed the partition's via cells, which seemed the
cause, so it now shares equal subcells. The markers stayed the same in this
run, and their cause is the command's black box (below).

DRC
---

The command takes the partition as a black box at the top. Its copy of the
GDS keeps the partition's wires and drops their via cells, so the kit's deck
marks 218 areas under the minimum (M2.d 149, M3.d 26, M4.d 41, M5.d 2) and
five notches (M2.a 2, M2.b 3) inside it, at wire ends that lost their via
pads. At 2301.655, 2142.32 the Metal2 shape holds 0.1396 um2 in that copy and
0.1492 um2 in the GDS. The command does not count these markers, and the
project's own checks cover the partition's inside. ``scripts/check_min_area.py``
finds no area under the limits on the whole flat GDS, and the same 149, 26,
41 and 2 in the command's copy. ``scripts/check_partition_gds.py`` finds the
partition's cell in the top's GDS equal to the GDS that passed the full deck
in run 007.

The density rules fail for a reason of the design. The global Metal1 density
is 34.88% and the Metal2 density 25.23% against the kit's 35%, and 26, 15, 12
and 12 windows of 800 um miss the Metal2 to Metal5 fill coverage. The fill
leaves the partition's area, the standard-cell rows and the SRAMs unfilled,
and its Metal2 tiles cover 7.2% of the die. A denser fill that also covers
the partition is the next work. The other densities are met (Activ 37.03%,
GatPoly 15.90%, Metal3 to Metal5 40.1 to 41.5%, TopMetal1 43.8%, TopMetal2
39.4%).

Own checks
----------

``make signoff`` then ran ``make signoff-checks`` in the same clone, which
ended with ``SIGNOFF CHECKS PASS``: flat timing in every mode at both
corners, the floorplan checks of both levels at placement and after routing,
the flow's clock report and hold cells, TopMetal2 spacing, the four-state
reset and the scan shift through every chain. The minimum-area and
partition-cell checks joined ``signoff-scripts`` after that run, and were run
by hand on the same GDS with the results given above.
