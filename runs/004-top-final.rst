.. ============================================================================
.. 004-top-final.rst : top rebuilt on the partition's final views, with fill
.. ============================================================================

Run 004: top on the partition's final views, sealed and filled
==============================================================

The top was rebuilt on the views of run 003's partition, on a die re-derived
for 52% (3,200 um square, section 10.2 of the specification), and streamed
with its seal ring and fill.

A timing run of the sign-off command on run 002's top found that the flow's
own final figure (-2.67 ns) came from its extraction of the bond-pad port
nets, about 2.1 ns each where the sign-off extraction gives 0.30 ns; the
functional and BIST modes met setup at every corner with +1.96 ns to spare.
It failed the shift mode and two constraints:

=========================  ========  =========================================================
Item                       Figure    Cause and fix
=========================  ========  =========================================================
hold/shift                 -1.62 ns  Inputs timed from 0 ns against the tree; the tester
                                     changes them at 40% of the period (constraints), and the
                                     flow now repairs hold in shift too
removal/shift              -1.46 ns  ``rst_n`` likewise
output_setup/shift         -5.36 ns  ``spi_miso``'s falling-edge flop ended chain 0; it now
                                     runs on an inverted clock that test mode replaces by clk
slew ``u_pad_test_mode``   1.552 ns  No tree on ``test_mode``; it now has its own
output_delay/func          4 ports   ``scan_out`` now has an output delay in every mode
=========================  ========  =========================================================

The flow's figures of the rebuild are in the table below (its own
extraction; setup at the slow corner, hold at the slow and fast corners, ns).

============  ==================  ================  =================================
Stage         Setup WNS / TNS     Hold              Other
============  ==================  ================  =================================
place_detail  +0.320 / 0          n/a               flat utilization 52.5%
cts           +0.033 / 0          +0.099 / +0.098   n/a
route_global  +0.116 / 0          +0.139 / +0.100   overflow 1 track on 1 gcell edge
route_detail  n/a                 n/a               0 router violations
final         -2.803 / -2,556.7   +0.050 / +0.021   0 antenna nets, port-net artifact
============  ==================  ================  =================================

The fill runs as arrays of one cell per layer in 192 s and 0.85 GB. The
project's target checks on the final top pass: clock insertion 2.200 ns from
the ``clk`` pad, skew 0.304 ns over flops, SRAM clock pins and the partition's
flops, hold cells 0.97% of cell area, and no TopMetal2 pair closer than 5 um.
An excerpt of the per-macro clock table (slow corner)::

    source u_pad_clk/pad at 2.145 ns
    u_fb_a0.u_sram/A_CLK 4.183 ns, launch 4.199 ns (91), capture 4.217 ns (64), -0.024 ns from its own registers
    u_fb_c1.u_sram/A_CLK 4.233 ns, launch 4.203 ns (91), capture 4.191 ns (64), +0.035 ns from its own registers
    u_fft_buf.u_sram/A_CLK 4.150 ns, launch 4.204 ns (91), capture 4.180 ns (64), -0.044 ns from its own registers
    u_ldpc/clk pin 3.044, registers 4.266 to 4.345 ns

A whole sign-off of this top was started and had not finished when this
record was written; the shift-mode fixes above are not yet confirmed by it.
