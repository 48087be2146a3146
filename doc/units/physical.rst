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

10.8 Spare cells
----------------

The top carries spare cells for changes that are made after release in the
metal layers alone. They stand in 42 clusters of 14 cells, 588 cells in all,
and each cluster has four tie cells that hold its inputs. A cluster holds the
cells of the table below. Its NAND, NOR, AND-OR-invert, OR-AND-invert and XOR
gates are among the functions that synthesis used most in the top.

====================  =====  ======  ==========  ===================================
Cell                  Count  Inputs  Width (um)  Function
====================  =====  ======  ==========  ===================================
``sg13g2_nand2_1``    2      2       1.92        NAND2
``sg13g2_nor2_1``     2      2       1.92        NOR2
``sg13g2_a21oi_1``    1      3       2.40        AND-OR-invert, 2-1
``sg13g2_o21ai_1``    1      3       2.40        OR-AND-invert, 2-1
``sg13g2_a22oi_1``    1      4       2.88        AND-OR-invert, 2-2
``sg13g2_mux2_1``     1      3       4.80        Multiplexer, 2 to 1
``sg13g2_xor2_1``     1      2       3.84        XOR2
``sg13g2_dfrbp_1``    1      3       13.92       Flip-flop with reset, Q and Q_N
``sg13g2_buf_2``      1      1       2.40        Buffer
``sg13g2_buf_4``      1      1       3.84        Buffer
``sg13g2_inv_1``      1      1       1.44        Inverter
``sg13g2_inv_4``      1      1       2.88        Inverter
``sg13g2_tielo``      4      n/a     1.92        Tie to 0, at most 8 inputs each
====================  =====  ======  ==========  ===================================

The count is 1% of the top's standard cells in release 1.0. The top's routed
layout of that release (run 012, after the ECO stage) holds 59,747 instances
of the kit's core cells, which are logic, flip-flops, buffers, inverters,
delay and tie cells. Fillers, antenna diodes, pads, bond pads, SRAMs and the
partition are not counted. One percent is 597 cells, and 42 clusters of 14
come nearest below it with 588 spare cells (0.98%), or 756 cells (1.27%)
with the 168 tie cells. A cluster with its tie cells is 56.16 um of one
3.78 um row, so all the spares take 8,916 um2, 0.15% of the core. They are
placed ahead of the first placement's legalization and so count in its
utilization.

The clusters lie near the estimator, the control and the host interface, as
the table below gives. The estimator, which release 1.1 changes and which is
the largest of the three, takes the most. Clusters are numbered in the order
of the table.

=========  ===================================  ========  ========
Region     Instances under ``u_core``           Clusters  Numbers
=========  ===================================  ========  ========
estimator  ``u_estimator_path``                 24        0 to 23
control    ``u_frame_ctrl``, ``u_spi_regs``     10        24 to 33
host       ``u_host_if``                        8         34 to 41
=========  ===================================  ========  ========

The spares stage places them at the top alone, after the scan stitch and
before the detailed placement, on the global placement. For each region it
takes the core cells whose instance names lie under the region's instances,
which are mostly registers, since synthesis numbers the gates. It seeds as
many centres as the region has clusters, the first at the cell nearest the
mean of those cells and each further one at the cell farthest from the
centres so far, and moves them by 20 rounds of k-means. Each centre is then
moved onto the region's nearest cell, so that it lies in the standard-cell
area and never over a macro. The result depends on the placement alone. A
cluster's 18 cells are laid side by side in the row under its centre and
centred on it, each tie cell ahead of the inputs that it holds, and the
detailed placement makes the row legal.

Every input of a spare is tied low by an ``sg13g2_tielo`` of its cluster,
and every output is left open. A tie cell holds at most 8 inputs, the
Liberty's fanout limit, so the 30 inputs of a cluster take four tie cells.
The flip-flop's data, clock and reset are tied low as well, so it is held in
reset. Its clock pin is on a tie net, which makes it no sink of the clock
tree, and it is placed after the scan stitch, so it is on no scan chain. The
scan shift check counts the flip-flops that carry the spare prefix apart
from the chains.

The gates and tie cells are dont_touch, so that the repairs of the later
stages neither resize, buffer nor remove them. The flip-flop is not, because
a dont_touch flip-flop stops the clock tree builder. It has no load and no
timed path, so the repairs leave it as it is. The cells are named
``spare_NN_CELL_K``, with NN the cluster, CELL the kit's cell name without
``sg13g2_`` and K the copy from 0 (for example ``spare_07_nand2_1_1``). Tie
cells are ``spare_NN_tie_K`` and drive the nets ``spare_NN_low_K``.

``make spare-table`` reads the top's ECO database and fails unless every
cluster is whole and placed, every input is on a tie cell, every output is
open and every gate is dont_touch. ``make spare-doc`` writes its table of
clusters and cells into the integration notes.

10.9 Repairs and metal fill
---------------------------

Fill laid before the ECO stage would stand in the way of its repairs. The
fill keeps 0.45 um from routed wires and lies between the filler cells'
rails, and the stage removes fillers, legalizes new cells and routes nets
again, so its new cells and wires would land on the fill and short to it.
The metal fill is therefore laid after the ECO stage, and the stage of each
level repairs against a trial fill.

The trial fill is made from the final database, the input of the ECO stage,
as the GDS is made from the ECO's database. The database is streamed, the
SRAM layouts (and at the top the partition's) are merged, the top is sealed,
and the level is filled with its own fill options in
``build/LEVEL/trial_fill``. The stage reads the list of fill boxes that the
fill script writes there. The sums of the trial's stream and fill and the
scripts that make them are inputs of the stage, so a change of the fill
options runs the stage again.

The stage extracts the layout and times every mode (``func``, ``mbist`` and
``shift``) at the slow and fast corners. It then lays the trial fill as the
wires of one special net tied to ground, extracts and times again, and takes
the net out. Grounded fill couples more than floating fill, so it bounds the
fill's effect. The timer keeps the parasitics with fill for the repairs. The
figures decide the repairs as the table below gives.

=========================  ================================  ==============  ======================================
Check                      Judged on                         Repaired when   Repaired to, on the parasitics with fill
=========================  ================================  ==============  ======================================
Setup                      The worse of with and without     Below 0.05 ns   0.05 ns
                           fill, worst over all scenes
Hold                       The worse of with and without     Below 0 ns      0.02 ns plus the fill's gain in the
                           fill, worst over all scenes                       worst hold slack
Slew, capacitance, fanout  With fill                         Any violation   10% margin
=========================  ================================  ==============  ======================================

Grounded fill slows data paths more than clock paths, so it can raise a hold
slack that sign-off, which times without fill, finds lower. Hold is
therefore judged on the worse of the two extractions. The hold repair sees
the parasitics with fill, so its margin of ``flow(eco_hold_margin)`` =
0.02 ns is raised by the worst hold slack with fill less that without,
where this is positive.

Setup is repaired up to ``flow(eco_setup_margin)`` = 0.05 ns, not 0 ns,
because the fill laid after the stage takes most of a thin slack. Release
1.0 lost 0.139 ns of flat setup slack to its fill (+0.143 ns to +0.004 ns,
run 012). On the databases of run 012 the stage raised the top's worst setup
slack with the trial fill from +0.010 ns to +0.014 ns, and the flat setup
slack with the final fill from +0.004 ns to +0.068 ns.

The stage runs at most ``flow(eco_rounds)`` = 2 rounds. A round removes the
fillers, repairs, and legalizes the new and resized cells while every other
cell is held in place. It then destroys the wires of the nets on those cells,
routes them again incrementally, puts the fillers back, and times with and
without the trial fill. The stage stops early when nothing is left to repair
or a round changes nothing, and a database with nothing to repair is written
unchanged.

The extractor fails on a fill shape that touches a wire of another net.
After each round the trial fill therefore leaves out every box that lies
within the fill's space (0.45 um on Metal1 to Metal5 and 3.0 um on TopMetal1
and TopMetal2) of a changed wire, or of a new, resized or moved cell on the
layers of that cell's pins and obstructions. A wire counts as changed when
its path differs from the final database's.

The final fill is laid on the repaired database when the GDS is made.
``make fill-timing`` extracts each level's ECO database with that fill tied
to ground and fails on a negative slack, and ``make flat-timing-fill`` times
both levels flat on those parasitics in every mode at both corners, failing
on a negative slack as ``make flat-timing`` does. Both are among the
project's own sign-off checks (``make signoff-checks``), since sign-off's
extraction leaves the fill out.

The stage writes the files of the table below in the level's build folder.

========================================  =============================================
File                                      Content
========================================  =============================================
``reports/eco.changes.rpt``               Findings before and after each round, every
                                          cell inserted, resized or removed, and the
                                          totals
``reports/eco_final.timing.rpt``          Timing of the final database without fill
``reports/eco_final_fill.timing.rpt``     The same with the trial fill
``reports/eco_round_N.timing.rpt``        Timing after round N without fill
``reports/eco_round_N_fill.timing.rpt``   The same with the trial fill
``eco/``                                  The extraction of each timing, at each corner
``trial_fill/``                           Stream, fill and fill boxes of the trial
``reports/eco.drc.rpt``                   Router markers after the repairs
``reports/eco.antenna.rpt``               Antenna check after the repairs
========================================  =============================================
