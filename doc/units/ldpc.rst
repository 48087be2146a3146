.. ============================================================================
.. ldpc.rst : LDPC code and decoder
.. ============================================================================

3 LDPC code and decoder
=======================

3.1 Codes
---------

The codes are quasi-cyclic with 24 block columns and lifting size
``Z = 8 W``. A base matrix entry of -1 is an all-zero block. An entry
``s80`` (0 to 79) is the ``Z x Z`` identity shifted by ``s = s80 mod Z``: row
``r`` of the block has its one in column ``(r + s) mod Z``. The four rates are
given in the table below.

======  ======  ===========  ===============  =================
Rate    Rows    Info blocks  Non-zero blocks  Row degrees
======  ======  ===========  ===============  =================
1/2     12      12           76               6 or 7
2/3     8       16           71               8 or 9
3/4     6       18           91               15 or 16
5/6     4       20           89               22 or 23
======  ======  ===========  ===============  =================

The base matrices are produced by ``model/ldpc_codes.py`` from a seeded search
for matrices without four-cycles at ``Z = 80``, and ``python3
model/ldpc_codes.py --rst`` prints them. The decoder's ROM
(``rtl/ldpc/ldpc_base_rom.sv``) holds them in the order of section 3.10,
written by ``model/ldpc_schedule.py``. The parity part of every matrix is a weight-3 column
(shifts 7, 0 and 7 in the first, middle and last rows) followed by a dual
diagonal of zero shifts, so that the encoder runs in linear time. The
information bits of a codeword are its first ``(24 - rows) Z`` matrix columns.

3.2 Lanes and rotation
----------------------

The decoder has ``LANES = 8`` check-node lanes. Lane ``l`` handles the rows
``l W + i`` of a block row, for row group ``i`` = 0 to ``W - 1``. For a block
whose ROM shift ``s80 + k`` is ``s = a W + b`` modulo ``Z`` (``b < W``), the
rows of row group ``i`` meet LLR word
``j W + ((i + b) mod W)``, and lane ``l`` takes that word's lane
``(l + a + c) mod 8``, where ``c`` is 1 when ``i + b >= W`` and 0 otherwise.
Each edge cycle thus reads one word, rotates it down by ``a + c`` lanes, and
writes the result back rotated up by the same amount.

3.3 Arithmetic
--------------

Channel LLRs, posterior LLRs ``L`` and variable-to-check messages ``Q`` are
8-bit two's complement values saturated to -127..+127. Check-to-variable
magnitudes are 7-bit. ``sat(x)`` below limits ``x`` to -127..+127.

A layer is one block row. The layers run in order, and within a layer the row
groups run from ``i = 0`` to ``W - 1``. The ROM gives each block row an
offset ``k`` that is added to its shifts, and the order of its block columns
(section 3.10), so that row group ``i`` holds the base matrix's rows
``l W + i + k`` (modulo ``Z``). For each row group and each of its ``d``
edges ``e`` (in the ROM's block column order), in every lane:

1. ``Q_e = sat(L_e - R_e)``, where ``L_e`` is the stored posterior and
   ``R_e`` the row group's message from the previous iteration (0 in the first
   iteration of a decode).
2. ``min1`` is the smallest ``|Q_e|``, ``idx`` the first edge that has it, and
   ``min2`` the smallest ``|Q_e|`` of the other edges. ``sgn_e`` is 1 when
   ``Q_e < 0``, and ``par`` is the exclusive OR of all ``sgn_e``.
3. The normalized magnitudes are ``n1 = (3 min1) >> 2`` and
   ``n2 = (3 min2) >> 2``.
4. ``R'_e`` has magnitude ``n2`` when ``e = idx`` and ``n1`` otherwise, and is
   negative when ``par XOR sgn_e`` is 1.
5. ``L'_e = sat(Q_e + R'_e)`` is written back, and ``(n1, n2, idx, par,
   sgn)`` is stored as the row group's message.

In the first iteration of a decode, ``L_e`` is read from the channel area for
a word that has not yet been written in this decode, and from the posterior
area after that.

3.4 Stopping
------------

An iteration passes when, for every row group, the parity of the hard
decisions of the ``L_e`` that it reads is even in every lane, no ``L'_e`` has a
hard decision different from its ``L_e``, and no ``L'_e`` is zero. The decode
stops after the first iteration that passes (``converged``).

When iteration ``max_iter`` does not pass, a check sweep follows. It issues
every row group once more in the same order, reads each ``L_e`` and writes
nothing, so it sees the hard decisions as they stand after the last
iteration. It passes, and the decode is converged, when the parity of every
row group's hard decisions is even in every lane and no ``L_e`` is zero.
Otherwise the decode ends unconverged. The sweep's row groups wait for no
write, only for the update stage (section 3.9, rule 2), so it takes ``d``
cycles a row group and, where the degree falls from one layer to the next,
the difference once. In these checks
the hard decision of an LLR is its sign bit. A codeword of zero LLRs never
converges.

3.5 Layered loop
----------------

Each edge's posterior is written back at most ``d + 9`` cycles after it is
read, ``d`` being the row degree. A read of a word whose write is still in the
loop stalls until the write has taken place, because the two-port LLR macro
does not resolve a read and a write of one address in the same cycle. A
rate-1/2 iteration at ``Z = 80`` takes ``76 x 10 = 760`` edge cycles plus the
stalls at the 12 layer boundaries, at most ``12 (9 + 7) = 192``, so at most 952
cycles against the specification's limit of 1,100.

3.6 Memories of the decoder
---------------------------

``u_llr0`` holds lanes 0 to 3 and ``u_llr1`` lanes 4 to 7 of each LLR word,
lane ``l`` in bits ``8 (l mod 4) + 7 .. 8 (l mod 4)``. Port A reads and port B
writes. Channel LLRs are at words 0 to 239 and posterior LLRs at 256 to 495.

Messages are stored compressed. A row group's message takes two 128-bit
message words when ``d <= 12`` and three otherwise. Message word ``k`` of
a lane holds bits ``16 k + 15 .. 16 k`` of the lane's message field, which
is, from bit 0: ``n1`` (7 bits), ``n2`` (7 bits), ``idx`` (5 bits), ``par``
(1 bit) and ``sgn_e`` for ``e = 0`` to ``d - 1``. ``u_msg0`` holds lanes 0 to
3 and ``u_msg1`` lanes 4 to 7 of each message word, lane ``l`` in bits
``16 (l mod 4) + 15 .. 16 (l mod 4)``. The row groups' messages are stored in
layer and row-group order from address 0.

3.7 Output
----------

A decode that converges sends its information bytes once it has stopped. A
decode started with ``ctl_output`` high (the last pass) sends them whether it
converged or not. The bytes are the information words of the posterior area:
word ``a`` (0 to ``(24 - rows) W - 1``) gives byte ``a``, whose bit ``l`` is
the hard decision of lane ``l``. An undecided LLR gives 0. The bytes carry the
codeword's error flag, which is set when the decode did not converge.

3.8 Ports of ``ldpc_dec``
-------------------------

The partition's ports are listed in the table below. Every port but ``clk``,
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` is driven
by a flop on one side and captured by a flop on the other, so a transfer
across the boundary takes one cycle more than the units' own latency.

=====================  =====  =====  ========================================================
Port                   Dir    Bits   Function
=====================  =====  =====  ========================================================
``clk``                in     1      Core clock
``rst_n``              in     1      Chip reset, synchronized at the top, active low
``scan_en``            in     1      Scan shift enable
``test_mode``          in     1      Test mode (clock gates open, resets bypassed)
``scan_in``            in     4      Scan chain inputs, one segment of each chain
``scan_out``           out    4      Scan chain outputs
``ctl_soft_rst``       in     1      Datapath reset, active high; leaves the BIST logic alone
``ctl_start``          in     1      Starts a decode (one-cycle pulse, ignored while busy)
``ctl_rate``           in     2      Code rate: 0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6
``ctl_zw``             in     4      ``W = Z / 8``, 1 to 10
``ctl_max_iter``       in     4      Iteration limit, 1 to 8
``ctl_output``         in     1      Last pass: send the bytes even without convergence
``ctl_phase``          in     2      Phase tag copied to ``dec_phase``
``ctl_busy``           out    1      Decode or output in progress
``ctl_done``           out    1      One-cycle pulse when the decode (and output) has ended
``ctl_converged``      out    1      Last decode converged (valid from ``ctl_done``)
``ctl_iterations``     out    4      Iterations of the last decode
``llr_wr_en``          in     1      Writes a channel LLR word (ignored while busy)
``llr_wr_addr``        in     8      Word address, 0 to 239
``llr_wr_data``        in     64     Eight LLRs, lane ``l`` in bits ``8 l + 7 .. 8 l``
``post_rd_en``         in     1      Reads a posterior LLR word (ignored while busy)
``post_rd_addr``       in     8      Word address, 0 to 239
``post_rd_valid``      out    1      Read data valid, a fixed latency after ``post_rd_en``
``post_rd_data``       out    64     Eight posterior LLRs
``dec_valid``          out    1      Output byte valid
``dec_data``           out    8      Output byte
``dec_last``           out    1      Last byte of the codeword
``dec_error``          out    1      The codeword did not converge
``dec_phase``          out    2      Phase tag of the codeword
``dec_ready``          in     1      Room for at least 8 more bytes at the receiver
``bist_en``            in     1      Macros on their BIST ports
``bist_port``          in     1      Port under test of a two-port macro: 0 = A, 1 = B
``bist_men``           in     1      BIST memory enable
``bist_wen``           in     1      BIST write
``bist_ren``           in     1      BIST read
``bist_addr``          in     9      BIST address
``bist_pattern``       in     2      Data background: 0 zeros, 1 ones, 2 0101..., 3 1010...
``bist_clear``         in     1      Clears the fail flags
``bist_fail``          out    4      Sticky fail flags of ``u_msg0``, ``u_msg1``, ``u_llr0``, ``u_llr1``
=====================  =====  =====  ========================================================

The decoder takes ``ctl_rate``, ``ctl_zw``, ``ctl_max_iter``, ``ctl_output``
and ``ctl_phase`` in the cycle of ``ctl_start``. Changes to them during a decode
take effect at the next start.

``dec_ready`` is a credit: while it is high the decoder may send; it falls
while at least 8 entries are still free at the receiver, which covers the
round trip through the boundary registers. The decoder sends at most one byte
a cycle.

3.9 Pipeline
------------

The decoder issues one edge a cycle. An edge generator walks the base matrix
ROM layer by layer, row group by row group and edge by edge, and computes the
word address ``j W + ((i + b) mod W)`` and the rotation ``a + c`` of section
3.2 in a pipeline of seven stages. A row group's edges are issued in ``d``
consecutive cycles, and the stall rule below applies only before its first
edge. Each lane has its own check-node datapath, and the eight lanes share the
edge tags, the rotators and the memories.

The stages of an edge are listed in the table below. Cycle ``T`` is the cycle
in which the edge's read request is presented at port A, ``t0`` the same cycle
for edge 0 of its row group, and ``e`` the edge's index in the row group.

==============  ====================  ==================================================
Stage           Cycle                 Work
==============  ====================  ==================================================
Issue           ``T - 1``             Start check (edge 0 only), pending flag set,
                                      read request and message request registered
Read            ``T``                 Port A request to the channel or posterior area
Read data       ``T + 2``             Wrapper read data register, rotation down by
                                      ``a + c`` lanes
Select          ``T + 3``             ``n1``, ``n2`` and ``idx[1:0]`` from message word 0
Sign            ``T + 4``             ``idx[4:2]``, ``par`` and ``sgn_e`` from words 1 and
                                      2, signed ``R_e``
Subtract        ``T + 5``             ``Q_e = sat(L_e - R_e)`` and ``|Q_e|``
Search          ``T + 6``             Running compare for ``min1``, ``min2`` and ``idx``,
                                      normalized values, ``par`` and ``sgn_e``, ``Q_e``
                                      into the edge buffer
Update          ``t0 + d + 6 + e``    ``R'_e`` and ``L'_e = sat(Q_e + R'_e)``, stopping
                                      checks
Rotate up       ``T + d + 7``         Rotation up by ``a + c`` lanes
Write           ``T + d + 8``         Port B request to the posterior area, pending flag
                                      cleared
==============  ====================  ==================================================

Every edge is thus written back exactly ``d + 8`` cycles after its read, one
cycle inside the limit of section 3.5. The search stage holds the running
minima together with their normalized values, so the result of a row group is
complete in the cycle after its last edge is searched. That result is held
until the next row group's result replaces it, and the update stage takes the
edges back out of a 24-entry edge buffer in the order in which they entered.

A row group starts, that is its edge 0 is issued, only when all of the
following hold.

1. None of its ``d`` words has a write still in the loop. A pending flag per
   word (24 block columns by 10 word slots) is set when a read of the word is
   issued and cleared when its write is presented. A write presented in the
   cycle of the check counts as done, because the read follows it by one
   cycle.
2. The update stage will be free when the row group reaches it. With ``d`` the
   degree of the previous row group, ``d'`` that of this one and ``k`` the
   cycles between their starts, ``k >= 2 d - d'`` must hold. This adds cycles
   only where the degree falls from one layer to the next.
3. For the first row group of an iteration after the first, the stopping check
   of the previous iteration has ended and asked for another iteration.

The words of the next row group are known ahead of its start. A walk through
the ROM builds the word slots ``b`` of the next layer's blocks while the
current layer runs, and the slots of the row group that waits to start are
advanced by one (modulo ``W``) at each row group start. At ``W = 1`` this walk
can delay a layer's start by a few cycles.

In the first iteration a word is read from the channel area until its block
column has been read by every row group of the first layer that holds the
column. Every word of that column is then written back before any later read
of it, which the pending flags ensure, so a flag per block column replaces a
flag per word.

The message memories take up to three requests a row group. In the second and
later iterations, message word ``k`` of a row group is read at ``t0 + k`` for
``k < 2`` (``d <= 12``) or ``k < 3``, and held from ``t0 + k + 3``. Message
word ``k`` lives at address ``(r W + i) n + k``, with ``r`` the layer and ``n``
the number of message words of the rate. The new message of a row group is
complete at ``t0 + d + 6`` and held for at least ``d`` cycles. Its words are
written in the first cycles of that window in which no read takes the port. A
rate-1/2 row group uses 4 of its at least 6 cycles, so the message port never
stalls the loop. The first iteration reads no message and takes ``R_e = 0``.

The stopping check of an iteration ends at the update of its last edge. The
decoder then either starts the next iteration in the following cycle or stops.
After a stop it waits four cycles for the last writes and then sends the bytes
of section 3.7 when it must. Word ``a`` of the posterior area is read while
``dec_ready`` is high, one word a cycle, and byte ``a`` appears on ``dec_*``
three cycles after its read request. Reads stop in the cycle after
``dec_ready`` is seen low, so at most four bytes follow the fall of
``dec_ready`` at the port. ``dec_error`` and ``dec_phase`` are valid with every
byte.

Outside a decode, ``post_rd_data`` and ``post_rd_valid`` appear 5 cycles after
the cycle in which ``post_rd_en`` is high at the port, and a ``llr_wr_en``
request reaches port B 2 cycles after it. A request in the same cycle as
``ctl_start`` is carried out before the decode, and one in a later cycle of the
decode is ignored.

``ctl_soft_rst`` is registered at the boundary and, with ``rst_n``, drives a
reset synchronizer whose output resets everything but the boundary register of
``ctl_soft_rst``, the BIST boundary registers and the memory wrappers, which
``rst_n`` alone resets. One cycle of ``ctl_soft_rst`` is enough. The ports
take transfers again from the fourth cycle after the last cycle in which
``ctl_soft_rst`` is high. In test mode the synchronizer passes ``rst_n`` alone.

The cycle counts of the decoder at the port are given in the table below.
The stop is the cycle in which the stopping check ends. Iteration cycles were
measured from one iteration's first row group start to
the next with random LLRs, stalls included, and the write-back excess over
``d`` is 8 for every edge at every rate and ``W``.

==================================================  =======================
Quantity                                            Cycles
==================================================  =======================
``ctl_start`` at the port to the first read         15
Iteration, rate 1/2, ``W = 10`` (760 edges)         778
Iteration, rate 2/3, ``W = 10`` (710 edges)         728
Iteration, rate 3/4, ``W = 10`` (910 edges)         934
Iteration, rate 5/6, ``W = 10`` (890 edges)         939
Iteration, rate 1/2, ``W = 1`` and ``W = 3``        205 and 286
Stop to ``ctl_done`` without bytes                  6
Stop to the first byte, ``dec_ready`` high          9
Last byte to ``ctl_done``                           1
==================================================  =======================

3.10 ROM order
--------------

The ROM stores each block row's blocks in an order that keeps the first row
groups of a layer off the words that the previous layer's last row groups
write, so that a row group seldom waits at the start rule of section 3.9.
Two freedoms are used, and neither changes a posterior LLR, a decoded byte,
the iteration count or the convergence flag.

1. Row offset. Every shift of block row ``r`` is stored as ``s80 + k_r``,
   with ``k_r`` at most ``127 - max(s80)`` so that it fits the 7-bit field.
   At every ``W`` the decoder then updates row ``l W + i`` of the block row
   as the base matrix's row ``l W + i + k_r`` (modulo ``Z``). The rows of one
   block row meet disjoint matrix columns, and each row is updated from the
   posterior LLRs of its own columns and its own message, so the order in
   which the rows of a layer are updated, and the lane that updates them,
   change no value.
2. Column order. A row's edges are combined by the smallest and second
   smallest magnitude, the exclusive OR of the signs and a sum per edge, and
   none of these depends on the order. The index of the first minimum does:
   where two edges tie for the smallest magnitude, the one that comes first
   is ``idx``. In that case ``min2 = min1`` and so ``n1 = n2``, and every
   ``R'_e`` has the same magnitude whichever edge ``idx`` names. The stored
   message differs in ``idx`` alone, and every ``L'_e`` and every later
   ``R_e`` is unchanged.

``model/ldpc_schedule.py --write`` chooses the order and writes the ROM and
the model's table ``model/ldpc_rom_order.py``. It models the start rules of
section 3.9, which give 805, 747, 994 and 966 cycles an iteration at
``W = 10`` on the base order (increasing columns, no offsets), as measured
on that order. Each row's columns are sorted by the row group of the next
layer that reads the word that the row's last row group writes, with the
columns that the next layer does not hold last. The offsets are then chosen
block row by block row, until none improves, for the fewest cycles at
``W = 10`` and after that the fewest over ``W`` = 1 to 9. The model's decoder
runs in the ROM order, and its self-test decodes 48 codewords at every rate
in both orders and finds them equal. The order is given in the table below.

====  ===  ==  ==========================================================
Rate  Row  k   Block columns in ROM order
====  ===  ==  ==========================================================
1/2   0    0   13 4 0 3 8 12
      1    45  14 1 2 4 9 13
      2    40  1 15 3 6 8 10 14
      3    60  0 7 16 1 4 15
      4    0   17 7 3 0 5 16
      5    57  18 3 6 7 11 12 17
      6    39  19 2 9 0 5 18
      7    36  2 20 1 4 9 11 19
      8    20  1 2 21 4 10 20
      9    60  3 22 1 2 6 21
      10   60  23 0 3 5 8 11 22
      11   6   0 12 4 2 10 23
2/3   0    0   1 4 17 0 6 8 11 15 16
      1    54  9 4 18 1 2 5 13 14 17
      2    0   19 0 1 4 6 9 11 18
      3    24  20 15 10 2 5 7 13 16 19
      4    0   0 3 21 1 6 10 11 15 20
      5    45  0 12 22 3 1 7 9 14 21
      6    0   0 12 8 23 2 3 10 13 22
      7    0   0 1 8 16 5 7 12 14 23
3/4   0    0   2 8 0 19 13 5 1 11 14 3 6 9 15 16 18
      1    36  1 20 0 2 13 7 12 17 10 4 5 8 11 14 19
      2    42  1 17 6 0 4 15 10 21 2 13 12 9 7 18 20
      3    35  2 15 10 0 1 3 8 16 22 4 6 9 12 13 17 21
      4    6   5 11 14 23 2 7 3 0 1 16 4 8 10 15 22
      5    3   0 14 18 9 11 3 6 16 2 1 5 7 12 17 23
5/6   0    0   7 9 20 15 17 5 6 10 11 2 21 0 12 4 19 1 8 14 16 18 3 13
      1    5   4 17 5 11 7 15 12 6 9 22 2 16 0 14 1 10 19 13 18 3 8 20 21
      2    0   3 17 1 2 4 6 7 14 18 8 16 23 9 12 13 0 5 11 19 10 15 22
      3    4   1 7 12 13 15 17 20 5 9 11 2 19 6 8 0 3 4 10 18 14 16 23
====  ===  ==  ==========================================================

At ``W = 10`` the order removes every layer-boundary stall at rates 1/2, 2/3
and 3/4. What remains is the restart of section 3.9 before the first row
group of each iteration (``2 d + 8`` cycles after the last row group's start
instead of ``d``) and, at rate 5/6, stalls of 10 and 8 cycles after layers 0
and 1. At those two boundaries the word slot differences of the shared
columns take every value modulo ``W``, so every row group of the next layer
reads a word of the last row group, and the best order writes that word
first. A few other sizes take longer than on the base order (rate 1/2 at
``W = 7``, 583 against 561 cycles, and rate 3/4 at ``W = 8``, 807 against
796), as ``python3 model/ldpc_schedule.py`` prints.

