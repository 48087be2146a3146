.. ============================================================================
.. 003-partition-signoff.rst : partition clean-up and its whole sign-off
.. ============================================================================

Run 003: partition ports, capacitance and M1.e, then a whole sign-off
=====================================================================

The trial sign-off of run 002 failed the partition's electrical check on two
items, and the kit's DRC deck found M1.e at the SRAM edges. This run fixed
both in the flow and ran the whole sign-off on the rebuilt partition.

Every port that switches now gets a ``sg13g2_buf_4`` after placement repair
(``test_mode`` by ``insert_buffer``, since it is under case analysis), and
repair follows with 25% capacitance and 10% slew margins. The margins alone
left ``u_msg1.rdata[45]`` over its limit: nets from the ``u_msg1`` area to the
band above ``u_llr0`` route round the SRAM column at about twice their
placement estimate, and setup repair had put size-1 drivers on them. Size-1
buffers and inverters are now kept out of repair.

The two M1.e markers were Metal1 signal wires on tracks 0.18 um from the
SRAMs' Metal1 obstruction, where the rule asks 0.22 um from the macro's wide
edge metal. Signals now route from Metal2 up, as the kit's own platform does.

The table gives the rebuild's figures (setup at the slow corner, hold at the
fast corner, ns; standard-cell area in um2).

============  ========  ======  ======  ========  ==========  =========
Stage         WNS       TNS     Hold    Overflow  DRC         Area
============  ========  ======  ======  ========  ==========  =========
place_detail  -0.306    -3.62   n/a     n/a       n/a         631,527
cts           +0.290    0       +0.100  n/a       n/a         639,409
route_global  +0.353    0       +0.102  0         n/a         639,534
route_detail  n/a       n/a     n/a     n/a       0 markers   n/a
final         +0.415    0       +0.076  n/a       n/a         639,534
============  ========  ======  ======  ========  ==========  =========

The whole sign-off (75 minutes on 8 cores) passed 27 checks, among them
electrical (28 of 28 items), slack (63 of 63), drc (3 of 3), routing, lvs, ir
and rtl, with setup +0.432 ns, hold +0.069 ns and 61.7 mW. It failed three::

    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, seed3, ones:
                       CHECK FAIL cycle 0: an output is active while rst_n is low
    ERROR record       runs/signoff.csv has no row for ldpc_dec

The gate-level failure was the bench's: it judged the outputs at the first
clock edge of a random start, before any edge had cleared the flops. The
benches now judge nothing before the first reset has acted. The five mutant
survivors are listed with their reasons in the verification plan.
