.. ============================================================================
.. handoff.rst : integration notes for the Madras-RX die
.. ============================================================================

===============================
Madras-RX integration notes
===============================

Madras-RX is delivered as one die of 3,200 um square in IHP SG13G2, with a full
pad ring of 80 lead positions, a seal ring and metal fill. This document lists
the views that a chip integrator receives, how they are made, what each one
covers, and how the die is bonded into its 80-lead package. The ports are
specified in the interface specification.

1 Deliverables
==============

1.1 Files
---------

The hand-off is one folder, ``build/handoff`` by default. Its files are listed
in the table below.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``madras_rx.gds``          Layout of the die with seal ring and fill
``madras_rx.v``            Final netlist, the partition ``ldpc_dec`` ahead of the top
``madras_rx.pg.v``         The same netlist with the supply connections of every cell
``madras_rx.lef``          Abstract of the die, pins at the bond pads
``madras_rx_slow.lib``     Timing model at the slow corner
``madras_rx_typ.lib``      Timing model at the typical corner
``madras_rx_fast.lib``     Timing model at the fast corner
``madras_rx.spef``         Parasitics of the top's nets
``ldpc_dec.spef``          Parasitics of the partition, for instance ``u_core.u_ldpc``
``madras_rx_func.sdc``     Constraints of the functional mode
``madras_rx_shift.sdc``    Constraints of the scan shift mode
``madras_rx_mbist.sdc``    Constraints of the memory BIST mode
``madras_rx_pads.csv``     Lead list (section 3.2)
``madras_rx_bonding.png``  Bonding diagram (section 3.4)
``madras_rx.sha256``       SHA-256 sum of every file above
=========================  ==========================================================

The sums are checked with ``sha256sum -c madras_rx.sha256`` in the folder.

1.2 Building the hand-off
-------------------------

``make handoff`` builds the folder from the final databases of both levels.
It runs the layout flow first where a database is out of date, so on a clean
checkout it rebuilds the whole chip. ``HANDOFF_DIR`` names another folder, and
``HANDOFF_WORK`` the folder of the logs and intermediate files
(``build/madras_rx/handoff`` by default).

The GDS, the final netlists and the parasitics are copies of what the flow
wrote. The parasitics come from the flow's own extraction stage (``make
madras_rx-spef``). Every other view is written by the layout tool from the
final database, one kind of view per session, as the partition's views are
made:

- ``flow/scripts/handoff_netlist.tcl`` writes the netlists with supplies of
  both levels and the constraints of each mode.
- ``flow/scripts/handoff_abstract.tcl`` writes the LEF abstract.
- ``flow/scripts/handoff_timing.tcl`` writes the timing model of one corner,
  once for each corner.

``scripts/pad_list.py`` and ``scripts/bonding_diagram.py`` write the lead list
and the bonding diagram from the final DEF. ``make padlist-doc`` and ``make
bonding-doc`` write the same lead list and picture into this document's
sources.

2 Views
=======

2.1 Corners and modes
---------------------

The corners of the kit that the views use are listed in the table below.

=======  ============  ========  ===========  ====================================
Corner   Core supply   I/O       Cells        SRAMs
=======  ============  ========  ===========  ====================================
slow     1.08 V        3.0 V     125 C        125 C
typ      1.20 V        3.3 V     25 C         25 C
fast     1.32 V        3.6 V     -40 C        -55 C
=======  ============  ========  ===========  ====================================

The views cover the corners and modes given in the table below.

===================  =====================  =====================================
View                 Corners                Modes
===================  =====================  =====================================
GDS, netlists, LEF   All                    All
Timing models        slow, typ, fast        ``func``
Parasitics           One set for all        All
Constraints          All                    ``func``, ``shift``, ``mbist``
===================  =====================  =====================================

Each constraint file is the project's ``constraints/madras_rx.sdc`` read for
its mode and written again against the final netlist, with every clock
propagated through the routed tree. The ``func`` and ``mbist`` files are the
same, since the two modes differ only in which SRAM ports the BIST enable
selects. The board's driving cells and the 10 pF load on every output stay in
these files.

The timing models are written in the ``func`` mode from the same constraints
without the board's driving cells, with the flow's extraction, propagated
clocks and 5% derates. Each is one cell, ``madras_rx``, with setup and hold
checks at the inputs, clock-to-output arcs and the insertion delays of
``clk``, ``afe_clk`` and ``spi_sclk`` from their pads.

2.2 What the views leave out
----------------------------

The views are those of the flow, not of sign-off, and the design is not yet
signed off (the README gives its status). Their limits are as follows.

- The timing models are abstracts. They leave out the path exceptions that
  name ``-through`` or ``-to`` points, such as the one-period bound from
  ``rst_n`` and the bound on ``irq``, so they can be tighter than the chip.
  The arcs of the scan ports in the ``func`` models carry no meaning, because
  scan is held off in that mode. The models give the core voltage in the
  ``voltage_map`` of ``IOVDD``, whereas the I/O cells run at the I/O supply of
  the table above. They hold no power data.
- The parasitics come from the layout tool's extraction with the kit's
  extraction rules of the open flow, one set for all corners, not from a
  sign-off extractor. That extraction puts about 1.6 pF on the net of each
  bond pad, most of it on the I/O cell's pad pin, where the sign-off timing
  takes the pins' capacitance alone (0.23 pF), so timing with these files
  makes every pad about 1.5 ns slower than sign-off finds it.
- The LEF abstract blocks every metal layer over the die. Its pins are the
  70 um bond pads on TopMetal2, and the supplies ``VDD``, ``VSS``, ``IOVDD``
  and ``IOVSS`` have one pin shape per supply pad.
- The netlists hold the physical cells too: fill cells, I/O fillers, corner
  cells and bond pads.
- The kit's SRAM layouts leave 16 cells of their bit-cell kit (corners,
  edges and taps) without layout, so the GDS holds them empty too. Each
  macro's subcells are its own, and a subcell whose name another macro
  already uses carries a ``$N`` suffix.

3 Package
=========

3.1 Lead numbering
------------------

The die sits in the 80-lead package that the chip's predecessor used, with 20
leads to a side. The leads are numbered as in the usual QFP, seen from above,
with lead 1 at the north end of the west side and the count running
counter-clockwise. The sides hold the leads of the table below.

=======  ========  =====================  ===========
Side     Leads     Order                  Interface
=======  ========  =====================  ===========
West     1 to 20   North to south         Front end
South    21 to 40  West to east           Scan and test
East     41 to 60  South to north         Host
North    61 to 80  East to west           SPI, clock, reset
=======  ========  =====================  ===========

Each lead position is one 128 um slot of the pad ring. A lead that carries no
signal holds I/O filler cells in its slot and has no bond pad. There are four
such leads: 60, 61, 62 and 80.

3.2 Pad list
------------

``scripts/pad_list.py`` reads the final DEF and writes the lead list. It finds
the lead slots of each side between the corner cells, gives each pad cell and
bond pad its lead, and takes the net from the bond pad's connection. It fails
if a side has other than 20 slots, if a slot without a pad is not filled with
I/O fillers over its whole width, if a port of the interface specification's
section 1.1 has no pad or stands on another side, or if the supply pads and
unconnected leads of a side differ from the plan's pin table (Madras-RX
architecture plan, section 7). It also checks that ``afe_clk``, ``host_clk``
and ``clk`` stand at the centre of their sides. On a copy of the final DEF from
which the ``host_valid`` pad and its bond pad had been removed, it reported
lead 47 without a pad or filler, ``host_valid`` without a pad and two
unconnected leads on the east side, and exited with status 1.

The table below is the lead list of the final layout of the build of
25 December 2026 (final database of 06:38). X and Y give the centre of the
bond pad in um from the die's lower left corner.

.. include:: padlist.rst

3.3 Power pads
--------------

The die has 28 supply pads: 8 pairs for the core supply (``VDD`` on
``sg13g2_IOPadVdd``, ``VSS`` on ``sg13g2_IOPadVss``) and 6 pairs for the I/O
supply (``IOVDD`` on ``sg13g2_IOPadIOVdd``, ``IOVSS`` on
``sg13g2_IOPadIOVss``). The table below gives their leads by side.

=======  ==============  ==============  ==============  ==============
Side     ``VDD``         ``VSS``         ``IOVDD``       ``IOVSS``
=======  ==============  ==============  ==============  ==============
West     8               13              7               14
South    21, 29, 39      22, 30, 40      23, 37          24, 38
East     54              46              55              45
North    64, 68, 79      63, 67, 78      66, 77          65, 76
=======  ==============  ==============  ==============  ==============

The pads of each supply are joined on the die by the ring's abutted supply
rails, and the core supply pads also feed the core ring. Every supply lead
is to be bonded and connected on the board.

3.4 Bonding diagram
-------------------

``scripts/bonding_diagram.py`` draws the diagram below from the final DEF and
the lead list. It shows the die outline, the pad ring with each pad cell and
its bond pad, and a straight wire from each bond pad to the inner tip of its
lead.

.. image:: images/bonding_diagram.png
   :width: 640

The lead frame of the diagram is an assumption, not a package drawing. Its
inner tips stand on a square of 5.2 mm centred on the die, 0.2 mm apart and
centred on each side, which leaves 1.1 mm between the bond pads and the tips.
Against that frame the script measures every wire, and fails if one is longer
than 2.5 mm or leaves its pad at more than 45 degrees from the pad's normal.
The table below gives the result on the final layout of the build of
25 December 2026.

=======================================  ============================
Figure                                   Value
=======================================  ============================
Longest wire                             1,300 um (leads at the ends
                                         of each side)
Largest angle from the pad's normal      31.8 degrees (same leads)
Bond pad pitch                           128 um
=======================================  ============================

The package's own drawing must replace the assumed frame before bonding, and
the wire figures must then be measured again.

4 Clock arrival at the SRAMs
============================

The table of clock arrival at each SRAM's clock pins, against the flip-flops
that launch to the macro and capture from it, comes from the flat timing of
the whole chip, with the partition's netlist and parasitics in place.
``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each corner and
mode, and writes the table of each corner as
``build/madras_rx/flat/sram_clock_slow.txt`` and
``build/madras_rx/flat/sram_clock_fast.txt``, with a CSV file beside each. The
table's figures are those of that report.
