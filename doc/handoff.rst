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

The figures of these notes come from run 021, the build of release 1.3,
unless a figure names another run. Run 021 is a build of commit 3c18fb8 by
``make signoff`` in a fresh clone with an empty build folder, followed by
``make handoff`` on the same build. The verdicts of the sign-off command and
of the project's own checks are given in the table below.

=========================  ============  ========================================
Run                        Verdict       Checks
=========================  ============  ========================================
``ldpc_dec``               SIGNOFF PASS  29 passed
``ldpc_dec``, release run  SIGNOFF PASS  30 passed, on the same build
``madras_rx``              SIGNOFF OPEN  29 passed, mutants open (section 13)
Own checks                 PASS          249 items passed
=========================  ============  ========================================

The top is therefore not signed off by the command, and its release run was
not made, because a release run admits no open item. Its rtl check passed
all 7 items, with 646 of its 22,550 compare points resting on 20,000 random
cycles instead of a proof.

Against release 1.2 (commit d65f8d5) the RTL differs in two places. The
rule of the interface specification, section 3, for the frame settings
(``NSYM`` of 0 taken as 1 and above 28 as 28, ``NCW`` of 0 as 1 and of 5 to
7 as 4, passes of 0 as 1) is held once, in the package
``rtl/frame_range_pkg.sv``, and ``cp_remove``, ``frame_ctrl``, ``demapper``
and ``chan_est`` take the fields through it. ``spi_regs`` is that of release
1.2, so its registers hold and read back what was written. ``ldpc_dec`` ends
a decode whose last iteration fails with a check sweep (section 14). Both
levels were laid out again on the same outlines, die, pads and power grids,
and no ECO patch is applied. The partition's GDS is byte for byte that of
run 020 (SHA-256
c995023385a159340819ca1808743e79c662d5c47d3cdc42fee882e65122bead).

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

The table below is the lead list of the layout after the ECO. On run 021's
layout (commit 3c18fb8, ECO database of 27 December 2026, 12:51) the script
passed with all 80 leads, and the lead list that it wrote is byte for byte
that of release 1.2, which the table gives. X and Y give the centre of the
bond pad in um from the die's lower left corner.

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
The table below gives the result on the layout of run 021 (commit
3c18fb8).

=======================================  ============================
Figure                                   Value
=======================================  ============================
Longest wire                             1,300 um (lead 41, at the
                                         south end of the east side)
Largest angle from the pad's normal      31.8 degrees (lead 41)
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
The sign-off runs of run 021 found 0.758% on ``VDD`` and 0.581% on ``VSS``
at the top, and 0.230% on ``VDD`` and 0.171% on ``VSS`` in the partition.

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
flop and SRAM clock pin of both levels. ``make flat-timing`` on the layout
of run 021 (commit 3c18fb8), with the parasitics of that run's sign-off of
both levels, gave the figures of the table below. The tree reaches 12,391
flops, 5,984 of them in the partition, and the 28 clock pins of the twelve
SRAMs.

======================================  ==========  ==========  =======
Figure                                  Slow        Fast        Limit
======================================  ==========  ==========  =======
Insertion from the ``clk`` pad          2.382 ns    1.054 ns    3.5 ns
Skew over flops and SRAM clock pins     0.264 ns    0.155 ns    0.6 ns
======================================  ==========  ==========  =======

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
   the 9th, and the first rise of ``host_clk`` follows on the 5th.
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

The flat timing of both levels on the layout of run 021 (commit 3c18fb8)
kept +0.054 ns of setup (slow) over every path of the chip, from the read
data of the SRAM ``u_fb_c0`` to its output register. Its least hold slack
(fast) was +0.062 ns, into the input pins of port B of the SRAM
``u_ldpc/u_llr0`` (section 10). The sign-off run of the top in run 021
timed the same layout with these budgets in every mode at the slow, typical
and fast corners, and its slack check passed all 72 items. The table below
gives the slack at the ports, in ns, as that run's timing lists it: the
least slack of the paths that are the worst into an endpoint and start at an
input of the group, or end at one of its outputs. A port whose paths are the
worst into no endpoint has no figure of its own, so a group's figure can
leave some of its ports out, and a dash marks a group with no figure.
Recovery and removal count as setup and hold, n/a marks a check that the
budget tables above leave out, and ``test_mode`` is held at a constant in
every mode.

==========================  ===========  ========  ========  ========  ========
Ports                       Modes        Setup     Setup     Hold      Hold
                                         slow      fast      slow      fast
==========================  ===========  ========  ========  ========  ========
West inputs                 func, mbist  +57.645   +58.486   +3.928    +4.527
West inputs                 shift        +23.401   +23.722   +13.885   +15.067
``spi_cs_n``, ``spi_mosi``  func, mbist  +4.502    +4.644    +1.031    +0.384
``spi_cs_n``, ``spi_mosi``  shift        +21.973   +23.051   +15.881   +15.907
``host_ready``              func, mbist  +1.955    +6.560    --        --
``host_ready``              shift        --        --        --        --
``rst_n``                   func, mbist  +5.592    +7.249    n/a       n/a
``rst_n``                   shift        +19.066   +21.973   +14.221   +15.200
``scan_in``                 func, mbist  +0.272    +3.078    +1.045    +0.317
``scan_in``                 shift        +21.055   +22.664   +0.667    +0.218
``scan_en``                 func, mbist  n/a       n/a       n/a       n/a
``scan_en``                 shift        +19.401   +21.978   +0.541    +0.173
East outputs                func, mbist  +10.275   +10.494   +4.678    +5.482
East outputs                shift        +105.276  +105.495  +36.345   +37.149
``spi_miso``                func, mbist  +22.429   +26.699   +56.091   +52.301
``spi_miso``                shift        +15.815   +20.379   +6.638    +2.579
``irq``                     func, mbist  +2.858    +6.038    +6.595    +2.555
``irq``                     shift        +15.760   +20.372   +6.595    +2.555
``scan_out``                func, mbist  n/a       n/a       n/a       n/a
``scan_out``                shift        +13.334   +19.556   +7.440    +2.804
==========================  ===========  ========  ========  ========  ========

The least port slack, +0.173 ns, is the hold slack of ``scan_en`` into the
scan enable of ``u_front_end.u_sample_fifo.storage[3][8]`` at the fast
corner in the ``shift`` mode. The least setup slack at a port, +0.272 ns, is
that of ``scan_in[0]`` into the scan data input of
``u_front_end.u_afe_capture.data_reg[0]``, a flop on ``afe_clk``, at the
slow corner in the ``func`` and ``mbist`` modes. That path is held to the
one-period bound of the paths from ``clk`` to ``afe_clk``. The least setup
slack of the top's sign-off run, +0.054 ns, is the read path of ``u_fb_c0``
named above. ``scripts/port_slack.py`` writes this table from the top's
sign-off run (``python3 scripts/port_slack.py build/signoff/madras_rx``).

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
pins must be held at 0. On the layout of run 021 (commit 3c18fb8) the
chains hold the flops of the table below.

=====  =====  =========  =====
Chain  Top    Partition  Total
=====  =====  =========  =====
0      1,687  1,496      3,183
1      1,686  1,496      3,182
2      1,687  1,496      3,183
3      1,686  1,496      3,182
=====  =====  =========  =====

In the same run ``make scan-shift`` simulated the netlists after the ECO of
both levels and shifted through each of the four chains of the chip and of
the partition without a mismatch, and counted the 42 spare flip-flops apart
from the chains (verification plan, section 8.5).

7.2 Memory BIST
---------------

The memory BIST tests every port of the twelve macros with March C- over two
data backgrounds, at the functional clock. Firmware starts it over SPI as
follows (interface specification, section 5).

1. Write 1 to ``CTRL.soft_reset`` and keep it for at least 8 ``clk`` cycles.
2. Write 1 to ``BIST_CTRL[0]``. A start before those eight cycles, or while
   the decoder still reports a decode in progress, is refused with
   ``STATUS[5]``.
3. Wait for ``STATUS[4]`` (or ``irq``, where enabled), at the time that the
   interface specification, section 5, gives.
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

==============================  ============================================================
File                            Content
==============================  ============================================================
``madras_rx.gds``               Layout of the die with seal ring and fill
``madras_rx.v``                 Final netlist, the partition ``ldpc_dec`` ahead of the top
``madras_rx.pg.v``              The same netlist with the supply connections of every cell
``madras_rx.lef``               Abstract of the die, pins at the bond pads
``madras_rx_CORNER.lib``        Timing model of the die at each corner
``ldpc_dec.v``                  Final netlist of the partition alone
``ldpc_dec.pg.v``               The same netlist with the supply connections of every cell
``ldpc_dec.lef``                Abstract of the partition, on which the top was built
``ldpc_dec_CORNER.lib``         Timing model of the partition at each corner
``madras_rx_CORNER.spef``       Parasitics of the top's nets at each RC corner
``ldpc_dec_CORNER.spef``        Parasitics of the partition at each RC corner, for instance
                                ``u_core.u_ldpc``
``madras_rx_MODE.sdc``          Constraints of the top in each mode
``ldpc_dec_MODE.sdc``           Constraints of the partition in each mode
``madras_rx_pads.csv``          Lead list (section 1.2)
``madras_rx_bonding.png``       Bonding diagram (section 1.3)
``madras_rx.sha256``            SHA-256 sum of every file above
==============================  ============================================================

CORNER is ``slow``, ``typ`` or ``fast``, and MODE is ``func``, ``shift`` or
``mbist``. The sums are checked with ``sha256sum -c madras_rx.sha256`` in the
folder. ``HANDOFF_DIR`` names another folder, and ``HANDOFF_WORK`` the
folder of the logs and intermediate files (``build/madras_rx/handoff`` by
default). The GDS, the netlists without supplies, the parasitics and the
partition's LEF and timing models are copies of what the flow wrote. Every
other view is written by the layout tool from the ECO database of its level,
one kind of view per session: ``flow/scripts/handoff_netlist.tcl`` writes
the netlists with supplies and the constraints of each mode for each level,
``flow/scripts/handoff_abstract.tcl`` the LEF abstract of the die, and
``flow/scripts/handoff_timing.tcl`` the die's timing model of one corner,
once for each corner.

The folder of run 021 (commit 3c18fb8) holds the files of the table below,
with their sizes and SHA-256 sums. ``sha256sum -c madras_rx.sha256`` passed
on all 27 files, and the sum of ``madras_rx.sha256`` itself is
d9633b56f67a3e87118e57627f244e2a2f09bfed2895aacd8d20e77e434c1ca4. The twelve
files of the partition are byte for byte those of run 020. The die's LEF
abstract, the six constraint files, the lead list and the bonding diagram
are byte for byte those of release 1.2.

=========================  ===========  ================================================================
File                             Bytes  SHA-256
=========================  ===========  ================================================================
``madras_rx.gds``          195,737,248  7d2db50f2238832c9ae10b2260ffc079b9d508b994ed0af8409c4133230a866d
``madras_rx.v``             21,300,924  556c9a31047b4856ebbaa0fe2c2871b043ec5d8ef1ce58cea6b58de16be08724
``madras_rx.pg.v``          29,530,160  dc0250f1ec91ab6ad75faea72e34afceeafa8edf9e9ee8bd305ce2df3eb12d3e
``madras_rx.lef``               15,726  aa6dd9a4b613031f799dad73bcc76dc5eafb2bc1d0aba4f15e511404ff94ef86
``madras_rx_slow.lib``         111,998  b0a6b3cb9d34d0bb4a48a0a7f05f250010137f9dbba2a9af981101b968dda673
``madras_rx_typ.lib``          111,877  34b1057a97a2c577c6dcccc3af27f7fbfd0cc7ac54ea986432ed4f65becb9868
``madras_rx_fast.lib``         111,903  eb5e41baf0f9503ffa919ee10ef91e5034ebd4e9ee495db4e447e3eff601633d
``ldpc_dec.v``               7,428,171  63d4862c666525f2c263eda225df8cc31a2ee61c70fb5735c11bbe0aa8703ad0
``ldpc_dec.pg.v``           10,410,395  8309e7b64e4ffa0ec22d563d1aabb3ee87450203523eaf53e9abfd6d46caee7f
``ldpc_dec.lef``                90,951  9ff6136d8b85f6d11cc2e486968f11d5d83e7771a71c7448148057bdd4e9d8cd
``ldpc_dec_slow.lib``          705,186  3c7e95b3748c6d09687e53a28e539f2cc3c42c1ecf35c9db443380b5f3b0a603
``ldpc_dec_typ.lib``           700,010  777499dccabf9f6390a005c36412d40f36df16c0f64f537757cceb92f292ec08
``ldpc_dec_fast.lib``          704,932  29c15237c351ca6edc664ddbdba5ee8d6c5e416902b5515289ba6b97bcf78e05
``ldpc_dec_slow.spef``      53,647,262  28202bb1ee19dbda7d798d1a7b72c1656b768d6213112d2ba615ca3527d5364f
``ldpc_dec_typ.spef``       53,647,259  40e723e48c73484afd7087aac41ab621a42d1fe62f8040c2a168bf5ff9b72a15
``ldpc_dec_fast.spef``      53,647,262  a84b059847d8910240efaff7505d7f6cb19266a34ca28fc799f1a98adec711c3
``madras_rx_slow.spef``     91,841,960  5033c64f99728ea79062d367d61ec3a4c8e65af43da1c2e89d90ae44868d77db
``madras_rx_typ.spef``      91,841,957  2f7031a6a1a76a2cfc81f2da0552897569caf114a896a0fbd029aa914a719f70
``madras_rx_fast.spef``     91,841,960  de960b0601b27cc2267872d26d15f6e9921be4e950ca7a95350ccaacc0e30401
``ldpc_dec_func.sdc``           68,969  355b73f575d22b5176c83019f7249a6e7ab50029248aad44bf3ca40e3b3f4d2b
``ldpc_dec_shift.sdc``          69,316  eb0da5c2c6c0a06003b133e04c13946dfdf963d010bd9eb999f64d772d883a06
``ldpc_dec_mbist.sdc``          68,969  355b73f575d22b5176c83019f7249a6e7ab50029248aad44bf3ca40e3b3f4d2b
``madras_rx_func.sdc``          19,040  9a75eecf98662309c64c805733d55102cf8844d5b0031af126cecc06bcbde28d
``madras_rx_shift.sdc``         16,105  cbf4d7fea54a4ab56316b1908d645bf267c2860faa329aba70b9d070fca6fede
``madras_rx_mbist.sdc``         19,040  9a75eecf98662309c64c805733d55102cf8844d5b0031af126cecc06bcbde28d
``madras_rx_pads.csv``           5,214  79f44c0966157a1f17e69d8989c86a647ed5fa2a6c41bc4e8a604037483ee472
``madras_rx_bonding.png``       73,355  21c997939e69f0039d9f85f11c99a66aa35cf9c7c7987d3277c72d0f822ec015
=========================  ===========  ================================================================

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
``LEVEL_fast.spef``). These are the files of the hand-off folder. The nets
from a bond pad to its I/O cell have no wire and are timed on their pins'
capacitance, as sign-off does.

The flat timing uses sign-off's parasitics by default. On the flow's
parasitics (``FLAT_PARASITICS=flow``) it was last run on release 1.2's
netlists, those of run 019 (commit 96a043e), and no run of release 1.3
repeated it.
The table below compares the two for run 019. Slacks are the worst over the
three modes, and the difference is the flow's figure less sign-off's.

=======================================  ==========  ==========  ==========
Figure                                   Sign-off    Flow        Difference
=======================================  ==========  ==========  ==========
Setup slack, slow                        +0.238 ns   +0.264 ns   +0.026 ns
Setup slack, fast                        +3.000 ns   +3.023 ns   +0.023 ns
Hold slack, slow                         +0.218 ns   +0.226 ns   +0.008 ns
Hold slack, fast                         +0.048 ns   +0.068 ns   +0.020 ns
Insertion from the ``clk`` pad, slow     2.194 ns    2.143 ns    -0.051 ns
Insertion from the ``clk`` pad, fast     0.988 ns    0.898 ns    -0.090 ns
Skew, slow                               0.209 ns    0.236 ns    +0.027 ns
Skew, fast                               0.101 ns    0.089 ns    -0.012 ns
=======================================  ==========  ==========  ==========

Both passed every item of the flat timing. The flow's parasitics give
up to 0.026 ns more setup slack and up to 0.020 ns more hold slack, an
insertion up to 0.090 ns shorter, and a skew 0.027 ns larger at the slow
corner and 0.012 ns smaller at the fast corner.

The views cover the corners and modes of the table below.

===================  =====================  =====================================
View                 Corners                Modes
===================  =====================  =====================================
GDS, netlists, LEF   All                    All
Timing models        slow, typ, fast        ``func``
Parasitics           slow, typ, fast        All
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
- The slow and fast parasitics are the typical extraction with its
  capacitance scaled by the RC scale of section 8.2, not extractions of
  their own.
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
                                            its routed layout (run 021: +0.054 ns setup,
                                            +0.074 ns hold)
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
below were written by ``make macro-clock-doc`` in run 021 (commit 3c18fb8)
with the parasitics of that run's sign-off, and their header names the run.
At the slow corner the clock reaches an SRAM's clock pin between 0.181 ns
earlier (``u_ldpc/u_llr0``) and 0.080 ns later (``u_fb_c0``) than the flops
around it. At ``u_fb_c0`` it arrives after every flop that captures the
read data, and the read path out of that macro, +0.054 ns, is the least
setup slack of the flat timing. The least hold slack at a macro is +0.062 ns
at the fast corner, into port B of ``u_ldpc/u_llr0``, which is also the
least hold slack of the flat timing. Among the top's own SRAMs it is
+0.074 ns, into ``u_fb_b0``.

.. include:: macro_clock.rst

11 Spare cells
==============

The top carries 588 spare cells for changes made after release in the metal
layers alone (specification, section 10.8). They stand in 42 clusters, each
of two NAND2, two NOR2, an AOI21, an OAI21, an AOI22, a MUX2, an XOR2, a
flip-flop with reset (``sg13g2_dfrbp_1``), two buffers and two inverters.
Every input is tied low by one of the cluster's four tie cells, and every
output is open. Clusters 0 to 23 lie over the estimator, 24 to 33 over the
control and 34 to 41 over the host interface. The spares are outside the
scan chains and the clock tree.

11.1 Names
----------

The spare cells, their tie cells and the tie nets are named as in the table
below, with NN the cluster in two digits.

======================  ==============================================================
Name                    Object
======================  ==============================================================
``spare_NN_CELL_K``     Copy K, from 0, of the kit's cell ``sg13g2_CELL`` (for example
                        ``spare_07_nand2_1_1``)
``spare_NN_tie_K``      Tie cell K of the cluster, 0 to 3
``spare_NN_low_K``      Net of tie cell K, which holds at most 8 spare inputs
======================  ==============================================================

A spare cell is free while each of its inputs is on a ``spare_NN_low_K`` net
of its cluster and its outputs drive nothing.

11.2 Metal-only change
----------------------

A change is made as a script on the top's ECO database of the release build
(``build/madras_rx/eco.odb``), in the following steps.

1. Take from the tables of section 11.3 the nearest cluster that has a free
   cell of the function needed.
2. Clear the cell's dont_touch (``$inst setDoNotTouch 0``), because the
   database refuses to connect or disconnect a pin of a dont_touch
   instance. The tie cells keep theirs.
3. Start incremental global routing (``global_route -start_incremental``),
   move each input that the change uses from its tie net to its functional
   net, and connect the output. Inputs that the change does not use stay
   tied.
4. Destroy the wire of every net that changed, the tie nets that lost a load
   included (``odb::dbWire_destroy``), since the router otherwise keeps the
   old wire. Then route with ``global_route -end_incremental`` and
   ``detailed_route``.
5. Extract and time every mode at the slow and fast corners, and run DRC and
   LVS as for the release.
6. Lay the metal fill on the changed database, and time with it as section
   12 describes.

No cell moves, so the base layers keep their place. The front-end fill
depends on the cells and the base layers alone and should come out as
released, which a comparison of Activ and GatPoly between the new and the
released GDS confirms.

A spare flip-flop that is put to use takes its clock from a leaf net of the
clock tree near it that drives fewer than 8 sinks, since the kit's fanout
limit of 8 binds the clock nets too. Its reset comes from the reset of the
clock domain that it joins (interface specification, section 4). The tree
was balanced without it, so its hold and its skew against the flops that it
exchanges data with must be checked. It stays off the scan chains and must
keep its name, because the scan shift check counts the flip-flops named
``spare_NN_`` apart from the chains. ``scripts/spare_table.tcl`` run on the
changed database reports the cells that the change used as failures, and
must report no other.

11.3 Cluster and cell tables
----------------------------

The tables below are written by ``make spare-doc`` from the top's ECO
database of the release build, here run 021's (commit 3c18fb8), and their
header names the build.

.. include:: spare_cells.rst

12 Repairs and metal fill
=========================

The ECO stage of each level repairs setup, hold, slew, capacitance and
fanout on the extracted routed layout. It times without fill and with a
trial fill laid on a scratch copy, and judges setup and hold on the worse of
the two (specification, section 10.9). The fill of the released GDS is laid
after these repairs, on the ECO database, so no repaired cell or wire lies
under it.

Sign-off's extraction leaves the fill out. The timing with fill is therefore
measured by the project's own checks, ``make fill-timing`` for each level
and ``make flat-timing-fill`` for the chip, with the fill tied to ground,
which bounds the effect of the floating fill in the GDS. Both fail on a
negative slack. Both passed in run 021. With fill the flat timing kept
+0.055 ns of setup at the slow corner and +0.070 ns of hold at the fast
corner. The fill took at most 0.157 ns of setup slack in the partition and
0.374 ns at the top (both in the ``shift`` mode), and it raised the hold
slack of both levels, by up to 0.060 ns and 0.028 ns. A change made after
release must lay the fill again on its own database and pass both checks,
because moved or new wires would otherwise meet the released fill.

13 Open items
=============

Release 1.3 is released from run 021 (commit 3c18fb8) with the top not
signed off by the sign-off command. Its mutant check is the one item of the
top's whole run that did not pass (the verdicts are given at the head of
these notes).

The top's mutant check caught 24 of 30 mutants in run 021, 80% against at
least 85% (26 of 30). Mutant 26 of that draw, in ``frame_range_pkg``, takes
a pass field of 0 as 0. Commit e089a78 adds ``top_interferer_pass0`` to the
chip bench's ``interferer`` run, a frame with ``DEC_CFG``'s pass field at 0,
which catches it. With that bench the check, run again on the same build,
caught 25 of 30 (83.333%), with survivors 12, 14, 15, 25 and 29. Mutants 5,
6 and 23 were proved equivalent, and the control draw caught 17 of 20
(at least 70%). Survivors 12, 15, 25 and 29 are release 1.0's (29 was
numbered 28 before ``frame_range_pkg`` moved the draw by one place), and
none of them changes a specified behaviour at the ports (verification plan,
section 7.1). Survivor 14 is the edge generator's shift split loading its
first payload register while the split is cleared. It changes no output, so
no test can catch it, and the command's proof of it ends undecided. It is a
tool row of ``signoff/pending``, and ``make mutant-proofs`` and ``make
mutant-proof-edge-gen`` stand in for it (verification plan, section 7.1).
``make mutant-proofs`` passed in the own checks of run 021.

Both whole runs passed the lock check on the limits, and the kit's DRC deck
passed at both levels, with its density rules at the top. The antenna
sign-off of both levels is the command's. The project's own checks of the
same run (``make signoff-checks``) passed every item, among them the
starting utilization (53.9% at the first placement, against 52% +- 2), the
check of the routed layout, which found no signal net or pin above Metal5,
the scan shift, the flat timing and the flat timing with fill. Release 1.0
(commit e04fb92, run 012) is the last release signed off at both levels.

Antennas across the partition's edge are a weakness found by reasoning. The
top is built and signed off with the partition as its LEF abstract, so the
wires from the partition's drivers to the top's gates are judged with the
drivers' diffusion given only by the abstract, not by the partition's own
layout. In the hand-off netlist of run 021 the partition's 93 outputs, on
Metal3 (80) and Metal2 (13), drive 227 gate inputs at the top, none of them
with a diode, and ``ctl_iterations[3:0]`` drive none. The ``route_global``
stage places a diode beside each of its 122 inputs other than ``clk``, and
every one of those pins still has it on its net. The pin of ``scan_en`` is
driven by the hold buffer ``hold18296``, and in the routed database that net
joins the buffer, the diode ``partition_diode_117`` and the pin on Metal1 to
Metal3, with the diode about 21 um from the pin. The one look at those wires
in a whole GDS is run 016, on release 1.1's top GDS: a copy of the kit's
antenna deck, made strict so that a driver joined only through a higher
metal protects no wire below it, found no gate over its ratios. That check
was taken out of the project, so the GDS of releases 1.2 and 1.3 has had no
such look.

The partition's LEF (``ldpc_dec.lef`` of section 8.1) carries the antenna
figures of its pins, which an integrator's tools read. Each of its 123
inputs, ``clk`` included, has ``ANTENNAGATEAREA`` (0.109 to 0.725 um2),
``ANTENNAMODEL OXIDE1`` and the partial and maximum area ratios of the wires
inside. Each of its 93 outputs has ``ANTENNADIFFAREA`` on its pin layer
(0.7068 um2, or 0.6772 um2 on six of them) with the partial metal and side
areas of the wire inside. The supply pins carry none.

The items that remain open for an integrator are listed in the table below.

=========================================  =============================================
Item                                       State
=========================================  =============================================
Mutant check of the top                    24 of 30 caught against a bar of 26 in
                                           run 021, and 25 of 30 with the bench of
                                           commit e089a78 on the same build.
                                           Survivor 14 changes no output, which
                                           ``make mutant-proofs`` proves on the
                                           shift split and ``make
                                           mutant-proof-edge-gen`` on the whole edge
                                           generator, and the command's proof of it
                                           ends undecided: a tool row of
                                           ``signoff/pending`` (verification plan,
                                           section 7.1)
Antennas across the partition's edge       Judged at the top with the partition as its
                                           LEF abstract. Run 016's one look at
                                           release 1.1's whole GDS found no item,
                                           and the GDS of releases 1.2 and 1.3 has
                                           had none (see above)
Model misses                               The two-bin test, and release 1.0's
                                           ``top_interferer`` frame (channel seed
                                           11), which fails all three passes under
                                           this release's refinement; both reported
                                           as misses by ``model/selftest.py``
                                           (verification plan, section 3.6)
Metal fill in the timing                   Sign-off's extraction leaves the fill out.
                                           With each level's fill tied to ground, the
                                           flat timing kept +0.055 ns of setup at the
                                           slow corner and +0.070 ns of hold at the
                                           fast corner (run 021), which bounds the
                                           effect of floating fill (section 12)
Package drawing                            The bonding diagram's lead frame is assumed
                                           (section 1.3)
Liberty revision of the standard cells     Closed (run 018). Sign-off reads the kit's
                                           Liberty, standard cells of revision 0.1.4
                                           and every SRAM, which the flow builds
                                           with
Starting utilization of the top            53.9% at the first placement (run 021),
                                           with cells of both levels of 1,563,385
                                           um2 and macros of 1,745,402 um2 in a core
                                           of 6,139,440 um2. That is 0.54 x
                                           6,139,440 - (1,563,385 + 1,745,402) =
                                           6,511 um2 under the band's edge of 54%.
                                           The top is synthesized with more effort
                                           and for area. A change that adds cells
                                           to the top before its first placement
                                           must be measured against it
Hold margin                                The least hold slack is at the fast corner.
                                           In the flat timing it is +0.062 ns, into
                                           port B of the partition's SRAM
                                           ``u_ldpc/u_llr0``, and +0.070 ns with
                                           fill. At the top's own SRAMs it is
                                           +0.074 ns, into ``u_fb_b0``, in the
                                           top's sign-off run and in the flat timing
                                           (run 021). The eco stage repairs hold
                                           below its margin (0.02 ns) on the flow's
                                           extraction
=========================================  =============================================

14 Frame latency
================

A frame of four codewords must be decoded within 120,000 ``clk`` cycles of
its last sample, the acknowledgment deadline, at every code rate. The chip
testbench measures the worst case at rates 1/2, 3/4 and 5/6: a full-size
16-QAM frame (``NSYM`` = 28, ``W`` = 10) whose four codewords each run three
passes of eight iterations and end unconverged, while the other two phases
finish a symbol just before its last sample. The table below gives the
latency from the last sample to the last byte at the host pins, measured in
run 021 for release 1.3 and in run 019 for release 1.2.

=========  ==========  =============  =============  ========================
Rate       Run         Release 1.2    Release 1.3    Against 120,000 (1.3)
=========  ==========  =============  =============  ========================
1/2        workload    88,132         97,469         22,531 to spare
3/4        latency34   104,205        115,414        4,586 to spare
5/6        latency56   105,069        116,123        3,877 to spare (3.2%)
=========  ==========  =============  =============  ========================

Release 1.3 ends each decode whose last iteration fails with a check sweep
(specification, section 3.4). Each of the 12 decodes of these frames ends
unconverged, and each sweep adds 778, 934 and 921 cycles at the three rates.
The other steps take the cycles of release 1.2 (specification, section
12.3). Rate 2/3
has no run, and its frame is derived at about 92,700 cycles. A frame on
phase 2 can wait behind two FFTs instead of one, about 2,000 cycles more
than the measured frames on phase 0, which no run measures. At rate 5/6 it
would take about 118,100 cycles (specification, section 12.5).
