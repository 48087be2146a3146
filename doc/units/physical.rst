.. ============================================================================
.. physical.rst : floorplan, clocking and power of both levels
.. ============================================================================

10 Physical design
==================

10.1 Size
---------

The first synthesis of the whole RTL at 8.333 ns gave the cell counts of the
table below (run 001). They are far above the plan's 12,000 and 20,000,
because the decoder keeps 24 edges of eight lanes in flight and the estimator
path computes two complex products a cycle for the demapper and two more for
the interference rotation.

=============  ===========  ============  =========  ============
Level          Logic cells  All cells     Registers  Area (um2)
=============  ===========  ============  =========  ============
``ldpc_dec``   25,862       28,136        5,957      489,457
``madras_rx``  51,679       54,055        7,772      812,321
=============  ===========  ============  =========  ============

``LANES`` is 8. The other value that the word widths allow, 10, adds lanes
and makes the total larger still, so 8 comes nearest the requirement's
32,000 cells. The partition stays within the sign-off size bound of 36,000
logic cells and the top within 60,000.

10.2 Outlines
-------------

Utilization is the chip's flat figure at the first placement: the standard
cells of both levels and the twelve macros over the top's core area. The cell
area at the first placement is the synthesis area plus 14.52 um2 for each
register's scan flop, times 1.075 for the growth measured in placement.

The partition holds its four macros (601,505 um2) and 619,197 um2 of cells.
At 55% this needs 2.22 mm2. Its outline is 1,100 by 2,040 um: the width is
the 784 um message macro plus a 316 um strip on the west for pins and logic,
which leaves a channel of 407 um west of the LLR macros.

The top's outline was derived again once the estimator and the FFT had
shrunk (run 004). The standard cells of both levels take 1,447,942 um2 at the
first placement and the twelve macros 1,745,402 um2 (1,143,897 at the top and
601,505 in the partition), 3,193,344 um2 in all. At 52% this needs a core of
6,141,046 um2, 2,478 um square. The die adds 360 um on each side (a 140 um
offset for the seal ring and bond pad, 180 um of pad and 40 um of clearance to
the core ring), so it is 3,200 um square (10.24 mm2), with a lead pitch of
128 um. After snapping to sites and rows the core is 2,479.68 by 2,475.90 um,
and the flat utilization measured at the first placement is 52.5%.

10.3 Floorplan
--------------

The partition stands in the core's south-east corner. Its macros form one
column from north to south: ``u_msg0``, ``u_llr0`` (mirrored), ``u_llr1`` and
``u_msg1`` (mirrored), with the LLR macros against the east side and the
rotator's channel on their west. The top's eight macros form one column of
facing pairs east of a front-end strip along the west pads, with 130 um pin
channels. The estimator and demapper fill the column between the macro column
and the partition, and the control units the area north of the partition.
Macros keep R0 or MX and a halo of 20 um.

10.4 Pads
---------

The 80 leads are 20 to a side, as the interface specification lists them.
Clock pads stand near the centre of their side. The four leads that carry no
signal hold I/O fillers.

10.5 Clock tree
---------------

The tree runs from the ``clk`` pad to every flop and SRAM clock pin of the top
and to the partition's clock pin, which it drives early by the partition's own
insertion of 1.15 ns. Leaves are clusters of at most 8 sinks, because the
kit's fanout limit of 8 binds clock nets too, and the skew is bounded at
0.25 ns per level. Each SRAM's clock pin hangs on the leaf of the flops at its
pin edge. The table below gives the final figures of the run-008 layout,
measured flat across both levels by the flat timing script with the sign-off
parasitics of runs 007 and 008. The flow's own report gave 2.200 ns and
0.304 ns at the slow corner, because it adds the partition's span from the
partition's own build.

======================================  ====================  ====================  =======
Figure                                  Slow                  Fast                  Limit
======================================  ====================  ====================  =======
Insertion from the ``clk`` pad          2.259 ns              0.979 ns              3.5 ns
Skew over flops and SRAM clock pins     0.272 ns              0.129 ns              0.6 ns
Lead of an SRAM clock pin over its      0.127 ns              0.100 ns              0.15 ns
latest flop                                                                         (plan)
Hold cells of both levels               1.03% of cell area    n/a                   10%
======================================  ====================  ====================  =======

The per-macro table of clock arrival against the flops that launch to and
capture from each macro is written by ``make flat-timing``. The verification
plan, section 8.5, gives it for the run-004 layout.

10.6 Power grid
---------------

The top's grid is a TopMetal2 ring with TopMetal2 and TopMetal1 straps, fed by
the eight core supply pad pairs. Metal5 straps cross every SRAM to reach its
Metal4 supply pins. The partition's grid ends on TopMetal1, where its supply
pins are, and the top reaches them from TopMetal2. The static drop budget is
2% at the top and 1% in the partition, so that the sum stays within 3% per
rail. TopMetal2 lines wider than 5 um keep 5 um from their neighbours wherever
they run side by side over 50 um, which ``scripts/check_tm2.py`` measures on
the final GDS.

10.7 Metal fill
---------------

The kit's deck asks for a global density of 35% to 60% on Metal1 to Metal5
(rules Mn.j and Mn.k), 25% to 70% on the two top metals, 35% to 55% of Activ
and at least 15% of GatPoly, and a coverage of 25% to 75% on Metal1 to Metal5
in every window of 800 by 800 um, stepped by 400 um. Fill shapes are 1.0 to
5.0 um wide and keep 0.42 um from wires and from each other. Run 008 measured
the densities of the first column of the table below, short on Metal1 and
Metal2 and in 26, 15, 12 and 12 windows on Metal2 to Metal5.

Each level fills itself, the partition inside its outline on the front end
and Metal1 to Metal5, the top elsewhere and on the top metals over the
partition. The partition covers 22% of the die, so a window of the top can
lie wholly inside it, and the partition works to 30% in each of its own
windows on every metal. The pad ring covers 40% of the die. Its cells hold
72% to 81% of Metal3 to TopMetal1 but almost no Metal2, so Metal2 also fills
the I/O cells, and the top's Metal3 to Metal5 are filled sparsely to keep the
ring's windows below 75%. The targets in the table keep five points inside
each global limit.

==========  ============  ==============  =============================
Layer       Run 008       Global target   Window target
==========  ============  ==============  =============================
Activ       37.03%        35% to 50%      25% to 65% (unchanged)
GatPoly     15.90%        15% or more     none
Metal1      34.88%        40% to 55%      30% to 70%
Metal2      25.23%        40% to 55%      30% to 70%
Metal3      40.11%        40% to 55%      30% to 70%
Metal4      40.72%        40% to 55%      30% to 70%
Metal5      41.54%        40% to 55%      30% to 70%
TopMetal1   43.82%        30% to 65%      none
TopMetal2   39.37%        30% to 65%      none
==========  ============  ==============  =============================

``flow/scripts/fill.py`` lays 5.0 by 2.0 um bars on the level's grid, then
1.0 um slots up to 4.6 um long along each layer's routing direction and 1.0
um squares in what the bars leave, each polygon on its own grid, 0.45 um from
wires and 1.0 um from device markers. Bars stand 0.6 um apart on the layers
that need the most fill (the partition's Metal1 to Metal5, the top's Metal1
and Metal2) and 1.2 um apart elsewhere. The fill's effect on timing is
bounded by ``make fill-timing``, which extracts each level's ECO database
with the fill tied to ground (verification plan, section 8).
