Second full pass
================

``make signoff`` was run in a clean clone of commit ``6d2d5d6``, with an
empty build folder: synthesis, floorplan, placement with the scan chains
stitched, clock tree, global and detailed routing, the GDS of the base
flow, then the timing ECO on the routed database (``flow/eco.tcl``), its
final report and GDS, the full sign-off run and the project's own checks.
The flow files before the ECO stage are those of ``4c44644``, whose macro
clock buffers, repair margins and scan-out port buffers this is the first
full pass with. Placement, clock tree and global route ran on six threads,
detailed routing and the ECO on ten. The ECO stage was then corrected and
run again on the same routed database (commit ``b780dc2``, second ECO
below), and the sign-off run repeated on its result.

Base flow
---------

Synthesis gave 50,261 standard cells and the 20 macros. The scan stage made
7,246 scan flops (7,036 on ``clk``, 210 on ``ring_clk``) and kept the five
synchronizer first stages plain; the eleven core chains hold 639 or 640
flops (spread 0.16%) and the ring chain 210. Twelve ``scan_out`` ports
received a port buffer. The clock tree stage gave each of the 20 macros a
clock buffer of its own (``clkbuf_macro_0`` to ``_19``, 36 clock pins).
Slack is in ps, at SS with 5% OCV and 30 ps of setup uncertainty, on the
flow's own parasitic estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (SS)
     - Hold WNS (FF)
   * - Clock tree and repair
     - +1.5
     - +11.4
     - +10.0
   * - Global route, repaired with 25 ps setup and 20% slew margin
     - -0.0
     - +17.4
     - +10.1

Global route left no overflow on any layer. The router cleared every
marker in six iterations::

   iteration     0      1      2     3    4    5    6
   markers   17897   1932   1337    50    3    3    0

Stage times: synthesis 3.5 minutes, floorplan 2, placement 12.6, clock
tree 5.6, global route 10.8, detailed routing 52.8 (peak 23 GB), fill and
final report 6.9; 94.5 minutes to the GDS.

Sign-off parasitics of the base database
----------------------------------------

``make eco`` first runs the sign-off command's slack check alone on the
base database (``--only slack``, into its own output folder), for its
extracted parasitics at each corner. It read, in both modes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Corner
     - Worst
     - Where
   * - SS setup
     - -8.5 ps, 1 endpoint
     - ``g_lane[0].u_cdf.adapt_hit1`` to ``code_width[9]``, func only
   * - SS hold
     - -6.1 ps, 2 endpoints
     - ``u_input.level_wr_en[0]`` to a scan input of the level pipe
   * - TT hold
     - -5.0 ps, 1 endpoint
     - ``u_regs.tiles[9]`` to ``adapt_hit1``'s scan input
   * - FF hold
     - -6.1 ps, 7 endpoints, -21.0 ps in all
     - the same scan input

On the flow's global-route estimates the same database had -0.0 ps of
setup at SS and +10.1 ps of hold at FF, so extraction lowered the worst
setup slack by 8.5 ps and the worst hold slack by 16.2 ps.

First ECO
---------

``flow/eco.tcl`` read the base database with the libraries of both
corners, the flow's constraints and the two extracted SPEF files, repaired
slew with a 10% margin, setup with 10 ps and hold with 5 ps, legalized only
the new and resized cells and routed again the nets whose pins changed. It
added 41 cells (8 slew buffers and 33 hold buffers) and resized 3; the
router took 95 nets and cleared 232, 35 and 25 markers to none in four
iterations, 35 minutes on ten threads.

The sign-off run on its result passed 26 checks and failed three:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Figure
     - Cause
   * - ``slack`` setup, func, SS
     - -84.7 ps, 1 endpoint
     - The path from ``u_lane0_reset`` to lane 0's clock gate enable runs
       through ``wire14669``, an ``HB1xp67_ASAP7_75t_L`` that the slew
       repair had put in as a repeater, with a 319 ps slew into 17 fF.
   * - ``electrical`` data slew
     - 320.3 ps at SS, 7 pins (2 at TT)
     - All seven pins are on the ECO's own buffers.
   * - ``record``
     - setup slack -84.7 against -20.4 ps recorded
     - follows from the first row
   * - ``slack``, ``clocks``, ``electrical`` pending rows
     - nothing fails under them
     - hold, clock-pin slew and port buffers are met (below), so their
       ``signoff/pending`` rows were out of date

The ECO script had read the libraries without the flow's dont_use list,
so the weakest cells of the kit were open to it, and it had called no
parasitic estimate, so every net it made was timed on a wire load model:
its own report gave +12.4 ps setup on the same path. Both are corrected in
``b780dc2``. The rest of the run passed, with hold at +14.0 (SS), +9.8 (TT)
and +5.0 ps (FF), the worst clock-pin slew 49.5 ps at TT against 60 ps, no
port without a buffer, IR drop 1.85% on VDD and 1.73% on VSS against 2.5%,
151.7 mW on the workload, and the DRC and LVS checks passed.

Second ECO
----------

The corrected script (``b780dc2``) keeps the flow's dont_use list, with
the regular-threshold hold buffers let in as in the flow, and reads the
sign-off SPEF files over a global-route estimate, so that every net it
changes is timed on the global router's estimate of its new wires. ``make
signoff`` was run again in the same clone: its stages up to the base GDS
were up to date and did not run again, and it ran the base slack check,
the ECO, the final report and GDS, the sign-off run and the project's
checks.

On the same sign-off parasitics as before, the ECO began at -8.5 ps setup
and -6.1 ps hold. Slew repair put 10 buffers on 9 nets, hold repair added 32
``HB4xp67_ASAP7_75t_R``, and four cells were resized in all, two to the
SLVT threshold and two to a larger drive; a count of the two databases'
cells gives these figures. The ECO's own timing then gave
+12.4 ps setup and +5.0 ps hold. Legalization moved only the 42 new
cells and the 4 resized ones (at most 10.9 um). The router took the 97
changed nets and cleared 236, 40 and 37 markers to none in four
iterations.

The sign-off run of ``make signoff`` on this database failed only on the
five rows of ``signoff/pending`` under which nothing failed any more
(setup, hold, clock-pin slew, data slew and port buffers), which had been
written for the first pass. With the list emptied (``52cb02f``), the sign-off
command was run once more on the same database, with ``--record``.

Sign-off
--------

``signoff run signoff/esker_ec.toml -j 6 --record`` on the database of the
second ECO, its GDS and the synthesized netlist::

   SIGNOFF PASS esker_ec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone outside the project's
work area; ``signoff lock`` in the work area passed. Slack in ps, at 5% OCV
with 30 ps of setup uncertainty; total negative slack is 0 in every mode
and corner:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode, corner
     - Setup
     - Hold
     - Worst setup path
   * - func, SS
     - +12.3
     - +14.0
     - ``u_ctx.state[0]`` to lane 0's clock gate enable
   * - func, TT
     - +197.5
     - +9.8
     - ``ctx_in_data[1]`` to ``u_ctx.words_due[6]``
   * - func, FF
     - +287.1
     - +3.8
     - ``ctx_out_ready`` to ``u_ctx.ctx_in_ready``
   * - shift, SS
     - +502.7
     - +14.0
     - ``u_ring.reg_addr[2]`` to ``u_regs.reg_rdata[13]``
   * - shift, TT
     - +693.7
     - +9.8
     - ``u_ring.reg_addr[3]`` to ``u_regs.reg_rdata[13]``
   * - shift, FF
     - +789.3
     - +3.8
     - ``u_ring.reg_addr[3]`` to ``u_regs.scratch[27]``

The worst hold path at FF runs from ``u_input.coef_wr_data[70]`` to a
write-data pin of lane 1's first coefficient SRAM.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Measured
     - Limit
   * - Clock-pin slew at TT
     - 49.5 ps, 0 of 7,251 pins over
     - 60 ps
   * - Data slew
     - 179.9 ps at SS, 148.1 at TT, 147.1 at FF
     - 200 ps
   * - Port registers against the mean clock arrival (func)
     - 38.0 ps at SS, 24.1 at TT, 17.4 at FF
     - 55.5 ps
   * - Clock insertion and skew (clk)
     - 476.2 ps mean and 85.4 ps at SS; 280.8 and 54.4 ps at FF
     - reported (``make targets``)
   * - Static IR drop
     - 1.85% (13.0 mV) on VDD, 1.73% (12.1 mV) on VSS
     - 2.5%
   * - Power on the workload at TT
     - 151.7 mW, 134.4 mW of it in the macros, 6.8 mW in the clock
     - reported
   * - Standard cells
     - 53,368 placed, 7,199.0 um2; 20 macros, 7,303.3 um2
     - about 48,000 planned
   * - Utilization
     - 54.28% of the 27,077.0 um2 core
     - 51 to 60%
   * - SLVT share
     - 3,823 of 53,368 cells, 7.16%
     - 28%
   * - Hold cells
     - 1,503 cells, 150.1 um2, 2.08% of the cell area
     - 10%
   * - Routing
     - 380,105 um of wire, 565,337 vias, 0 router markers
     - no overflow, no marker
   * - DRC
     - 258 rules on 62 of the die's 306 windows, 0 markers judged
     - 0
   * - Die
     - 334.206 x 86.4 um (28,875.4 um2)
     - a strip of about 4:1

The DRC deck also gave 53,838 markers in 15 rules that stock blocks break
too, which the command does not judge. The LVS check traced the GDS's
metal and vias to the cells' pins (the kit has no LVS deck) and found no
short and no open net. Power and IR drop take the macros at what their
Liberty and the configuration state. The IR drop is lower than the first
pass's 2.40% on VDD at the same power; the cause has not been examined.

The project's own checks ran in ``make signoff`` on the same database and
passed: ``make targets`` at SS and FF, the scan shift simulation of all
twelve chains on the final netlist (core chains of 639 and 640 flops,
spread 0.16%), ``make xcheck``, ``make sdc-values`` on both modes, the bump
feed point comparison and the floorplan check (24 of 24).

Not run, or not in full
-----------------------

* ``make signoff`` did not give its PASS as one command: its own sign-off
  run failed on the stale pending rows, and the passing verdict above is
  from the sign-off command run by hand on the same database with the list
  emptied. The stages up to the base GDS ran once, in the first ``make
  signoff`` of this clone; the second reused them.
* The base flow's routed database was judged by the slack check alone, to
  give the ECO its parasitics; every other check ran on the ECO's result
  only.
* The ECO times the nets it changes on global-route estimates until the
  sign-off extraction. The hold slack at FF came out 1.2 ps below the
  ECO's own figure.

Hand-off views
--------------

``make views`` ran in the same clone on the signed-off database and the
sign-off run's parasitics. Each corner's Liberty model came from an
OpenROAD session of its own; the three differ as their corners do, for
example ``lane0_valid`` from ``clk`` at 1.44 fF load takes 612.7 ps in the
SS model, 450.5 ps at TT and 358.5 ps at FF, clock insertion included. The
constraints in the views were then moved ahead of the model's own drive
and latency settings, so that they are the block's as sign-off read them;
the TT model written again with that change was byte for byte the same.
The views have not been read back into a top-level timing run.
