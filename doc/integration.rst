Esker-EC integration
====================

Esker-EC (``esker_ec``) is the AV1 coefficient entropy encoder of an encode
pipe. It range-codes quantized transform blocks into two independent AV1
tiles, one on each lane, at one symbol per lane per cycle on a 900 MHz core
clock. It is a flat ASAP7 hard block of 54,074 placed standard cells and 20
SRAM macros in a strip of 335.34 x 86.4 um (A0, ``runs/context_port.rst``).
Coefficients from the quantizer enter at the west edge, coded bytes and the
context port leave at the east edge, and a register ring on a second clock
passes through from west to east. The block is signed off at A0, and B0 is
an ECO of the routed A0 database.

Hand-off views
--------------

After ``make signoff`` and ``make signoff-c0``, ``make views`` writes the
views of each revision into ``build/views/a0``, ``b0``, ``c0`` and ``c1``,
from its final database and the parasitics of its sign-off run.

===============================================  ======================================================
File                                             Contents
===============================================  ======================================================
``esker_ec.gds``                                 layout of the final database
``esker_ec.lef``                                 abstract with signal pins, supply straps and obstructions
``esker_ec_SS.lib``, ``_TT``, ``_FF``            timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
``esker_ec_SS_early.lib``, ``_TT``, ``_FF``      the same views for the earliest analysis (``read_liberty -min``)
``esker_ec_SS_margins.tsv``, ``_TT``, ``_FF``    the margins per port that the views carry, in ps
``esker_ec.v``                                   netlist without physical-only cells
``esker_ec_SS.spef``, ``_TT``, ``_FF``           parasitics of the sign-off run
``esker_ec_func.sdc``, ``_shift.sdc``            constraints of each mode as sign-off read them
===============================================  ======================================================

``flow/views.tcl`` writes each corner's views in an OpenROAD session that
loads that corner only, because with more than one corner loaded the fast
view takes the slow corner's clock-to-output. The model is written from
the functional constraints (``scan_en`` at 0) without their
``set_driving_cell`` commands, since ``write_timing_model`` would otherwise
keep the BUFx2 driver in every input arc and your own driver would be
counted twice. The TT session also writes the LEF, the netlist and the
functional SDC, with the driving cells, and a session of its own writes the
shift SDC. The three SPEF files are one extraction, as the kit has one set
of RC rules. The ``area`` of each Liberty view is the outline area,
28,973.4 um2, the same as the LEF's size.

Margins in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` gives a model of nominal delays, taken with no
driving cell and an ideal slew at every input. Its setup and hold checks
are single values per data edge, which your derates do not reach, and its
clock-to-output arcs are tables over the load at the pin, built on the
latest path alone. Used as written, the model was optimistic against flat
timing of the block by up to 39 ps of input setup at SS and 20 ps of input
hold at FF. The same session therefore writes the model and then times
every port as sign-off does, with sign-off's derates (5%, 10% on the
macros), the hand-off driving cells and the parasitics, and times the
driving cells once more as lumped loads, as your tools see the view's pins.
``scripts/view_margins.py`` applies what it measures to the model, for each
port and each edge:

* ``setup`` and ``hold``, added to each input's checks: the nominal slack
  that the model holds, less the signed-off slack and the shift of the
  reference register, which your port delays already hold, with your own
  driving cell delays into the pins, data and clock, taken back out;
* ``late`` and ``early``, each output's clock-to-output arc in the late and
  the early library: the signed-off latest or earliest arrival, less your
  clock driving cell's delay, over your derate (1.05 late, 0.95 early), at
  your load plus the pin's own capacitance.

The margins are measured for the conditions that the hand-off SDC states:
a BUFx2_ASAP7_75t_R driving every input, 4 fF on every output and a 5% cell
derate. A top that drives or loads the pins otherwise gets the block's own
part as measured, and away from 4 fF an output arc follows the model's
table, whose slope is nominal. Read both libraries of a corner, the early one with
``read_liberty -min``. The margins and their terms are listed in the
``*_margins.tsv`` files beside the views.

Read-back
~~~~~~~~~

``make views-readback`` times the block flat, from its database and the
sign-off SPEF under the port budgets, and checks that the flat figures of
the outputs equal the sign-off run's (within 1 ps). It then times a
wrapper that holds the block as its LEF and both libraries, under the same
budgets, derates, loads and drivers, and compares the worst slack of each
interface, inputs and outputs apart, and of each port, against a tolerance
of 4 ps of optimism, the spread of the model's own tables (measured with
no derates: 3.7 ps at one port).

The table gives, for each interface and check, the largest optimism of
the views at any one port (ps; below zero the view is pessimistic there),
from ``make views`` and ``make views-readback`` on the databases and
sign-off parasitics of both revisions (``runs/views.rst``). The flat block
reproduced the sign-off run's output figures to 0.01 ps at every corner of
both revisions.

=============================  =====  =====  =====  =====  =====  =====
Interface, check               A0 SS  A0 TT  A0 FF  B0 SS  B0 TT  B0 FF
=============================  =====  =====  =====  =====  =====  =====
``coef_`` in, setup            0.7    0.4    -      0.7    0.4    -
``coef_`` out, setup           0.0    0.0    -      0.0    0.0    -
``laneN_`` in, setup           0.7    0.4    -      0.7    0.4    -
``laneN_`` out, setup          0.0    0.0    -      0.0    0.0    -
``ctx_`` in, setup             0.8    0.4    -      0.8    0.4    -
``ctx_`` out, setup            0.0    0.0    -      0.0    0.0    -
``ring_in_`` in, setup         0.7    0.4    -      0.8    0.4    -
``ring_out_`` out, setup       0.0    0.0    -      0.0    0.0    -
``coef_`` in, hold             -      0.6    0.4    -      0.6    0.4
``coef_`` out, hold            -      0.4    0.3    -      0.4    0.3
``laneN_`` in, hold            -      0.6    0.4    -      0.6    0.4
``laneN_`` out, hold           -      0.4    0.3    -      0.4    0.3
``ctx_`` in, hold              -      0.6    0.4    -      0.6    0.4
``ctx_`` out, hold             -      0.4    0.3    -      0.4    0.3
``ring_in_`` in, hold          -      0.6    0.4    -      0.6    0.4
``ring_out_`` out, hold        -      0.4    0.3    -      0.4    0.3
``scan_in`` in, hold           -      0.6    0.4    -      0.6    0.4
``scan_out`` out, hold         -      0.4    0.3    -      0.4    0.3
=============================  =====  =====  =====  =====  =====  =====

Release 2.0's views of A0, B0 and C0 pass every row, and no port is more
than 1.0 ps optimistic (``runs/views.rst``, "Release 2.0"); the table
above is release 1.1's. In release 1.1, no port was more than 0.8 ps
optimistic. The largest part of that is your clock driving cell's delay
into the view's clock pin: the model gives the pin one capacitance
(4.93 fF at ``clk`` at SS), while the block's earliest and latest timing
give its extracted net 4.68 and 4.93 fF. A FF
view written with the slow and fast corners loaded in one session fails the
read-back on every row, or on the six input rows when read with its own
early library, and a missing view stops the check.

Outline and pins
----------------

The die is 335.34 x 86.4 um, with the core inset by 2.16 um on every side.
The north and south edges abut the motion-search array and the
reconstruction filter and carry no pins. The LEF and the final database
agree: all 437 signal pins lie on the west edge (197) and the east edge
(240), and no pin shape touches the north or south edge. Each signal pin
is an M4 shape of 0.084 x 0.024 um at the die edge, and adjacent pins are
0.096 um apart. The flow allows M6 for pins too, but none was put there.

Route nothing over the block. The abstract obstructs M1 to M9 over its
full width from y = 0.037 um to 85.919 um, and the 0.48 um strip above that
holds no metal in the GDS. The macros and their 2 um halos lie inside the core.

In the table, y is the height above the south die edge. Buses are in bit
order with bit 0 to the south, except ``laneN_keep``, whose bits are mixed
with the handshake pins. Take exact positions from the LEF.

=====  ==============  ==========================================================
Edge   y (um)          Pins, south to north
=====  ==============  ==========================================================
west   10.76 to 11.92  ``scan_en``, ``scan_in``
west   20.84 to 22.67  ``ring_clk``, ``ring_in_valid``, ``ring_rst_n``, ``ring_in_first``, ``ring_in_data``
west   30.92 to 40.24  ``coef_valid``, ``coef_ready``, ``coef_desc``, ``coef_data[63:0]``
west   42.35           ``rst_n``
west   43.31           ``clk``, at the middle of the edge
west   45.04 to 51.08  ``coef_data[127:64]``
east   11.44 to 16.04  ``lane1_data``, then ``lane1_keep``, ``lane1_valid``, ``lane1_ready``, ``lane1_last``
east   18.16 to 19.21  ``scan_out``
east   24.20 to 26.70  ``ring_out_data``, ``ring_out_first``, ``ring_out_valid``
east   33.80 to 46.38  ``ctx_in_data``, ``ctx_out_data``, ``ctx_in_ready``, ``ctx_in_valid``, ``ctx_out_ready``, ``ctx_out_valid``
east   67.88 to 71.53  ``lane0_data``, then ``lane0_valid``, ``lane0_keep``, ``lane0_ready``, ``lane0_last``
=====  ==============  ==========================================================

Clocks
------

Both clocks enter at the west edge. ``clk`` (1111 ps) runs on a buffered
spine to the middle of the strip, where a balanced tree starts, and the
port registers sit on ungated leaves. ``ring_clk`` (10,000 ps) is
asynchronous to ``clk``. In the SS view the ``clk`` pin presents 1.43 fF
and ``ring_clk`` 1.44 fF, the input of the buffer at each pin. The mean
arrival and the port-register spread (in ps) come from the clocks check of
A0's release 2.0 sign-off run. The
clock-tree path comes from the A0 Liberty views that ``make views`` wrote
from the same database, without the input driver.

============  ======  ===============  ====================  ===================
Clock         Corner  Mean arrival at  Liberty clock-tree    Worst port register
                      the registers    path, rise, min, max  from the mean
============  ======  ===============  ====================  ===================
``clk``       SS      439.4            407.2, 490.1          53.2
``clk``       TT      327.8            303.1, 365.9          39.5
``clk``       FF      264.9            244.5, 298.2          32.4
``ring_clk``  SS      264.6            242.1, 315.1          56.4
``ring_clk``  TT      199.9            184.1, 240.1          43.9
``ring_clk``  FF      163.1            151.3, 197.2          36.5
============  ======  ===============  ====================  ===================

Each port budget counts from the mean clock arrival at the port registers,
not from the clock pin, and the SDC in the views states this with
``-reference_pin`` on a register near the mean. Balance the ``clk`` pin as
a sink whose insertion delay is the mean arrival, that is, deliver the
clock to the pin about 439 ps (at SS) ahead of the clock at your registers
beside it. Do the same for ``ring_clk``, whose 10 ns period leaves wide
margin. The insertion delay changes with the corner, so check the balance
at FF with the FF view as well.

The setup and hold arcs of the Liberty views are measured from the clock at
the pin, so they contain the insertion delay. In the SS view, for example,
a rising ``coef_valid`` needs 335.4 ps of hold after the clock edge at the
pin, its margin included. Without the early clock, that hold would have to be met by delay on
your side.

Port budgets
------------

The budget is the part of the cycle that belongs to you, in both
directions of each interface. An input may reach its pin up to the budget
after the mean clock arrival, and an output leaves you the budget before
the next edge. Minimum delays are 0, inputs are driven by a
BUFx2_ASAP7_75t_R and outputs are loaded with 4 fF.

====================  ============  ===========  ======================================================
Interface             Clock         Budget (ps)  Ports
====================  ============  ===========  ======================================================
coefficient input     ``clk``       400          ``coef_data``, ``coef_desc``, ``coef_valid`` in, ``coef_ready`` out
lane byte output      ``clk``       445          ``laneN_data``, ``laneN_keep``, ``laneN_last``, ``laneN_valid`` out,
                                                 ``laneN_ready`` in
context port          ``clk``       555          ``ctx_in_data``, ``ctx_in_valid``, ``ctx_out_ready`` in,
                                                 ``ctx_out_data``, ``ctx_out_valid``, ``ctx_in_ready`` out
register ring         ``ring_clk``  4000         ``ring_in_*`` in, ``ring_out_*`` out
scan, chains 0 to 10  ``clk``       3000, shift  ``scan_in[10:0]`` in, ``scan_out[10:0]`` out
scan, chain 11        ``ring_clk``  3000, shift  ``scan_in[11]`` in, ``scan_out[11]`` out
====================  ============  ===========  ======================================================

The ring budgets apply in both modes. In ``func`` the scan ports keep only
their hold checks, and in ``shift`` the coefficient, lane and context ports
keep only theirs. ``scan_en`` is static (0 in ``func``, 1 in ``shift``).
The resets are asynchronous, and only the wire from each reset pin to its
synchronizer is bounded (1100 ps).

Power
-----

VDD and VSS (0.7 V nominal) are each a pin of 61 M9 straps, 1.6 um wide,
running from y = 2.151 um to 84.249 um at a pitch of 5.4 um, the two nets
alternating 2.7 um apart from x = 1.86 um (VSS) and 4.56 um (VDD). M8
straps of the same width and pitch, M5 to M7 straps and M1 and M2 rails lie
below them, and signals use M2 to M7.

The static IR drop was measured with the SoC's 16 x 16 um bumps in two rows,
at a quarter and three quarters of the die height, VDD and VSS alternating
every 40 um along each row and swapped between the rows, so that the
nearest bump of the same rail is 58 um away. Each bump is modelled as feed
points every 2 um along the three M9 straps of its net under the pad, 216
points a rail. ``make bump-sources`` writes them from the floorplan into
``signoff/esker_ec.bumps.toml``. Bump centres, in um from the south-west
die corner:

=======  ==========================  ==========================
Row y    VDD bumps at x              VSS bumps at x
=======  ==========================  ==========================
21.6     27.1, 107.1, 187.1, 267.1   67.1, 147.1, 227.1, 307.1
64.8     67.1, 147.1, 227.1, 307.1   27.1, 107.1, 187.1, 267.1
=======  ==========================  ==========================

On the workload (151.7 mW at TT, 134.4 mW of it in the macros), the worst
drop was 13.0 mV (1.85%) on VDD and 12.1 mV (1.73%) on VSS, against
17.5 mV (2.5% of 0.7 V) a rail, in the third_pass run. The figure holds
for these feed points only, and if your bumps lie elsewhere it must be
measured again. Your drop down to the M9 straps adds to it, so the 2.5% is
split between the levels.

Traffic at the ports
--------------------

Each data and handshake port is registered next to its pin, and a source
holds valid and its data until the transfer. The rules below keep the block
from stalling, and the interface document gives each protocol in full.

* The quantizer should alternate lanes block by block, because a block for
  a lane that already holds two stalls the whole stream. Bit 16 of
  ``coef_desc`` (``first``) must be set on the first beat of each block and
  clear on the others, so that a sender that is not reset with the core can
  carry on after a core reset.
* The byte sink must take each lane's bytes without waiting for the other
  lane. A sink that holds ``lane1_ready`` low until it sees ``lane0_last``
  can hang both lanes, since the stream may stall on a block for lane 1.
* The context manager must also serve each lane independently. A load is a
  command word (``op`` 1, lane in bit 4) and 896 image words, 897 cycles in
  all, and a save is a command word (``op`` 2) after which 896 words come
  out on ``ctx_out``. A save of a coding lane waits in a slot of its own
  until the lane is idle, and meanwhile the port takes every word except a
  command for that lane. A save of the other lane sent while that lane
  codes too is held in the input register until its lane is idle or the
  waiting save starts, and in the second case then waits in the slot
  (interface, "Context port"). A load holds ``ctx_in``, and every command
  behind it, until its lane is idle. Send a lane's load only when that
  lane is idle, that is, before its first tile or after the last word of
  its save: a load sent earlier holds the other lane's commands too, and
  with blocks alternating lanes both lanes can hang. At a tile boundary,
  save the finished tile before you load the next, which starts only once
  its load has ended.

Register ring
-------------

The ring enters at ``ring_in_*`` on the west edge and leaves at
``ring_out_*`` on the east edge, on ``ring_clk``, with no flow control. A
16-bit flit leaves eight ring cycles after it enters, and a packet is three
flits on consecutive cycles, the first marked by ``ring_in_first``. The
node takes a request that arrives with a hop count of 1, so no instance
needs a strap. A request whose first flit comes at least nine ring cycles
after that of the previous one taken by this node is served with ``clk`` at
300 MHz or faster, and one that comes at least eleven ring cycles after it
is served with ``clk`` down to 150 MHz, the slowest at which the crossing
works (interface, "Register ring"). A request that arrives while the
previous access is still crossing to the core is answered with status 2
(busy). The end of the ring must drop any packet shorter than three flits.
Register accesses are not served in ``shift``, where ``clk`` runs at
100 MHz.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and asynchronous at the pin, and each is sampled by a two-flop
synchronizer on its clock, after which all registers reset
synchronously, so both clocks must run while a reset is held. The core end
of the register handshake is reset from the ring domain, not by ``rst_n``,
so assert ``ring_rst_n`` at power-up even if you never reset the ring
later. The testbench asserts both together, holds them for six ring
cycles, and releases ``ring_rst_n`` before ``rst_n``. Either reset may also
be asserted alone.

* A core reset aborts both tiles and leaves the CDF banks undefined, so
  each lane must be loaded again. ``coef_ready`` falls at the fourth rising
  edge of ``clk`` after ``rst_n`` falls and rises at the fourth after it
  rises, and ``ctx_in_ready`` and ``ctx_out_valid`` stay low until at most
  eight cycles after it rises. The ring keeps forwarding, and register
  accesses are answered with status 1.
* A ring reset must last at least three ring cycles. ``ring_out_valid``
  falls at the third ring edge, and after the reset the node drops flits
  until the next first flit. Coding goes on, and registers keep their
  values.

Scan
----

All flops except the first stage of each synchronizer are SDFHx1 scan
flops, 7,246 in the third_pass run (7,036 on ``clk`` and 210 on
``ring_clk``). The 12 chains run from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 10 hold the core flops, 639 or 640 each, in bands from south to
north, and chain 11 holds the 210 ring flops. SDFHx1 has only an inverted
output, so a bit shifted through a chain of odd length comes out inverted.

In ``shift`` both clocks run at 10 ns with ``scan_en`` at 1, which also
opens every clock gate. There is no test-mode pin, and sign-off times the
``func`` and ``shift`` modes only. Change ``scan_en`` only while the clocks
are stopped, because its tree is bounded by 7000 ps and its hold is not
checked.

A0 and B0
---------

B0 is an ECO script on the routed A0 database and is signed off as a second
configuration with the same limits. Its SDCs differ from A0's in two values:

* The hold uncertainty is 10 ps on ``clk`` and ``ring_clk``, in place of
  5 ps.
* The transition limit on data nets is 140 ps, in place of 200 ps.

The clock-net limit stays at 80 ps, and everything else, from the periods
and the 30 ps setup uncertainty to the port budgets and exceptions, is as
in A0. Logic, clock tree, macros, pins and outline are frozen, and no clock
cell is touched. The ECO may add or resize at most 4% of the instances and
move at most 2% of the placed cells, setup must still close at 900 MHz,
and hold cells stay within 10% of the standard-cell area.

The B0 LEF and pin positions are therefore those of A0, and your floorplan,
pin access and supply connection do not change. The GDS, netlist and SPEF
change with the added and resized cells, and the Liberty views are written
again from the B0 database and its SDC. Time B0 only with the B0 views and
constraints, and check the clock balance and port arcs with them. Both
revisions are signed off. B0 added 304 cells and resized 157 (461 of the
2,134 allowed), moved 24 (of 1,067) and rerouted 1,000 nets, and
``runs/b0.rst`` records it.

C0
--

C0 is the next full-layer revision. Each of its 36 macro clock pins has a
clock gate of its own that opens only when the macro reads or writes
through that pin (the specification's "Macro clock gates"), and the
context port's save read enable is registered a cycle earlier. Nothing
changes at the ports: C0 keeps A0's function, port list, pin positions and
order, outline, macro places and power grid, so it drops into A0's place,
and it is built under B0's constraints. On the workload at TT its signed
off database draws an estimated 76.2 mW, against 151.7 mW for A0, all of
the saving in the macros (``runs/c0.rst``).

In shift the macro gates are open, as the lane and context gates are, so
the macros are clocked while the chains shift, as in A0. C0 has 39 clock
gate cells, A0's three and the 36 macro gates, which the flow sizes to a
low-threshold ICGx1 with a BUFx12f after it at each macro's clock pin.

C0 is signed off under B0's constraints, and ``make views`` writes its
views beside A0's and B0's (``build/views/c0``), with the same files:
GDS, abstract LEF, late and early Liberty views at SS, TT and FF with
their margins, netlist, SPEF and each mode's SDC. They read back against
flat timing on all 44 rows, within 0.8 ps (``runs/views.rst``). Its LEF
has A0's pins and outline, so the floorplan made for A0 holds. What
differs at the top:

* **Timing:** the worst setup slack inside the block is +3.1 ps at SS and
  the worst hold slack +1.6 ps at FF, both under 10 ps of hold
  uncertainty, against B0's +14.6 and +4.0 ps. Flat timing at a top has
  read hold inside a block 4 to 6 ps worse than the block alone, so C0's
  macro inputs are the first place to look at the top's hold.
* **Clock:** the port registers of ``clk`` lie within 31.3 ps of their
  mean arrival at SS (B0 37.3 ps), and the mean comes at 473 ps at SS.
* **Power:** 76.2 mW on the workload at TT, of which 59.1 mW in the
  macros; the static IR drop is 1.05% on VDD and 0.90% on VSS from the
  same bumps.
* **Transitions inside the tree:** nine of the gates' clock pins see 80 to
  104 ps at SS, over the 80 ps that the constraints set on clock paths
  but within the sign-off limits; A0's tree, which B0 keeps, exceeds the
  same figure at 67 of its own buffer inputs (``runs/c0.rst``).

The figures in this section are release 1.1's C0; release 2.0's are in the
README's table.

C0 with spares, and C1
----------------------

From release 2.1, C0 carries 83 islands of spare cells (1,992 cells,
215.4 um2, 2.76% of its cell area) and a 16-bit revision field in ``ID``
bits 15:0, made of a tie-high and a tie-low cell per bit with the bit's
net strapped to one (specification, "Metal revisions"). Nothing changes at
the ports: the pins, their order, the outline, the macros and the power
grid are A0's, and ``ID`` still reads 0x4543_0001. The spare flops are
scan flops on ``clk`` in chains 0 to 10, so chain lengths grow by about 15
flops each (7,414 scan flops against 7,248); a tester's patterns for
release 2.0's C0 do not fit release 2.1's.

C1 is C0 changed in metal alone: M2 to M4 and the vias V1 to V3 differ,
and every base layer and M5 to M9 with their vias are as in C0. For the
SoC it changes three things (interface, "Block descriptor" and
"Registers"):

* **The clamp.** A ``skip_ctx`` of 13 to 15 is coded as 12, and a
  ``dc_sign_ctx`` of 3 as 2, so no CDF outside a descriptor's own contexts
  is read or written. A quantizer that sends such values gets a stream
  that decodes with the clamped contexts, where C0 would have overwritten
  another context's CDF for the rest of the tile.
* **``ERRORS`` bit 3.** Each such block sets bit 3, with the timing of
  bits 0 and 1 and the write-1-to-clear rule of bits 0 to 2; software that
  reads ``ERRORS`` should treat bit 3 as it treats bits 0 to 2. In A0 to C0
  the bit reads 0.
* **``ID``** reads 0x4543_0002, so software can tell C1 from C0.

C1's constraints, clocks, port budgets and power are C0's. In the working
build its sign-off run gave the setup, hold and power of the C0 database
it was made from (+14.7 ps at SS, +5.1 ps at FF, 78.105 mW on the workload
at TT), and shift setup 27.4 ps less at SS, on a register-ring read path
that keeps 453 ps (``runs/c1_eco.rst``). ``make c1-views`` writes its
views into ``build/views/c1`` with the same files as C0's; drop them in
where C0's stood.
