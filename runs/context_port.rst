=========================
Context port repair
=========================

Two faults of the context port were found in every revision (A0, B0, C0
and C1 carry the same port). Both are faults of the RTL against the
interface ("Context port", "Requests that meet"), which stays as it is.

Faults and causes
=================

A held save stops the port for the other lane
----------------------------------------------

Traffic: both lanes loaded; 16x16 blocks alternating lanes, tile A (five
blocks) on lane 0, tiles B (one block) and C (four blocks) on lane 1; a
save of lane 0 when lane 0's first byte beat comes out; after tile B's
last byte beat, a save of lane 1 and a load of lane 1 for tile C. The
save of lane 0 is taken and held, as documented, and ``ctx_in_ready``
then stays low, so the save and load of lane 1 are never taken. Lane 1
holds c1 and c2 and cannot start them, c3 stalls the coefficient stream,
a5 never reaches lane 0, and lane 0 never goes idle to run its save. No
port moves again.

Cause: ``execute`` took a load or save only when its lane was not coding,
and the single input register kept a waiting command with ``in_valid``
set and ``ctx_in_ready`` held low, so the port took no word for the other
lane until the coding lane was idle.

A command taken at a tile's start runs beside the tile
-------------------------------------------------------

A lane that is loaded and idle starts a tile on ``tile_start_ok_sampled``,
the grant as it stood one edge earlier (``esker_level_pipe.sv``). A
command for that lane taken at edge 4 after the block's last beat lowers
``tile_start_ok`` only from that edge, so at edge 5 the lane started its
tile on the old sample while ``execute``, which looked only at the
``coding`` register, started the save or load at the same edge. The
tile's bytes and the saved image then matched neither order. For a load,
the ready look-ahead (``command_ready`` from ``coding_next``) also let the
first image word in at edge 5.

Repair
======

In ``esker_ctx_port.sv``:

* A save of a coding lane moves from the input register to a waiting slot
  of its own (``park_valid``, ``park_lane``). While it waits, the port
  raises ``ctx_in_ready`` for a word that is not a command for the waiting
  save's lane, so a command for the other lane is taken and served, and
  keeps it low otherwise. The waiting save starts once its lane is idle and
  no command from the input register starts at that edge. The waiting slot
  holds the lane's grant low and keeps the port's gate open, and
  ``STATUS`` bit 4 reads it as a command waiting.
* No load or save starts at an edge at which its lane starts a tile
  (``tile_start``), so the tile goes first and the command waits for its
  end.
* The first image word that the look-ahead lets in at that edge is kept in
  a one-word skid register (``skid_valid``, ``skid_data``) and moved into
  the input register when the load starts; ``ctx_in_ready`` falls at the
  edge that fills it.
* A command with a reserved ``op`` is dropped in any command state.

A load of an idle lane still takes 897 cycles, a save still raises
``ctx_out_valid`` at the fourth edge after its command (or after its lane
goes idle), and the workload run still gives 1.9939 symbols a cycle.
C0's patch (``c0/rtl.patch``) takes the lane and the start of its
registered save read from the command that starts, which may be the
waiting save.

A load of a coding lane still holds ``ctx_in`` until its lane is idle,
because its 896 image words follow its command on ``ctx_in`` and the port
has nowhere to keep them. The interface's "Context port" now gives the
rule that avoids the hang: send a lane's load only when that lane is idle.

Bench runs
==========

The context run (``+test=context``) gains two groups of passes after its
tile turn, on cases that the model generates for them
(``held_save0``, ``held_save1``, ``tile_start``); the bench keeps its
twelve runs.

* Held save, on each lane (cases ``held_save0`` and ``held_save1``): the
  traffic above, with every tile's bytes, the other lane's save of tile B,
  its load of tile C and the saves checked against the case files, and a
  failure if a command is not taken within 5,000 cycles.
* Tile start race, on each lane, for a save and for a second load (case
  ``tile_start``): the command is offered for the single edge K after the
  last beat of a one-block tile, for K from 1 to 10. The tile's bytes and
  the saved image must match one order exactly (command first, or tile
  first), the block must make one tile (``TILES`` and ``SYMBOLS`` read
  after the output is held 300 cycles), and in the tile-first order the
  first saved word may not leave before the tile can have ended.

On the unrepaired port, with each pass run alone (K = 4 for the races)::

   held save, lane 0      save of lane 1 after tile B, with the save of lane 0 held, not taken in 5000 cycles, ctx_in_ready low
   held save, lane 1      save of lane 0 after tile B, with the save of lane 1 held, not taken in 5000 cycles, ctx_in_ready low
   save race, lane 0      lane 0 beat 0 (tile 0): got data ffff7750 ..., expected data dc2bf74e
   load race, lane 0      context: first byte beat of lane 0 after a load at edge 4 is data 08ce75d1 ..., from neither image A nor image B
   save race, lane 1      context: saved word 7 of lane 1 is a1fb7affac17e41a, neither 000000000010f0c0 from the load image ... nor 00000000000fe1c1 from the saved image ...
   load race, lane 1      lane 1 beat 1 (tile 0): got data 7b950b2c ..., expected data e83c5c28

and the whole bench fails in the context run alone. With the repair all
twelve runs pass: in the held passes the other lane's save and load are
taken while the save waits, and the load takes 897 cycles; in the races
the command goes first for K = 1 to 3 and the tile for K = 4 to 10, on
both lanes. The bench's simulation time rose from 3.15 to 3.61 s, and the
context run from 58,169 to about 193,600 cycles.

C1's bench codes its own cases after the context run's passes. With the
load races last, lane 1 was left loaded with image B, and C1's next case
(``c1/image``), which sends its blocks before its loads, started on that
image (``lane 1 tile 0 codes otherwise than with its contexts clamped``).
Each lane now races its second load before its save, so that it ends its
last race unloaded.

Weaknesses
----------

* A 4x4 tile writes most of its CDF words long before a save starting at
  word 0 reads them, so a save that overlapped the tile could still return
  the tile's final image and pass as the tile-first order. The only guard
  there is the earliest time the first saved word may leave. On the
  unrepaired port, lane 0's save race showed only as wrong bytes.
* In the load race at K = 4 to 10, the repaired port takes the first image
  word into its skid register while the tile codes, and the other 895 after
  the tile, as the interface's "Requests that meet" now states. The bench
  checks the outcome, not the edge at which that word is taken. In the
  context run of A0's record run (``signoff run ... --record`` on A0's
  final database), each lane's save and second load taken at edges 1 to 3
  after the block's last beat went first, and at edges 4 to 10 waited for
  the tile; the load at edge 4 had its image words taken from edge 5, the
  loads at edges 5 to 10 from edge 60 on lane 0 and edge 74 on lane 1.
* The held passes depend on the case's timing. Each fails with its own
  message if the timing it needs is lost, and the 5,000-cycle bound on
  taking a command is the bench's own.

Layout of the repaired RTL
==========================

One ``make signoff`` (A0 and B0) and one ``make signoff-c0`` (C0 and C1)
were started side by side at 21:18 in clean clones of ``28e953c``, with
the route holder, at the pinned thread counts. Each clone was brought
forward to later commits of the run while it ran; the commits in between
change only the bench, the model's cases, the documents, C1's patch
sources and C1's sign-off configuration, none of which a stage before
C1's patch reads. On this machine every stage takes 2.5 to 3 times as
long as in release 2.0's runs.

A0's detailed route took 59 minutes and peaked at 23.4 GB, with no
marker after its eighth iteration; its routed base gave -2.9 ps of setup
and -3.7 ps of hold on the sign-off parasitics, and the timing ECO
repaired them (+18.2 ps and +5.2 ps on its estimates) with 48 cells
added, 1 removed and 1 resized, and rerouted to no marker.

A0's release sign-off run (``make signoff-a0-run``, with the bench as it
stood at ``28e953c``) passed 29 checks and failed the record check on the
figures that the change moves::

   cell_area_um2 | 7368.7, recorded as 7195.2 (within 144)
   excepted_endpoints | 1197, recorded as 1131 (within 0.02)
   wire_length_um | 3.9286e+05, recorded as 3.8225e+05 (within 7.64e+03)

and its project checks failed on the bump feed points alone
(``signoff/esker_ec.bumps.toml differs from the floorplan's bumps``): the
304 more synthesized cells widen the core at 52% utilization, the die is
335.34 x 86.4 um (28,973.4 um2) against 334.2 x 86.4 um, and the feed
points of the rails move with it. With the feed points written anew
(``5d9a7da``), ``signoff run signoff/esker_ec.toml --record`` on the same
database, with the bench of the repair, printed ``SIGNOFF PASS esker_ec:
29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` and
recorded A0's figures. Against release 2.0's A0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0
     - repaired RTL
   * - Setup, func, SS / TT / FF (ps)
     - +0.4 / +184.4 / +275.6
     - +17.9 / +192.9 / +271.8
   * - Setup, shift, SS / TT / FF (ps)
     - +546.9 / +707.8 / +798.1
     - +510.8 / +695.7 / +799.2
   * - Hold, SS / TT / FF (ps)
     - +14.7 / +8.9 / +2.0
     - +20.1 / +11.0 / +5.5
   * - ``clk`` port registers, SS / TT / FF (ps)
     - 53.2 / 39.5 / 32.4
     - 36.0 / 25.2 / 19.2
   * - Cells, synthesized / placed
     - 50,261 / 53,037
     - 50,565 / 54,074
   * - Die
     - 334.2 x 86.4 um
     - 335.34 x 86.4 um
   * - Power at TT (clock tree)
     - 152.5 mW (7.6)
     - 154.5 mW (9.5)
   * - IR drop, VDD / VSS
     - 1.89% / 1.73%
     - 1.79% / 1.73%

The clock tree's share of the power rose from 7.6 to 9.5 mW, which is not
examined yet.

C0's detailed route took 82 minutes, 28 of them held, peaking at 23.6 GB,
with no marker. Its routed base gave -51.0 ps of setup at SS, on the clock
gating check of lane 1's clock gate, against a worst -0.2 ps at the same
stage in the clean run of the unrepaired RTL at ``667e16e``, and the timing ECO found no move for it
(``RSZ-0062 Unable to repair all setup violations``)::

   path u_ctx.lane_coding[1]$_SDFF_PP0_/QN   SDFHx1_ASAP7_75t_L   679.3 ps at (288.0, 41.6)
   path _89306_/Y                            OR4x2_ASAP7_75t_SL   809.5 ps at (170.7, 41.3)
   path _89308_/Y                            AO221x2_ASAP7_75t_SL 943.7 ps at (287.1, 42.9)
   path _90774_/Y                            OA21x2_ASAP7_75t_SL 1099.4 ps at (129.9, 34.6)
   path _90775_/Y                            OR5x2_ASAP7_75t_SL  1265.5 ps at (287.8, 21.6)
   path g_lane[1].u_gate.u_cell/ENA          ICGx1_ASAP7_75t_R   1333.2 ps at (191.1, 31.6)
   path_positions: slack -54.1 ps

(``scripts/path_positions.tcl`` on C0's routed base, placement
estimates.) The enable runs from the context port's ``coding`` flop at the
east end four times across 100 to 160 um of the strip, between gates
placed by the port and by lane 1's units, through eight wire repeaters.
The enable is an OR of the lane's busy terms and of the port's terms
(``tile_start_ok`` with a waiting block, bank writes and reads), which the
flat synthesis interleaves, so each gate sits between inputs from both
ends. A0, from the same RTL, placed it well enough that the ECO closed it.

C0's sign-off run under ``--release`` (``make signoff-c0-run``) failed on
that path alone (``FAIL slack 35 of 36 items passed``), so C0 is not
signed off, and neither can C1 be, whose base layers are C0's. The repair
for the next run is to keep the enable's gates from straddling the strip,
which the timing ECO cannot do on a routed database.

C1's patch resolved every source named in ``eco/c1_patch.tcl`` on C0's
new final database and took its 27 spares from islands 0, 2, 6, 15, 31,
36 and 40: the event register on ``spare_2_SDFHx1_1`` and ``ERRORS`` bit 3
on ``spare_40_SDFHx1_0``, the free spare flops nearest their sources, not
the working build's ``spare_0_SDFHx1_0`` and ``spare_41_SDFHx1_0``. C1's
frozen exception names those two. Its routing rounds waited behind B0's
first ECO round in the route holder.

Second runs
===========

A0's release run
----------------

``make signoff-a0-run`` (``--release``) on the same final database, in the
clone of the first runs brought forward to ``cfb1f00`` (the recorded
figures and the new bump feed points), printed ``SIGNOFF PASS esker_ec:
30 passed; not applicable: frozen, antenna, rebuilt, levels`` in 30
minutes at 6 threads, with ``PASS record 19 of 19 items``, and then
``project checks a0: PASS`` and ``make signoff-a0-run: PASS``. Its
figures are the recorded ones: setup +17.9 / +192.9 / +271.8 ps at SS /
TT / FF, hold +20.1 / +11.0 / +5.5 ps, 154.5 mW at TT, IR drop 1.80%,
54,074 placed cells, 7,368.7 um2 of cells at 54.7% utilization, no DRC
violation, 1.9939 symbols a cycle, 99.0% of lines and 99.4% of branches,
27 of 30 and 19 of 20 mutants. The project checks' clock transition is
at most 70.4 ps at SS (``clkbuf_leaf_12_ring_clk/A``), against the limit
of 80 ps.

``make view-set`` and ``make readback-set`` for A0 (``VIEW_NAME=a0``,
``VIEW_VARIANT=eco``) on that database and run then wrote its views and
read them back: ``readback a0: PASS``, with the flat block's outputs equal
to the sign-off run's at SS, TT and FF and 44 of 44 interface rows of the
views within tolerance (10 at SS, 22 at TT, 12 at FF), no port more than
1.0 ps optimistic. The LEF is 335.34 x 86.4 um, each Liberty view's area
28,973.4 um2. Its obstructions cover M1 to M9 from y = 0.037 to 85.919 um,
against 0.043 to 84.794 um in release 2.0: the GDS's metal fill now
reaches 85.914 um on M2 and 85.919 um on M3 (a klayout scan of the merged
GDS, layer by layer), which is not examined further. The tree holds 1,111
clock buffers and inverters, against 883 in release 2.0's A0, for 9.5 mW
against 7.6 mW; that is not examined either.

C0's lane gate enables at placement
-----------------------------------

The flow's clock tree step showed where C0's enable was lost. Its timing
repair after the tree started from -337.2 ps of setup at SS, on lane 1's
gate enable, and ended at -63.5 ps; A0's started from -205.2 ps on the
same endpoint and ended at +0.2 ps. At global placement, on the same
database and the floorplan's constraints, the endpoint had +59.8 ps:
with ideal clocks the gate, which stands at the top of the tree and is
clocked 0.20 to 0.22 ns after ``clk`` at SS, is timed as if it were
clocked with the registers that drive its enable, which the tree clocks
0.42 to 0.59 ns after ``clk``. The timing-driven placer therefore saw no
reason to keep the enable's gates together.

``c0/global_place.tcl``, C0's hook before global placement, gives the two
lane gates' clock pins 300 ps less ideal latency than every register, in
the placer's session only. Timed so on the old C0 placement, lane 1's
enable had -240.2 ps and lane 0's -75.3 ps. A run of C0 from synthesis
with the hook, at the pinned thread counts, in the clone of the first
runs (variant ``c0x``, the same synthesized netlist to the byte), gave:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stage, lane 1's gate enable at SS
     - first run
     - with the hook
   * - After global placement, with the hook's latencies
     - -240.2 ps
     - -18.2 ps
   * - After the tree, before repair (worst of the block)
     - -337.2 ps
     - -129.7 ps
   * - After the tree's timing repair (worst of the block)
     - -63.5 ps
     - +1.2 ps
   * - After global routing and its repair (worst of the block)
     - -32.9 ps
     - +25.1 ps
   * - Routed, the flow's final report (worst of the block)
     - -51.0 ps
     - -14.3 ps

The run's detailed route took 61 minutes at 10 threads, alone on the
machine, and peaked at 24.2 GB, with no marker. The enable still runs east
to west and back twice on the routed database, from the port's flops at
x = 287 um through gates at 183, 288, 134 and 285 um to the gate at 191
um (``u_ctx.bank_wr_en[1]`` now starts it), since the terms that each gate
combines stand where their units are; the placer shortened the hops but
could not remove them. The timing ECO cannot help: every ICG is on the
don't-use list, and its repair made no move on the first run's path.

Timed on the same routed database and the flow's parasitics, with both
lane gates swapped from ``ICGx1_ASAP7_75t_R`` to another master of the
same footprint:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane gates
     - lane 1 enable
     - lane 0 enable
     - worst hold
   * - ``ICGx1_ASAP7_75t_R`` (as routed)
     - -14.3 ps
     - +17.1 ps
     - -1.39 ps
   * - ``ICGx1_ASAP7_75t_L``
     - -3.4 ps
     - +35.7 ps
     - -1.39 ps
   * - ``ICGx1_ASAP7_75t_SL``
     - +3.4 ps
     - +46.8 ps
     - -1.38 ps
   * - ``ICGx2_ASAP7_75t_SL``
     - +3.5 ps
     - +45.3 ps
     - -1.38 ps

With the SLVT gate the enable is the block's worst setup path, at +3.4 ps,
and no other path gets worse; the hold misses are the routed base's, which
the ECO repairs. ``c0/lane_gates.tcl`` therefore swaps both lane gates to
``ICGx1_ASAP7_75t_SL`` in the ECO's start database (``make c0-eco``),
after checking that size and pin shapes are equal; given ``BUFx2`` it
fails (``differs from ICGx1_ASAP7_75t_R in size or pins``). The run's
variant ``c0x`` then became the clone's ``c0``, so that ``make c0-eco``
and ``make signoff-c0-run`` read it.

C0's timing ECO
---------------

``make c0-eco`` on that database: the sign-off slack check on the routed
base failed (setup -14.3 ps at SS on lane 1's enable), ``c0/lane_gates.tcl``
swapped both lane gates to ``ICGx1_ASAP7_75t_SL``, and the ECO, on the
sign-off parasitics, started from +3.4 ps of setup and -1.4 ps of hold and
ended at +18.5 ps and +5.4 ps on its estimates, with 48 cells added (15
slew buffers, 33 hold buffers) and 3 resized (two of them to a lower
threshold on lane 0's ``code_width[9]`` path). Its detailed route stopped
6 minutes in, with ``[ERROR DRT-1231] Pin spare_19_SDFHx1_1/SE does not
have access point``, on a scan-enable net that the ECO had not changed.
The second attempt, from the same start database, took up that net's wire
too (107 nets routed again, against 106) and routed to no marker in 26
minutes at 10 threads, peaking at 25.7 GB. The attempts were run by hand
with the recipe's commands, the first as ``make c0-eco`` at ``07b4d99``
and the second as the loop that ``4cf8b55`` adds to it.

C0's release run
----------------

``signoff run signoff/esker_ec_c0.toml --only constrained,exceptions
--record`` on the ECO's final database renewed the two C0 figures that the
repair moves beyond 2% (timed endpoints 33,009 against 32,741, excepted
endpoints 1,198 against 1,133), and ``make signoff-c0-run``
(``--release``) on the same database, at 6 threads beside B0's second
round and C1's routing, printed ``SIGNOFF FAIL esker_ec_c0
(not signed off): 30 passed; failed: clocks``, with ``PASS slack 36 of
36``, ``PASS record 19 of 19`` and ``PASS faults 8 of 8``::

   fail slew/func/TT: 88.286 ps (at most 60), u_ring.flit_first[3]$_DFF_P_/CLK; 3 of 7486 pins over
   fail slew/shift/TT: 88.286 ps (at most 60), u_ring.flit_first[3]$_DFF_P_/CLK; 3 of 7486 pins over

``clkbuf_leaf_11_ring_clk`` at x = 269.5 um drives five ring registers at
x = 270 to 289 um and ``u_ring.flit_first[3]`` at x = 196.3 um. C0's tree
hook (``c0/post_cts.tcl``) had logged ``u_ring.flit_first\[3\]$_DFF_P_
stays 75.8 um from its leaf clkbuf_leaf_11_ring_clk``: it moves such a
register only to a leaf within half the distance, and the nearest other
ring_clk leaf, ``clkbuf_leaf_8_ring_clk``, stood 38.3 um away.
``c0/rehome.tcl``, which the ECO now sources before its repair, moves a
register more than 50 um from its leaf to the nearest other leaf of the
same clock within 50 um; on this database it moves that register alone,
and the ECO would route both clock nets again. Sourced by ``flow/eco.tcl``
after the sign-off parasitics are read, in a rerun of the ECO from its
start database, it moved that register and the repair then stopped with
``[ERROR EST-0104] inconsistent parasitics state``, and again when the
script estimated and read the parasitics anew after the move. The
estimator refuses connections changed by the database under parasitics
read from a file. The script and its hook were therefore taken out again,
and ``make c0-eco`` builds the database of this release run, which fails
the clocks check; moving the register, with the estimator's state kept
consistent, is the next change to C0's ECO.

C0's ECO with the register moved
--------------------------------

``flow/eco.tcl`` now sources ``c0/rehome.tcl`` (``ESKER_ECO_PRE_ESTIMATE_TCL``)
once incremental global routing has started and before any parasitics are
estimated or read, and the script takes up the wires of both clock nets of
the moved register itself. A rerun of the ECO from its start database with
the commands of ``make c0-eco`` at ``59bd66a`` logged the same move (75.8
um from ``clkbuf_leaf_11_ring_clk`` to ``clkbuf_leaf_8_ring_clk``, 38.3 um
away), two ``EST-0026`` warnings (no route yet to the moved pin in
``clknet_leaf_8_ring_clk``) and four ``STA-1651`` warnings (the sign-off
parasitics name the pin on its old net), and no ``EST-0104``; the repair
ended as before, at +18.5 ps of setup and +5.4 ps of hold, with 48 cells
added and 3 resized. The global route of the changed nets then stopped
with ``[ERROR GRT-0116] Global routing finished with congestion``: the
router routed all 58,983 nets again, with 50 edges of overflow (11 on M2,
4 on M3, 25 on M4, 10 on M6). The same two nets in a session of their own
routed without overflow. The ECO now takes that overflow to the detailed
route when ``ESKER_ECO_ALLOW_CONGESTION`` is 1 (set for C0 only) and fails
unless the detailed route ends without a marker. In the rerun, the first
attempt stopped on ``DRT-1231`` at ``spare_19_SDFHx1_1/SE``, as in the
first ECO; the second, with that net routed again too (107 nets), went
from 492 markers after the first pass to none in 25 minutes at 10 threads,
peaking at 24.7 GB, and logged ``ECO: detailed route left no markers``.

``make signoff-c0-run`` (``--release``) on that database, at 6 threads
beside C1's routing, was stopped once its clocks check had failed:

   fail slew/func/TT: 77.345 ps (at most 60), g_lane[1].u_cdf.queue_record[124]$_DFF_P_/CLK; 2 of 7486 pins over

The ring register was no longer over. ``g_lane[1].u_cdf.queue_record[124]``
and ``[142]`` sit 32.2 and 31.5 um east of ``clkbuf_leaf_161`` of lane 1's
clock, whose 12-pin leaf net runs 32.5 um on M2, 41.1 um on M3, 6.0 um on
M4 and 21.8 um on M5 and M6, the same wires as in the first ECO's
database; at TT the leaf drives 17.1 ps of transition and the wire adds 25
ps of delay. The first ECO's release run had counted 3 pins over, naming
only the worst, so these two were over then too. Another leaf of the same
clock, ``clkbuf_leaf_118``, stands 3.5 and 4.2 um from them.
``c0/rehome.tcl`` now moves a register more than 25 um from its leaf to the
nearest other leaf of its clock if that one is at most 0.6 of the
distance away (``ESKER_REHOME_REACH=25 ESKER_REHOME_SHARE=0.6``). On the
ECO's start database that moves 33 registers: the ring register as
before, those two, and 30 more 25.1 to 48.7 um from their leaves, each to
a leaf 1.2 to 13.8 um away. The ECO from the same start at ``446cd92``,
with the pin file of the earlier attempts (``spare_19_SDFHx1_1/SE``) given
to its first attempt, repaired to +18.5 ps of setup and +5.4 ps of hold
on its estimates (48 cells added, 3 resized), routed to no marker in 29
minutes at 10 threads (peak 24.9 GB) and wrote the final database.

``make signoff-c0-run`` (``--release``) on it, at 6 threads beside C1's
routing, printed ``SIGNOFF PASS esker_ec_c0: 31 passed; not applicable:
antenna, rebuilt, levels``, with ``PASS record 19 of 19``, in 37 minutes.
Setup (func) +19.8 / +201.4 / +275.8 ps at SS / TT / FF, hold +18.7 /
+11.2 / +4.9 ps, 79.1 mW at TT on the workload, IR drop 1.01% (VDD) and
0.87% (VSS), 7,937.9 um2 of cells; the worst clock-pin transition at TT
is 26.8 ps, at ``u_ring.flit_first[3]/CLK`` (limit 60). Its project checks
then failed on one check, ``make clock-slews`` (the requirements' 80 ps on
every clock net at SS, TT and FF)::

   clock slews c0: SS upper   85.8 ps  clknet_3_7__leaf_ring_clk  driver BUFx12_ASAP7_75t_L, fanout 3, wire 116.1 um, load 27.05 fF

two pins over 80 ps at SS in each mode, at ``clkbuf_leaf_13_ring_clk/A``
and one more leaf input on that net; 79.7 ps at TT and 77.6 ps at FF. The
first ECO's database had the same two pins over at SS (its project checks
in the earlier release run counted 5 over: these two and three on the
leaf nets that the registers' move cleared). The net is an upper level of
the ring_clk tree, one BUFx12 driving three leaf buffers over 116.1 um of
wire. C0 is therefore not signed off: ``make signoff-c0-run`` printed
``project checks c0: FAIL`` and ``make signoff-c0-run: FAIL``.

B0
--

The second and third ECO rounds of ``make b0`` ran by hand with the
recipe's commands in the A0 clone (the first round and its slack run had
ended before the earlier stop), then ``make signoff-b0-run``
(``--release``): ``SIGNOFF FAIL esker_ec_b0 (not signed off): 29 passed;
failed: record``, with ``PASS slack 36 of 36`` and ``PASS clocks 16 of
16``; setup +12.5 / +192.8 / +272.1 ps at SS / TT / FF, hold +18.8 / +9.9
/ +4.0 ps, 154.5 mW at TT, 54,385 placed cells::

   fail cell_area_um2: 7408.5, recorded as 7235.3 (within 145)
   fail cells_changed: 507, recorded as 485 (within 9.7)
   fail excepted_endpoints: 1197, recorded as 1131 (within 0.02)
   fail wire_length_um: 3.9344e+05, recorded as 3.8289e+05 (within 7.66e+03)

``signoff run signoff/esker_ec_b0.toml --only
placement,routing,exceptions,goals --record`` and then ``--only
frozen,bench,goals --record`` on the same final database renewed those
four figures (the goals check of each ``--only`` run failed for want of
the figures of checks that did not run). ``make signoff-b0-run``
(``--release``) on it then printed ``SIGNOFF PASS esker_ec_b0: 30
passed; not applicable: antenna, rebuilt, levels, faults``, ``PASS record
20 of 20`` and ``project checks b0: PASS`` in 48 minutes at 6 threads,
beside C0's ECO. Setup +12.5 / +192.8 / +272.1 ps at SS / TT / FF, hold
+18.8 / +9.9 / +4.0 ps, 154.51 mW at TT, 507 cells changed; the worst
clock-net transition (``make clock-slews`` in the project checks) is
70.3 / 64.1 / 61.5 ps at SS / TT / FF, at ``clkbuf_leaf_12_ring_clk/A``,
against the limit of 80 ps. B0 is signed off. Its views, written one
corner a session (``make view-set`` and ``make readback-set`` with
``make views``' arguments for B0), read back with ``readback b0: PASS``
(10, 22 and 12 rows passed at SS, TT and FF, none failed).

C1's routing
------------

C1's patch on the first C0 database of these runs (the one whose release
run failed only the clocks check) logged ``register
u_input.error_event\[2\]$_SDFF_PP0_ on spare_2_SDFHx1_0`` and ``register
u_regs.errors\[3\]$_SDFF_PP0_ on spare_40_SDFHx1_0``. Its first routing
round ended with one router marker, ``Short ... srcs: net:_06650_
net:c1_skip1_low`` at (9.931, 35.046) - (9.968, 35.064) um on M2, and
``eco/c1_route.tcl`` stopped the recipe. With each such marker made a
keep-out for the next round, rounds 2 to 6 (run by hand with the recipe's
commands) each ended on the same short 0.108 um further east, the last
against the keep-outs themselves, so the patched net reaches its pin
only across the held net's M2 wire. C1 was not finished and its sign-off
did not run.

C1 on C0's final database
-------------------------

``eco/c1_route.tcl`` now releases a held net that a round finds shorted to
a patched net, if that net is no clock net and its wiring lies wholly on
M1 to M4: the next round takes up its wires and routes it with the patch,
and the splice and the finished database's check take it as a routed net.
In a session of its own on the patched layout above, with ``_06650_``
released, the router ended with no marker.

``make signoff-c1`` on C0's final database (the one whose release run
passed 31 checks) ran beside that release run. The patch took the same
spares (``spare_2_SDFHx1_0`` and ``spare_40_SDFHx1_0`` for the two
registers). Round 1 ended on the same short, ``_06650_`` against
``c1_skip1_low`` at (9.931, 35.046) um on M2, and released ``_06650_``;
round 2 routed to no router marker, and the finished database's check
found 16 convex-corner markers near patched nets, which became keep-outs.
Round 3 ended on a spacing marker between ``c1_sign0_clamped_n`` and
lane 1's coefficient macro and on two end-of-line markers between the
patched net ``_25841_`` and a keep-out at (159.125, 35.802) um on M2;
round 4 ended on those two end-of-line markers alone, which the router
counts against the keep-out, which is no metal. The script now leaves
such markers to the finished database's check; the recipe was stopped in
its fifth round, and rounds 5 and 6, the recipe's last line and ``make
signoff-c1-run`` ran by hand with the recipe's commands at ``2d0f2c4``.

Round 5 ended on the same two end-of-line markers, now left to the
finished database's check, and was spliced; that check found 4
convex-corner markers on M2 and M3 near patched nets (one of them at
(11.183, 35.226) um between ``_20816_`` and ``spare_0_low``), none at
(159.125, 35.802) um, which became keep-outs for round 6, the recipe's
last. CI (``.ci/run`` from a clean clone with an empty HOME) passed at
``2d0f2c4`` in 29.6 minutes, beside that routing.

Round 6 ended with one such marker, ``Corner Spacing`` on M3 at (12.222,
34.151) um between the held net ``_06640_`` and ``c1_skip0_low``, 0.036 um
west of round 5's, and the recipe stopped after its six rounds. The
router applies that rule between two routed wires but not between a
routed and a held one, so ``eco/c1_markers.tcl`` now releases a held net
that such a marker pairs with a patched net, under the same terms as the
route script, in place of a keep-out. The check of round 6's database was
run again with it (its keep-out taken out of the list), released
``_06640_``, and a seventh round was run by hand with the recipe's
commands at the commit that adds the rule.

Round 7, with ``_06650_`` and ``_06640_`` routed with the patch, ended on
the two end-of-line markers against the keep-outs alone; its finished
database had one marker left, ``Corner Spacing`` on M3 at (25.074,
34.925) um between the held net ``_21402_`` and ``c1_skip_low_any``, and
the check released ``_21402_``. The finished database's markers on
patched nets over the rounds: 16 (round 2), 4 (5), 1 (6), 1 (7). C1 was not
finished, and its sign-off and frozen check did not run.

C0's ECO with a repeater on the long ring_clk net
-------------------------------------------------

The net that failed C0's clock-net check, ``clknet_3_7__leaf_ring_clk``,
has its BUFx12 at (211.6, 24.7) um, in the gap between lane 1's CDF banks
2 and 3, with a dummy load (``clkload330``, INVx1) beside it, and its two
leaf buffers, ``clkbuf_leaf_13_ring_clk`` and ``clkbuf_leaf_12_ring_clk``,
at (285.0, 25.0) and (286.2, 28.2) um, east of bank 6. Banks 3 to 6 of lane
1 (y 2.2 to 35.8 um) stand between them, so the routed wire climbs on M5
to y 35 and then 44 um, crosses on M6 and comes down at x 282.4 um: 116.1
um (M5 39, M6 75), against 78 um between the pins. At SS the driver's
output switches in 38.7 ps and the leaf inputs in 85.8 ps, so the wire
makes the slew and a stronger driver would not mend it.

``c0/clock_split.tcl`` walks a named clock net's routed wire from the
driver, finds the point halfway along the path to the farthest load, puts
a repeater of the driver's master there (``clkbuf_split_N``), hangs the
loads beyond that point on it and leaves the others on the driver. Both
nets are renamed (``_near``, ``_far``) so that the sign-off parasitics read
after it hold nothing for them. ``make c0-eco`` runs it from the ECO's
pre-estimate hook, after the register moves, for
``clknet_3_7__leaf_ring_clk`` (``C0_CLOCK_SPLIT_NETS``). On the ECO's start
database it logged::

   ECO: clknet_3_7__leaf_ring_clk split by clkbuf_split_0 (BUFx12_ASAP7_75t_L) at 246.7, 41.9 um, 57.5 um along its 114.9 um path; clkbuf_leaf_13_ring_clk, clkbuf_leaf_12_ring_clk on clknet_3_7__leaf_ring_clk_far

The point lies in the channel between the two rows of banks, above the gap
between banks 4 and 5.

The first ECO with it, from the same start database with the commands of
``make c0-eco`` at ``8631cdc``, stopped at its estimate with ``[ERROR
EST-0005] Run global_route before estimating parasitics for global
routing``. The global router takes its routes from the database's guides
only once every routed net has some; until the first query after
incremental routing starts it holds none, and the new net had no guides.
Sessions of their own on the start database showed the query answering
true once the guides were loaded before the split, and false when the
split came first. The script now gives the new net a copy of the old
net's guides (``76a7117``); the incremental router routes both nets again
at the end, since their pins changed after it started.

The ECO from the same start with those commands at ``76a7117``, its first
attempt given the pin file of the earlier attempts
(``spare_19_SDFHx1_1/SE``), ran by hand as before. It moved the same 33
registers, split the net as above, repaired to +18.5 ps of setup and +5.4
ps of hold on its estimates, and logged ``ECO: 49 cells added, 0 removed,
3 resized, 0 moved`` (the earlier 48 and the repeater) and ``ECO: 109 nets
to route again``. The global route of the changed nets ended with
congestion (total overflow 227: M2 53, M3 24, M4 39, M5 5, M6 106), and the
detailed route went from 665 markers after its first pass to none in 32
minutes at 10 threads, peaking at 25.0 GB (``ECO: detailed route left no
markers``). The repeater stands at (246.3, 41.7) um.

``make signoff-c0-run`` (``--release``) on that database, at ``5def836``,
at 6 threads beside C1's routing, printed ``SIGNOFF PASS esker_ec_c0: 31
passed; not applicable: antenna, rebuilt, levels``, with ``PASS record 19
of 19``, in 58 minutes with its project checks. Setup (func) +19.8 /
+201.3 / +276.7 ps at SS / TT / FF, hold +18.7 / +11.2 / +4.9 ps, 79.1 mW
at TT on the workload, IR drop 1.01% (VDD) and 0.87% (VSS), 7,938.1 um2 of
cells, worst clock-pin transition 26.8 ps at TT (limit 60), port registers
within 15.1 ps of the mean clock arrival at SS (limit 55.5). Its project
checks passed (``project checks c0: PASS``), ``make clock-slews`` among
them::

   clock slews: PASS SS func: 1148 nets, 10156 pins, 7522 sinks, 1107 buffers and inverters, 39 gates, 340 dummy loads; 0 pins over 80 ps (port 0, upper 0, leaf 0, feed 0, gated 0, sink 0); worst 62.0 ps at clkbuf_leaf_11_ring_clk/A on clknet_3_3__leaf_ring_clk
   clock slews: PASS TT func: ... worst 53.0 ps at clkbuf_7_102_0_g_lane[1].u_binarizer.clk/A on clknet_4_12_0_g_lane\[1\].u_binarizer.clk
   clock slews: PASS FF func: ... worst 50.9 ps at clkbuf_7_102_0_g_lane[1].u_binarizer.clk/A on clknet_4_12_0_g_lane\[1\].u_binarizer.clk

The ``shift`` lines are the same. At SS the two halves of the split net
reach 37.4 ps (``_near``, 57.7 um: M2 14, M3 9, M4 17, M5 14, M6 4) and
28.9 ps (``_far``, 56.9 um: M4 2, M5 17, M6 38). ``make signoff-c0-run``
printed ``make signoff-c0-run: PASS``: C0 is signed off. ``make c0-views
c0-views-readback`` on the same database and run, one corner a session,
printed ``readback c0: PASS``: 10, 22 and 12 rows passed at SS, TT and FF,
none failed, the view at most 1.1 ps optimistic against flat timing.

C1 on C0's signed-off database
------------------------------

``make signoff-c1`` at ``5def836`` (ten routing rounds allowed) started on
C0's final database once C0's ECO had ended, beside C0's release run. The
patch took the same spares as before (``register
u_input.error_event\[2\]$_SDFF_PP0_ on spare_2_SDFHx1_0``, ``register
u_regs.errors\[3\]$_SDFF_PP0_ on spare_40_SDFHx1_0``). Rounds took 10 to
12 minutes at 10 threads, peaking at about 6.3 GB:

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Round
     - Held nets released
     - Keep-outs
     - End
   * - 1
     - 0
     - 0
     - router: short on M2 at (9.931, 35.046) um, ``_06650_`` and ``c1_skip1_low``; ``_06650_`` released
   * - 2
     - 1
     - 0
     - router clean; finished database: 16 convex-corner markers on patched nets, 12 held nets released, 4 keep-outs
   * - 3
     - 13
     - 4
     - router clean; finished database: 7 markers, 7 held nets released
   * - 4
     - 20
     - 4
     - router clean; finished database: 4 markers, 3 held nets released, 1 keep-out
   * - 5
     - 23
     - 5
     - router: metal spacing on M2 at (50.740, 39.411) um between ``c1_sign0_clamped_n`` and lane 1's coefficient macro ``g_lane[1].u_coef0.u_macro``, at its east edge; keep-out
   * - 6
     - 23
     - 6
     - router: the same marker at (50.740, 39.294) um; keep-out
   * - 7
     - 23
     - 7
     - router: the same marker at (50.740, 39.186) um; keep-out
   * - 8
     - 23
     - 9
     - router clean; finished database: 1 marker, ``Corner Spacing`` on M3 at (65.538, 33.107) um between ``c1_skip0_clamped_n`` and ``u_input.beat_index[5]``; keep-out
   * - 9
     - 23
     - 10
     - router clean; finished database: 0 markers on patched nets (``C1 routing: no marker on a patched net after round 9``)

Each keep-out of the macro marker's box alone moved the marker 0.108 to
0.117 um south along the macro's east edge. ``eco/c1_route.tcl`` now
keeps the patch off the nearest edge of a macro that a router marker names,
on the marker's layer, with a strip 0.1 um wide (``21b8dd1``). The running
recipe read the script anew for rounds 8 and 9, but round 7 had already
written its marker's box, so the strip for lane 1's coefficient macro (M2,
50.740 to 50.840 um by 2.160 to 44.160 um, as the rule's code gives it for
that marker) was added to the keep-out list by hand before round 8 started;
round 8 had no router marker. From scratch, the recipe would lay the strip
after round 5, so its later rounds would differ from these.

C1's sign-off run
-----------------

After round 9 the recipe wrote C1's final database, and ``make
signoff-c1-run`` (``--release``, 6 threads) printed::

   SIGNOFF FAIL esker_ec_c1 (not signed off): 28 passed; failed: frozen, electrical, record; not applicable: antenna, rebuilt, levels

Equivalence against C1's synthesized netlist passed (161 of 161 outputs,
7,475 of 7,475 register next states, 7,322 clocks and resets, 2,636 macro
inputs), as did the bench, coverage (99.0% and 99.4%), mutants (28 of 30,
19 of 20), gate simulation, routing, DRC, LVS, slack and clocks: setup
(func) +19.8 / +201.4 / +276.7 ps at SS / TT / FF, hold +18.7 / +11.2 /
+4.9 ps, 79.1 mW at TT, IR drop 1.01% and 0.87%. The three failures:

* ``frozen``, 13 of 17 items: ``base_layers``, ``clock_tree`` (``frozen.except
  allows 4 changes``), ports, pins, pin order, outline, M7 to M9 and V6 to
  V8 have 0 changes, and no exception name goes unmatched; M5, M6, V4 and
  V5 have 3 changes each, on the nets ``net19510``, ``net19523`` and
  ``net19529`` (``VIA45 gone from 32.796 33.276``, ``VIA56 gone from
  32.796 36.496`` and likewise). Its figures: ``cells_added`` 2,
  ``cells_removed`` 4, ``cells_resized`` 0, ``cells_moved`` 0,
  ``nets_rerouted`` 75.
* ``electrical``: at SS in both modes, 5 pins over the data limit of 140
  ps, worst ``place19510/A`` at 168.5 ps and ``spare_2_INVx1_2/Y`` at
  165.6 ps; TT and FF pass (worst 113.9 and 117.2 ps).
* ``record``: ``excepted_endpoints`` 1,202 against 1,137 recorded on the
  spare build (within 2%).

The three nets are the descriptor register hold-loop buffers' outputs that
the patch splits: in C0, ``net19510`` joins ``place19511/Y`` and
``_60104_/A`` near x = 20 um to ``place19510/A`` at x = 66.7 um, and its
route crosses lane 1's coefficient macro (x 34.0 to 50.7 um) on M6, from
a via stack at (32.796, 33.276) um to one at x = 66.732 um. The patch moves
``place19510/A`` to the clamped net ``c1_skip0_clamped_n``, driven by
``spare_2_INVx1_2`` in island 2, and takes up the wires of both nets. C1's
router may use M2 to M4 only, over which the macro is closed, so the
clamped net goes round the macro, and ``place19510/A`` and the driver's
output reach 168.5 and 165.6 ps at SS; ``net19510`` loses its M4 to M6 via
stacks and its M6 wire, which the frozen check counts on M5, M6, V4 and V5.
``net19523`` (to ``place19523/A``, now on ``c1_sign0_clamped_n``) and
``net19529`` (to ``place19529/A``, now on ``c1_skip1_clamped_n``) are the
same. On the earlier spare build the frozen check passed with these
layers, so the patched nets there had no wiring above M4. A patch that keeps C0's
layers above M4 must give each moved load its old bridge over the macro:
cut the old net on M4 at the via stack's foot and join the clamped net
there, so that the M6 wire and both stacks serve the moved load as
before. Neither the patch nor the routing does that yet, so C1 is not
signed off.

C1's project checks passed (``project checks c1: PASS``): its clock nets
reach at most 62.2 / 53.0 / 50.9 ps at SS / TT / FF, hold cells are 3.55%
of the cell area and SLVT cells 6.41%, and ``make c1-layers`` counts the
wiring against C0's: M2, M3 and M4 gain 265.9, 227.9 and 277.0 um, M5 and
M6 lose 6.5 and 112.7 um, V4 and V5 lose 6 vias each, M7 is unchanged.
``make signoff-c1-run`` printed ``make signoff-c1-run: FAIL``.

The frozen check's count of 4 removed cells against 2 added: its own
listings of both layouts (``frozen/start.txt``, ``frozen/final.txt``)
hold 143,303 instances each, the same but for ``spare_2_SDFHx1_0`` and
``spare_40_SDFHx1_0``, which C1 holds as
``u_input.error_event[2]$_SDFF_PP0_`` and ``u_regs.errors[3]$_SDFF_PP0_``
at the same places. Its netlists of both (``frozen/start.v``,
``frozen/final.v``) differ in those two names and in two revision cells,
``u_regs.u_revision[0].u_bit.u_high`` (TIEHIx1) and
``u_regs.u_revision[1].u_bit.u_low`` (TIELOx1), which drive bit 0's and
bit 1's value nets in C0 and are written with no connection in C1, where
the straps of bits 0 and 1 have moved to the other cell of each pair. The
two extra removals are therefore these two tie cells, which stay placed
where they were: no change to the base layers, and none to the clock tree.

C1 with C0's bridges kept
-------------------------

``eco/c1_bridge.py`` (``b3cc94a``) gives each moved pin the wiring above
M4 that reached it in C0: for ``net19510``, ``net19523`` and ``net19529``
it printed, in ``make c1-eco`` in the C0 working build at ``b3cc94a``::

   c1_bridge: net19510's wiring above M4 goes to c1_skip0_clamped_n: 7 statements held, 7 below them to place19510/A; feet at 32.796 33.276
   c1_bridge: net19523's wiring above M4 goes to c1_sign0_clamped_n: 7 statements held, 6 below them to place19523/A; feet at 17.388 33.036
   c1_bridge: net19529's wiring above M4 goes to c1_skip1_clamped_n: 9 statements held, 6 below them to place19529/A; feet at 18.204 32.22

The router joined each clamped net to its foot on M4. The recipe's ten
rounds (10 to 13 minutes each at 10 threads) ended with ``C1 routing:
markers on patched nets after 10 rounds``:

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Round
     - Held nets released
     - Keep-outs
     - End
   * - 1
     - 0
     - 0
     - router: short on M2 at (9.931, 34.902) um, ``c1_skip1_low`` and the clock net ``clknet_leaf_10_clk_regs``; keep-out
   * - 2
     - 0
     - 1
     - router: short on M2 at (10.039, 35.046) um, ``_06650_`` and ``c1_skip1_low``; ``_06650_`` released
   * - 3
     - 1
     - 1
     - router clean; finished database: 13 markers on patched nets, among them ``Min Area`` on M4 at ``c1_skip0_clamped_n``'s foot (32.749, 33.264) um; 9 held nets released, 4 keep-outs
   * - 4
     - 10
     - 5
     - router: 3 markers against the keep-outs alone (the foot's keep-out); finished database: 5 markers
   * - 5
     - 14
     - 6
     - the same at the router; finished database: 4 markers
   * - 6
     - 17
     - 7
     - finished database: 10 markers
   * - 7
     - 24
     - 8
     - finished database: 6 markers
   * - 8
     - 29
     - 8
     - finished database: 5 markers
   * - 9
     - 33
     - 9
     - finished database: 6 markers
   * - 10
     - 39
     - 9
     - finished database: 5 markers; the recipe stops

From round 4 on, every marker in the finished databases (41 in rounds 4
to 10) is a convex-corner spacing marker, 15 on M2 and 26 on M3, each on a
net routed in that round; 40 of them lie in island 2's neighbourhood (x
11 to 31 um, y 32.7 to 38.4 um), where the patch's gates and two of the
feet stand, and one at x = 112.2 um on ``c1_error_event_q2_n``. The router does not apply that rule between a
routed and a held wire. Each release lets the router move the released
net's wiring, and the next round finds markers at its neighbours, so the
count does not fall. The keep-out made from round 3's
``Min Area`` marker covers ``c1_skip0_clamped_n``'s foot, the pin that the
router must reach there, so from round 4 on the router reports its short
and end-of-line markers against that keep-out (judged again in the
finished database, where the foot is clean).

Round 9's finished database (``6_1_fill.odb``, copied as a ``6_final.odb``
of its own) was given to ``signoff run signoff/esker_ec_c1.toml --only
frozen,electrical``, which printed::

   PASS  frozen       17 of 17 items passed, 218 s
   FAIL  electrical   11 of 13 items passed, 412 s
           fail slew/func/SS: 4 pins over; worst place19523/A 0.1782 ns (at most 0.14), spare_2_NAND2x1_2/Y 0.1772 ns (at most 0.14)

So the bridges keep M5 to M9 and V4 to V8 as in C0. The clamped nets'
spare drivers, an INVx1 and a NAND2x1, now drive the kept M6 wire and
its stacks, but from island 2 each first reaches its foot on M2 to M4
(10.5 um west for ``c1_sign0_clamped_n``), and at SS that leaves four
pins over the 140 ps data limit; in C0 the same wire had a BUFx2 repeater
of the LVT library behind it. C1 stays not signed off: its patch needs
stronger drivers on the three bridged nets, and its routing needs a rule
that ends the corner-spacing markers between routed and held wires in
island 2's neighbourhood.

C1 with repeaters on the bridged nets
-------------------------------------

``eco/c1_patch.tcl`` now drives each bridged net from a spare repeater
beside its gate: ``skip0_clamped_n`` and ``skip1_clamped_n`` from a BUFx4,
``sign0_clamped_n`` from a BUFx2. ``make c1-eco`` in the C0 working build,
with this patch and the scripts of ``b3cc94a``, printed among its
placements::

   C1 patch: skip0_clamped_inv INVx1_ASAP7_75t_R on spare_0_INVx1_2
   C1 patch: skip0_clamped_n BUFx4_ASAP7_75t_R on spare_0_BUFx4_0
   C1 patch: skip1_clamped_inv INVx1_ASAP7_75t_R on spare_0_INVx1_0
   C1 patch: skip1_clamped_n BUFx4_ASAP7_75t_R on spare_2_BUFx4_0
   C1 patch: sign0_clamped_nand NAND2x1_ASAP7_75t_R on spare_0_NAND2x1_1
   C1 patch: sign0_clamped_n BUFx2_ASAP7_75t_R on spare_0_BUFx2_1
   C1 patch: error_event_far_n BUFx4_ASAP7_75t_R on spare_3_BUFx4_0

and 59 nets to route. The first repeater of the error event's chain, which
took island 2's BUFx4 before, now stands in island 3. Its rounds:

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Round
     - Held nets released
     - Keep-outs
     - End
   * - 1
     - 0
     - 0
     - router: short on M2 with ``_06650_``; released
   * - 2
     - 1
     - 0
     - router clean; finished database: 10 markers on patched nets
   * - 3
     - 9
     - 2
     - router clean; finished database: 6 markers
   * - 4
     - 14
     - 3
     - router clean; finished database: 7 markers
   * - 5
     - 19
     - 5
     - router clean; finished database: 3 markers
   * - 6
     - 21
     - 6
     - router clean; finished database: 1 marker
   * - 7
     - 22
     - 6
     - router clean; finished database: 1 marker, ``Corner Spacing`` on M4 at (23.246, 33.048) um
   * - 8
     - 23
     - 6
     - router clean; finished database: 4 markers
   * - 9
     - 26
     - 7
     - router clean; finished database: 3 markers
   * - 10
     - 29
     - 7
     - router clean; finished database: 6 markers; ``C1 routing: markers on patched nets after 10 rounds``

Every marker of rounds 2 to 10 is a convex-corner spacing marker.

Round 3's finished database, copied as a ``6_final.odb`` of its own, was
given to ``signoff run signoff/esker_ec_c1.toml --only
frozen,electrical``::

   PASS  frozen       17 of 17 items passed, 197 s
   PASS  electrical   13 of 13 items passed, 380 s

At SS the worst pin is ``place15688/A`` at 125.8 ps (limit 140), in both
modes, outside the patch. Timing, equivalence and the other checks were
not run on it. The corner-spacing markers of the routing rounds remain;
they keep C1 from a final database.
