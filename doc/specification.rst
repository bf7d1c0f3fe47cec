Esker-EC specification
======================

Esker-EC is the AV1 coefficient entropy encoder of an encode pipe. It takes
quantized transform blocks and range-codes them into two independent AV1
tiles, one tile on each of its two lanes. Each lane codes one symbol a cycle
at 900 MHz. The block is implemented flat in ASAP7 as one level,
``esker_ec``, with about 48,000 standard cells and 20 SRAM macros, in a
strip of about 4:1 whose long edges carry no pins.

What you see at the ports and registers is given in the interface document.
This document gives the coding rules, the units and memories, and the
physical plan.

Coding
------

Each lane codes the blocks that the descriptor assigns to it, in the order
in which they arrive, as one tile after another. A tile ends with the block
whose descriptor has ``tile_last`` set. The symbols of a block are those of
the coefficient syntax of the AV1 specification (AV1 Bitstream and Decoding
Process Specification, section 5.11.39, coefficients syntax), with the
contexts of its section 8.3.2. Everything that the syntax reads from
outside the block comes from the descriptor: the transform size, the
transform class (``scan_class``), the plane type, the all-zero context and
the DC-sign context. Coefficients arrive in scan order, so the encoder
never needs the scan tables to order them, only to find each position's row
and column.

Symbols
~~~~~~~

A block gives the following symbols, in this order. ``eob`` is one more
than the scan position of the last nonzero coefficient, and 0 for a block
with none. ``level`` is the magnitude of a coefficient and ``txSzCtx`` is
AV1's ``(Tx_Size_Sqr + Tx_Size_Sqr_Up + 1) >> 1`` of the transform size.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Symbol
     - Values
     - When and with which CDF
   * - ``all_zero``
     - 2
     - Always first. 1 when ``eob`` is 0, which ends the block. CDF
       ``[txSzCtx][skip_ctx]``.
   * - ``eob_pt``
     - 5 to 11
     - ``eob_pt_16`` to ``eob_pt_1024`` by ``eobMultisize`` (0 to 6), value
       ``eobPt - 1``. CDF ``[plane][class]`` with class 0 for the
       two-dimensional class and 1 otherwise. ``eob_pt_512`` and
       ``eob_pt_1024`` have one CDF per plane.
   * - ``eob_extra``
     - 2
     - When ``eobPt`` is 3 or more, the top offset bit of ``eob``. CDF
       ``[txSzCtx][plane][eobPt - 3]``.
   * - eob bits
     - bypass
     - The remaining ``eobPt - 3`` offset bits, most significant first.
   * - ``coeff_base_eob``
     - 3
     - At scan position ``eob - 1``, value ``min(level, 3) - 1``. CDF
       ``[txSzCtx][plane][ctx]``, ``ctx`` 0 to 3 from the position.
   * - ``coeff_base``
     - 4
     - At each scan position from ``eob - 2`` down to 0, value
       ``min(level, 3)``. CDF ``[txSzCtx][plane][ctx]``, ``ctx`` 0 to 41
       from the position and the levels of up to five neighbours.
   * - ``coeff_br``
     - 4
     - Directly after a base symbol whose level reached 3, up to four
       symbols, each ``min(level - 3 - 3k, 3)`` for the ``k``-th, stopping
       after a value below 3. CDF ``[min(txSzCtx, 3)][plane][ctx]``, ``ctx``
       0 to 20 from the position and three neighbours.
   * - ``dc_sign``
     - 2
     - In the forward pass at scan position 0 when its coefficient is
       nonzero, 1 for negative. CDF ``[plane][dc_sign_ctx]``.
   * - sign
     - bypass
     - In the forward pass at every other nonzero position, 1 for negative.
   * - Golomb bits
     - bypass
     - In the forward pass after the sign of a coefficient whose level is 15
       or more: the Exp-Golomb code of ``level - 14``, that is ``n - 1``
       zeros and then the ``n`` bits of ``level - 14`` from the top, where
       ``n`` is its bit length.

The reverse pass (``eob`` to ``coeff_br``) walks the scan positions from
``eob - 1`` down to 0 and the forward pass walks them from 0 up, visiting
only the nonzero ones. A bypass bit is coded as a two-symbol CDF whose
single value is 16384 and which never adapts. The level of a coefficient is
its magnitude, limited to 15 wherever a context uses it. Only the Golomb
bits see the full magnitude, which reaches 32768.

The contexts of ``coeff_base_eob``, ``coeff_base`` and ``coeff_br`` are
those of ``get_coeff_base_ctx`` and ``get_br_ctx`` in the AV1 specification,
section 8.3.2, computed from the block's own levels. The scan of a
two-dimensional block is AV1's default scan for its transform size (the
scan of the coded 32x32, 16x32 or 32x16 region for transforms with a
dimension of 64), a horizontal block uses the column scan and a vertical
block the row scan. The reference model in ``model/`` holds every table
that these need, and is the reference wherever this text is short.

CDF adaptation
~~~~~~~~~~~~~~

A CDF of ``N`` symbols is held as ``N - 1`` inverse cumulative values
``icdf[0..N-2]`` of 15 bits (AV1's ``32768 - cdf``, so that the values fall
with the index, and ``icdf[N-1]`` is 0 and not stored) and a 6-bit counter.
After coding value ``s`` it adapts as in AV1:

* ``rate = 3 + (count > 15) + (count > 31) + min(floor(log2(N)), 2)``;
* for each ``i`` below ``N - 1``, ``icdf[i]`` moves toward 32768 by
  ``(32768 - icdf[i]) >> rate`` when ``i < s``, and toward 0 by
  ``icdf[i] >> rate`` when ``i >= s``;
* the counter counts up to 32 and stays there.

The context port clears the counter of every CDF as it loads an image, so a
tile always starts counting from 0. A save returns the counters as the tile
left them.

Every symbol that uses the CDF after it sees the adapted values, however
close it follows.

Range coder
~~~~~~~~~~~

Each lane's coder is AV1's ``od_ec`` encoder with 15-bit probabilities. A
tile starts with ``low`` 0, ``rng`` 32768 and ``cnt`` -9. For value ``s`` of
a CDF of ``N`` symbols, with ``fl = icdf[s-1]`` (32768 for ``s`` = 0),
``fh = icdf[s]`` and ``r8 = rng >> 8``:

* for ``s`` > 0, ``u = ((r8 * (fl >> 6)) >> 1) + 4 (N - s)`` and
  ``v = ((r8 * (fh >> 6)) >> 1) + 4 (N - s - 1)``, then ``low += rng - u``
  and ``rng = u - v``;
* for ``s`` = 0, ``rng -= v``.

The new range is then normalized to ``[32768, 65535]`` by a left shift of
``d = 15 - floor(log2(rng))`` bits, applied to ``low`` as well. Each time
``cnt + d`` reaches 0 the coder takes one or two bytes from the top of
``low`` as 9-bit values (a byte and its carry). A byte is final once no
later carry can reach it. The coder holds back the last byte below 0xFF and
counts the 0xFF bytes after it, and a carry turns the held byte into one
more and each counted 0xFF into 0x00. At the end of a tile the coder flushes
as ``od_ec_enc_done`` does: it rounds ``low`` up to the fewest bits that
decode correctly, emits them, and resolves the last carries. The reference
model gives the exact bytes.

The run counter holds 20 bits. A run of more than 1,048,575 bytes of 0xFF
is released as 0xFF, so a carry after it would be lost. The output side
resolves one byte a cycle, which keeps up with one symbol a cycle at up to
eight bits a symbol on average. A lane's next tile starts once the previous
tile's last digit has left the coder's digit buffer of ``OUTPUT_BYTES``
entries. Bytes of that tile beyond it, in the carry resolver, the byte
packer and the lane's port register, do not hold the next tile back.

CDF image and banks
~~~~~~~~~~~~~~~~~~~

A lane's coefficient CDFs form an image of 896 64-bit words, of which 883
hold CDFs and 13 are spare. The context port loads and saves the image in
word order, and word ``g`` lives in bank ``g mod 7`` at row ``g div 7``, so
consecutive words lie in different banks.

A CDF is stored as a record of ``6 + 15 (N - 1)`` bits: the counter in bits
5:0 and ``icdf[i]`` in bits ``20 + 15i : 6 + 15i``. The record fills one,
two or three consecutive words, word ``k`` holding record bits
``64k + 63 : 64k``, and unused bits are sent as 0. A CDF of up to four symbols
takes one word, ``eob_pt_16`` to ``eob_pt_256`` two, and ``eob_pt_512`` and
``eob_pt_1024`` three. The words of a CDF therefore always lie in different
banks and are read in one cycle.

A counter lies only in the first word of its CDF. On a load the context
port clears bits 5:0 of every word except the later words of the
``eob_pt`` CDFs, which are the even words from 66 to 104 and words 106,
107, 109, 110, 112, 113, 115 and 116. The spare words are cleared in the
same way.

.. list-table:: CDF image
   :header-rows: 1
   :widths: 18 12 18 12 40

   * - Element
     - First word
     - CDFs
     - Words each
     - Index within the element
   * - ``all_zero``
     - 0
     - 5 x 13
     - 1
     - ``txSzCtx * 13 + skip_ctx``
   * - ``eob_pt_16``
     - 65
     - 2 x 2
     - 2
     - ``plane * 2 + class``
   * - ``eob_pt_32``
     - 73
     - 2 x 2
     - 2
     - ``plane * 2 + class``
   * - ``eob_pt_64``
     - 81
     - 2 x 2
     - 2
     - ``plane * 2 + class``
   * - ``eob_pt_128``
     - 89
     - 2 x 2
     - 2
     - ``plane * 2 + class``
   * - ``eob_pt_256``
     - 97
     - 2 x 2
     - 2
     - ``plane * 2 + class``
   * - ``eob_pt_512``
     - 105
     - 2
     - 3
     - ``plane``
   * - ``eob_pt_1024``
     - 111
     - 2
     - 3
     - ``plane``
   * - ``eob_extra``
     - 117
     - 5 x 2 x 9
     - 1
     - ``(txSzCtx * 2 + plane) * 9 + ctx``
   * - ``coeff_base_eob``
     - 207
     - 5 x 2 x 4
     - 1
     - ``(txSzCtx * 2 + plane) * 4 + ctx``
   * - ``coeff_base``
     - 247
     - 5 x 2 x 42
     - 1
     - ``(txSzCtx * 2 + plane) * 42 + ctx``
   * - ``coeff_br``
     - 667
     - 5 x 2 x 21
     - 1
     - ``(txSzCtx * 2 + plane) * 21 + ctx``
   * - ``dc_sign``
     - 877
     - 2 x 3
     - 1
     - ``plane * 3 + dc_sign_ctx``
   * - spare
     - 883
     - 13
     - 1
     - send as 0, saved as loaded

The word of a CDF is the element's first word plus its index times its
words each. ``coeff_br`` keeps the AV1 layout of five transform-size
contexts although the coder reads it with ``min(txSzCtx, 3)``, so its 42
words at ``txSzCtx`` 4 are loaded and saved unchanged.

Lane pipeline
-------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - Function
   * - ``esker_input``
     - 1
     - registers the coefficient beats, decodes the descriptor, forms the
       4-bit levels and ``eob``, writes each lane's filling coefficient
       buffer and level map, and queues two blocks per lane
   * - ``esker_level_pipe``
     - 2
     - reads the level map in reverse scan, walks the row and column of
       each position, keeps a window of earlier levels and forms the base
       and range contexts; in the forward pass finds the nonzero positions
       sixteen at a time and reads their coefficients
   * - ``esker_binarizer``
     - 2
     - sequences every symbol of a block, one a cycle, and stalls the level
       pipeline while one coefficient makes several symbols
   * - ``esker_cdf_stage``
     - 2
     - maps each symbol's CDF to its banks and rows, reads it, forwards
       updates still in flight, adapts, writes back and hands the coder the
       symbol's two bounds; holds the lane's seven banks
   * - ``esker_range_coder``
     - 2
     - range and low update with normalization, the digit buffer, carry
       resolution and byte packing
   * - ``esker_ctx_port``
     - 1
     - the context port, its commands and each lane's coding state
   * - ``esker_ring_node``
     - 1
     - the ring's flit pipeline, packet decode and the ring end of the
       register handshake
   * - ``esker_regs``
     - 1
     - the core end of the register handshake and the registers
   * - ``esker_sram_256x64``, ``esker_rf_128x64``, ``esker_clock_gate``,
       ``esker_sync``, ``esker_reset_sync``
     -
     - one macro, clock gate or synchronizer each

Two loops close in one cycle in each lane, and nothing else does. The first
is the adaptation of a CDF that the next symbol uses again. The adapted CDF
goes into a forwarding register, and a mux ahead of the adapter takes it in
place of the bank's read data. Symbols that reuse a CDF two or three symbols
later take it from a short queue of recent writes, so no read ever depends
on what a macro does when one address is read and written in one cycle. The
second loop is the range update. For ``s`` > 0 the new range is
``((r8 (fl6 - fh6)) >> 1) + c + 4``, where ``fl6`` and ``fh6`` are the
bounds shifted right by 6 and the one-bit correction ``c`` is 1 exactly
when ``r8 fl6`` is even and ``r8 fh6`` is odd. The difference is formed a
stage earlier, so the loop holds one 8x9 product, the correction, a
leading-zero count and a shift. For ``s`` = 0 the same product is taken
with ``fl6`` = 512 and the range's low byte is added in before the halving,
which gives the od_ec result exactly. The low register follows a stage
behind with its own product.

Unit interfaces
~~~~~~~~~~~~~~~

These are the signals between units, all on the core clock. A single bit
per lane is shown once, and each lane has its own copy.

Input stage to a lane:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``block_valid``
     - 1
     - a complete block waits in the lane's queue
   * - ``block_info``
     - 26
     - ``{eob[10:0], tile_last, dc_sign_ctx[1:0], skip_ctx[3:0], plane,
       scan_class[1:0], tx_size[4:0]}`` after the substitutions for reserved
       values
   * - ``block_buffer``
     - 1
     - coefficient buffer and level-map half that hold the block
   * - ``block_pop``
     - 1
     - from the level pipeline: the block is taken for coding
   * - ``block_release``
     - 1
     - from the level pipeline: the block's buffer is no longer read and can
       be filled again
   * - ``level_wr_en``, ``level_wr_addr[6:0]``, ``level_wr_data[63:0]``
     -
     - write port of the level map: row ``{buffer, word[5:0]}`` holds the
       levels of scan positions ``16 word`` to ``16 word + 15``, level ``j``
       in bits ``4j+3:4j``
   * - ``coef_wr_en[1:0]``, ``coef_wr_addr[7:0]``, ``coef_wr_data[63:0]``
     -
     - write side of the two coefficient buffers: row ``r`` holds scan
       positions ``4r`` to ``4r+3``, coefficient ``k`` in bits
       ``16k+15:16k``; rows whose four coefficients are 0 are not written

A lane reads its level map on the read port of the register file and its
coefficient buffer through the single port of the SRAM, which the top level
hands to the lane while the buffer holds a block being coded. Read data
appears in the cycle after the address.

Binarizer to CDF stage, one symbol a cycle:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``sym_valid``
     - 1
     - a symbol in this cycle
   * - ``sym_kind``
     - 3
     - 0 ``all_zero``, 1 ``eob_pt``, 2 ``eob_extra``, 3 ``coeff_base_eob``,
       4 ``coeff_base``, 5 ``coeff_br``, 6 ``dc_sign``, 7 bypass bit
   * - ``sym_value``
     - 4
     - the value coded
   * - ``sym_ctx``
     - 6
     - context within the element: ``skip_ctx``, the ``eob_pt`` class,
       ``eobPt - 3``, the position context or ``dc_sign_ctx``
   * - ``sym_txctx``
     - 3
     - ``txSzCtx``; the CDF stage limits it to 3 for ``coeff_br``
   * - ``sym_plane``
     - 1
     - plane type
   * - ``sym_eob_size``
     - 3
     - ``eobMultisize`` of an ``eob_pt`` symbol
   * - ``sym_tile_last``
     - 1
     - the last symbol of the tile
   * - ``sym_ready``
     - 1
     - to the binarizer: a symbol may be issued in this cycle

A symbol moves when ``sym_valid`` and ``sym_ready`` are both high, and the
CDF stage sees both. ``sym_ready`` is a credit, not a stall. It is high
while at least 20 entries of the digit buffer are free, which covers nine
symbols in flight at two digits each and a flush, and it is low from a
tile's last symbol until that tile's last digit has left the buffer. The
stages behind the binarizer never stop a symbol once it is taken. An
``eob_size`` of 7 is taken as 6.

Level pipeline to binarizer, two queues of eight entries, each with a
valid and a one-cycle credit return:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``reverse_item``
     - 27
     - a block header (bit 26 set, ``block_info`` in bits 25:0), or a
       position of the reverse pass: bit 16 position 0, bit 15 the position
       at ``eob - 1``, bits 14:11 the level limited to 15, bits 10:6 the
       ``coeff_br`` context and bits 5:0 the base context
   * - ``forward_item``
     - 18
     - a nonzero position of the forward pass: bit 17 the last one, bit 16
       position 0, bit 15 the sign and bits 14:0 ``level - 14`` (0 below
       15)

CDF stage to range coder, all registered:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``code_valid``
     - 1
     - a symbol's bounds in this cycle
   * - ``code_zero``
     - 1
     - the value is 0
   * - ``code_width``
     - 10
     - ``fl6 - fh6``, with ``fl6`` = 512 for value 0
   * - ``code_low``
     - 9
     - ``fl6``, for the low register's product
   * - ``code_odd``
     - 1
     - ``fl6`` even and ``fh6`` odd, the correction
   * - ``code_span``
     - 4
     - ``N - s``
   * - ``code_last``
     - 1
     - the tile's last symbol
   * - ``code_closing``
     - 1
     - a tile's last symbol is still inside the CDF stage

The CDF stage matches read-after-write hazards on bank and row, and skips a
bank read whose row it is forwarding. It writes records back with unused
bits 0, and pulses ``tile_done`` one cycle after the tile's last write-back,
also when the last symbol is a bypass bit.

Context port to a lane:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``tile_start_ok``
     - 1
     - the lane is loaded, enabled, not coding, and has no context command
       waiting or running, so it may start a tile
   * - ``tile_start``
     - 1
     - from the level pipeline: the first block of a tile is taken
   * - ``tile_done``
     - 1
     - from the CDF stage: the tile's last symbol has been written back
   * - ``bank_wr_en``, ``bank_wr_bank[2:0]``, ``bank_wr_row[6:0]``,
       ``bank_wr_data[63:0]``
     -
     - load of one image word while the lane is idle
   * - ``bank_rd_en``, ``bank_rd_bank[2:0]``, ``bank_rd_row[6:0]``,
       ``bank_rd_data[63:0]``
     -
     - save of one image word while the lane is idle, data in the next cycle

Register handshake, between ``esker_ring_node`` and ``esker_regs``:
``reg_req``, ``reg_write``, ``reg_addr[7:0]`` and ``reg_wdata[31:0]`` from
the ring side, and ``reg_ack``, ``reg_status[1:0]`` and ``reg_rdata[31:0]``
from the core side. Address, data and write are stable while ``reg_req`` is
high, and status and read data while ``reg_ack`` is high. ``reg_req`` and
``reg_ack`` each pass a two-flop ``esker_sync`` into the other domain.

Clocks and resets
-----------------

``clk`` runs the core at 1.111 ns and ``ring_clk`` the ring node at 10 ns.
The two are asynchronous. In the ``shift`` mode both run at 10 ns with
``scan_en`` high.

Each domain has its own reset pin, active low and asynchronous at the pin,
and a two-flop ``esker_reset_sync`` in its own domain. Every register then
uses a synchronous, active-high reset. The core reset reaches its flops
through a pipelined tree of one register stage for each lane and each unit,
because one net cannot reach every flop of a 330 um strip in one cycle.
The core end of the register handshake is reset from the ring domain. A
ring-clock register (``ring_released``) follows the ring node's synchronized
reset, and a third ``esker_reset_sync`` carries it into the core clock. The
core end therefore enters reset after the ring end and leaves it at least a
ring cycle and two core cycles after the ring end, by which time the ring end
has cleared ``reg_req``. Synchronized from the pin instead, a reset of two
ring cycles could release the core end while ``reg_req`` was still high,
and a write would be performed twice.

Clock tree
~~~~~~~~~~

Every pin of every net in the trees of ``clk`` and ``ring_clk`` meets the
requirements' 80 ps of transition at SS, TT and FF, in both modes: the port
nets, the upper levels, the leaf nets, the nets that feed and leave the
clock gates, and the register and macro clock pins. ``make clock-slews``
judges it on each revision's final database and sign-off parasitics
(``scripts/clock_slews.tcl``). The sign-off clocks check holds the sinks to
60 ps at TT; the pins inside a tree are held to 80 ps by the project's
check alone.

The tree stage (``flow/cts.tcl``, ``flow/post_cts.tcl``; C0's hooks call
the same rules) builds each tree from BUFx12 buffers with sink clustering,
and then:

* The upper levels are divided down to a fanout of 4. The builder stops
  dividing a region once it holds 15 sink clusters, and in release 1.1 the
  nets that joined such a region to its cluster buffers ran 100 to 165 um
  and reached 98 to 105 ps at SS. A design fanout limit is the builder's
  other stop; the flow sets it for the tree stage alone and lifts it again
  after the tree is built.
* The builder keeps its branch points by their sinks
  (``-no_obstruction_aware``). Its obstruction handling moved the points
  for the registers by the coefficient SRAMs, which fill the west end from
  x = 16 to 86 um, off the macros to x = 88 to 101 um, 90 um from the
  cluster buffers they fed. The clock nets route on M5 to M7, over the
  macros.
* A buffer beside each clock pin takes the port net from the constraints'
  BUFx2 driving cell, which otherwise drove 31 to 35 um to the first tree
  cell.
* A load more than 50 um from its driver moves to the nearest net whose
  driver stands at the same depth below the same root and as many buffers
  above the sinks, if that driver is within half the distance and drives
  fewer than 10 loads. The number of buffers from root to sink stays.
* A net that still has a load more than 80 um from its driver, or more
  than 50 um where the placement estimate puts it over 60 ps, gets a
  BUFx12 repeater halfway to its far loads. Where the builder's branch
  points sit between two groups of a small tree's sinks (``ring_clk``), one
  net spans both.
* The first buffer below each lane and context gate stands beside the gate:
  the builder placed lane 0's among the gate's sinks, 34 um from the ICGx1,
  and that net reached 115 ps at SS.
* A0's macro clock buffers are BUFx16f, fed as before from the net above
  the nearest register's leaf: a BUFx12 drove each register file's two
  25 fF pins at 66 ps at SS.

The tree and global route stages run the clock net check on their own
estimates against 65 ps, as a forecast, 15 ps under the limit. On release
1.1's A0 the global route estimate was within 2 ps of the extracted slew at
the median and within +31 / -24 ps on the nets over 40 ps, the largest
errors on nets of 110 to 165 um, which the rules above no longer leave.

Clock gates
~~~~~~~~~~~

Three clock gates stop the core clock to logic that has nothing to do. Each
is an ``esker_clock_gate`` around one ``ICGx1_ASAP7_75t_R`` cell, whose
latch follows the enable, ORed with the test enable, while ``clk`` is low.
The gated clock therefore rises at an edge of ``clk`` exactly when the
enable or the test enable was high in the low phase before it, and the gate
is then said to be open at that edge. ``scan_en`` drives every test enable.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Gate
     - Instance
     - Enable
   * - lane 0, lane 1
     - ``g_lane[0].u_gate``, ``g_lane[1].u_gate``
     - the lane's reset stage, any of its units busy, a block waiting that
       the lane may start (``block_valid`` with ``tile_start_ok``), a change
       of ``tile_start_ok`` that the level pipeline has not yet sampled, or a
       bank write or read by the context port
   * - context port
     - ``u_ctx_gate``
     - the port's reset stage or its delayed copy, a word in the port's
       input register, a command running, or a bank write pending

A lane's gate clocks its level pipeline, binarizer, CDF stage and banks, and
the range coder up to the write side of the digit buffer. The context gate
clocks the command sequencer, the bank write stage and the save queue. The
port registers, the input stage, the coefficient buffers and the level maps
run on the ungated clock, since both sides use them. So do the coder's carry
resolver and byte packer, and the context port's input and output registers
and each lane's coding and loaded flags, because the tile start and end
pulses arrive while the port's own clock may be stopped. A gate's enable is
forced on while its reset stage is asserted, so that a synchronous reset
always reaches the flops behind it.

The gates are part of the function, and the clock gate testbench
(``tests/gates``) holds them to the rules below. Edges are counted from the rising edge of ``clk`` at which a
transfer takes place, which is edge 0. A lane is idle once every block sent
to it has been coded and its last byte beat taken, with no context command
for it waiting or running. The context port is idle once no word waits in
its input register and no command runs. After the last of the events in the
table, an idle unit's gate is closed from the edge given, and it stays closed
until the unit has work again.

.. list-table:: Edge from which an idle unit's gate is closed
   :header-rows: 1
   :widths: 52 24 24

   * - Last event
     - Lane gate
     - Context gate
   * - the lane's last byte beat is taken
     - 1
     - --
   * - the last image word of a load is taken on ``ctx_in``
     - 4 (the lane loaded)
     - 3
   * - the last word of a save is taken on ``ctx_out``
     - 2 (the lane saved)
     - 1
   * - a command word with a reserved op is taken on ``ctx_in``
     - 3 (the lane it names)
     - 2
   * - the first edge that samples ``rst_n`` high after a core reset
     - 3
     - 4

The lane figures after a context command include one edge on which the
level pipeline samples a change of ``tile_start_ok``, which a command or the
end of a load or save makes when the lane is loaded, enabled and not coding.
A write of ``CONTROL`` that changes such a lane's enable opens its gate for
that one edge too, before the write's response leaves the ring node.

A gate must also be open in time for its unit's next work:

* every gate is open through a core reset, from edge 3, counting the first
  edge that samples ``rst_n`` low as edge 0, until the edge before its figure
  in the last row of the table;
* a lane's gate is open from the first edge after a block that the lane may
  start is ready;
* a lane's gate is open at edge 2 after each image word of its load is taken
  on ``ctx_in``, which writes the word into its bank, and at every edge at
  which the context port reads one of its banks for a save;
* the context gate is open at edge 1 after every word taken on ``ctx_in``,
  at edge 2 after each image word of a load, and at every edge from edge 1
  after a save command is taken until the edge at which the save's last word
  is taken on ``ctx_out``.

While ``scan_en`` is 0 a gate opens only at an edge whose enable was high,
so the test enable never opens it in the functional mode. In the ``shift``
mode ``scan_en`` is high and every gate is open.

Macro clock gates
~~~~~~~~~~~~~~~~~

Revision C0 gives each of the 36 macro clock pins a gate of its own, which
opens only at the edges at which the macro reads or writes through that
pin. A0 and B0 clock their macros as described above: the register file
wrapper drives both of its clock pins from one clock, the CDF banks run on
their lane's clock, and the level maps and coefficient buffers run on
``clk``. What follows applies to C0 alone. C0 keeps the lane and context
gates with their enables, and their figures above hold for it unchanged.

Each macro gate is an ``esker_clock_gate`` inside the macro's wrapper, with
``scan_en`` as its test enable. A CDF bank's gates take the lane clock, on
which A0 clocks the bank, and the other gates take ``clk``. Its enable is the
same signal that drives the macro's own enable pin (``ren_in``, ``wen_in``
or ``ce_in``), so the gate is open at an edge exactly when the macro acts at
that edge. In the tables ``N`` is the lane and ``k`` the bank or buffer.
The gated clock is the instance's ``gclk`` output and the cell its
``u_cell``.

.. list-table:: Macro clock gates in C0
   :header-rows: 1
   :widths: 13 33 7 7 40

   * - Macro
     - Instance
     - Pin
     - Source
     - Enable
   * - CDF bank (14)
     - ``g_lane[N].u_cdf.g_bank[k].u_bank.u_read_gate``
     - ``rclk``
     - lane
     - ``g_lane[N].u_cdf.rd_en[k]``, which is ``pipe_rd_en[k] ||
       (bank_rd_en && bank_rd_bank == k)``
   * - CDF bank (14)
     - ``g_lane[N].u_cdf.g_bank[k].u_bank.u_write_gate``
     - ``wclk``
     - lane
     - ``g_lane[N].u_cdf.wr_en[k]``, which is ``fwd_wr_en[k] ||
       (bank_wr_en && bank_wr_bank == k)``
   * - level map (2)
     - ``g_lane[N].u_levels.u_read_gate``
     - ``rclk``
     - ``clk``
     - ``g_lane[N].level_rd_en``
   * - level map (2)
     - ``g_lane[N].u_levels.u_write_gate``
     - ``wclk``
     - ``clk``
     - ``level_wr_en[N]``
   * - coefficient buffer (4)
     - ``g_lane[N].u_coef0.u_clock_gate``,
       ``g_lane[N].u_coef1.u_clock_gate``
     - ``clk``
     - ``clk``
     - ``g_lane[N].coef_enable[k]`` for ``u_coefk``, which is
       ``coef_wr_en[N][k] || (coef_rd_en && coef_rd_buffer == k)``

Every enable but the CDF bank read enable comes from the registers below,
through at most a 3-bit bank decode, an AND and an OR. ``bank_rd_en``,
which A0 decodes from the context port's command state, becomes a register
in C0. The bank read enable keeps A0's decode in the address stage (see
"Enable timing").

.. list-table:: Registers behind the macro gate enables
   :header-rows: 1
   :widths: 24 36 40

   * - Signal
     - Register
     - High in the cycle before an edge at which
   * - ``pipe_rd_en[6:0]``
     - decoded from ``g_lane[N].u_cdf.addr_live``, ``addr_word`` and
       ``addr_nwords`` and the words of the read, adapt and forwarding
       stages
     - the symbol in the address stage reads bank ``k``. The bit is set
       for each bank that holds a word of the symbol's CDF. It is 0 when
       the stage holds no symbol or a bypass bit, and when the symbol's
       first word matches that of a symbol using a CDF in the read, adapt
       or forwarding stage.
   * - ``fwd_wr_en[6:0]``
     - ``g_lane[N].u_cdf.fwd_wr_en``
     - the forwarding stage writes the adapted record into bank ``k``
   * - ``bank_rd_en``
     - ``u_ctx.read_enable[N]``, with the bank in ``u_ctx.bank`` and the row
       in ``u_ctx.row``
     - a save reads a word of lane ``N``. The register is loaded from the
       port's next state, and is set when a save of lane ``N`` runs with
       words left to read and fewer than four of its words are read and not
       yet taken on ``ctx_out``.
   * - ``bank_wr_en``
     - ``u_ctx.write_enable[N]``, with the bank in ``u_ctx.write_bank``
     - a load writes a word of lane ``N``
   * - ``level_rd_en``
     - ``g_lane[N].u_level_pipe.level_rd_en``
     - the level pipeline reads a level word
   * - ``level_wr_en[N]``
     - ``u_input.level_enable[N]``
     - the input stage writes a level word of lane ``N``
   * - ``coef_wr_en[N][k]``
     - ``u_input.head_enable[N][k]``
     - the input stage writes a coefficient word into buffer ``k``
   * - ``coef_rd_en``, ``coef_rd_buffer``
     - ``g_lane[N].u_level_pipe.u_forward.coef_rd_en`` and
       ``coef_rd_buffer``
     - the forward pass reads a coefficient word from buffer
       ``coef_rd_buffer``

Open and closed edges
^^^^^^^^^^^^^^^^^^^^^

While ``scan_en`` is 0, a macro gate is open at an edge exactly when its
enable was high in the low phase before it, and closed at every other edge.
No enable is wider than its macro's access, so no macro gate is ever open on
an extra edge. Counted as in "Clock gates", from the edge of the transfer as
edge 0, the accesses fall on these edges:

.. list-table:: Edges at which macro gates open
   :header-rows: 1
   :widths: 44 56

   * - Transfer at edge 0
     - Open gates
   * - the CDF stage takes a symbol that uses a CDF (``sym_valid`` and
       ``sym_ready``, ``sym_kind`` below 7)
     - at edge 2 the read gate of each bank that holds a word of the CDF,
       unless a symbol taken at edge -1, -2 or -3 uses a CDF with the same
       first word, and at edge 5 the write gate of each of those banks
   * - the CDF stage takes a bypass bit
     - none
   * - image word ``g`` of a load is taken on ``ctx_in``
     - at edge 2 the write gate of bank ``g mod 7`` of the lane loaded
   * - a save command is taken on ``ctx_in``, or, for a save that waits
       for its lane, the lane's ``tile_done`` is sampled
     - at edge ``2 + g`` the read gate of bank ``g mod 7`` for image word
       ``g``, while ``ctx_out_ready`` stays high. A save held back by
       ``ctx_out_ready`` reads its next word at the first edge at which fewer
       than four of its words are read and not yet taken.

The input stage and the level pipeline access the level maps and the
coefficient buffers at edges that depend on stalls, so they are given per
block. A block of ``B`` beats opens its lane's level map write gate ``B / 2``
times, at edge 2 after the second beat of each pair when the input stage
does not stall. Its coding opens the level map read gate once for each
level word up to the end of block in the reverse pass, and once more for
each of those words that holds a nonzero level in the forward pass. Each
coefficient row with a nonzero coefficient opens its buffer's gate twice,
once when it is written and once when the forward pass reads it. Rows with
four zeros are neither written nor read.

A lane's CDF bank gates, its level map read gate and the reads of its
coefficient buffers open only at edges at which the lane gate is open too.
Each register behind those enables is set only while a unit of the lane is
busy, and the lane gate's enable holds those busy terms and the context
port's bank enables, so the lane's next edge is open and clears the
register.

Resets
^^^^^^

No reset forces a macro gate open. A macro holds no state that a reset
clears, and each register behind an enable is reset on a clock that runs
through its own reset, because the lane and context gates are forced on
and the input stage runs on ``clk``. A core reset ends the accesses in the
order below, counting the first edge that samples ``rst_n`` low as edge 0.

.. list-table:: Macro accesses in a core reset
   :header-rows: 1
   :widths: 34 42 24

   * - Reset
     - Registers cleared
     - Last edge with an access
   * - lane reset stage (``rst_lane[N]``)
     - ``addr_live``, ``fwd_wr_en``, ``level_rd_en``, ``coef_rd_en``
     - 3
   * - input stage reset, one edge later in the stage
     - ``level_enable``, ``head_enable``
     - 4
   * - context port reset, one edge later in the port
     - ``write_enable``, ``read_enable``
     - 4

From edge 5 every macro gate is closed until the core has left reset and
has work again. An access at edges 1 to 4 completes work that was under way,
and A0 makes the same access at the same edge. A ring reset does not reach
the macro gates. Over the 45 resets of the bench's core reset run, no macro
was accessed after edge 4.

Because no enable carries a reset term, the first access after a reset
opens its gate from its own register like any later access, and needs
nothing from the reset. The hazard lies on the other side. Every register
in the table of enables must have a synchronous reset, since a register left
out would keep its value through the reset and clock its macro at every edge
until its unit next runs. The four-state cell model, which stays closed on
an unknown enable, would hide such a register. The decode inputs without a
reset (``bank_rd_bank``, ``bank_wr_bank`` and ``coef_rd_buffer``) act only
together with a register that has one. Before the first reset the enables
are undefined and a macro may be written at random, as in A0. That is
harmless because every block and every tile writes its words before reading
them, and the CDF banks are undefined after a core reset in any case.

Scan shift
^^^^^^^^^^

With ``scan_en`` high every macro gate is open at every edge, as the lane
and context gates are. The macros are then clocked at 100 MHz and read or
write wherever the shifting registers point, so their contents are undefined
after a shift. They were in A0 too, whose macro clocks are open in shift.
The macros are in no chain.

Source clock
^^^^^^^^^^^^

A CDF bank's two gates take their lane's clock, as A0's bank does, so each
bank pin sits behind two gates. Every bank access falls on an edge at which
the lane gate is open (no bench run shows one that does not), so the lane
gate closes no bank edge that the bank gate would need. The bank's enables
are launched on the lane clock and the gate is clocked on it too, and the
gates hang on the lane's tree, whose leaves sit beside the banks. The level
maps and coefficient buffers take ``clk``, because the input stage writes
them from ``clk``.

Enable timing
^^^^^^^^^^^^^

A gate is clocked ahead of its macro pin by its own delay and that of the
buffer that drives the pin (about 80 ps at SS), and its enable has a setup of
about 65 ps at SS. An enable therefore has to settle about 90 ps before the
same signal would at the macro's own enable pin (50 ps of setup, 55 ps with
the derate).

* The CDF stage's bank read enable is formed in the address stage through
  the forwarding compare (``any_hit``), as in A0. Taking the same decision
  a stage earlier would put three 10-bit compares behind the CDF map in the
  input-to-address stage, whose paths into ``addr_word`` already have only
  28 ps (lane 0) and 58 ps (lane 1) of setup slack at SS in A0, and the
  compares take about 118 ps more. A0's read enable instead reaches the
  bank's ``ren_in`` with at least 248 ps of slack at SS, and with the gate
  clocked ahead of the pin it still meets the gate's setup by 113 ps
  (estimates on A0's globally routed database under B0's constraints).
  So the decode stays, and C0's placed and routed timing is the check.
* The context port's ``bank_rd_en`` was decoded from the command state, the
  count of words outstanding and the command lane, on its way to 14 banks
  and both lane gates. C0 registers it as ``read_enable``, loaded from the
  next state of those registers, with the same value at every edge. This
  also takes the command decode out of the lane gates' enables, which hold
  the worst setup path of A0 (run record "Third full pass", section "Worst
  endpoints").

The level map's read enable ``level_rd_en`` is already the register of the
level pipeline's read address stage, so its gate takes it as it is. The
bank write selects of the context port (``write_enable`` and
``write_bank``) and the enables of the input stage and the forward pass are
registers in A0 too.

Clock tree at the gates
^^^^^^^^^^^^^^^^^^^^^^^

Each gate and one clock buffer after it take the place of A0's macro clock
buffer. The gate's clock pin is fed from the level of the tree that A0
feeds its buffer from, a net above a leaf at the level of the nearest
register's leaf on the gate's source clock, and both cells are placed just
outside the macro's pin edge. Of those nets, the gate takes the one whose
leaf buffer lies nearest its macro pin, and one net feeds at most four
gates, those of two macros: when each gate took its nearest register's
net, the six upper banks of lane 0 put twelve gates on one net, and their
clock pins reached 99 ps at SS on the routed database.

The constraints set 80 ps on clock paths. The sign-off clocks check judges
the sinks, registers and macro pins, at TT against 60 ps, and its
electrical check takes the data limit at the pins inside a tree. The gates'
clock pins and the gated nets stand inside the tree, and ``make
clock-slews`` judges them with every other clock pin ("Clock tree"). C0's
tree is built by A0's rules, so the nets that feed the gates are the
shorter upper nets of the rebuilt tree; in release 1.1, on the longer
ones, 9 gate clock pins were over 80 ps at SS, up to 103.9 ps.

A register that the tree builder leaves more than 50 um from its leaf
buffer is moved to the nearest leaf buffer at the same level of the same
tree, if that buffer lies within half the distance. Two write-data
registers of the context port were clustered on a leaf 85 um west of them,
and their clock pins reached 68.6 ps at TT against the limit of 60 ps. The macro pin's
clock must arrive about when A0's did at SS and FF, because the bank read
paths have the least setup margin and the macro inputs the least hold
margin, which B0's constraints, and so C0's, cut by another 5 ps. An ICGx1
alone gives about 270 ps of transition at SS (180 ps at TT) into the pin's
25 fF, against the limit of 80 ps on clock nets. A low-threshold ICGx1 and
BUFx12f drive the pin 4 ps later at SS and 0.2 ps later at FF than A0's
BUFx12 drives both pins of a register file (61.4 against 57.3 ps at SS,
33.1 against 32.9 ps at FF, with 40 ps at the input). The flow therefore
swaps each gate's cell for the low-threshold one and adds the buffer. The
clock tree stage reports each macro pin's clock arrival beside its nearest
register's, and the sign-off clocks, electrical and slack checks hold the
rest.

Power
^^^^^

The macro views charge 1.345 pJ on every clock pin transition, whether or
not the macro is accessed. A pin clocked at every edge costs 2.42 mW, and a
gated pin costs that figure times the share of edges at which its gate is
open. The edges below were counted on the RTL in the bench's workload run,
over its 27,360 cycles, which are the whole window of the power check.
``read_enable`` was modelled beside the RTL and matched A0's save read
enable at every edge of every bench run, and the macro accesses of C0's RTL
equal A0's in every bench run.

On the workload the CDF stage takes 22,450 and 22,506 symbols. Of these, 65%
use a CDF (the rest are bypass bits), and 75% of those find their CDF still
in flight and read no bank. A lane's seven banks therefore take 0.17 reads
and 0.57 writes a cycle, loads and saves included, where A0 clocks their 14
pins at 89% of the edges.

.. list-table:: Macro clock pins on the workload at TT
   :header-rows: 1
   :widths: 34 18 18 15 15

   * - Pins
     - Edges in A0
     - Edges in C0
     - A0 (mW)
     - C0 (mW)
   * - CDF bank ``rclk``, 14
     - 341,537
     - 9,290
     - 30.22
     - 0.82
   * - CDF bank ``wclk``, 14
     - 341,537
     - 31,231
     - 30.22
     - 2.76
   * - level map ``rclk``, 2
     - 54,720
     - 1,925
     - 4.84
     - 0.17
   * - level map ``wclk``, 2
     - 54,720
     - 1,536
     - 4.84
     - 0.14
   * - coefficient buffer ``clk``, 4
     - 109,440
     - 6,880
     - 9.68
     - 0.61
   * - total, 36
     - 
     - 
     - 79.82
     - 4.50

The macro clock pins draw 75.3 mW less. The 36 gates add 0.02 mW, from the
typical Liberty of ICGx1 as OpenSTA evaluates it (0.64 fJ a cycle closed and
0.96 fJ open, at 40 ps of clock slew into one buffer), and would add no more
than 0.05 mW if every gate were open at every edge and every entry of the
cell's power tables were summed (1.39 fJ a cycle). Their leakage is 0.3 nW
each. On the workload C0 should therefore draw about 76.4 mW, against
151.71 mW for A0 and the goal of 110 mW. This leaves out the macro clock
nets and their buffers, which now switch only at accesses (about 0.4 mW
less), and the gates' clock pins and the new registers (about 0.06 mW more).
The 52 mW of stated macro power and the macros' leakage do not change. The
figures rest on the typical-only macro views and are estimates.

Floorplan
---------

The core is a strip whose north and south edges abut the neighbouring
blocks, so it carries pins only on its west and east edges. Its outline
follows from the synthesized area at 52% utilization and an aspect of 4:1.
The floorplan script measures the standard-cell area of the netlist, adds
the growth of every flop that becomes a scan flop and the area of the 20
macros, and rounds the height to a multiple of eight rows (2.16 um), so that
both long edges fall on the M4 track grid and every macro flush with an edge
has its pins on track. For the trial netlist this gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Item
     - Area (um2)
   * - Standard cells after synthesis
     - 6,225
   * - Growth of 7,233 flops to SDFHx1
     - 527
   * - Four fakeram_256x64 and sixteen fakeregfile_128x64
     - 7,303
   * - Core at 52%
     - 27,031
   * - Core outline, 329.35 x 82.08 um
     - 27,033

The strip is divided into five sections from west to east. The four
coefficient buffers take their own width plus 20 sites each, and the rest is
shared in the plan's proportions.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Section
     - x (um)
     - Contents
   * - input
     - 0 to 14
     - input stage, ring entry, reset synchronizers, clock entry
   * - coefficient buffers
     - 14 to 85
     - the four 256x64 macros, alternating north and south (lane 0's against
       the north edge), each beside an empty half of the strip, mirrored so
       that their pins face east
   * - level
     - 85 to 150
     - level pipelines and binarizers, lane 0 in the north half and lane 1
       in the south half, with the two level maps against the north and
       south edges at the east end, pins facing west
   * - CDF
     - 150 to 289
     - the 14 CDF banks in a north row (lane 0) and a south row (lane 1),
       banks 0 to 5 in face-to-face pairs around an 8 um pin channel and
       bank 6 alone, with each lane's CDF stage in the 14.9 um central band
       and the channels
   * - output
     - 289 to 329
     - range coders with their digit buffers, context port, ring exit

Macros are mirrored about the vertical axis (MY) or left as they are, never
rotated and never mirrored about the horizontal axis, so their M4 pins stay
on a vertical edge and on the track grid. A macro against the north edge is
aligned by its top edge, since 42.0 and 33.6 um are not whole rows. They are placed by a query of the instances, flush with the north or
south core edge, on the placement grid. Each macro has a 2 um halo, and soft
placement blockages cover the mouths of the CDF pin channels so that the
placer leaves room for the wires and hold cells that the macro inputs need.

Pins are placed by a query of the port names on M4 and M6: the coefficient
input, clocks, resets, ring entry and scan inputs on the west edge with
``clk`` in the middle, and the lane outputs, context port, ring exit and scan
outputs on the east edge. Buses keep their bit order. The coefficient data
is split into two halves below and above ``rst_n`` and ``clk``.

Every flop but the first stage of each synchronizer becomes an SDFHx1 scan
flop after the floorplan, with its scan enable on ``scan_en``. Until the
chains are stitched each scan input is tied to the flop's own output.

Power grid
----------

The grid has M1 and M2 followpin rails, M5 straps every 5.4 um (and every
2.7 um over the macros, down to their M4 supply pins), M6 straps, narrow M7
straps that give the M6 to M8 via stack its landing, and the top grid on M8
and M9 with straps 1.6 um wide every 5.4 um. Signals route on M2 to M7.

The static drop is held to 2.5% of 0.7 V (17.5 mV) on each rail. The SoC
feeds the block from 16 x 16 um bumps in two rows at a quarter and three
quarters of the strip's height, VDD and VSS alternating every 40 um along
each row and swapped between the rows, so that the nearest bump of the same
rail is 58 um away. Each bump is modelled as the segments of the three M9
straps of its net under the pad, not as a single point.

The grid was sized before it was built. Macro power is 52 mW (3 mW per
256x64 and 2.5 mW per 128x64 macro), and the standard cells are taken at
25 mW until the workload gives their power, so each rail carries 110 mA,
3.3 W/mm2 over the CDF section. M8 and M9 have 0.40 ohm a square, so straps
of 1.6 um every 5.4 um give 1.35 ohm a square in each direction.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Top grid variant
     - Worst drop on M8 and M9 (mV)
   * - 1.6 um straps every 5.4 um, bumps every 40 um (built)
     - 6.2
   * - 0.96 um straps
     - 10.3
   * - 0.544 um straps
     - 18.2
   * - 1.6 um straps every 10.8 um
     - 12.7
   * - bumps every 50 um
     - 8.2
   * - standard cells at 50 mW
     - 7.9

The grid below M8, analysed on the placed trial netlist with M9 fed
everywhere, adds 4.3 mV on each rail, at the short rows between the
staggered buffers and a level map. The estimate is 10.5 mV, 60% of the
budget. It rests on the macros' stated power and an assumed cell power, and
the sign-off run's ir check replaces it. The first full sign-off run
measured 16.8 mV (2.40%) on VDD and 17.2 mV (2.46%) on VSS at 151.6 mW on
the workload, more than the estimate. That run counts 134.4 mW in the
macros, against the 52 mW of the sizing, and the split between their
Liberty power and the stated 3 and 2.5 mW has not been examined
(``runs/first_pass.rst``). The signed-off database of the second pass
measured 13.0 mV (1.85%) on VDD and 12.1 mV (1.73%) on VSS at 151.7 mW,
from the same feed points (``runs/second_pass.rst``); why it is lower at
the same power has not been examined either.

Metal revisions
---------------

C0 carries spare cells and a revision field, so that a functional fix found
after its base masks are made needs new metal masks only. Revision C1 is such
a fix, made on C0's routed database by a script that changes wires and vias
alone. A0 and B0 have neither spares nor a revision field, and read the same
``ID`` as C0.

Revision field
~~~~~~~~~~~~~~

Bits 15:0 of ``ID`` come from 16 revision cells, ``u_regs.u_revision[n]``
(``esker_revision_bit``). Each is a TIEHIx1 and a TIELOx1 placed side by
side, and the bit's net is strapped to the output of one of them. The other
cell has no load. Bits 31:16 are constants of the read multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Revision
     - ``ID``
     - Bits strapped high
   * - A0, B0, C0
     - 0x4543_0001
     - bit 0
   * - C1
     - 0x4543_0002
     - bit 1

The cells are instantiated in the RTL with the ``keep`` attribute, since
synthesis would otherwise drop the unloaded one. C0's floorplan hook marks
all 32 cells ``dont_touch`` before the tie fanout repair, which would
otherwise replace them with tie cells of its own next to each load. Global
placement puts the unloaded cell of a pair anywhere, so the
post-global-placement hook moves it next to its partner, and the
post-detailed-placement hook fixes both. To change a bit, the net is taken
off one cell's output and joined to the other's, which costs a few microns
of M1 and M2 and the vias between them.

The two cells have simulation models of their own in C0's RTL copy
(``rtl/models/TIEHIx1_ASAP7_75t_R.sv`` and ``TIELOx1_ASAP7_75t_R.sv``, added
by ``c0/rtl.patch``), which every simulation of C0's and C1's RTL compiles:
C0's and C1's four-state reset check (``c0/xcheck.sh``, which also takes
the ``ID`` it expects), the clock gate testbench and C1's bench.

Spare cells
~~~~~~~~~~~

The spares stand in islands, each of the cells below. The mix covers a
register, two-level logic in either polarity, a repeater for a longer net,
and a delay cell for a hold fix.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Cell
     - Count
     - Area (um2)
     - Use
   * - SDFHx1_ASAP7_75t_R
     - 2
     - 0.729
     - register, on ``clk``
   * - NAND2x1_ASAP7_75t_R
     - 3
     - 0.262
     - logic
   * - NOR2x1_ASAP7_75t_R
     - 3
     - 0.262
     - logic
   * - AOI21x1_ASAP7_75t_R
     - 2
     - 0.233
     - logic, multiplexer
   * - OAI21x1_ASAP7_75t_R
     - 2
     - 0.233
     - logic, multiplexer
   * - AOI22x1_ASAP7_75t_R
     - 1
     - 0.146
     - logic, multiplexer
   * - OAI22x1_ASAP7_75t_R
     - 1
     - 0.146
     - logic, multiplexer
   * - INVx1_ASAP7_75t_R
     - 3
     - 0.131
     - logic
   * - BUFx2_ASAP7_75t_R
     - 2
     - 0.146
     - repeater
   * - BUFx4_ASAP7_75t_R
     - 1
     - 0.102
     - repeater for a long or loaded net
   * - HB1xp67_ASAP7_75t_R
     - 2
     - 0.117
     - hold delay
   * - TIELOx1_ASAP7_75t_R
     - 1
     - 0.044
     - drives every spare input of the island
   * - TIEHIx1_ASAP7_75t_R
     - 1
     - 0.044
     - constant 1 for a patch
   * - Island
     - 24
     - 2.595
     -

Islands are placed by C0's post-global-placement hook (``c0/spares.tcl``)
from the globally placed cells, so that they follow each unit's logic. The
core is divided into bins of 20 um by a quarter of its height. Each bin gets
one island for every 1,000 placed cells that it holds, rounded up, and no
island if it holds fewer than 100. An island stands at the centroid of its
bin's cells, or at points spread across the bin when it has several. A point
inside a macro's halo, a CDF pin channel or the soft blockage at its mouth
is moved to the nearest free point outside, since the channels are kept
for the macro inputs' wires, hold cells and the clock leaves that serve
them. Detailed placement then legalizes the islands
with every other cell, and C0's post-detailed-placement hook fixes them.
Every placed register and gate should have an island within about 20 um
of it, and the hook reports the farthest. The cells deep in the CDF pin
channels are the exception: with islands kept out of the channels they lie
up to 23.4 um from one after global placement, and hold cells added later
reach 29.6 um on the final database (``runs/c0_spares.rst``).

Each island's TIELOx1 drives every input of its spare gates and the D input
of its flops. Outputs are left open. The gates and tie cells are marked
``dont_touch`` when they are created, so that no repair sizes, moves or
removes them. The spare flops are scan flops on ``clk``, created before the
chains are stitched, with SE on ``scan_en``. They join chains 0 to 10 by
location, like every other core flop, and the scan shift simulation counts
them. They are sinks of the clock tree and are marked ``dont_touch`` only
after it is built (C0's post-clock-tree hook), because the tree builder
stops at a flop that it may not touch. An island more than 20 um from its
leaf gets a BUFx12 of its own, fed from the net above that leaf. The hold
repair after global routing and the timing ECO buffer scan inputs, which a
``dont_touch`` flop refuses (RSZ-3006), so C0's hooks release the spare
flops for each repair and mark them again after it, checking that each is
still a fixed SDFHx1 on a clock net. A spare flop loads 0 at every
functional edge.

Revision C1
~~~~~~~~~~~

C1 corrects the coding of an out-of-range context. A ``skip_ctx`` of 13 to 15
is coded as 12 and a ``dc_sign_ctx`` of 3 as 2, so that a descriptor never
reads or writes a CDF outside its own contexts. Each such block sets bit 3
of ``ERRORS`` (interface, "Block descriptor").

The value is clamped in the input stage, where the reserved ``tx_size`` and
``scan_class`` are substituted, on the way from the descriptor register to
the block records of the lanes. These paths end in the records, which only
load at a block's first beat, and have several hundred picoseconds of slack
at SS in C0. Clamping where the binarizer forms the context index would
lengthen the index's path to the CDF bank address, which ends at a macro
input. Out-of-range contexts are reported by a third bit of the input
stage's error event register. It is set with bits 0 and 1 at the edge at
which the input stage moves the block's first beat into its lane, which
waits while that lane holds two blocks, although the port has already taken
the beat. ``ERRORS`` bit 3 is then set one cycle later, as bits 0 and 1
are.

C1 is a metal-only change on C0's final database. Only the difference is
patched, at the points where C1's logic leaves C0's: the descriptor's
context fields on their way to the block records, the new error event, the
``ERRORS`` bit with its clear, and bit 3 of the read data. The new gates and
the two new registers are spare cells near their loads, and equivalence
against C1's synthesized netlist proves the result. The revision cells of
bits 0 and 1 change their straps.

.. list-table:: C1's patch
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Logic
   * - Clamped contexts
     - ``skip_ctx`` bits 0 and 1 are forced low when bits 3 and 2 are both
       set (NOR2 and INV each), and ``dc_sign_ctx`` bit 0 when bit 1 is set
       (INV and NAND2). Each drives the readers of its descriptor register,
       which keeps its own hold loop and its scan input on the raw value.
   * - Error event
     - A spare flop renamed ``u_input.error_event[2]``, loaded with the
       qualifier of bits 0 and 1 and either out-of-range test, and held
       at 0 while the input stage is in reset (six gates).
   * - ``ERRORS`` bit 3
     - A spare flop renamed ``u_regs.errors[3]``, set by the event, cleared
       by a write of 1 to bit 3 of ``ERRORS`` and by the register reset
       (three gates).
   * - Read data bit 3
     - Bit 3 of ``ERRORS`` is ORed into the read data register's D when the
       access reads address 0x06 (five gates).

The patch is ``eco/c1_patch.tcl``, and ``eco/c1.tcl`` builds it on the
database from the nearest free spares of each type. The patched nets are
the new ones and every existing net that gains or loses a pin. Their wires
are taken up, and ``eco/c1_route.tcl`` routes them on M2 to M4 in a session
of their own, read from the DEF, in which every other net is a special net
with its wires as fixed shapes. Their new wiring is spliced into the
patched DEF (``eco/c1_splice.py``), which becomes C1's database. The router
therefore moves no other wire, and M5 to M9 and the vias above M4 are C0's.

The router does not apply the convex-corner spacing rule of M2 and M3
between a wire that it routes and a special wire, so the held routing can
leave corner markers that show only once every net is a regular net again.
The routing therefore runs in rounds (up to six): after each, the router's
rule checker runs over the patched area of the finished database
(``eco/c1_markers.tcl``), twice on gcell grids of different pitch so that
the markers along its windows' edges drop out, and each marker on a
patched net becomes an obstruction on its layer, covering the gap between
the two corners, for the next round. The make step fails when markers on
patched nets remain after the last round.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Budget
   * - Cells
     - About 48,000, with a ceiling of 96,000 in the limits. The depth of each
       lane's digit buffer is the parameter ``OUTPUT_BYTES`` of
       ``esker_ec``, even and from 32 to 128. Each entry costs about 52 cells
       a lane, so 32 entries, which gives the count nearest 48,000, is the
       depth of the block.
   * - Range loop
     - About 885 ps of logic after 30 ps uncertainty, 5% OCV, the scan flop's
       clock-to-output and setup at SS. The one-product form of the loop
       places with at least 64 ps to spare.
   * - Macro reads
     - The macros have only a typical timing view, which is derated by 10%,
       so every figure on a macro path is an estimate. A bank read leaves
       about 240 ps for the macro and is registered after little logic.
   * - Hold cells
     - At most 10% of the standard-cell area. A0 aims at half of that, so
       that the 5 ps of extra hold uncertainty in B0 fits. Each macro input
       needs about 50 ps of hold at every corner.
   * - Threshold voltage
     - SLVT at most 28% of cells, LVT free. Flops and clock buffers are LVT.
   * - Transition
     - 200 ps on data nets and 80 ps on clock nets, set in the SDC.
   * - Throughput
     - At least 1.98 symbols a cycle over both lanes, measured from the
       acceptance of the last beat of each lane's first block to the
       transfer of its final byte beat, with blocks of one size and equal
       work on both lanes, alternating lanes, and outputs always ready.
