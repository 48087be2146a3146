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

The top holds 1,745,402 um2 of macros and 1,613,707 um2 of cells in all. At
52% this needs 6.46 mm2, a core 2,552 um square. The die adds on each side
40 um of core ring, 180 um of pad, 70 um of bond pad and 70 um of seal ring,
so it is 3,272 um square (10.71 mm2).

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
