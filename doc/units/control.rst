.. ============================================================================
.. control.rst : frame control, host interface, SPI, BIST, core and pad ring
.. ============================================================================

7 Control
=========

The control units share the decoder among the three phases, move the decoded
bytes to the east pins, hold the registers and run the memory BIST.
``madras_core`` joins them with the front end, the estimator path and the
decoder partition, and ``madras_rx`` puts the 80-lead pad ring around it.

7.1 Frame queue and pass sequencing
-----------------------------------

``frame_ctrl`` locks a phase's frame buffer on ``evt_data_start`` of that
phase and keeps it locked until the frame is decoded. A frame becomes ready
on the ``fft_sym_done`` of its last data symbol, symbol ``NSYM + 1`` with
``NSYM`` taken into range (``frame_range_pkg::nsym_in_range``), if its
phase is locked and not already queued. Ready frames wait in a three-entry
queue and are served in the order of readiness. The FFT engine reports one
symbol a cycle, so two frames never become ready together.

The frame's number of codewords and passes are taken when it leaves the
queue. Each codeword ``k`` then runs the steps in the table below, the first
pass with ``dm_pass`` = 1.

======  ==========================================  =======================================
Step    Command                                     Next
======  ==========================================  =======================================
1       ``dm_start`` (phase, ``k``, pass)           ``dm_done``: step 2
2       ``ctl_start``, ``ctl_output`` = 1 on the    ``ctl_done``: step 3
        last pass that ``cfg_passes`` allows
3       None                                        Converged or last pass: codeword
                                                    finished. Otherwise step 4
4       ``rf_start`` (phase, ``k``)                 ``rf_done``: step 1 with the next pass
======  ==========================================  =======================================

A finished codeword has sent its bytes, since the decoder sends them when it
converges or when ``ctl_output`` is set. A codeword that finished without
converging pulses ``codeword_failed``. After the last codeword the phase is
unlocked and ``frame_decoded`` pulses. ``frame_last_codeword`` is high while
the frame's last codeword is being decoded, and ``host_if`` marks that
codeword's ``dec_last`` byte as ``host_last``. The decoder's ``ctl_done``
leaves its partition no earlier than its last byte, and both cross the same
two boundary registers, so the mark never reaches the next frame.
``evt_drop`` pulses the overrun status bit of its phase.

The table below gives the controller's own cycles, which add to the units'
latencies.

=====================================================  ======
Interval                                               Cycles
=====================================================  ======
``fft_sym_done`` of the last symbol to ``dm_start``    2
``dm_done`` to ``ctl_start``                           1
``ctl_done`` at the partition to the next command      2
``rf_done`` to ``dm_start``                            1
=====================================================  ======

With the boundary register that ``ctl_start`` crosses, a pass costs about
five cycles of control, which is negligible against the latency budget of
the specification's frame schedule.

7.2 Host interface
------------------

``host_if`` captures the decoder's ``dec_*`` outputs in a boundary register
and writes every valid byte, with its last, error and phase bits, into a
16-entry FIFO of flops. ``dec_ready`` is registered and is high while at most
6 entries are taken, counting the boundary register. It therefore falls while
at least 8 entries are free, and the decoder may put at most 8 more bytes on
``dec_valid`` from the first cycle in which ``dec_ready`` is low.

``host_clk`` is the output of a flop of the two-bit divider, which is reset
by ``rst_n`` alone. The east output flops change only on the update edge, one
``clk`` cycle after the edge that raises ``host_clk``. ``host_ready`` is
sampled in a flop two edges later, three cycles after the edge that raises
``host_clk``. On each update edge the outputs load the FIFO's head if no
byte is presented or the presented byte was taken, and otherwise keep their
value. Each output pad is driven straight from its flop, so ``host_clk`` and
the data leave the core with the same delay, and the board sees 11.0 ns of
setup and 6.3 ns of hold before pad skew.

The soft reset clears the FIFO, the boundary register and ``dec_ready`` at
once. It clears the east output flops only at their update edge, which any
four-cycle soft reset contains, so the outputs never change at another phase
of ``host_clk``. A byte waits 3 to 6 cycles from ``dec_valid`` to the pins
when the FIFO is empty, and the port moves one byte every four cycles
(30 Mbyte/s).

7.3 SPI and registers
---------------------

``spi_regs`` runs its shift logic on ``spi_sclk`` through the test-mode clock
mux, so that scan shifts it on ``clk``. The bit count, the shift register and
the command byte are cleared by ``spi_cs_n`` high or by ``rst_n``. The count
runs over 32 bits and wraps. On the 8th rising edge a read command toggles
the read request and stores the address. On the 32nd rising edge a write
command toggles the write request and stores the address and the low byte of
the data. These toggles and words are reset by ``rst_n`` alone.

On the ``clk`` side both toggles pass through one ``cdc_sync``. A change of
the read toggle loads the addressed register into the read data register,
and a change of the write toggle applies the write. The address and data
stay unchanged for a whole transfer after their toggle, far longer than the
three ``clk`` cycles that the crossing takes. ``spi_miso`` is
a flop on the falling edge of ``spi_sclk`` that presents read data bits 15 to
0 after rising edges 16 to 31. The read data register is stable from about
five ``clk`` cycles after the 8th rising edge, 8.5 ``spi_sclk`` periods
before its first bit is driven.

The registers, ``STATUS``, the counters and ``irq`` are ``clk`` flops reset
by ``rst_n`` alone. A ``STATUS`` event and a clearing write in the same cycle
leave the bit set. ``BIST_CTRL`` produces a one-cycle start pulse for the
BIST controller, which accepts or refuses it. ``CTRL.soft_reset`` drives the
datapath reset request directly.

7.4 Memory BIST
---------------

``mbist_ctrl`` broadcasts one command bundle (``bist_en``, ``bist_port``,
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_pattern``
and ``bist_clear``) from flops to the front end, the estimator path and the
decoder partition. Each macro's collar registers the command at the macro,
skips addresses beyond a shallow macro, and compares read data two cycles
after a read against the background. The front end's single-port macro takes
part in the port A passes only. The other single-port macros ignore
``bist_port`` and repeat their test in the port B passes, which costs no
time.

A run goes through the phases in the table below.

==========  ========  ===============================================================
Phase       Cycles    Action
==========  ========  ===============================================================
Enable      4         ``bist_en`` and ``bist_clear`` rise, no access
March       20,480    Port A then port B, solid then checkerboard background, March
                      C- over 512 addresses each
Drain       16        No access; fail flags return, the partition's through its
                      boundary registers
Disable     4         ``bist_en`` falls, no access; result stored
==========  ========  ===============================================================

The March C- elements are listed below, with ``0`` for the background and
``1`` for its complement (``bist_pattern`` 0 and 1, or 2 and 3).

=======  ==========  ===================
Element  Order       Operations
=======  ==========  ===================
M0       Up          Write 0
M1       Up          Read 0, write 1
M2       Up          Read 1, write 0
M3       Down        Read 0, write 1
M4       Down        Read 1, write 0
M5       Up          Read 0
=======  ==========  ===================

A collar's fail flag is set at most four cycles after the read, and the
partition adds its two boundary registers. The 16-cycle drain covers that
with margin. A start is accepted only while ``CTRL.soft_reset`` has kept the
datapath in reset for eight cycles, enough for ``ctl_soft_rst`` to reach the
partition, and while the partition reports ``ctl_busy`` low. The datapath
reset request stays active while the controller is busy, which ends four
cycles after ``bist_en`` falls, whatever ``CTRL.soft_reset`` says. The
datapath therefore leaves reset at least seven cycles after the enable falls
at the controller and at least five after it falls at any collar. The collars,
the partition's ``bist_`` registers and the controller are reset by
``rst_n`` alone, and the soft reset reaches the partition only as
``ctl_soft_rst``.

7.5 Core clocks and resets
--------------------------

``madras_core`` holds the clock muxes, the reset synchronizers and the
datapath reset, listed in the table below.

======================  ============================================================
Item                    Function
======================  ============================================================
``u_afe_clk_mux``       ``afe_clk``, or ``clk`` in test mode
``u_spi_clk_mux``       ``spi_sclk``, or ``clk`` in test mode
``u_rst_sync``          ``rst_n`` synchronized to ``clk``
``datapath_run``        Flop, low while ``CTRL.soft_reset`` is set or BIST is busy
``u_dp_rst_sync``       ``dp_rst_n``, released two edges after ``datapath_run``
``ctl_soft_rst``        Flop, the inverse of ``dp_rst_n``, to the partition
======================  ============================================================

The front end synchronizes both the ``clk`` domain's reset and ``dp_rst_n``
again to ``afe_clk``, the second for the write side of the sample FIFO, which
thus follows every soft reset and BIST run.
In test mode the datapath reset request is the ``rst_n`` pad, so scan shifting
never resets the datapath, and every synchronizer is bypassed. The core's
``scan_in`` and ``scan_out`` pass through the partition's scan ports as one
segment of each chain. The flow stitches the top's own flops around that
segment after placement.

7.6 Pad ring
------------

``madras_rx`` places one kit I/O cell per signal: ``sg13g2_IOPadIn`` for
inputs and ``sg13g2_IOPadOut16mA`` for outputs. A pad is named
``u_pad_<port>``, or ``u_pad_<port>_<bit>`` for a bus bit. The supply pads
are kept through synthesis and named after their side (w, e, n, s) and
number, as counted in the table below.

=======  ==========  ========  ===================
Side     Signals     Core      I/O
=======  ==========  ========  ===================
West     16          1 pair    1 pair
East     15          1 pair    1 pair
North    7           3 pairs   2 pairs
South    10          3 pairs   2 pairs
=======  ==========  ========  ===================

The pad pin of an input cell is an inout. Each input port reaches it through
a net of its own, because the simulator refuses to connect an input port to
an inout pin. The supply pins of the cells are left for the flow to connect.
