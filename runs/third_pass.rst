Third full pass
===============

``make signoff`` was run as one command in a clean clone of commit
``7b7470b``, with an empty build folder and an empty home folder, at the
Makefile's pinned thread counts: six threads for placement and the clock
tree, ten for routing and the ECO, six for the sign-off command. The flow is
that of the second pass, and the commit adds the outline goal of the locked
limits. It ended::

   SIGNOFF PASS esker_ec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   make signoff: PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:11:54

Other runs shared the machine, so the stage times below are longer than on
an idle one. The results do not depend on them.

Flow
----

Every stage repeated the second pass. The databases up to the clock tree
have the same checksums as the second pass's, and the later ones differ only
in the file paths that the flow writes into them. The router cleared its
markers as before::

   iteration     0      1      2     3    4    5    6
   markers   17897   1932   1337    50    3    3    0

Stage times: synthesis 2.5 minutes, floorplan 2.8, placement 16.1, clock
tree 5.0, global route 10.7, detailed routing 62.5 (peak 22.4 GB), fill and
final report 6.6; 108 minutes to the base GDS.

The slack check on the base database read -8.5 ps of setup at SS and
-6.1 ps of hold at FF (7 endpoints, -21.0 ps in all), as before. The timing
ECO added 42 cells and resized 4, moved none, routed the 97 changed nets
again with the markers at 236, 40, 37 and 0, and took 34 minutes; its final
report and GDS took 7.5. The sign-off run took 32 minutes and the project's
checks 6.

Sign-off
--------

Every figure of the sign-off run equals the second pass's, and the record
check passed all 19 of its items against ``runs/signoff.csv``, whose
figures this run repeats to the file's rounding. Slack in ps, at 5% OCV with 30 ps of
setup uncertainty and 5 ps of hold uncertainty; total negative slack is 0
in every mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +12.3
     - +14.0
   * - func
     - TT
     - +197.5
     - +9.8
   * - func
     - FF
     - +287.1
     - +3.8
   * - shift
     - SS
     - +502.7
     - +14.0
   * - shift
     - TT
     - +693.7
     - +9.8
   * - shift
     - FF
     - +789.3
     - +3.8

The other figures: clock-pin slew 49.5 ps at TT against 60 ps; port
registers within 38.0, 24.1 and 17.4 ps of the mean clock arrival at SS, TT
and FF against 55.5 ps; data slew at most 179.9 ps at SS against 200 ps; no
router marker and no judged DRC marker (the deck ran on 62 of 306 windows,
and 53,838 markers in 15 rules that stock blocks break too are not judged);
bench throughput 1.9939 symbols a cycle; 99.0% of lines and 99.4% of
branches covered; 27 of 30 mutants caught (19 of 20 in control logic); die
area 28,875.4 um2 against the goal of 29,000.

The project's checks on the final database passed: bump feed points, SDC
values, the four-state reset run, the floorplan and scan check (24 items),
the scan shift through all 12 chains, and the targets at both corners (SLVT
7.16%, hold cells 2.08% of the cell area, utilization 54.28%).

Static IR drop
--------------

The ir check of the signed-off database reads 12.98 mV (1.85%) on VDD and
12.13 mV (1.73%) on VSS, with 216.7 mA on each rail fed at the 216 bump
points of ``signoff/esker_ec.bumps.toml`` (27 a bump, eight bumps a rail).
The macros draw 191.95 mA of it (134.4 mW) and the standard cells 24.78 mA
(17.3 mW), at TT and 0.7 V::

   VDD worst node  12.978 mV  clkbuf_macro_0 supply pin, M1, (175.554, 82.350) um
   VSS worst node  12.129 mV  g_lane[0].u_cdf.g_bank[3].u_bank.u_macro, (220.504, 67.200) um

The worst VDD node is local. The two top rows of the channel between lane
0's CDF banks 0 and 1 start at x = 174.2 um, and the current map shows
their first M2 to M5 via stack at x = 177.9 um, so the first 3.7 um of each
row's M1 and M2 rail is fed from one end. The two macro clock buffers placed
at that end (BUFx12, 24.3 uW each) draw through that stub. The second
pass's sign-off run of its first ECO, whose database differs from this one
in the cells of the second ECO round, gave the same worst nodes to within
0.05 mV.

The first pass read 16.8 mV (2.40%) and 17.2 mV (2.46%) at 151.6 mW, with
the same bump file, grid script, corner and macro power. Its reports were
not kept, so its worst nodes are not known and the cause is not confirmed.
The likely cause is the clock tree of the first pass, which hung the macro
clock pins on register leaves (``clknet_leaf_116`` of lane 0 drove four
macro clock pins and 13 flops), and whose clock tree stage added 1,971
hold buffers against 1,377 now: a heavier buffer at the end of a stub such
as the one above raises the drop there by several millivolts on both rails.
A change of the sign-off command between the passes is not excluded. The
figure that
stands is the signed-off database's, 1.85% and 1.73%; the first pass's
describes a database that was replaced.

Power
-----

The power check gives 151.7 mW on the workload at TT. The ir check uses
the same per-instance figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Internal
     - Switching
     - Leakage
     - Liberty total
     - Stated power added
     - Total (mW)
   * - ``fakeram_256x64``
     - 4
     - 9.68
     - 0.00
     - 0.52
     - 10.20
     - 12.0
     - 22.20
   * - ``fakeregfile_128x64``
     - 16
     - 70.10
     - 0.01
     - 2.06
     - 72.17
     - 40.0
     - 112.17
   * - Standard cells
     - 
     - 11.69
     - 5.58
     - 0.07
     - 17.34
     - 
     - 17.34

The specification's 3.0 mW for each 256x64 memory and 2.5 mW for each
128x64 register file (52 mW in all) are the locked ``[power] macro_mw``,
which the sign-off command adds to each instance's own Liberty power, so
the macros carry 82.4 mW from their views and 52 mW on top. Their views
charge 1.345 pJ on each clock edge, rising and falling, whether or not the
macro is accessed, and 0.013 pJ a data pin transition, so nearly all of it
is the clock pins: 2.42 mW for each pin clocked at 900 MHz, 4.30 and 4.33
mW for the CDF banks of lanes 0 and 1, whose two clock pins run for 89% of
the cycles behind their lane's clock gate. Clock pins make up 79.75 of the
79.77 mW of macro internal power. The IR figure therefore counts the macros
twice over in part, and is pessimistic by that much.

Both macro views are typical only (0.7 V, 25 C) and stand in at every
corner. The total and macro power, the internal and leakage power, the
workload energy and both IR figures rest on them and are estimates. Only the
standard cells' part (clock 6.82, sequential 7.22, combinational 3.30 mW) is
free of them.

Placement by unit
-----------------

``make unit-picture`` draws ``runs/placement_units.png`` from the final
database: every standard cell coloured by its unit, the macros outlined, the
routed clock nets over the cells and the worst setup path at SS in white.
A cell takes its unit from the RTL instance in its flat name. Only about
8,300 cells (registers and kept cells) carry one, so synthesized logic,
hold buffers and repair buffers take the unit of the nearest named cell
they drive, and output and ``scan_out`` buffers that of their driver. The
317 cells left grey are almost all the ``scan_en`` buffer tree.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 20 12 14

   * - Unit
     - Cells
     - Area (um2)
     - x, 5% to 95% (um)
     - Mean y (um)
     - North of middle
   * - lane 0 level pipeline
     - 6,974
     - 1000.0
     - 46.5 to 135.4
     - 67.6
     - 99.8%
   * - lane 0 binarizer
     - 2,483
     - 343.7
     - 73.0 to 123.9
     - 56.4
     - 100.0%
   * - lane 0 CDF stage
     - 7,286
     - 881.0
     - 159.6 to 268.0
     - 58.5
     - 84.6%
   * - lane 0 range coder
     - 5,019
     - 647.5
     - 289.0 to 328.0
     - 65.0
     - 99.9%
   * - lane 0 other
     - 491
     - 37.9
     - 35.2 to 197.6
     - 64.3
     - 91.9%
   * - lane 1 level pipeline
     - 6,965
     - 1001.8
     - 58.4 to 135.8
     - 21.3
     - 2.5%
   * - lane 1 binarizer
     - 2,488
     - 343.6
     - 64.2 to 136.5
     - 28.9
     - 16.9%
   * - lane 1 CDF stage
     - 7,295
     - 883.7
     - 161.5 to 285.2
     - 26.3
     - 9.0%
   * - lane 1 range coder
     - 5,104
     - 655.2
     - 289.7 to 327.6
     - 18.9
     - 0.0%
   * - lane 1 other
     - 468
     - 35.2
     - 28.8 to 227.3
     - 33.0
     - 7.5%
   * - input stage
     - 3,577
     - 564.2
     - 3.0 to 140.6
     - 42.9
     - 47.9%
   * - context port
     - 2,255
     - 328.1
     - 182.5 to 330.3
     - 41.8
     - 36.9%
   * - ring node
     - 689
     - 116.7
     - 154.8 to 289.3
     - 32.7
     - 0.3%
   * - registers
     - 781
     - 123.8
     - 155.8 to 176.8
     - 44.1
     - 65.0%
   * - reset stages
     - 32
     - 5.6
     - 3.5 to 180.2
     - 36.9
     - 0.0%
   * - scan enable and other
     - 317
     - 35.4
     - 23.7 to 320.1
     - 42.8
     - 47.0%
   * - clock tree
     - 1,144
     - 195.4
     - 13.6 to 319.5
     - 43.4
     - 49.3%

Each lane stays on its own side of the strip: 94.7% of lane 0's 22,253
cells lie north of the middle (y = 43.2 um) and 94.3% of lane 1's 22,320
south of it. Level pipelines, binarizers and range coders are 97.5% to 100%
on their own half, except lane 1's binarizer at 83%. The CDF stages, 85%
and 91%, sit in the central band that straddles the middle between the two
rows of banks, as the floorplan places them. Along x each unit's 5% to 95%
range lies in its planned section, except that the level pipelines also
fill the free half of the strip beside the coefficient buffers from about
x = 46 um.

The path that limits setup at SS runs from ``u_ctx.state[0]`` (187.4,
41.7 um) to lane 0's clock gate enable (191.1, 59.8 um), through the
context port's bank enables and the lane's gate enable term. Its cells
travel about 225 um to cover a distance of 20: from the flop east to
x = 244 um and back to 188, then north and west to x = 127 um and back east
to the gate. Its launch clock arrives at the end of the context port's
gated branch, about 330 ps after the gate's own clock, which sits near the
root of the tree. Lane 1's gate enable is the same kind of path.

Worst endpoints
---------------

``make worst-paths`` lists the ten worst setup endpoints at SS and hold
endpoints at FF of the final database, one corner a session, on the
sign-off parasitics. Its slacks equal the sign-off run's to 0.005 ps, with
the same endpoints in the same order.

.. list-table:: Setup at SS, func
   :header-rows: 1
   :widths: 6 10 40 20 24

   * - Rank
     - Slack (ps)
     - Endpoint
     - Unit
     - Startpoint
   * - 1
     - +12.33
     - ``g_lane[0].u_gate.u_cell/ENA``
     - lane 0 clock gate
     - ``u_ctx.state[0]$_SDFFE_PP0P_/QN`` (context port)
   * - 2
     - +15.31
     - ``g_lane[1].u_gate.u_cell/ENA``
     - lane 1 clock gate
     - ``u_ctx.state[0]$_SDFFE_PP0P_/QN`` (context port)
   * - 3
     - +16.07
     - ``u_regs.symbols[31]$_SDFF_PP0_/D``
     - registers
     - ``g_lane[0].u_cdf.in_last$_DFF_P_/QN`` (lane 0 CDF stage)
   * - 4
     - +20.90
     - ``g_lane[1].u_cdf.fwd_record[64]$_SDFF_PP0_/D``
     - lane 1 CDF stage
     - ``g_lane[1].u_cdf.adapt_hit1$_DFF_P_/QN`` (lane 1 CDF stage)
   * - 5
     - +22.60
     - ``g_lane[0].u_cdf.code_width[9]$_SDFF_PN0_/D``
     - lane 0 CDF stage
     - ``g_lane[0].u_cdf.adapt_hit1$_DFF_P_/QN`` (lane 0 CDF stage)
   * - 6
     - +23.93
     - ``g_lane[0].u_cdf.fwd_record[63]$_SDFF_PP0_/D``
     - lane 0 CDF stage
     - ``g_lane[0].u_cdf.adapt_hit1$_DFF_P_/QN`` (lane 0 CDF stage)
   * - 7
     - +24.25
     - ``g_lane[0].u_cdf.fwd_record[79]$_SDFF_PP0_/D``
     - lane 0 CDF stage
     - ``g_lane[0].u_cdf.adapt_hit1$_DFF_P_/QN`` (lane 0 CDF stage)
   * - 8
     - +24.80
     - ``g_lane[0].u_cdf.fwd_record[33]$_SDFF_PP0_/D``
     - lane 0 CDF stage
     - ``g_lane[0].u_cdf.adapt_hit1$_DFF_P_/QN`` (lane 0 CDF stage)
   * - 9
     - +27.47
     - ``g_lane[0].u_cdf.fwd_record[80]$_SDFF_PP0_/D``
     - lane 0 CDF stage
     - ``g_lane[0].u_cdf.adapt_hit1$_DFF_P_/QN`` (lane 0 CDF stage)
   * - 10
     - +29.24
     - ``g_lane[1].u_cdf.fwd_record[33]$_SDFF_PP0_/D``
     - lane 1 CDF stage
     - ``g_lane[1].u_cdf.adapt_hit1$_DFF_P_/QN`` (lane 1 CDF stage)

.. list-table:: Hold at FF, func
   :header-rows: 1
   :widths: 6 10 40 20 24

   * - Rank
     - Slack (ps)
     - Endpoint
     - Unit
     - Startpoint
   * - 1
     - +3.84
     - ``g_lane[1].u_coef0.u_macro/wd_in[6]``
     - lane 1 coefficient buffer (macro pin)
     - ``u_input.coef_wr_data[70]$_DFF_P_/QN`` (input stage)
   * - 2
     - +5.01
     - ``g_lane[0].u_coef0.u_macro/wd_in[39]``
     - lane 0 coefficient buffer (macro pin)
     - ``u_input.coef_wr_data[39]$_DFF_P_/QN`` (input stage)
   * - 3
     - +5.23
     - ``g_lane[0].u_coef0.u_macro/wd_in[60]``
     - lane 0 coefficient buffer (macro pin)
     - ``u_input.coef_wr_data[60]$_DFF_P_/QN`` (input stage)
   * - 4
     - +5.24
     - ``g_lane[0].u_coef0.u_macro/wd_in[40]``
     - lane 0 coefficient buffer (macro pin)
     - ``u_input.coef_wr_data[40]$_DFF_P_/QN`` (input stage)
   * - 5
     - +5.36
     - ``g_lane[1].u_coef0.u_macro/wd_in[22]``
     - lane 1 coefficient buffer (macro pin)
     - ``u_input.coef_wr_data[86]$_DFF_P_/QN`` (input stage)
   * - 6
     - +5.46
     - ``g_lane[1].u_cdf.adapt_nsyms[1]$_DFF_P_/D``
     - lane 1 CDF stage
     - ``g_lane[1].u_cdf.read_nsyms[1]$_DFF_P_/QN`` (lane 1 CDF stage)
   * - 7
     - +5.66
     - ``u_regs.reg_status[0]$_SDFFE_PN0P_/SI``
     - registers
     - ``u_regs.reg_rdata[14]$_SDFFCE_PP0P_/QN`` (registers)
   * - 8
     - +5.77
     - ``u_ctx.bank_wr_data[46]$_DFF_P_/D``
     - context port
     - ``u_ctx.in_data[46]$_DFFE_PP_/QN`` (context port)
   * - 9
     - +5.85
     - ``g_lane[0].u_cdf.g_bank[6].u_bank.u_macro/wdata_in[63]``
     - lane 0 CDF stage (macro pin)
     - ``g_lane[0].u_cdf.fwd_wr_second[6]$_SDFF_PP0_/QN`` (lane 0 CDF stage)
   * - 10
     - +5.91
     - ``g_lane[0].u_coef0.u_macro/addr_in[0]``
     - lane 0 coefficient buffer (macro pin)
     - ``u_input.coef_wr_addr[0]$_DFF_P_/QN`` (input stage)

The setup list is the two clock gate enables and the CDF stage's forwarding
loop from ``adapt_hit1`` into ``fwd_record`` and ``code_width``. The gate
enables would be mended by placing their two gate groups beside their ends
(``_90114_`` to ``_90117_`` by the gate, ``_48997_`` and ``_48998_`` by
``u_ctx.state``), which a B0-style ECO may do within its moved-cell share,
or by registering the context port's next-cycle bank enables in a later RTL
revision. The forwarding loop would gain from a placement region that keeps
the adapter and forwarding registers together, since each lane's CDF cells
spread over 100 um of x. The hold list is the coefficient buffers' write
inputs, fed from the input stage, and a few CDF and register paths, all
within 6 ps. These are where B0's extra 5 ps of hold uncertainty lands: the
first goes to -1.2 ps and the rest to within 1 ps of zero, so B0 repairs
hold on the coefficient buffers' write pins, whose setup slack at SS is
above 400 ps.
