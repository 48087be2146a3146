.. ============================================================================
.. handoff.rst : integration notes for the Madras-RX die
.. ============================================================================

===============================
Madras-RX integration notes
===============================

Madras-RX is one die of 3,200 um square in IHP SG13G2, with a full pad ring
of 80 lead positions, a seal ring and metal fill. It runs on one 120 MHz core
clock and holds twelve SRAM macros, four of them inside the hardened decoder
partition ``ldpc_dec`` (instance ``u_core.u_ldpc``). The ports and registers
are specified in the interface specification.

.. figures of the release run: run number, commit and date of the ECO
.. databases from which the hand-off folder was built

1 Package and pads
==================

1.1 Lead numbering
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
such leads: 60, 61, 62 and 80. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

1.2 Pad list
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
bond pad in um from the die's lower left corner. ``make padlist-doc`` writes
it again from the final layout.

.. figures of the release run: make padlist-doc on the release build, and
.. the build's date here

.. include:: padlist.rst

1.3 Bonding diagram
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

2 Supplies
==========

The die has two supplies, each with its own ground. Their ranges are those
of the kit's corners at which the chip is timed, listed in the table below.

============  ======================  =======  =======  =======
Supply        Pads                    Slow     Typical  Fast
============  ======================  =======  =======  =======
``VDD``       ``sg13g2_IOPadVdd``     1.08 V   1.20 V   1.32 V
``IOVDD``     ``sg13g2_IOPadIOVdd``   3.0 V    3.3 V    3.6 V
============  ======================  =======  =======  =======

The 28 supply pads form 8 pairs for the core supply (``VDD`` with ``VSS`` on
``sg13g2_IOPadVss``) and 6 pairs for the I/O supply (``IOVDD`` with
``IOVSS`` on ``sg13g2_IOPadIOVss``). The table below gives their leads by
side.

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
must be bonded and connected on the board. The static drop limit of 3% per
rail is shared between the levels, 2% at the top and 1% in the partition.
The sign-off runs found 0.76% on ``VDD`` and 0.55% on ``VSS`` at the top
(run 008) and 0.148% in the partition (run 007).

3 Clocks
========

Every clock enters or leaves by its own pad near the centre of its side. The
clocks are listed in the table below.

=============  ====  =====  ======  ==============  ===========================================
Clock          Lead  Side   Dir     Period (ns)     Relation
=============  ====  =====  ======  ==============  ===========================================
``clk``        71    North  in      8.333           Core clock of both levels and every SRAM;
                                                    40 ns in the ``shift`` mode
``afe_clk``    11    West   in      104.167         Asynchronous to ``clk``
``spi_sclk``   74    North  in      100 or more     Asynchronous to ``clk``
``host_clk``   50    East   out     33.333          ``clk`` divided by 4, forwarded
=============  ====  =====  ======  ==============  ===========================================

The chip has three modes. ``func`` is normal operation. ``shift`` raises
``test_mode``, which puts every flop on ``clk`` and bypasses the reset
synchronizers, and runs ``clk`` at 25 MHz. ``mbist`` runs at the functional
clock, with the BIST enable selecting the macros' BIST ports. ``afe_clk`` and
``spi_sclk`` are not used in ``shift``, and ``host_clk`` keeps dividing
``clk`` in every mode.

The core clock tree runs from the input of the ``clk`` pad cell to every
flop and SRAM clock pin of both levels. The flat timing of both levels on the
layout of run 008, with the sign-off parasitics of runs 007 and 008, gave the
figures of the table below.

======================================  ==========  ==========  =======
Figure                                  Slow        Fast        Limit
======================================  ==========  ==========  =======
Insertion from the ``clk`` pad          2.259 ns    0.979 ns    3.5 ns
Skew over flops and SRAM clock pins     0.272 ns    0.129 ns    0.6 ns
======================================  ==========  ==========  =======

.. figures of the release run: insertion and skew of make flat-timing

4 Reset
=======

``rst_n`` (lead 70) is the chip reset, active low. It clears every flop
asynchronously, so no clock needs to run while it is low, and while it is low
``host_clk``, the east outputs, ``spi_miso`` and ``irq`` are 0. Its release
is synchronized in each clock domain. The interface specification, section
4, gives what each reset clears and on which edge each domain leaves reset.
The sequence at the pins is as follows.

1. Hold ``rst_n`` low, with both supplies up, for at least the minimum of
   the table below.
2. Release ``rst_n``. The ``clk`` domain leaves reset on the 2nd rising edge
   of ``clk`` after the release, the datapath on the 5th and the decoder on
   the 7th, and the first rise of ``host_clk`` follows on the 5th.
3. Start SPI transfers no earlier than 50 ns after the release (first rising
   edge of ``spi_sclk``). The SPI logic leaves reset at once.
4. Send samples on ``afe_clk``. The west port takes them from the 3rd
   ``afe_clk`` edge after the ``clk`` domain leaves reset (4th with a
   metastable first stage).

The minimum lengths that the board and the firmware must keep are given in
the table below.

=======================================  ================================  ==================
Condition                                Minimum                           Kept by
=======================================  ================================  ==================
``rst_n`` low                            100 ns                            Board
``spi_cs_n`` high between transfers      100 ns                            SPI master
Soft reset (``CTRL.soft_reset`` = 1)     4 ``clk`` cycles of ``dp_rst_n``  Register interface
                                                                           (two transfers,
                                                                           3.2 us or more)
Soft reset before a BIST start           8 ``clk`` cycles                  Firmware
=======================================  ================================  ==================

In ``func`` and ``mbist`` the release of ``rst_n`` must reach the reset
synchronizers and the SPI registers within one ``clk`` period (8.333 ns from
the pin), and its hold is not checked. In ``shift`` the tester drives
``rst_n`` like the other functional inputs (section 5).

5 Port timing at the pins
=========================

The port budgets are the specification's, as the sign-off limits and the
chip's constraints give them. Each is an input or output delay at the package
pin against the named clock's rising edge at its own pin, in ns. Clock
uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock, and
on-chip variation is 5%. The west inputs are ``afe_data``, ``afe_phase`` and
``afe_frame``, and the east outputs ``host_data``, ``host_valid``,
``host_last``, ``host_phase`` and ``host_error``. The input budgets are given
in the table below.

==========================  ===========  ============  ====  =====
Inputs                      Modes        Clock         Min   Max
==========================  ===========  ============  ====  =====
West inputs                 func, mbist  ``afe_clk``   5.0   45.0
West inputs                 shift        ``clk``       16.0  16.0
``spi_cs_n``, ``spi_mosi``  func, mbist  ``spi_sclk``  0.0   45.0
``spi_cs_n``, ``spi_mosi``  shift        ``clk``       16.0  16.0
``host_ready``              all          ``host_clk``  0.0   15.0
``rst_n``                   func, mbist  Asynchronous  n/a   n/a
``rst_n``                   shift        ``clk``       16.0  16.0
``scan_in``                 shift        ``clk``       0.0   16.0
``scan_in``                 func, mbist  ``clk``       0.0   3.333
``scan_en``                 shift        ``clk``       0.0   16.0
``scan_en``, ``test_mode``  func, mbist  Held at 0     n/a   n/a
``test_mode``               shift        Held at 1     n/a   n/a
==========================  ===========  ============  ====  =====

The output budgets are given in the table below.

============  ===========  ============  ====  ====
Outputs       Modes        Clock         Min   Max
============  ===========  ============  ====  ====
East outputs  all          ``host_clk``  -2.0  14.0
``spi_miso``  func, mbist  ``spi_sclk``  0.0   20.0
``spi_miso``  shift        ``clk``       0.0   16.0
``irq``       func, mbist  Level         n/a   n/a
``irq``       shift        ``clk``       0.0   16.0
``scan_out``  shift        ``clk``       0.0   16.0
``scan_out``  func, mbist  Not timed     n/a   n/a
============  ===========  ============  ====  ====

The figures of the ``shift`` mode are 40% of its 40 ns period, and the
``scan_in`` budget in ``func`` and ``mbist`` is 40% of 8.333 ns. In
``shift`` the tester changes every functional input once a period, at 40%.
The east outputs change one ``clk`` cycle after the edge that raises
``host_clk`` and are taken by the host at the next rise of ``host_clk``,
three ``clk`` cycles after their launch, and ``host_ready`` is sampled three
``clk`` cycles after the edge that raises ``host_clk`` (interface
specification, section 1.2). ``irq`` is a level that the host reads without
a clock, and its path from the ``clk`` register through the pad is bounded
to one ``clk`` period. ``scan_out`` shows the last register of a chain
outside ``shift`` and has no meaning then.

The sign-off of run 008 passed its timing checks with these budgets in
every mode at the slow and fast corners, and the flat timing of both levels
on that layout kept +0.231 ns of setup (slow) and +0.016 ns of hold (fast).

.. figures of the release run: worst setup and hold slack of each port
.. group from the release run's sign-off, by mode and corner

6 Board load
============

The timing assumes the board that the specification names. Every input is
driven by ``sg13g2_buf_4`` of the corner's library, and every output carries
10 pF. The 10 pF lies above the output pad's Liberty limit of 2.1 pF at the
slow corner but inside its delay tables, which reach 15 pF, so sign-off takes
the pad's delay from the tables and excepts that limit with this reason. A
board with more load on an output, or a slower driver on an input, is outside
the timing of section 5. The constraint files of the hand-off keep the
driving cells and the load, and the timing models of the die are written
without the driving cells but with the load (section 8.2).

7 Scan and memory BIST
======================

7.1 Scan
--------

The chip has four scan chains from ``scan_in[0]`` to ``scan_in[3]`` (leads
25 to 28) to ``scan_out[0]`` to ``scan_out[3]`` (leads 33 to 36), with
``scan_en`` on lead 31 and ``test_mode`` on lead 32. Each of the top's chains
runs through its segment of the partition. A test sets ``test_mode`` to 1,
which puts every flop on ``clk`` and bypasses the reset synchronizers, and
shifts with ``scan_en`` at 1 and ``clk`` at 25 MHz. In normal operation both
pins must be held at 0. On the run-004 layout the chains held 3,105, 3,104,
3,105 and 3,104 flops, and a simulation of the final netlists shifted
through every chain without a mismatch (verification plan, section 8.5).

.. figures of the release run: chain lengths and the scan shift result of
.. make scan-shift on the release build

7.2 Memory BIST
---------------

The memory BIST tests every port of the twelve macros with March C- over two
data backgrounds, at the functional clock. Firmware starts it over SPI as
follows (interface specification, section 5).

1. Write 1 to ``CTRL.soft_reset`` and keep it for at least 8 ``clk`` cycles.
2. Write 1 to ``BIST_CTRL[0]``. A start before those eight cycles, or while
   the decoder still reports a decode in progress, is refused with
   ``STATUS[5]``.
3. Wait for ``STATUS[4]`` (or ``irq``, where enabled), 20,504 ``clk`` cycles
   (171 us at 120 MHz) after the start.
4. Read ``BIST_STATUS``. Bit 1 is pass, bit 2 is fail, and bits 15 to 4 name
   each failing macro.
5. Write 0 to ``CTRL.soft_reset``. The macros' contents are lost.

The memory BIST fault runs show that the BIST names the failing macro. They
replace the SRAM models with models that carry one stuck-at or coupling
fault per BIST session, 193 stuck-at and 30 coupling faults over every
macro, and require ``BIST_STATUS`` to name exactly the macros that hold the
fault. All 14 runs passed with 236 BIST sessions, and the check failed when
one run expected the wrong macro (verification plan, section 2.5). These
runs are of the RTL with behavioural SRAM models. They leave out coupling
within one word, address decoder and transition faults, and two faults at
once.

8 Views
=======

8.1 Files
---------

``make handoff`` builds the hand-off folder, ``build/handoff`` by default,
from the ECO stage's databases of both levels (``eco.odb``). It runs the
layout flow first where a database is out of date, so on a clean checkout it
rebuilds the whole chip. The folder holds the files of the table below.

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
``madras_rx.spef``         Parasitics of the top's nets, typical corner
``ldpc_dec.spef``          Parasitics of the partition, typical corner, for instance
                           ``u_core.u_ldpc``
``madras_rx_func.sdc``     Constraints of the functional mode
``madras_rx_shift.sdc``    Constraints of the scan shift mode
``madras_rx_mbist.sdc``    Constraints of the memory BIST mode
``madras_rx_pads.csv``     Lead list (section 1.2)
``madras_rx_bonding.png``  Bonding diagram (section 1.3)
``madras_rx.sha256``       SHA-256 sum of every file above
=========================  ==========================================================

The sums are checked with ``sha256sum -c madras_rx.sha256`` in the folder.
``HANDOFF_DIR`` names another folder, and ``HANDOFF_WORK`` the folder of the
logs and intermediate files (``build/madras_rx/handoff`` by default). The
GDS, the final netlists and the parasitics are copies of what the flow wrote.
Every other view is written by the layout tool from the ECO database, one
kind of view per session: ``flow/scripts/handoff_netlist.tcl`` writes the
netlists with supplies and the constraints of each mode,
``flow/scripts/handoff_abstract.tcl`` the LEF abstract, and
``flow/scripts/handoff_timing.tcl`` the timing model of one corner, once for
each corner.

.. figures of the release run: the sizes and sums of the hand-off folder

8.2 Corners and modes
---------------------

The views use the corners of the kit in the table below.

=======  ============  ========  ===========  ===========  ================
Corner   Core supply   I/O       Cells        SRAMs        RC scale
=======  ============  ========  ===========  ===========  ================
slow     1.08 V        3.0 V     125 C        125 C        1.12
typ      1.20 V        3.3 V     25 C         25 C         1.0
fast     1.32 V        3.6 V     -40 C        -55 C        0.88
=======  ============  ========  ===========  ===========  ================

The parasitics come from the flow's extraction of each level's ECO database
with the kit's extraction rules and the kit's via resistance. It writes the
nets that have routed wires, once at nominal capacitance, which is the
typical corner, and once a corner with the capacitance scaled by the RC
scale of the table (``build/LEVEL/final/LEVEL_slow.spef`` and
``LEVEL_fast.spef``). The nets from a bond pad to its I/O cell have no wire
and are timed on their pins' capacitance, as sign-off does.

.. figures of the release run: difference between the flat timing on the
.. flow's parasitics and on sign-off's (make flat-timing with
.. FLAT_PARASITICS=flow and with the default), setup and hold at both corners

The views cover the corners and modes of the table below.

===================  =====================  =====================================
View                 Corners                Modes
===================  =====================  =====================================
GDS, netlists, LEF   All                    All
Timing models        slow, typ, fast        ``func``
Parasitics           typ in the folder,     All
                     slow and fast beside
                     it in the build
Constraints          All                    ``func``, ``shift``, ``mbist``
===================  =====================  =====================================

Each constraint file is the project's ``constraints/madras_rx.sdc`` read for
its mode and written again against the final netlist, with every clock
propagated through the routed tree. The ``func`` and ``mbist`` files are the
same, since the two modes differ only in which SRAM ports the BIST enable
selects. The board's driving cells and the 10 pF load on every output stay
in these files.

The timing models are written in the ``func`` mode, one corner a session,
from the same constraints without the board's driving cells, on the flow's
extraction scaled for the corner, with propagated clocks and 5% derates.
Each is one cell, ``madras_rx``, with setup and hold checks at the inputs,
clock-to-output arcs and the insertion delays of ``clk``, ``afe_clk`` and
``spi_sclk`` from their pads. The partition's own LEF and timing views,
which the top is built on, are written the same way from the partition's ECO
database, one corner a session.

8.3 What the views leave out
----------------------------

The views have the following limits.

- The timing models are abstracts. They leave out the path exceptions that
  name ``-through`` or ``-to`` points, such as the one-period bound from
  ``rst_n`` and the bound on ``irq``, so they can be tighter than the chip.
  The arcs of the scan ports in the ``func`` models carry no meaning, because
  scan is held off in that mode. The models give the core voltage in the
  ``voltage_map`` of ``IOVDD``, whereas the I/O cells run at the I/O supply of
  the table above. They hold no power data.
- The hand-off folder holds the typical parasitics only. The slow and fast
  files stay in the build.
- The LEF abstract blocks every metal layer over the die. Its pins are the
  70 um bond pads on TopMetal2, and the supplies ``VDD``, ``VSS``, ``IOVDD``
  and ``IOVSS`` have one pin shape per supply pad.
- The netlists hold the physical cells too: fill cells, I/O fillers, corner
  cells and bond pads.
- The kit's SRAM layouts leave 16 cells of their bit-cell kit (corners,
  edges and taps) without layout, so the GDS holds them empty too. Each
  macro's subcells are its own, and a subcell whose name another macro
  already uses carries a ``$N`` suffix.

9 What the figures rest on
==========================

Figures are measured where they come from the final netlists and parasitics
of both levels with the kit's Liberty of the cells, SRAMs and pads at the
slow and fast corners. The kit gives SRAM models at every corner, so no
figure at those corners rests on a typical-only SRAM model. The figures of
the table below rest on abstract or typical-only models, and are estimates.

==========================================  ==============================================
Figure                                      Model
==========================================  ==============================================
The top's own sign-off slack                The partition's timing views, an abstract of
                                            its routed layout (run 008: +0.285 ns setup,
                                            +0.027 ns hold)
Timing through the die's timing models      Abstract of the die (section 8.3)
Any figure at the typical corner            Typical corner alone, which sign-off does not
                                            judge
==========================================  ==============================================

The flat timing across both levels replaces the first of these for the
chip's slack (section 5). The per-macro clock table of section 10 is
measured.

10 Clock arrival at the SRAMs
=============================

Each SRAM reads and writes on its clock pin, and its read data is registered
at once, so the clock arrival at each macro against the flops around it sets
its hold margin. ``make macro-clock-table`` measures it flat across both
levels, from the final netlists and the parasitics that the flat timing
uses, in the ``func`` mode at the slow and fast corners
(``scripts/macro_clock_table.tcl``). Each row is one port of one macro,
named by its wrapper instance, whose SRAM cell is ``u_sram``. The columns
are as follows.

- Clock pin: arrival of the rising ``clk`` edge at the port's clock pin,
  counted from the input of the ``clk`` pad cell. Every arrival is the
  latest, with the late derate.
- Launch: the flops that drive the port's address, data, mask and enable
  inputs (its BIST inputs left out), their number, their earliest and latest
  arrival, and these less the clock pin's arrival.
- Capture: the same for the flops that read the port's data output.
- Setup and hold slack: the worst at any pin of the port, into it or out of
  it, BIST inputs included.

The script fails if the netlists hold other than 12 SRAMs, if a port has no
launching or capturing flop, or if a figure is missing. The text report
beside the tables (``build/madras_rx/flat/macro_clock.txt``) gives the full
instance names and the slacks into and out of each port apart. The tables
below come from a run of ``make macro-clock-table`` on a development build
of 25 December 2026 (ECO databases of 13:31) with the flow's parasitics, as
their header names it. At the slow corner the clock
reaches an SRAM's clock pin between 0.160 ns earlier and 0.024 ns later than
the flops around it, and the least hold slack at a macro is +0.048 ns at the
fast corner (``u_fb_b0``).

.. figures of the release run: make macro-clock-doc
.. MACRO_CLOCK_RUN="run NNN, ..." on the release build writes the tables
.. below again, and the two sentences above take its figures

.. include:: macro_clock.rst

11 Open items
=============

The design is not signed off. The partition gave SIGNOFF PASS (run 007). The
top's whole run gave SIGNOFF FAIL (run 008), and the open items that concern
an integrator are listed in the table below.

=========================================  =============================================
Item                                       State
=========================================  =============================================
The kit's density rules at the top         Global Metal1 (34.88%) and Metal2 (25.23%)
                                           density under 35%, and 800 um windows under
                                           the fill coverage of Metal2 to Metal5 (run
                                           008), listed in ``signoff/pending``
Sign-off's top-layer item                  Counts the bond pads as signal nets above
                                           Metal5, a fault of the command; the
                                           project's own check of the routed layout
                                           finds no signal wire above Metal5
Package drawing                            The bonding diagram's lead frame is assumed
                                           (section 1.3)
Parasitics in the hand-off folder          Typical only (section 8.3)
Release run                                Its figures replace those marked in this
                                           document
=========================================  =============================================

.. figures of the release run: sign-off verdict of each level and the
.. remaining entries of signoff/pending
