Esker-EC interface
==================

This document gives everything that can be seen at the ports of ``esker_ec``
and in its registers. Read it with the specification for the coding rules
that turn coefficients into bytes.

Every data and handshake port is registered next to its pin, on the
ungated core clock (or on ``ring_clk`` for the ring). Every transfer on a
valid/ready interface happens at a rising edge of its clock at which both
valid and ready are high. A source that has asserted valid holds it and its
data stable until the transfer.

Ports
-----

Budgets are the external delays in the ``func`` mode, measured from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 14 38

   * - Port
     - Width
     - Edge
     - Direction
     - Budget (ps)
     - Function
   * - ``clk``
     - 1
     - west
     - in
     - period 1111
     - core clock
   * - ``rst_n``
     - 1
     - west
     - in
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - 1
     - west
     - in
     - period 10000
     - register ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - west
     - in
     - asynchronous
     - ring reset, active low
   * - ``coef_data``
     - 128
     - west
     - in
     - 400
     - eight signed 16-bit coefficients
   * - ``coef_desc``
     - 32
     - west
     - in
     - 400
     - block descriptor, sampled with a block's first beat
   * - ``coef_valid``
     - 1
     - west
     - in
     - 400
     - beat valid
   * - ``coef_ready``
     - 1
     - west
     - out
     - 400
     - beat accepted
   * - ``lane0_data``, ``lane1_data``
     - 32
     - east
     - out
     - 445
     - coded bytes, first byte in bits 7:0
   * - ``lane0_keep``, ``lane1_keep``
     - 4
     - east
     - out
     - 445
     - bytes present in the beat
   * - ``lane0_last``, ``lane1_last``
     - 1
     - east
     - out
     - 445
     - final beat of a tile
   * - ``lane0_valid``, ``lane1_valid``
     - 1
     - east
     - out
     - 445
     - beat valid
   * - ``lane0_ready``, ``lane1_ready``
     - 1
     - east
     - in
     - 445
     - beat accepted
   * - ``ctx_in_data``
     - 64
     - east
     - in
     - 555
     - context command or CDF word
   * - ``ctx_in_valid``
     - 1
     - east
     - in
     - 555
     - word valid
   * - ``ctx_in_ready``
     - 1
     - east
     - out
     - 555
     - word accepted
   * - ``ctx_out_data``
     - 64
     - east
     - out
     - 555
     - saved CDF word
   * - ``ctx_out_valid``
     - 1
     - east
     - out
     - 555
     - word valid
   * - ``ctx_out_ready``
     - 1
     - east
     - in
     - 555
     - word accepted
   * - ``ring_in_data``
     - 16
     - west
     - in
     - 4000 on ``ring_clk``
     - ring flit
   * - ``ring_in_first``
     - 1
     - west
     - in
     - 4000 on ``ring_clk``
     - first flit of a packet
   * - ``ring_in_valid``
     - 1
     - west
     - in
     - 4000 on ``ring_clk``
     - flit valid
   * - ``ring_out_data``
     - 16
     - east
     - out
     - 4000 on ``ring_clk``
     - ring flit
   * - ``ring_out_first``
     - 1
     - east
     - out
     - 4000 on ``ring_clk``
     - first flit of a packet
   * - ``ring_out_valid``
     - 1
     - east
     - out
     - 4000 on ``ring_clk``
     - flit valid
   * - ``scan_en``
     - 1
     - west
     - in
     - static
     - scan shift enable, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - 12
     - west
     - in
     - 3000 in ``shift``
     - scan chain inputs
   * - ``scan_out``
     - 12
     - east
     - out
     - 3000 in ``shift``
     - scan chain outputs

Every input is driven by a BUFx2_ASAP7_75t_R and every output carries 4 fF.
``scan_out`` reads 0 in the RTL. The chains are stitched by location in the
placed database, each from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 10
hold the core flops, gated or not, in bands from south to north with lengths
within 2% of each other, and chain 11 holds the ring flops. Each chain runs
from west to east in columns, up one column and down the next. A scan flop
has only an inverted output, so a bit shifted through a chain of odd length
comes out inverted. The first stage of each synchronizer is in no chain.

Coefficient input
-----------------

A block is sent as consecutive beats of eight coefficients, in the block's
own scan order. Beat ``k`` carries scan positions ``8k`` to ``8k+7``, the
coefficient at scan position ``8k+i`` in ``coef_data[16i+15:16i]`` as a
two's complement number. The number of beats is the coded area divided by
eight, where the coded area is the transform's width times its height, each
limited to 32. A 4x4 block takes two beats and every transform with a
dimension of 32 or 64 in both directions takes 128.

``coef_desc`` is sampled with the first beat of each block and ignored on
the other beats, apart from its ``first`` bit. That bit must be set on the
first beat of every block and clear on every other beat. Whenever the input
stage expects the first beat of a block, it takes and drops each beat whose
``first`` bit is clear. Such a beat is dropped at once, whatever its
descriptor holds, without waiting for room in a lane and without setting a
bit in ``ERRORS``. A sender that is not reset with the core can
therefore carry on after a core reset without knowing where the reset cut
its stream. The beats left of the cut block are dropped, and coding resumes
with the next block.

.. list-table:: Block descriptor
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``lane``
     - lane that codes the block
   * - 5:1
     - ``tx_size``
     - AV1 transform size, 0 to 18 in the order of the AV1 specification
       (TX_4X4, TX_8X8, TX_16X16, TX_32X32, TX_64X64, TX_4X8, TX_8X4,
       TX_8X16, TX_16X8, TX_16X32, TX_32X16, TX_32X64, TX_64X32, TX_4X16,
       TX_16X4, TX_8X32, TX_32X8, TX_16X64, TX_64X16)
   * - 7:6
     - ``scan_class``
     - 0 two-dimensional, 1 horizontal (TX_CLASS_HORIZ), 2 vertical
       (TX_CLASS_VERT)
   * - 8
     - ``plane``
     - plane type, 0 luma and 1 chroma
   * - 12:9
     - ``skip_ctx``
     - context of the all-zero flag, 0 to 12
   * - 14:13
     - ``dc_sign_ctx``
     - context of the DC sign, 0 to 2
   * - 15
     - ``tile_last``
     - the block is the last of its tile
   * - 16
     - ``first``
     - set on the first beat of a block, clear on the others
   * - 31:17
     - reserved
     - send as 0

A descriptor with a reserved value is still taken, so that the stream stays
in step. A ``tx_size`` of 19 to 31 is coded as TX_4X4, a ``scan_class`` of 3
or a one-dimensional class on a transform wider or taller than 16 is coded as
two-dimensional, and each sets its bit in the ``ERRORS`` register.

Revision C1 also limits the contexts. A ``skip_ctx`` of 13 to 15 is coded as
12 and a ``dc_sign_ctx`` of 3 as 2, and either sets bit 3 of ``ERRORS``. A
block with a reserved size or class and an out-of-range context sets both
bits, and its ``skip_ctx`` indexes the CDFs of the size that is coded.

In revisions A0, B0 and C0 an out-of-range ``skip_ctx`` or ``dc_sign_ctx``
is used as given. It reads the image word that the index formula gives and
writes it back adapted as a two-symbol CDF, which overwrites the CDF stored
there, and sets no bit in ``ERRORS``.

The size is substituted first and the class is then judged on the size
that is coded, so TX_16X64 with a one-dimensional class is coded as
two-dimensional, and a reserved size with a one-dimensional class keeps its
class on TX_4X4. A substituted block is sent with the beats of its
substituted size, in that size's scan order.

Each lane holds two blocks, one being filled and one being coded. The input
stage takes one beat a cycle while the lane named by the current block has
room. A lane that already holds two blocks stalls the whole stream, so a
block for the other lane waits behind it. You should therefore alternate
lanes block by block, which lets both lanes code without a gap. A block
with no nonzero coefficient is coded as a single all-zero symbol.

``coef_ready`` falls at the fourth rising edge of ``clk`` after ``rst_n``
falls and rises at the fourth after it rises (one edge later if ``rst_n``
changes within the setup window). Beats taken before it falls are dropped.
After the reset the stage drops beats until one has its ``first`` bit set,
so the block that the reset cut is lost and the next one is coded.
``coef_desc[31:17]`` is ignored.

A beat with both words nonzero costs one more cycle only when the lane's
two-word write queue already holds a word. A block is ready for its lane at
the second edge after the input stage takes its last beat into the lane.
That is three cycles after the port takes the beat, or later when the beat
waits in the stage, for room in its lane or because it or a beat ahead of
it costs one more cycle. A lane counts the block that it is filling among
its two.

Lane byte output
----------------

Each lane emits the bytes of one tile at a time, in order, as 32-bit beats.
``laneN_data[7:0]`` holds the earliest byte of the beat. ``laneN_keep`` is
``4'b1111`` on every beat except the final beat of a tile, which is marked by
``laneN_last`` and may hold one to four bytes (``4'b0001``, ``4'b0011``,
``4'b0111`` or ``4'b1111``). The bytes of a tile are exactly those of the
range coder's output for that tile, carries resolved.

A lane holds its beats while ``laneN_ready`` is low, for any length of
time, and then stops coding once the coder's digit buffer of
``OUTPUT_BYTES`` entries is full. The other lane
is not affected until the input stream stalls on a block for the held lane.
From then on neither lane gets new blocks. The sink must therefore take each
lane's bytes without waiting for progress on the other lane. A sink that
holds ``lane1_ready`` low until it sees ``lane0_last``, for example, can
hang both lanes, since the block that stalls the stream may belong to lane 1
while lane 0 needs further blocks to end its tile. The same holds for the
context manager, which must serve each lane's saves and loads without
waiting for the other lane.
``laneN_valid`` is low while the core is in reset, and bytes of a tile that
was being coded when the reset came are lost.

Context port
------------

The context port loads a lane's CDF banks with a tile's initial CDFs and
saves its CDFs after a tile. It moves 64-bit words, one a cycle. A command
word on ``ctx_in`` starts each transfer.

.. list-table:: Context command word
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``op``
     - 1 load, 2 save, other values reserved
   * - 4
     - ``lane``
     - lane whose banks are loaded or saved
   * - 63:5
     - reserved
     - send as 0

A load is the command word followed by the 896 words of a CDF image on
``ctx_in``. The port writes 0 into the counter of every CDF as it loads the
image, because AV1 starts each tile with every counter at 0. An image that
was saved at the end of one tile can thus be loaded as it stands for the
next. A save is the command word alone on ``ctx_in``, after which the
896 words of the lane's image come out on ``ctx_out``. The image format and
the place of every CDF in it are given in the specification. A command word
with a reserved ``op`` is taken and dropped, and sets its bit in
``ERRORS``.

The port runs one load or save at a time. A save that runs holds
``ctx_in_ready`` low until its last word has been taken on ``ctx_out``.

Each lane is either coding a tile or idle. A lane starts coding when it
holds a block and its banks have been loaded since its last tile ended, and
it goes idle after the last symbol of the block marked ``tile_last`` has
been written back to its banks. A load or save of a lane waits while that
lane is coding, and no word of its image is taken or leaves before the
lane is idle, except for a command that meets the start of its lane's tile
(see "Requests that meet").

A save of a coding lane waits in a slot of its own until the lane is idle.
Meanwhile the port takes every word except a command for that lane, so the
other lane's loads and saves are taken and run; a command for the waiting
save's lane is not taken until that save has ended. A save of the other
lane that arrives while that lane codes too is taken into the port's input
register and held there, with ``ctx_in_ready`` low, until its lane is idle
or the waiting save starts. In the second case it then waits in the slot,
and once the first save has ended the port again takes every word except a
command for its lane.

A load holds ``ctx_in``, and every command behind it, until its lane is
idle: its command word is taken into the input register and held there
with ``ctx_in_ready`` low, because its 896 image words follow it on
``ctx_in`` and the lane's banks hold the image that its tile is using.
Send a lane's load only when that lane is idle, that is, before its first
tile or after the last word of its save. A load sent earlier holds the
other lane's commands too, and with blocks alternating lanes both lanes can
hang.

In the other direction a lane that is idle and holds a block does not start
until a load of it has finished, so blocks may arrive before or after their
tile's load. The first block of the next tile therefore waits, however
early it arrives, until the context manager has saved the finished tile's
CDFs and loaded the next image, and the save must come before that load. A
save of an idle lane returns the banks as the last tile left them, or as
loaded (with every counter cleared) if no tile has been coded since. A
second load before a tile replaces the first. The other lane codes
normally throughout.

A lane's loaded flag, and with it the right to start a tile, is set at the
second edge after the edge that takes the last image word. It is cleared by
the end of a tile and by a core reset, not by a save. A save raises
``ctx_out_valid`` at the fourth edge after the edge that takes its command
(for a save that waits, after the edge at which its lane goes idle), and
its first word is therefore taken at the fifth edge at the earliest. ``ctx_in_ready`` is high
from the edge that takes the last saved word, and it stays high across a
command with a reserved ``op``. The load of one lane's image takes 897
cycles. A tile therefore needs at least that much coding time, or a lane
will wait on the context port between tiles.

``ctx_in_ready`` and ``ctx_out_valid`` are low from the fourth edge after
``rst_n`` falls until at most eight cycles after it rises. A reset in the middle of
a load or save aborts it. The banks of both lanes are undefined after a core
reset, and neither lane codes until it has been loaded again.

Register ring
-------------

The ring carries 16-bit flits on ``ring_clk``, one a cycle, with no flow
control. A flit that enters at ``ring_in_*`` leaves at ``ring_out_*``
exactly eight ring cycles later, changed as described below. Every packet
is three flits on consecutive cycles, and ``ring_in_first`` marks its first
flit.

.. list-table:: Ring packet
   :header-rows: 1
   :widths: 12 14 74

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:12
     - ``hops``: nodes still to pass before the target
   * - 0
     - 11:10
     - ``kind``: 0 read request, 1 write request, 2 response, 3 reserved
   * - 0
     - 9:8
     - ``status`` of a response: 0 done, 1 core in reset, 2 busy, 3 no such
       register. Send 0 in requests.
   * - 0
     - 7:0
     - register address
   * - 1
     - 15:0
     - data bits 31:16
   * - 2
     - 15:0
     - data bits 15:0

Each node decrements the hop count of a request that it passes. A request
that arrives with ``hops`` equal to 1 is taken by this node, and its three
flits leave as a response packet with ``hops`` 0, the same address, the
status, and the data. The data of a read response is the register's value
and that of a write response is the data written. A request arriving with
``hops`` greater than 1 leaves with ``hops`` decremented and is otherwise
unchanged. Responses, reserved kinds, and requests that arrive with
``hops`` 0 pass unchanged. A busy response to a read or a write carries the
request's own data flits, and a read answered with status 1 or 3 carries 0. A write response
always carries the data written.

A flit moves through the node in eight register stages, so a flit sampled
at ``ring_in`` on a rising edge of ``ring_clk`` is sampled by the next node
eight edges later. A request whose three flits do not arrive on consecutive
cycles is not performed. Its header has already left as a response, so the
ring's end must drop any packet shorter than three flits.

The node crosses each access to the core clock by a four-phase handshake.
Counting the ring edge that samples a request's first flit as edge 0, the
node raises ``reg_req`` at edge 3. The core end acknowledges at the third
``clk`` edge after that (two synchronizer stages and its own register), and
the node drops ``reg_req`` at the second ring edge after the one that first
samples the acknowledge. The return to idle takes the same steps, after
which the node can take a request again. Each of the two phases takes three
ring cycles when three ``clk`` cycles fit within one ring cycle (``clk`` at
300 MHz or faster), and at most four when they fit within two (``clk`` at
150 MHz or faster). A request whose first flit comes at least nine ring
cycles after that of the previous request taken by this node is therefore
served with ``clk`` at 300 MHz or faster, and one that comes at least eleven
ring cycles after it is served with ``clk`` down to 150 MHz. The response
header leaves at edge 7 and needs the synchronized acknowledge by edge 6,
so ``clk`` must not be slower than 150 MHz, and register accesses are not
served in the ``shift`` mode.

A request that reaches the node while the previous access is still in its
handshake is not performed and is answered with status 2. A response leaves
in the three slots of its own request, so it never meets another packet,
and the ring may carry requests for several nodes at once. A request that
reaches the core while it is in reset is not performed and is answered with
status 1. The handshake completes
normally across a core reset, so an access is never lost or repeated.

A ring reset (``ring_rst_n`` low for at least three ring cycles) empties
the node. ``ring_out_valid`` falls at the third ring edge after
``ring_rst_n`` falls and stays low while the reset is held. After the reset
the node drops every flit until the next one marked ``ring_in_first``, so
the tail of a packet cut by the reset is never decoded as a packet of its
own. A packet that had partly left when the reset took effect leaves
shortened. The handshake returns to idle on both sides, an access in
progress is lost without a response, and coding goes on. Such an access is
performed at most once, whatever the length of the reset, because the core
end of the handshake leaves reset only after the ring end has withdrawn
the request. A flit that
arrives in the first full ring cycle after ``ring_rst_n`` rises is kept,
and one that arrives in the cycle that holds the rise may be kept or
dropped. Registers keep their values across a ring reset.

Registers
---------

Registers are 32 bits wide and live in the core clock domain. Every
register returns to its reset value on a core reset. An access is
performed at the third core edge after the request reaches the core. A
block's bits in ``ERRORS`` are set one cycle after the input stage takes its
first beat into its lane, which waits while that lane holds two blocks,
although the port has already taken the beat. Bit 2 is set two cycles after
the port takes a command word with a reserved ``op``. The two halves of
``TILES`` wrap on their own.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x4543_0001 (C1: 0x4543_0002)
     - bits 31:16 block identifier, bits 15:0 revision
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0000_0003
     - bit 0 lane 0 enable, bit 1 lane 1 enable
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - bit 0 lane 0 coding, bit 1 lane 1 coding, bit 2 lane 0 loaded,
       bit 3 lane 1 loaded, bit 4 a context command waiting or running
   * - 0x03
     - ``SYMBOLS0``
     - read
     - 0
     - symbols coded by lane 0, wrapping
   * - 0x04
     - ``SYMBOLS1``
     - read
     - 0
     - symbols coded by lane 1, wrapping
   * - 0x05
     - ``TILES``
     - read
     - 0
     - bits 15:0 tiles finished by lane 0, bits 31:16 by lane 1, wrapping
   * - 0x06
     - ``ERRORS``
     - read, write 1 to clear
     - 0
     - bit 0 reserved ``tx_size``, bit 1 reserved or unsupported
       ``scan_class``, bit 2 reserved context command, bit 3 out-of-range
       ``skip_ctx`` or ``dc_sign_ctx`` (C1 only, 0 in A0, B0 and C0)
   * - 0x07
     - ``SCRATCH``
     - read, write
     - 0
     - no function

Bits outside the fields read 0, and writes to them are ignored. Any other
address answers with status 3, reads as 0 and ignores writes.
Writes to read-only registers are ignored and answered with status 0.

A lane whose enable is 0 finishes the tile it is coding, then starts no
other, and its blocks wait in its buffers. Its clock is then stopped. Set
the enable again to go on. A lane may be disabled, loaded or given a second
load while the bytes of its previous tile are still held at its output.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A CDF word read and written in the same cycle
     - The read returns the newly adapted value. Symbols that reuse a
       context one, two or three symbols later always see the update.
   * - A save of a lane that is coding
     - The save waits in a slot of its own until the lane is idle. The other
       lane is not held.
   * - A load of a lane that is coding
     - The load is taken and holds ``ctx_in``, and every command behind it
       for either lane, until its lane is idle.
   * - A load or save of an idle lane taken as the lane's block becomes
       ready
     - A command taken before the edge at which the lane's block becomes
       ready goes first. One taken at that edge or later waits for the tile
       that the block starts, and a load taken at that edge has its first
       image word taken at the next edge, at which the tile starts, and the
       rest after the tile.
   * - A block for a lane that has not been loaded
     - The block is taken into the lane's buffer and waits for the load.
   * - Blocks for a full lane ahead of blocks for the other lane
     - The whole input stream stalls until the full lane finishes a block.
   * - A register access while the core is in reset
     - Not performed, answered with status 1.
   * - A register access while the previous one is in its handshake
     - Not performed, answered with status 2.
   * - A register access to an unused address while the core is in reset
       or the previous access is in its handshake
     - Answered with status 2 while the previous access is in its
       handshake, and otherwise with status 1 while the core is in reset,
       whatever the address.
   * - A register write and a counter increment in the same cycle
     - Counters are read-only, so the increment alone takes effect.
   * - ``ERRORS`` cleared in the cycle that sets a bit
     - The bit stays set.
   * - A descriptor whose ``skip_ctx`` or ``dc_sign_ctx`` is out of range
     - A0, B0 and C0: the context is used as given and overwrites the CDF at
       the word it indexes. C1: the context is coded as 12 or 2, no CDF
       outside the block's own contexts changes, and ``ERRORS`` bit 3 is
       set.
