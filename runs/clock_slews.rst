Clock net transitions
=====================

The requirements hold clock nets to 80 ps of transition, and the
constraints carry it as ``set_max_transition -clock_path 80``. Sign-off's
clocks check judges the slew at the sinks at TT (60 ps), and its electrical
check holds the pins inside a tree to the data limit (200 ps for A0, 140 ps
for B0 and C0), so neither judges the 80 ps inside the trees. ``make
clock-slews`` does (``scripts/clock_slews.tcl``, summary by
``scripts/clock_slews.py``).

The check
---------

For each revision it reads the final database, the mode's constraints and
the sign-off run's parasitics of one corner in a session of its own, for SS,
TT and FF and for ``func`` and ``shift``. It walks the trees of ``clk`` and
``ring_clk`` in the database from the two ports, through buffers, inverters
and clock gates, to the pins that take the clock, and judges the rise and
fall slew at every pin of every net it reaches: the port net, the upper
levels, the leaf nets, the nets that feed a clock gate (``feed``), the nets
that a gate drives (``gated``) and the register and macro clock pins
(``sink``). It fails on a pin over 80 ps, on a timer clock network that
holds other nets than the walk, on a net whose pins differ between the
database and the timer, on a register or macro clock pin off the trees, on
a pin without a slew, on an unannotated clock net, and on a missing or
unread input. The tree stage and the global route stage run the same walk
in their own sessions on their estimates (``flow/clock_estimate.tcl``)
against a lower figure, as a forecast; the check on the final database
decides.

Release 1.1, measured
---------------------

``make clock-slews-set`` on the databases of release 1.1 (A0's final DEF
``7281719a...``, B0's ``b2d58fa5...``, C0's ``3be27356...``) with the
parasitics of their release sign-off runs. It fails on all three, which is
the check's bad input. The per-session lines:

.. code-block:: text

   clock slews: FAIL SS func: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 68 pins over 80 ps (port 0, upper 66, leaf 0, feed 0, gated 2, sink 0); worst 114.9 ps at clkbuf_0_g_lane[0].u_binarizer.clk/A on g_lane\[0\].u_binarizer.clk
   clock slews: FAIL SS shift: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 68 pins over 80 ps (port 0, upper 66, leaf 0, feed 0, gated 2, sink 0); worst 114.9 ps at clkbuf_0_g_lane[0].u_binarizer.clk/A on g_lane\[0\].u_binarizer.clk
   clock slews: FAIL TT func: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 33 pins over 80 ps (port 0, upper 33, leaf 0, feed 0, gated 0, sink 0); worst 94.7 ps at clkbuf_leaf_12_ring_clk/A on clknet_1_0__leaf_ring_clk
   clock slews: FAIL TT shift: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 33 pins over 80 ps (port 0, upper 33, leaf 0, feed 0, gated 0, sink 0); worst 94.7 ps at clkbuf_leaf_12_ring_clk/A on clknet_1_0__leaf_ring_clk
   clock slews: FAIL FF func: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 34 pins over 80 ps (port 0, upper 34, leaf 0, feed 0, gated 0, sink 0); worst 95.0 ps at clkbuf_leaf_0_clk_regs/A on clknet_4_0__leaf_clk_regs
   clock slews: FAIL FF shift: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 34 pins over 80 ps (port 0, upper 34, leaf 0, feed 0, gated 0, sink 0); worst 95.0 ps at clkbuf_leaf_0_clk_regs/A on clknet_4_0__leaf_clk_regs
   clock slews: FAIL SS func: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 68 pins over 80 ps (port 0, upper 66, leaf 0, feed 0, gated 2, sink 0); worst 114.8 ps at clkbuf_0_g_lane[0].u_binarizer.clk/A on g_lane\[0\].u_binarizer.clk
   clock slews: FAIL SS shift: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 68 pins over 80 ps (port 0, upper 66, leaf 0, feed 0, gated 2, sink 0); worst 114.8 ps at clkbuf_0_g_lane[0].u_binarizer.clk/A on g_lane\[0\].u_binarizer.clk
   clock slews: FAIL TT func: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 32 pins over 80 ps (port 0, upper 32, leaf 0, feed 0, gated 0, sink 0); worst 93.8 ps at clkbuf_leaf_13_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL TT shift: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 32 pins over 80 ps (port 0, upper 32, leaf 0, feed 0, gated 0, sink 0); worst 93.8 ps at clkbuf_leaf_13_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL FF func: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 33 pins over 80 ps (port 0, upper 33, leaf 0, feed 0, gated 0, sink 0); worst 94.9 ps at clkbuf_leaf_13_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL FF shift: 680 nets, 9111 pins, 7287 sinks, 466 dummy loads; 33 pins over 80 ps (port 0, upper 33, leaf 0, feed 0, gated 0, sink 0); worst 94.9 ps at clkbuf_leaf_13_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL SS func: 727 nets, 9224 pins, 7289 sinks, 483 dummy loads; 92 pins over 80 ps (port 0, upper 54, leaf 0, feed 38, gated 0, sink 0); worst 131.4 ps at clkbuf_leaf_50_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL SS shift: 727 nets, 9224 pins, 7289 sinks, 483 dummy loads; 92 pins over 80 ps (port 0, upper 54, leaf 0, feed 38, gated 0, sink 0); worst 131.4 ps at clkbuf_leaf_50_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL TT func: 727 nets, 9224 pins, 7289 sinks, 483 dummy loads; 58 pins over 80 ps (port 0, upper 35, leaf 0, feed 23, gated 0, sink 0); worst 128.2 ps at clkbuf_leaf_50_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL TT shift: 727 nets, 9224 pins, 7289 sinks, 483 dummy loads; 58 pins over 80 ps (port 0, upper 35, leaf 0, feed 23, gated 0, sink 0); worst 128.2 ps at clkbuf_leaf_50_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL FF func: 727 nets, 9224 pins, 7289 sinks, 483 dummy loads; 56 pins over 80 ps (port 0, upper 33, leaf 0, feed 23, gated 0, sink 0); worst 131.6 ps at clkbuf_leaf_50_clk_regs/A on clknet_4_1__leaf_clk_regs
   clock slews: FAIL FF shift: 727 nets, 9224 pins, 7289 sinks, 483 dummy loads; 56 pins over 80 ps (port 0, upper 33, leaf 0, feed 23, gated 0, sink 0); worst 131.6 ps at clkbuf_leaf_50_clk_regs/A on clknet_4_1__leaf_clk_regs

Both modes give the same pins; the clock trees see no case analysis. Pins
over 80 ps by class (``func``; ``gated`` counts the lane 0 gate's output
and the root buffer's input):

.. list-table::
   :header-rows: 1

   * - Revision
     - SS
     - TT
     - FF
   * - A0
     - 68 pins on 11 nets: upper 66, gated 2
     - 33 on 5 nets: upper 33
     - 34 on 5 nets: upper 34
   * - B0
     - 68 on 11 nets: upper 66, gated 2
     - 32 on 4 nets: upper 32
     - 33 on 4 nets: upper 33
   * - C0
     - 92 on 11 nets: upper 54, feed 38
     - 58 on 8 nets: upper 35, feed 23
     - 56 on 7 nets: upper 33, feed 23

No port net, leaf net or sink is over at any corner. The misses occur at
all three corners: the upper levels' wires dominate their slew, so FF is
hardly better than SS, and only the lane 0 gate's net, whose ICGx1 drives
the wire alone, falls under 80 ps at TT and FF.

The worst nets of each class at SS (the check's summary, ``func``):

.. list-table::
   :header-rows: 1

   * - Revision, class
     - Net
     - Driver, fanout
     - Wire, load
     - Slew
   * - A0 upper
     - ``clknet_1_0__leaf_ring_clk``
     - BUFx12, 8
     - 165.0 um, 43.8 fF
     - 105.3 ps
   * - A0 upper
     - ``clknet_4_1__leaf_clk_regs``
     - BUFx12, 9
     - 130.5 um, 31.4 fF
     - 98.2 ps
   * - A0 upper
     - ``clknet_4_0__leaf_clk_regs``
     - BUFx12, 12
     - 116.0 um, 30.3 fF
     - 97.0 ps
   * - A0 gated
     - ``g_lane[0].u_binarizer.clk``
     - ICGx1, 1
     - 33.6 um, 7.3 fF
     - 114.9 ps
   * - A0 leaf
     - ``clknet_macro_12``
     - BUFx12, 2
     - 3.5 um, 50.4 fF
     - 66.3 ps
   * - A0 port
     - ``clk``
     - port (BUFx2 driving cell), 1
     - 34.6 um, 4.9 fF
     - 42.9 ps
   * - B0 upper
     - ``clknet_4_1__leaf_clk_regs``
     - BUFx12, 9
     - 130.5 um, 31.4 fF
     - 98.3 ps
   * - B0 gated
     - ``g_lane[0].u_binarizer.clk``
     - ICGx1, 1
     - 33.6 um, 7.3 fF
     - 114.8 ps
   * - C0 feed
     - ``clknet_4_1__leaf_clk_regs``
     - BUFx12, 14
     - 146.9 um, 36.5 fF
     - 131.4 ps
   * - C0 feed
     - ``clknet_4_12_0_g_lane[1].u_binarizer.clk``
     - BUFx12, 14
     - 137.8 um, 47.1 fF
     - 102.1 ps
   * - C0 upper
     - ``clknet_4_0__leaf_clk_regs``
     - BUFx12, 13
     - 121.4 um, 36.4 fF
     - 124.9 ps
   * - C0 upper
     - ``clknet_1_0_0_ctx_clk``
     - BUFx12, 9
     - 164.1 um, 46.1 fF
     - 102.2 ps
   * - C0 port
     - ``ring_clk``
     - port (BUFx2 driving cell), 1
     - 32.2 um, 8.6 fF
     - 71.0 ps

Causes, by class:

* **Upper levels** (all three revisions). The nets that join a leaf of the
  tree builder's upper levels to its sink cluster buffers run 100 to 165 um,
  mostly on M6, with 8 to 16 loads. Two things make them long. The builder
  stops dividing a region once it holds at most 15 clusters, so a leaf net
  serves up to 15 (after clustering up to 25) buffers. And its obstruction
  handling moves branch points off the macros: the coefficient SRAMs fill
  the west end from x = 16 to 86 um, so the branch points for the
  registers west of and above them were moved to x = 88 to 101 um, and
  their nets ran back 90 um to buffers at x = 13 um. Where sinks of one
  small tree lie in two groups (``ring_clk``, ``ctx_clk``), the builder's
  branch points sit between the groups, and one net spans both.
* **Gated net** (A0, B0). The tree builder places the first buffer below a
  clock gate among the gate's sinks, so lane 0's ICGx1 drives 34 um to it.
* **Gate feeds** (C0). C0 hangs its macro gates on the nets above the
  leaves, which are those same long upper nets; a gate adds its branch and
  its 0.6 fF to a net of 14 loads over 147 um.

Release 2.0: the tree rules
---------------------------

Each idea was judged at the tree stage, from A0's placed database of
release 1.1, on the placement estimate at the slow corner against 65 ps
(15 ps under the limit), and the last three at global route as well. The
tree stage's mean clock arrival at SS, its hold and setup repair cells and
its setup slack come from the stage's own report (``flow/clock_report.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 30 9 16 20 9 8 8

   * - Tree rule
     - Clock nets
     - Pins over 65 ps (estimate)
     - Worst pin, estimate
     - Mean arrival, SS
     - Repair cells
     - Setup, SS
   * - Release 1.1 (A0's tree stage database, checked alone)
     - 680
     - 174
     - 130.9 ps, upper
     - 484.4 ps
     - 1,388
     - +1.5 ps
   * - Gated roots beside their gates
     - 680
     - 172
     - 130.9 ps, upper
     - 469.8 ps
     - 1,417
     - +6.5 ps
   * - and upper levels to a fanout of 8
     - 737
     - 83
     - 117.4 ps, upper
     - 463.9 ps
     - 1,296
     - +4.4 ps
   * - and to a fanout of 6
     - 835
     - 63
     - 117.4 ps, upper
     - 482.6 ps
     - 1,333
     - +1.3 ps
   * - Gated roots, branch points by their sinks, no fanout bound
     - 670
     - 71
     - 105.2 ps, upper
     - 442.0 ps
     - 1,076
     - +2.1 ps
   * - Gated roots, branch points by their sinks, fanout 8
     - 743
     - 24 (16 macro buffers)
     - 76.5 ps, ``ring_clk`` upper
     - 443.0 ps
     - 1,126
     - +1.7 ps
   * - and far loads to nearer nets, BUFx16f macro buffers
     - 743
     - 6; at global route 2
     - 76.5 ps; at global route 85.0 ps, ``ring_clk``
     - 442.6 ps
     - 1,045
     - +4.1 ps
   * - the same at fanout 6
     - 807
     - 6
     - 76.5 ps, ``ring_clk``
     - 441.1 ps
     - 1,018
     - +4.6 ps
   * - the same at fanout 4
     - 884
     - 0; at global route 1
     - 59.5 ps; at global route 80.7 ps, ``ring_clk``
     - 446.1 ps
     - 1,018
     - +0.4 ps
   * - and port roots, repeaters past 80 um (the rule adopted)
     - 888
     - 0; at global route 0
     - 59.5 ps; at global route 59.9 ps
     - 451.2 ps
     - 1,020
     - +3.5 ps

What each step showed:

* The fanout bound alone left the worst nets in place: the branch points for
  the registers west of the coefficient SRAMs still stood at x = 100 um, now
  driving 4 or 5 cluster buffers at x = 13 um over 90 um.
* Keeping the branch points by their sinks removed that, and took the mean
  clock arrival 40 ps earlier, since the trunks no longer detour round the
  macros.
* What then remained were the small trees of ``ring_clk`` and ``ctx_clk``,
  whose sinks lie in two groups: the builder's branch points sat between
  the groups, and one net reached a cluster 91 to 110 um away. Moving a far
  load to a nearer net of the same level served ``ctx_clk``; for
  ``ring_clk`` no such net stood near, and the placement estimate put the
  91 um net at 58 ps where global route put it at 81 ps. Those nets now
  get a repeater whatever their estimate.
* The port nets, driven by the constraints' BUFx2 driving cell over 35 um,
  were estimated at 58 ps; the buffer at the pin takes that wire.

A first build with a faulty rule
--------------------------------

The first A0 build with these rules (commit ``948cf32``) routed with 0
violations in 21.9 minutes, and on its routed database, with the sign-off
parasitics, no clock pin was over 80 ps (worst 58.2 ps at SS, 50.9 ps at
TT, 48.3 ps at FF). But its sign-off run failed the equivalence check,
with 3,044 of 7,253 registers whose next state differed from the
synthesised netlist, and gate-level simulation stalled. The far-load rule
had grouped every buffer and inverter by the net above its chain, so
repair buffers and logic inverters of the data paths fell in, and 7 of its
38 moves took a data load from one cell to another, some from a buffer to
an inverter of the same net. The rule now takes only non-inverting buffers
that drive clock nets and climbs only through them (commit ``6d07ce7``);
on A0 it then moves 31 loads, 30 cluster buffer inputs and one register
clock pin, and on C0 the same 27 cluster buffer inputs as before, none of
them a data load. A0 and C0 were built again from the
tree stage. The check of the clock nets does not see such a fault; the
sign-off equivalence and gate-level checks do.

A0 and C0 with the new trees
----------------------------

Both built in this checkout from release 1.1's placed databases (placement
is unchanged, and repeats byte for byte at its six threads), at ten
threads from the tree stage on, at commit ``6d07ce7``; the timing ECO,
sign-off under ``--record`` and the project checks at ``fd13a14``. A0's
final DEF is ``a4295df2...``, C0's ``b703f9d6...``. C0's tree stage, global
route and routed database gave the same figures as its first build, whose
rule had moved no data load.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - A0
     - C0
   * - Tree stage
     - 2.6 min; 2 port roots, 31 far loads moved, 2 ``ring_clk`` nets
       repeated, 1 gated root moved; repair added 1,020 cells (release
       1.1: 1,388); worst clock pin on the estimate 59.5 ps
     - 3.2 min; 2 port roots, 27 far loads moved, 3 nets repeated, 2
       registers moved by C0's own rule; repair added 2,213 cells; worst
       clock pin on the estimate 49.4 ps
   * - Global route
     - 5.0 min, 0 overflow; setup +25.0 ps, hold +22.5 ps at SS on the
       estimate; worst clock pin on the estimate 58.3 ps
     - 5.4 min, 0 overflow; setup +25.4 ps, hold +28.1 ps; worst clock
       pin on the estimate 49.0 ps
   * - Detailed route, ten threads
     - 21.6 min (release 1.1: 40.7), markers 17,598, 2,130, 1,426, 39, 5,
       4, 4, 0
     - 22.8 min (release 1.1: 39.6), markers 17,736, 2,426, 1,734, 49, 5,
       5, 1, 1, 0
   * - Sign-off slack on the routed database
     - setup -32.8 ps (lane 1's gate enable, launched on the context
       port's gated tree at 518 ps and captured at the gate at 300 ps),
       hold -9.9 ps
     - setup +6.4 ps, hold -1.1 ps
   * - Timing ECO
     - 29 cells added, 8 resized, 92 nets routed again
     - 32 cells added, 3 resized, 70 nets routed again
   * - Sign-off, ``--record``
     - SIGNOFF PASS; project checks pass
     - SIGNOFF PASS (30 checks, record not applicable under
       ``--record``); project checks pass

Against release 1.1 (sign-off figures; clock cells are the tree's
buffers, inverters and gates counted by the clock net check, besides the
tree builder's dummy loads):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - A0, 1.1
     - A0, rebuilt
     - C0, 1.1
     - C0, rebuilt
   * - Worst clock pin, SS / TT / FF
     - 114.9 / 94.7 / 95.0 ps
     - 60.8 / 53.4 / 50.4 ps
     - 131.4 / 128.2 / 131.6 ps
     - 48.2 / 41.8 / 39.4 ps
   * - Setup, func, SS / TT / FF
     - +12.3 / +197.5 / +287.1 ps
     - +0.4 / +184.4 / +275.6 ps
     - +3.1 / +211.4 / +286.6 ps
     - +13.5 / +206.9 / +289.0 ps
   * - Hold, SS / TT / FF
     - +14.0 / +9.8 / +3.8 ps
     - +14.7 / +8.9 / +2.0 ps
     - +12.9 / +8.4 / +1.6 ps
     - +22.7 / +13.5 / +4.3 ps
   * - Mean ``clk`` arrival at the registers, SS / TT / FF
     - 476.2 / 350.6 / 280.8 ps
     - 439.4 / 327.8 / 264.9 ps
     - 473.2 / 352.2 / 284.4 ps
     - 474.8 / 353.1 / 283.9 ps
   * - Mean ``ring_clk`` arrival, SS
     - 266.1 ps
     - 264.6 ps
     - 295.7 ps
     - 301.4 ps
   * - Clock skew (sign-off ``clock_skew_ns``)
     - 85.4 ps
     - 69.7 ps
     - 82.6 ps
     - 81.2 ps
   * - Port registers from the mean, ``clk``, SS (at most 55.5)
     - 38.0 ps
     - 53.2 ps
     - 31.3 ps
     - 15.6 ps
   * - Clock slew at the sinks, TT (at most 60)
     - 49.5 ps
     - 44.0 ps
     - 45.6 ps
     - 31.3 ps
   * - Clock power on the workload, TT
     - 6.82 mW
     - 7.57 mW
     - 6.44 mW
     - 7.91 mW
   * - Total power on the workload, TT
     - 151.71 mW
     - 152.45 mW
     - 76.24 mW
     - 77.69 mW (at most 110)
   * - Clock nets; buffers and inverters; gates
     - 680; 675; 3
     - 888; 883; 3
     - 727; 686; 39
     - 1,025; 984; 39
   * - Placed cells
     - 53,368
     - 53,037
     - 56,733
     - 56,528
   * - Static IR drop, VDD
     - 1.85%
     - 1.89%
     - 1.05%
     - 1.13%

The trees hold more buffers and draw 0.75 mW (A0) and 1.48 mW (C0) more
clock power, and A0's clock arrives 37 ps earlier at SS, since its trunks
no longer detour round the macros. A0's setup slack at SS fell to +0.4 ps
and its port registers to 53.2 ps of 55.5: the context port's gated tree
comes out four levels deep under the fanout bound, and its registers are
clocked 53 ps after the mean (``u_ctx.state[1]`` at 492.7 ps against
439.4 ps), which also makes lane 1's gate enable, launched there, the
worst setup path before the ECO. Both pass, thinly.

B0 on the rebuilt A0
--------------------

``make b0``'s steps on the rebuilt A0's final database, under B0's
constraints and with the bars of ``signoff/esker_ec_b0.toml`` set from the
rebuilt A0's 53,037 cells (at most 2,121 added or resized, 1,060 moved):

* **Baseline** (A0 under B0's constraints): setup +0.4 ps, hold -3.0 ps at
  FF, and the electrical check fails on the 140 ps data limit; the
  violation classes call for 175 resized and 5 added cells.
* **First round**: 295 cells added, 162 resized, 0 moved, 941 nets routed
  again, 883 clock cells held; its extracted slack setup +1.7 ps, hold
  +0.8 ps.
* **Second round**, on those parasitics: 23 added, 4 resized, 52 nets
  routed again; the script's own timing gave setup +10.6 ps and hold
  +4.1 ps.
* **Sign-off slack on the second round's database**: setup +10.8 /
  +182.4 / +273.7 ps and hold +14.6 / +8.1 ps at SS / TT, but -0.012 ps at
  FF at one endpoint, ``g_lane[1].u_cdf.fwd_record[137]`` into bank 6's
  ``wdata_in[9]`` (a macro input with 50 ps of library hold).
* **Clock nets** on that database (``make clock-slews-set`` with the slack
  run's parasitics, both modes): 888 nets, none over 80 ps; worst 60.2 ps
  at SS, 52.9 ps at TT, 49.9 ps at FF. B0 touched no clock cell.
* **A third round** on the second round's extracted parasitics (tried as
  a ``b0_3`` variant) added one cell and left the path as it was: its
  sign-off failed the same endpoint by the same 0.012 ps, and passed the
  lock, placement, size, structure, design, grid, crossings, frozen,
  parasitics, electrical, corners, LVS, equivalence, routing, clocks,
  constrained, SDC, exceptions, coverage, macros and bench checks before
  it was stopped. The B0 script's timing puts every endpoint at or above
  +4.0 ps of hold after its repair, so it does not see the miss; why its
  timing and sign-off's differ at this macro input is not yet found. OpenSTA
  on the second round's database and extracted parasitics times the
  endpoint at -0.0122 ps at FF both with the slow and fast corners loaded
  together, as the script loads them, and with the fast corner alone, so
  loading two corners is not the cause. That third round was taken out of
  the flow again.

* **The cause, and a third round that mends it.** In the third round's
  log the B0 script's report, on the extracted parasitics, showed the
  endpoint at -0.0 ps; ``repair_timing -hold`` then found the one
  violation, inserted nothing and ended with every endpoint above +4.0 ps.
  The repair times nets on the estimate it was last given (the script
  estimates before reading the extracted parasitics over it), so it does
  not see a miss that only the extracted wires make. The third round
  (``b0_3``, ``B0_MEND_HOLD=1``) therefore puts a hold cell (HB1xp67)
  before each load pin that is short on the extracted parasitics, before
  the repair: it mended this one pin and added 2 cells in all. The
  sign-off slack check of its database: hold +3.96 ps at FF, setup
  +10.8 ps at SS (passes). The first two rounds keep their repair as
  it was, so that they build as before; the same weakness lies in them and
  is covered only by the round after each.

B0's full sign-off run on the third round's database, its ``--record`` and
its project checks are not yet made, so ``runs/signoff.csv`` keeps release
1.1's B0 rows.

Views of the rebuilt A0 and C0
------------------------------

``make view-set`` and ``make readback-set`` for A0 and C0 on the databases
above, with the parasitics of their ``--record`` sign-off runs: both read
back on every row (``views_readback: 12 passed``, ``22 passed``, ``10
passed`` a corner; ``readback a0: PASS``, ``readback c0: PASS``). These
are working views; the release views come from the release runs.
