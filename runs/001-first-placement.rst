.. ============================================================================
.. 001-first-placement.rst : first placement of both levels at 120 MHz
.. ============================================================================

Run 001: first placement of both levels
=======================================

Both levels were synthesized from the whole RTL and placed at 8.333 ns with
the slow corner, 5% derates and 0.25 ns of setup uncertainty, ideal clocks.
The partition was placed first and the top on its abstract.

The first synthesis counted the cells in the table below, against a plan of
12,000 for the partition and 20,000 for the top.

=============  ==========  =============  =========  =========
Level          All cells   Logic cells    Buffers    Registers
=============  ==========  =============  =========  =========
``ldpc_dec``   28,136      25,862         2,272      5,957
``madras_rx``  54,055      51,679         2,374      7,772
=============  ==========  =============  =========  =========

The outlines were derived from these areas: the partition is 1,100 by
2,040 um (55.1% measured) and the top's core 2,552 um square (51.8% flat),
which gives a die of 3,272 um square.

The partition met timing after global placement (+0.479 ns) and lost it in
detailed placement (-0.192 ns, TNS -1.04 ns) on the group-start check of the
decoder, ``u_hazard.next_slot`` to ``msg_wdata`` through 26 levels of logic.

The top missed by 1.80 ns after detailed placement. The worst path was a scan
link from ``spi_regs.write_data`` (``spi_sclk``) to ``sample_fifo.wr_binary``
(``afe_clk``), timed because the flow's mode leaves ``scan_en`` free. Without
it the worst ``clk`` paths were the FFT butterfly's 16x16 products
(-1.2 ns), ``chan_est``'s noise estimate and the demapper's multiply stage
(-1.26 ns). The datapath reset reached about 7,000 flops through serial
chains of 40 buffers that timing repair had built, and missed recovery by
0.33 ns.

The fixes that followed were a butterfly that splits each product over two
stages, narrower estimator multipliers, and buffer trees for the reset nets.
