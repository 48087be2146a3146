.. ============================================================================
.. 002-first-route.rst : clock trees and routing of both levels
.. ============================================================================

Run 002: clock trees and routing of both levels
===============================================

Both levels were taken through placement, clock tree, global and detailed
routing and extraction on the RTL with the narrower estimator and the
two-cycle butterfly. The partition was streamed to GDS with its views, and a
trial sign-off ran on it.

Three causes of run 001's misses were found and fixed in the flow:

- The serial buffer chains on the reset nets came from timing-driven global
  placement, and repair alone rebuilt them as chains up to 29 deep. Detailed
  placement now removes every buffer behind each reset bypass mux and behind
  ``scan_en``, builds a balanced tree of fanout 8, and repairs after. Top
  recovery went from -0.33 to +1.61 ns at placement.
- Scan chains now keep to one clock domain each, the smaller domains heading
  their chain into the ``clk`` domain, so the -1.80 ns link from ``spi_sclk``
  to ``afe_clk`` is gone.
- The partition overflowed global routing (48 at the stock adjustments) at
  the west corner of ``u_llr1``'s pin edge. A 60 um soft placement blockage
  beside each end of every SRAM pin edge took it to 0.

The table gives the slack at each stage (setup at the slow corner, hold at the
slow and fast corners, ns).

==============  ==========================  ==========================
Stage           ``ldpc_dec``                ``madras_rx``
==============  ==========================  ==========================
place_detail    +0.286                      +0.268
cts             +0.162 / +0.137 / +0.097    +0.024 / +0.185 / +0.096
route_global    +0.076, overflow 0          +0.275, overflow 0
route_detail    0 router markers            0 router markers
final           +0.254 / +0.098 / +0.043    -2.673 / +0.114 / +0.077
==============  ==========================  ==========================

Hold cells take 1.00% of the partition's cell area and 1.13% of the top's.
The partition's clock insertion is 1.15 ns with 0.18 ns of skew. The top's is
2.02 ns from the ``clk`` pad, with 0.343 ns of skew over its flops, its SRAM
clock pins and the partition's flops.

The top's -2.673 ns (TNS -1,958 ns) is at its ports: once extracted, the
board driver of the specification drives the 70 um bond pad and the input pad
cell for 1.8 to 2.5 ns. The top's density fill did not finish (the kit's
fill script ran 27 minutes, an own flattening fill ran out of memory), so no
top GDS was written.

The trial sign-off of the partition passed size, structure, grid, antenna,
placement, crossings, equiv, parasitics, corners, slack (63 of 63 items),
macros, exceptions, constrained, clocks, power, sdc, routing, ir and lvs. It
failed electrical::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_msg1.rdata[45]$_DFFE_PN0P_/Q 321.7 fF (at most 300)
    fail port_buffers: 84 ports meet logic with no buffer or pad between: bist_addr[2], bist_fail[2], ...

The kit's DRC deck on the partition GDS found two M1.e markers at the top
edge of ``u_llr0``. Both misses went to the next partition run.
