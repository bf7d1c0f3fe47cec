===================
C0 with spare cells
===================

Release 2.1 rebuilds C0 with a metal-programmable revision field and spare
cell islands, so that C1 can be made by a change of metal alone. The RTL
patch adds the 16 revision bit pairs (``u_regs.u_revision[n].u_bit``), and
C0's own hooks keep them, build the islands and fix both in place:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hook
     - Work
   * - ``c0/floorplan.tcl``
     - marks the 32 revision cells ``dont_touch`` before the tie fanout
       repair, and stops if it finds another count
   * - ``c0/spares.tcl`` (after global placement)
     - moves each unloaded revision cell beside its partner, builds the
       islands, connects their supplies and stitches the scan chains
   * - ``c0/fix_spares.tcl`` (after detailed placement)
     - fixes the spare and revision cells where legalization put them
   * - ``c0/cts.tcl``, ``c0/post_cts.tcl``
     - give islands far from their leaf a clock buffer, and mark the spare
       flops ``dont_touch`` once the tree is built
   * - ``c0/grt.tcl``, ``c0/post_grt.tcl``, ``c0/release_spares.tcl``,
       ``c0/final_report.tcl``
     - release the spare flops for the timing repair after global routing
       and for the timing ECO, and mark them again after it

Every figure below comes from one ``make signoff-c0 SIGNOFF_FLAGS=`` in the
working build at commit ``a818a3e``, on A0's placement rebuilt in the same
build (its ``3_place.odb`` equal to the reference build's by MD5), at 6
threads for placement and the tree and 10 for routing. The placement and
clock tree figures come from the stage runs of the same settings before it.

Revision field
==============

Global placement put the unloaded cell of each pair 8.7 to 51.8 um from
its partner (R30). The hook moves it beside the loaded cell, and after
legalization the centres of each pair lie at most 2.3 um apart::

   Revision: bit  0 strapped to TIEHIx1_ASAP7_75t_R u_regs.u_revision[0].u_bit.u_low moved 29.3 um beside it
   Revision: bit 15 strapped to TIELOx1_ASAP7_75t_R u_regs.u_revision[15].u_bit.u_high moved 51.8 um beside it
   Revision: 16 pairs, field 0x0001
   Revision: 32 cells fixed; the centres of each bit's two cells lie at most 2.322 um apart

The floorplan hook was seen to stop on a netlist with bit 7's TIEHIx1
taken out::

   [ERROR FLW-0994] Found 31 revision cells, where the RTL gives 32.

Islands
=======

The core (329.9 x 82.1 um) falls into 17 columns of 20 um and 4 rows of
20.52 um. After global placement 52,463 cells stood in them, and 64 bins
held 100 cells or more, which gave 83 islands. Each island holds the 24
cells of the specification's table, 2.595 um2.

.. list-table:: Spares by type
   :header-rows: 1
   :widths: 40 20 20

   * - Cell
     - Cells
     - Area (um2)
   * - SDFHx1_ASAP7_75t_R
     - 166
     - 60.51
   * - NAND2x1_ASAP7_75t_R
     - 249
     - 21.78
   * - NOR2x1_ASAP7_75t_R
     - 249
     - 21.78
   * - AOI21x1_ASAP7_75t_R
     - 166
     - 19.36
   * - OAI21x1_ASAP7_75t_R
     - 166
     - 19.36
   * - AOI22x1_ASAP7_75t_R
     - 83
     - 12.10
   * - OAI22x1_ASAP7_75t_R
     - 83
     - 12.10
   * - INVx1_ASAP7_75t_R
     - 249
     - 10.89
   * - BUFx2_ASAP7_75t_R
     - 166
     - 12.10
   * - BUFx4_ASAP7_75t_R
     - 83
     - 8.47
   * - HB1xp67_ASAP7_75t_R
     - 166
     - 9.68
   * - TIELOx1_ASAP7_75t_R
     - 83
     - 3.63
   * - TIEHIx1_ASAP7_75t_R
     - 83
     - 3.63
   * - All
     - 1,992
     - 215.40

The islands by bin, as islands (placed cells in the bin); row 0 is the
south quarter, and a dash marks a bin under 100 cells:

.. list-table:: Islands by bin
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Column (x, um)
     - Row 0
     - Row 1
     - Row 2
     - Row 3
   * - 0 (2 to 22)
     - -
     - 1 (850)
     - 1 (584)
     - -
   * - 1 (22 to 42)
     - -
     - 1 (404)
     - 1 (430)
     - 1 (127)
   * - 2 (42 to 62)
     - 1 (368)
     - 1 (533)
     - 1 (514)
     - -
   * - 3 (62 to 82)
     - 1 (327)
     - 1 (353)
     - 1 (862)
     - 1 (944)
   * - 4 (82 to 102)
     - 2 (1,150)
     - 2 (1,138)
     - 2 (1,670)
     - 2 (1,660)
   * - 5 (102 to 122)
     - 2 (1,573)
     - 2 (1,732)
     - 2 (1,571)
     - 2 (1,585)
   * - 6 (122 to 142)
     - 2 (1,330)
     - 2 (1,250)
     - 2 (1,250)
     - 1 (889)
   * - 7 (142 to 162)
     - 1 (336)
     - 1 (650)
     - 1 (597)
     - 1 (335)
   * - 8 (162 to 182)
     - 1 (266)
     - 1 (628)
     - 1 (439)
     - 1 (349)
   * - 9 (182 to 202)
     - 1 (603)
     - 1 (955)
     - 1 (849)
     - 1 (663)
   * - 10 (202 to 222)
     - 1 (317)
     - 1 (670)
     - 1 (524)
     - 1 (441)
   * - 11 (222 to 242)
     - 1 (489)
     - 1 (913)
     - 1 (812)
     - 1 (663)
   * - 12 (242 to 262)
     - 1 (302)
     - 1 (697)
     - 1 (581)
     - 1 (425)
   * - 13 (262 to 282)
     - 1 (588)
     - 2 (1,075)
     - 1 (834)
     - 1 (299)
   * - 14 (282 to 302)
     - 2 (1,263)
     - 2 (1,472)
     - 2 (1,506)
     - 1 (789)
   * - 15 (302 to 322)
     - 2 (1,506)
     - 2 (1,357)
     - 2 (1,188)
     - 2 (1,624)
   * - 16 (322 to 332)
     - 1 (637)
     - 1 (475)
     - 1 (451)
     - 1 (686)

Where islands stand
-------------------

At the bins' centroids the farthest logic cell, an input buffer by the
west edge in a bin of under 100 cells, lay 28.7 um from an island, and 837
cells lay beyond 20 um. An island whose own cells reach past
20 um is therefore drawn from its centroid toward the point that minimizes
its farthest cell's distance, in sixteenths of the way, until that cell is
within 20 um; 19 islands moved 0.1 to 10.3 um so.

Islands also keep out of the macro halos, the soft blockages at the CDF
pin channel mouths, and the pin channels themselves. The first build let
an island into the 4 um strip left between the halos of lane 1's banks 4
and 5. Its flops shared a leaf of the register tree with three other
islands of the bank row, and the leaf's global route went round the banks
on M2 along the die edge::

   clock slews: FAIL SS func (estimate after global_routing): ... worst 71.4 ps at spare_51_SDFHx1_0/CLK on clknet_leaf_129_clk_regs

With the channels kept out, six islands moved 21.5 to 24.0 um to the central
band beside the mouths, 14 moved out of keep-out areas in all, and the
bank clock gates and hold cells deep in the channels are the cells left
farthest::

   Spares: 83 islands in 64 of 68 bins of 20.0 x 20.52 um, from 52463 placed cells; 14 moved
   Spares: 1992 cells, 215.40 um2, 2.97% of 7242.7 um2 of standard cells
   Spares: farthest logic cell g_lane[0].u_cdf.g_bank[5].u_bank.u_write_gate.u_cell at (250.0, 82.4 um), 23.4 um from an island; 535 of 52463 cells beyond 20 um
   Spares: 1992 cells of 83 islands fixed; the widest island, 8, spans 5.67 x 1.62 um

These figures are taken at the islands' points after global placement. On
the placed database, from each island's legalized centre, 542 cells lie
beyond 20 um in the channels and 2 elsewhere, the farthest a wire
repeater that the placement repair added by the west edge after the
islands were built, 26.1 um from an island.

On the final database the hold and repair buffers added after the islands
bring the count to 577 cells beyond 20 um (568 in the channels), the
farthest a hold buffer (``hold20325``) by lane 1's coefficient buffer 0,
29.6 um from an island.

Scan chains
-----------

The 166 spare flops join chains 0 to 10, and the floorplan check and the
scan shift simulation pass on the placed database::

   Scan: 7414 scan flops, 7204 on clk and 210 on ring_clk, 5 plain flops left out
   Scan: core chains 654 to 655 flops, a spread of 0.15%
   24 passed, 0 failed                                            (floorplan check)
   core chains 654 to 655 stages, spread 0.15%: PASS
   core stages 7204 of 7204 clk scan flops, 0 scan flops on neither clock: PASS

Release 2.0's C0 had 7,248 scan flops; the 166 spare flops make 7,414.

Clock tree
==========

The register tree has no leaves among the CDF banks, whose registers are
all behind the lane gates. With the channels kept out, the tree builder
put the spare flops of three gaps between lane 1's banks on one leaf
again, and its route reached 108.6 ps at SS. Taking the spare flops off
the clock for the tree and hanging them on the nearest leaf after it left
some 55 to 75 um from their leaf buffer and setup at -11.2 ps after the
tree, and a buffer for each island more than 25 um from a leaf (35
islands) gave -17.8 ps, against +0.2 ps with the flops as sinks. The tree
therefore keeps them as sinks, and the post-tree hook gives the flops of an island more than 20 um from their leaf
buffer a BUFx12 beside the island, fed from the net above that leaf. It
did so for 13 islands::

   Clock: clkbuf_spare_51 drives 1 spare flops of island 51, fed from clknet_6_57__leaf_clk_regs above clkbuf_leaf_130_clk_regs
   Clock: 13 spare islands given a clock buffer of their own
   clock slews: PASS SS func (estimate after global_routing): 1041 nets, 9869 pins, 7455 sinks, 1000 buffers and inverters, 39 gates, 334 dummy loads; 0 pins over 65 ps ... worst 58.7 ps at clkbuf_spare_51/A on clknet_6_57__leaf_clk_regs

Spare flops and timing repair
-----------------------------

The spare flops are marked ``dont_touch`` after the tree is built (R32).
The first global route then stopped in its timing repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_47_SDFHx1_1/SI' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net21541

Hold repair buffers a scan input in front of its pin, which a
``dont_touch`` flop refuses. C0's global route hooks therefore release the
166 spare flops for the repair and mark them again after it, checking that
each is still a fixed SDFHx1_ASAP7_75t_R on a clock net. The timing ECO
repairs a copy of the routed database with the flops released
(``c0/release_spares.tcl``), and the final report's hook marks them in
the final database.

Timing against release 2.0
==========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (SS setup / FF hold, ps)
     - 2.0's C0
     - C0 with spares
   * - Detailed placement, ideal clocks
     - +37.1
     - -15.3 (-13.3 without the islands)
   * - After the tree and its repair
     - -3.5 / not recorded
     - +0.2 / +10.0
   * - After global route and its repair
     - -12.5 / +10.0
     - +9.1 / +10.0
   * - Routed, sign-off extraction, before the ECO
     - +7.4 / -7.0
     - -0.2 / -4.3

The worst path at placement is the lane 0 symbol count into
``u_regs.symbols[31]``, as after 2.0's global route. A placement of the
same netlist without the islands (the flow's own hooks, same settings)
gave -13.3 ps on that path, against -15.0 ps with islands in the channels
and -15.3 ps as built, so the islands cost about 2 ps there; the rest of
the difference to 2.0 follows the new netlist.

``scripts/path_positions.tcl`` lists that path with each cell's type and
place. It was run on the placed C0 of the clean ``make signoff-c0`` at
``667e16e`` (slack -15.3 ps, as in this build) and on a placement of
release 2.0's C0 made from ``v2.0`` on the same machine (``make
c0-place``, slack +37.1 ps, as in 2.0's record); both start from the same
A0 placement (``3_place.odb`` MD5 ``8c197e4f``). In both, the path leaves
a lane 0 CDF stage flop near x 155 to 176 um, runs east to logic at x 296
to 309 um and back west to the registers, and ends in a chain of OR gates
(mostly OR3x1, SLVT) that ripples into ``symbols[31]``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Into ``u_regs.symbols[31]``
     - 2.0's C0
     - C0 with spares
   * - start flop, its clock to output
     - ``in_last``, 61.3 ps
     - ``in_valid``, 92.8 ps
   * - start flop to its first buffer
     - 3.0 um
     - 17.3 um
   * - OR chain, stages after its first, and their time
     - 16, 507.0 ps
     - 14, 561.1 ps
   * - time per chain stage
     - 31.7 ps
     - 40.1 ps
   * - chain cells' rows (y)
     - 44.8 to 48.9 um
     - 46.7 to 52.4 um
   * - arrival at ``symbols[31]/D``
     - 1015.8 ps
     - 1068.2 ps

So the placement's loss lies in the chain, whose stages take 8 ps more
each, and in a start flop placed 17 um from the buffer it drives. Why the
new netlist's chain is slower per stage (loads, wire, or the synthesis of
the read multiplexer around the revision field) is not examined.

Sign-off
========

The routed database had no router markers after iteration 6 (markers
18401, 2315, 1652, 21, 8, 8, 0; 25.8 minutes). The sign-off command's slack
check on it gave -0.2 ps of setup at SS and -4.3 ps of hold at FF on 9
endpoints, the worst a spare flop's scan output::

   fail hold/shift/FF: -0.004316 ns (at least 0), spare_35_SDFHx1_1/QN to g_lane[1].u_cdf.queue_record[155]$_DFF_P_/SI; 9 of 16277 endpoints miss, by 0.02341 ns in all

The timing ECO, on a copy with the spare flops released, mended them::

   ECO: before repair, on sign-off parasitics
   worst slack max -0.2
   worst slack min -4.3
   ECO: 46 cells added, 0 removed, 1 resized, 0 moved
   ECO: 93 nets to route again

and its markers fell 520, 32, 25, 1, 1, 0. The final report's hook found
every spare flop a fixed SDFHx1_ASAP7_75t_R on a clock net and marked it
again; all 1,992 spare cells and the 32 revision cells of the final
database are fixed and ``dont_touch``.

``make signoff-c0 SIGNOFF_FLAGS=`` then ran the sign-off and C0's project
checks::

   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 7805.6, recorded as 7570.3 (within 151)
   SIGNOFF FAIL esker_ec_c0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   24 passed, 0 failed                                   (floorplan, on the final database)
   14 passed, 0 failed                                   (scan shift)
   check_targets: 5 passed, 0 failed, 0 open at the slow corner
   check_targets: 5 passed, 0 failed, 0 open at the fast corner
   clock slews c0: SS: 1041 nets and 9869 pins in each mode; 0 pin slews over 80 ps in the two modes ... worst 75.2 ps at clkrep_1/A on clknet_3_1__leaf_ring_clk (func)
   project checks c0: PASS

The only miss is the record, since the spares add 3% to the cell area,
as the review foresaw (S6). ``signoff run signoff/esker_ec_c0.toml
--record`` on the same build then passed and wrote C0's rows:

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esker_ec_c0: 30 passed; not applicable: antenna, rebuilt, levels, record

Seven of C0's 17 rows changed (cell area, power, slacks, synthesized
cells, timed endpoints, wire length), and A0's and B0's rows are
unchanged.

A plain sign-off run on the same build against the committed rows then
passed the record too::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esker_ec_c0: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final database
     - 2.0's C0
     - C0 with spares
   * - Setup, func, SS / TT / FF
     - +13.5 / +206.9 / +289.0
     - +14.7 / +182.7 / +274.3
   * - Setup, shift, SS / TT / FF
     - +562.0 / +722.4 / +812.2
     - +480.6 / +667.4 / +773.8
   * - Hold, SS / TT / FF
     - +22.7 / +13.5 / +4.3
     - +18.0 / +11.5 / +5.1
   * - ``clk`` port registers, SS / TT / FF (within 55.5)
     - 15.6 / 11.1 / 10.3
     - 26.1 / 20.4 / 17.4
   * - Mean ``clk`` arrival, SS / TT / FF
     - 474.8 / 353.1 / 283.9
     - 473.6 / 351.9 / 282.7
   * - Clock skew (sign-off)
     - 81.2
     - 100.8
   * - Clock nets, worst at SS / TT / FF (at most 80)
     - 48.2 / 41.8 / 39.4
     - 75.2 / 65.0 / 60.6
   * - Clock pins at TT (at most 60)
     - 31.3
     - 32.6
   * - Data nets, worst at SS (at most 140)
     - 125.4
     - 125.6
   * - Power at TT, clock, total (mW)
     - 7.91, 77.69
     - 8.16, 78.10
   * - IR drop (worst rail)
     - 1.13%
     - 1.01%
   * - Hold cells, SLVT share
     - 3.05%, 6.29%
     - 3.27%, 6.78%
   * - Placed cells, standard-cell area
     - 56,528, 7,570.3 um2
     - 58,641, 7,805.6 um2
   * - Utilization
     - 55.6%
     - 56.5%

Times are in ps. The spares take 215.4 um2, 2.76% of the final 7,805.6 um2
of standard cells, and 1,992 of the 2,113 cells that C0 gained. The worst
setup path at SS runs from the port ``ctx_in_valid`` into
``u_ctx.words_due[4]``, and the worst hold path at FF is a scan link into
lane 1's forward FIFO. The workload draws 78.10 mW at TT against the goal
of 110 mW, 0.41 mW more than 2.0's C0, of which 0.25 mW is clock power:
the spare flops and their 13 island buffers are clocked at every edge.

The worst clock net is an upper net of the ``ring_clk`` tree, which holds
no spare flop, with 138.5 um of wire (75.2 ps at SS, against 48.2 ps for
2.0's worst net); the islands moved the ring node's placement, not its
tree's rules. The worst net of the register tree feeds
``clkbuf_spare_51`` over 127.3 um and reaches 58.0 ps at SS. Both are
under the 80 ps of the clock net check.

Open
====

* C0 releases the spare flops inside the repair after global routing and
  for the timing ECO, because hold repair cannot buffer a ``dont_touch``
  flop's scan input (RSZ-3006); the specification says so since
  ``ce87989`` ("Spare cells").
* The islands keep out of the CDF pin channels, so the bank clock gates
  and hold cells deep in a channel lie up to 23.4 um from an island at
  global placement, and later hold buffers up to 29.6 um.
* The tree builder still takes the spare flops as sinks, and 13 islands
  need a buffer of their own. A register tree with leaves among the CDF
  banks was not tried.
* The clock nets' worst figure rose from 48.2 to 75.2 ps at SS, under the
  80 ps limit. ``scripts/clock_net_spans.tcl`` on the tree stage's
  database of a clean ``make signoff-c0`` at ``667e16e`` (``4_cts.odb``;
  the net and repeater that this build's final check names are in it)
  shows why that net is long. The ``ring_clk`` registers lie in
  two groups, about 190 in the ring node at x 153 to 176 um and the 23
  ring output registers by the east edge at x 257 to 327 um, and the root
  buffer stands at x 247 um. The builder put one of the ring node's leaves
  (``clkbuf_leaf_2_ring_clk`` at x 159.7 um) and the repeater toward the
  east group (``clkrep_1`` at x 269.3 um) on the same level-3 net,
  ``clknet_3_1__leaf_ring_clk``, driven from x 213.9 um between them::

     clknet_3_1__leaf_ring_clk: driver clkbuf_3_1__f_ring_clk BUFx12_ASAP7_75t_L at (213.9, 28.8); 3 loads in x 159.1 to 269.3, y 27.9 to 30.6; farthest 56.7 um, clkbuf_leaf_2_ring_clk BUFx12_ASAP7_75t_L

  Why 2.0's C0 tree did not pair them is not examined: 2.0's C0 database
  was not rebuilt for the comparison.
