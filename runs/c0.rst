==
C0
==

C0 is A0's RTL with each of the 36 macro clock pins gated by its own access
(``c0/rtl.patch``), built under B0's constraints in the ``c0`` flow variant
(``c0/config.mk``). The first part of this record covers the first run, at
commit ``b0612ad`` with the stages started by hand, from synthesis through
detailed routing to the GDS, and the sign-off command's slack and power
checks on that routed database before and after the timing ECO. Its
clocks check failed. The second part covers the release build, with the
clock hook changed, from one ``make signoff-c0`` in a clean clone to the
full sign-off. Every power figure rests on the typical-only macro views
and is an estimate.

First run
=========

Function
--------

On the patched copy, ``signoff run signoff/esker_ec_c0.toml --only
lock,design,bench`` passed, the bench running its 12 runs at 1.9939 symbols
a cycle (27,360 cycles in the workload run). Coverage reached 99.01% of
lines and 99.39% of branches, and the mutant check caught 28 of 30 and 19 of
20 in control logic. Its survivors are the lane 1 gate enable stuck at 1,
lane 1's packer ``busy`` inverted and lane 1's ``code_closing`` stuck at 0,
the same kinds that A0's draw leaves (``doc/verification.rst``); C0's gate
check catches the first two, and the faults check plants them.

C0's clock gate testbench (``tests/gates_c0/run.sh``) passed on the RTL in
49 s with four build jobs, and A0's gate bench passed beside it on the same
RTL. Each of the eight faults in ``tests/faults_c0`` made it fail::

   bank_read_gate_enable_stuck       GATE CHECK FAIL lane 0 bank 0 read gate open while its macro enable is low
   bank_write_gate_enable_stuck_low  GATE CHECK FAIL lane 0 bank 0 write gate closed at an edge at which its macro is enabled
   coef_gate_test_enable_inverted    GATE CHECK FAIL lane 0 coefficient buffer 0 gate open while its macro enable is low
   coef_read_select_ignored          GATE CHECK FAIL lane 1 coefficient buffer 1 gate open where no access is due
   save_read_ignores_outstanding     GATE CHECK FAIL lane 0 bank 1 read gate open where no access is due
   lane1_gate_enable_stuck           GATE CHECK FAIL A0 bench: lane 1 clock rose with its unit idle
   lane1_packer_busy_inverted        GATE CHECK FAIL A0 bench: lane 1 clock rose with its unit idle
   context_test_enable_inverted      GATE CHECK FAIL A0 bench: context port clock rose with its enable low and scan_en 0

A first version of the patch registered the bank read decision a stage
early (``addr_read``). The review (R24) found that the input-to-address
stage could not take the three compares at SS, so C0 keeps A0's decode;
the testbench was first written against that version and passed on it too.

Floorplan and placement
-----------------------

A0's floorplan script derives the outline from the cell area, and C0's
cells take 16.9 um2 more (13,418.7 against 13,401.9 um2 at synthesis), which
gave a die 1.0 um wider on the first try::

   [ERROR FLW-0982] C0's die differs from A0's at xMax: 335232 against 334206.

``c0/floorplan.tcl`` now gives A0's script the start utilization at which
it derives A0's core (52.1598%), so the die, the section ends and all 20
macro places equal A0's, and ``c0/pins.tcl`` copies the 437 signal pins
from A0's placed database and locks them. All 439 pin shapes of C0's
resized placement equal those of A0's placed database. Synthesis gave 39
clock gate cells (A0 3). Detailed placement ended with +37.1 ps of setup
slack at SS on ideal clocks (A0 +36.5 ps).

Clock tree
----------

The hooks take the 36 gates off the clock nets before the tree is built
and hang each, with a BUFx12f after it, where A0 hangs its macro buffer.
The 14 bank gates of each lane sit on the lane's tree, 2.6 to 14.4 um from
their nearest register, and the level map and coefficient buffer gates on
the ungated tree, 3.0 to 35.0 um from theirs. After the tree and its hold
repair (2,406 cells and 242.3 um2, against A0's 1,388 and 141.2 um2 under
5 ps of hold uncertainty), each macro pin's latest clock at SS came 16.5 to
32.1 ps after its nearest register's, and one, lane 1's coefficient buffer
0, 15.5 ps before. The same measure on A0's tree, taken against the nearest
register of any clock, gives 15.7 to 29.3 ps for the banks (one bank, whose
nearest register is a ring register, left out) and -19.6 to +28.1 ps for
the others, so the gates clock the macros about when A0's buffers did.

The ungated register tree came out 20 ps later at its root than A0's
(265.3 against 245.1 ps at ``clkbuf_regs_0_clk`` at SS), and with it the
west port registers: after the tree they reached +66.2 ps over the mean
arrival of the port registers, over the limit of 55.5 ps, and setup stood
at -3.5 ps at SS. Global route's repair brought both back.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After global route
     - A0 (``base``)
     - C0
   * - Setup, worst, SS
     - -0.0 ps
     - +25.2 ps
   * - Hold, worst, FF
     - +10.1 ps (5 ps uncertainty)
     - +10.0 ps (10 ps uncertainty)
   * - West port registers over the mean, SS
     - -26.2 to +13.3 ps
     - -2.8 to +50.9 ps
   * - Overflow
     - 0
     - 0
   * - Wire
     - 473,655 um
     - 479,000 um
   * - Instances
     - 60,019
     - 63,271

Setup at SS is 25 ps better than A0's at the same stage. A0's worst path
ran from ``u_ctx.state`` into the lane 0 gate enable (``third_pass.rst``),
and C0 registers the context port's save read enable, which takes that
decode off the path. The west port registers sit within their limit but
closer to it than A0's.

Detailed route and GDS
----------------------

The ``finish`` stage at 10 threads took 44.6 minutes, 38 of them in
detailed routing, whose markers fell as A0's did::

   C0 route, iteration  0      1      2     3    4    5    6
   markers          17604   2246   1672    77   16   16    0
   A0 route:        17897   1932   1337    50    3    3    0

The flow's own extraction gave +15.2 ps of setup at SS on the routed
database (A0's base database: -8.5 ps).

Sign-off checks on the routed database
--------------------------------------

``signoff run signoff/esker_ec_c0.toml --only slack,power -D
results=build/flow/results/asap7/esker_ec/c0``, on the routed database
before the timing ECO that A0 and B0 also needed::

   fail hold/func/FF: -0.010441 ns (at least 0), g_lane[0].u_cdf.read_value[0]$_DFF_P_/QN to
        g_lane[0].u_cdf.queue_record[133]$_DFF_P_/SI; 14 of 16111 endpoints miss, by 0.05411 ns in all
   PASS  power        4 of 4 items passed, 282 s
   figures: power_mw=76.218 period_ns=1.111 setup_slack_ns=0.015165 hold_slack_ns=-0.010441

Setup is met in both modes at every corner (+15.2 ps at SS), and 14 hold
endpoints at FF, scan inputs of the CDF stage under B0's 10 ps of hold
uncertainty, miss by up to 10.4 ps; A0's routed base database missed by
8.5 ps of setup and 6.1 ps of hold before its ECO.

Power on the workload at TT (estimates), A0's release sign-off against
C0's routed database, by the sign-off command's figures and, below them,
by group of instances:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Group
     - A0 (mW)
     - C0 (mW)
   * - Total (``power_mw``)
     - 151.71
     - 76.22
   * - Macros (``macro_power_mw``), of which 52.0 mW is the macros' stated
       power (2.5 mW a register file, 3.0 mW an SRAM)
     - 134.37
     - 59.12
   * - CDF banks, beyond their stated power
     - 62.23
     - 5.42
   * - Level maps, beyond their stated power
     - 9.94
     - 0.57
   * - Coefficient buffers, beyond their stated power
     - 10.20
     - 1.13
   * - Macro clock buffers
     - 0.46
     - 0.03
   * - Macro clock gates (36)
     - -
     - 0.02
   * - Clock tree (``clock_power_mw``)
     - 6.82
     - 6.43
   * - Registers (``sequential_power_mw``)
     - 7.22
     - 7.19
   * - Combinational cells
     - 3.30
     - 3.48
   * - Leakage
     - 2.65
     - 2.65

Beyond their stated power, the macros drew 82.4 mW of A0's 151.7 mW,
nearly all of it at their clock pins, and draw 7.1 mW of C0's 76.2 mW. C0
meets the goal of 110 mW by 33.8 mW, and the figure agrees with the
specification's estimate of 76.4 mW. The gates cost 36 clock gate cells
and 36 clock buffers, 0.05 mW between them.

Timing ECO
----------

``make c0-eco`` then ran A0's timing ECO script on the sign-off parasitics
of that database, in the ``c0_eco`` variant, in 31.6 minutes::

   ECO: before repair, on sign-off parasitics
   worst slack max 15.2
   worst slack min -10.4
   ECO: 56 cells added, 0 removed, 1 resized, 0 moved
   ECO: 110 nets to route again

and the rerouted nets' markers fell 529, 41, 31, 1, 1, 0.
``signoff run signoff/esker_ec_c0.toml --only timing,power,frozen`` on the
repaired database passed every check but one::

   PASS  frozen       4 of 4 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 202 s
   PASS  slack        36 of 36 items passed, 205 s
   PASS  power        4 of 4 items passed, 346 s
   FAIL  clocks       14 of 16 items passed, 492 s
           fail slew/func/TT: 68.632 ps (at most 60), u_ctx.bank_wr_data[14]$_DFF_P_/CLK; 2 of 7253 pins over
   figures: power_mw=76.219 period_ns=1.111 setup_slack_ns=0.014923 hold_slack_ns=0.005423

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After the timing ECO
     - SS
     - TT
     - FF
   * - Setup, func / shift
     - +14.9 / +561.5 ps
     - +185.9 / +721.1 ps
     - +279.3 / +810.5 ps
   * - Hold, both modes (10 ps uncertainty)
     - +23.1 ps
     - +14.2 ps
     - +5.4 ps

The frozen check holds C0's ports, pins, pin order and outline to A0's
placed database. The one miss is the clock transition at two register
clock pins of the context port at TT, 68.6 ps against the limit of 60 ps,
which the ECO does not touch, since it leaves the clock tree alone.

Second run: the release build
=============================

The first run's database failed the sign-off clocks check at two register
clock pins of the context port, and its gate clock pins broke the
constraints' 80 ps on clock paths at 11 pins (review R27). C0's clock hook
changed in two ways (commit ``744fa8b``), and the run was built again from
the clock tree stage in the working build, then from nothing by one ``make
signoff-c0`` in a clean clone of that commit. Both builds gave the same
routed database (the same MD5 of ``c0/6_final.def``, 5847e901...), as they
gave the same placed one, at 6 threads for placement and the tree and 10
for routing.

Clock tree
----------

* **Registers moved.** The tree builder had clustered
  ``u_ctx.bank_wr_data[14]`` and ``[5]`` on a leaf whose buffer stood
  85 um west of them. The hook moved every register more than 50 um from
  its leaf buffer to the nearest leaf buffer of the same level of the same
  tree, where one lay within half that distance: those two (to a leaf 6.4
  and 9.9 um away), one lane 0 CDF register (64.2 to 3.4 um) and one input
  stage register (60.7 to 15.8 um).
* **Gate feeds.** Each gate now takes the net above the leaf buffer nearest
  its macro pin, at the level of its nearest register's leaf, with at most
  four gates a net. Lane 0's twelve gates of banks 0 to 5, all on
  ``clknet_4_9__leaf`` in the first run, are on three nets of four, and
  lane 1's on three nets of four and one of two.
* **Arrival.** The latest clock at SS at the macro pins spans 521.0 to
  589.3 ps (first run 521.0 to 591.9 ps), and each pin's comes 10.1 ps
  before to 51.2 ps after its nearest register's (first run -15.5 to
  +32.1 ps). Lane 0's banks 4 and 5 now hang on a net whose leaves lie
  farther from their nearest register, which gives the +51.2 ps. The
  tree's hold repair inserted 1,146 buffers (first run 1,126), and the
  stage's estimate gave the same setup, -3.5 ps at SS, as the first run.

Global route and detailed route
-------------------------------

Global route had 0 overflow again. Before its repair the worst setup path
at SS was the lane 0 gate enable, at -94.2 ps (first run -45.9 ps), and
after it the lane 0 symbol count into ``u_regs.symbols[31]``, at -12.5 ps
(first run +25.2 ps): a 24-stage carry chain launched on the lane 0 tree
at 551 ps and captured on the ungated tree at 472 ps. Hold at FF was
+10.0 ps, and the west port registers sat -5.7 to +49.1 ps from the mean
at SS. Detailed routing at 10 threads took 39.6 minutes, its markers
falling 17893, 2445, 1800, 91, 16, 16, 2, 2, 0, and the flow's own
extraction gave +7.4 ps of setup at SS (first run +15.2 ps).

The sign-off command's slack check on that routed database gave +7.38 ps
of setup at SS, and 12 hold endpoints at FF missed by up to 7.0 ps, the
worst a read address input of lane 1's bank 0; its clocks check on the same
database passed, with a worst clock transition of 45.6 ps at TT (at
``g_lane[0].u_binarizer.u_forward_fifo.entries[86]``) and the port
registers within 31.5 ps of the mean at SS.

Timing ECO
----------

``make c0-eco`` ran the timing ECO on the sign-off parasitics of that
database::

   ECO: before repair, on sign-off parasitics
   worst slack max 7.4
   worst slack min -7.0
   ECO: 52 cells added, 0 removed, 3 resized, 0 moved
   ECO: 106 nets to route again

and the rerouted nets' markers fell 625, 33, 31, 2, 2, 0. The clean build
took 2 hours 8 minutes from nothing to the ECO's GDS.

Sign-off
--------

The sign-off step of that ``make signoff-c0`` stopped at once, with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``: the target passed ``--release --record``, and C0
had no rows in ``runs/signoff.csv`` yet. Its project checks then passed
except the targets check, which found no sign-off parasitics. On the same
build, ``signoff run signoff/esker_ec_c0.toml --record`` then passed every
check (SIGNOFF PASS, 30 passed; antenna, rebuilt, levels and record not
applicable), in 15 minutes, and wrote C0's 17 rows; A0's and B0's rows
are unchanged (commit ``c0a37cb``).

With the rows committed, ``make signoff-c0-run`` on the same build at
commit ``c0a37cb`` ran the sign-off under ``--release`` and C0's project
checks, in 20.6 minutes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esker_ec_c0: 31 passed; not applicable: antenna, rebuilt, levels
   sdc values: PASS
   XCHECK PASS
   GATE CHECK PASS
   24 passed, 0 failed                                   (floorplan, on the final database)
   14 passed, 0 failed                                   (scan shift, 7,248 scan flops)
   check_targets: 5 passed, 0 failed, 0 open at the slow corner
   check_targets: 5 passed, 0 failed, 0 open at the fast corner
   project checks c0: PASS
   make signoff-c0-run: PASS

The targets check gives 6.58% SLVT cells (limit 28%), 3.43% hold cell
area (limit 10%) and 55.55% utilization.

One clean run
-------------

With the rows in, one ``make signoff-c0`` from a clean clone of commit
``c0a37cb``, with an empty build folder, built C0 from nothing, signed it
off and ran its project checks in 1 hour 40 minutes (6,015 s)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS esker_ec_c0: 31 passed; not applicable: antenna, rebuilt, levels
   project checks c0: PASS
   make signoff-c0-run: PASS

Its routed database before the ECO (``c0/6_final.def``, 5847e901...) and
its final database (``c0_eco/6_final.def``, 3be27356...) equal those of
the build from ``744fa8b``, and every sign-off figure above is the same in
both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Release database
     - SS
     - TT
     - FF
   * - Setup, func
     - +3.1 ps
     - +211.4 ps
     - +286.6 ps
   * - Setup, shift
     - +559.7 ps
     - +719.8 ps
     - +809.2 ps
   * - Hold, both modes (10 ps uncertainty)
     - +12.9 ps
     - +8.4 ps
     - +1.6 ps
   * - Port registers against the mean arrival (``clk``, within 55.5 ps)
     - 31.3 ps
     - 33.5 ps
     - 34.8 ps

The worst setup path at SS runs inside lane 1's CDF stage, from
``adapt_nsyms[2]`` to ``fwd_record[109]``, and the worst hold path at FF
is lane 1's bank 1 read enable, from ``addr_nwords[1]`` into the macro's
``ren_in``.

* **Insertion and skew:** the mean clock arrival at ``clk``'s port
  registers is 473.2 ps at SS (A0 476.2, B0 475.8 ps), and at
  ``ring_clk``'s 295.7 ps (A0 266.1 ps); the port registers of ``clk`` lie
  within 31.3 ps of their mean (A0 38.0, B0 37.3 ps). The macro pins'
  arrivals are given under the clock tree above.
* **Clocks:** worst clock transition 45.6 ps at TT, at
  ``g_lane[0].u_binarizer.u_forward_fifo.entries[86]`` (limit 60 ps; the
  first run 68.6 ps); 0 of 7,253 pins over.
* **Electrical:** worst transition 131.4 ps at SS, at the input of a leaf
  buffer of the ungated tree, against 140 ps.
* **Static IR drop:** 1.05% on VDD and 0.90% on VSS (A0 1.85% and 1.73%),
  limit 2.5% a rail.
* **DRC and LVS:** the deck's 258 rules, no shorts, no opens of 57,796
  nets, no missing wire or label.
* **Frozen:** ports, pins, pin order and outline equal A0's placed
  database.
* **Equivalence:** 7,291 registers, 161 outputs and 2,636 macro inputs
  proved equal to the synthesised netlist.
* **Gate-level simulation:** the 12 bench runs on the synthesised and the
  final netlist, each from four starting states.
* **Goals:** 1.9939 symbols a cycle, 28,875 um2, 76.244 mW against
  110 mW.

Power by group
--------------

Power on the workload at TT, from the sign-off power check of the record
run (estimates, as the macros have typical views only). The macros' rows
are their power beyond the views' stated power (2.5 mW a register file,
3.0 mW an SRAM), which is in the total and the macro figure.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Group
     - A0 (mW)
     - C0 (mW)
   * - Total (``power_mw``)
     - 151.71
     - 76.24
   * - Macros (``macro_power_mw``)
     - 134.37
     - 59.11
   * - CDF banks, beyond their stated power
     - 62.23
     - 5.42
   * - Level maps, beyond their stated power
     - 9.94
     - 0.57
   * - Coefficient buffers, beyond their stated power
     - 10.20
     - 1.13
   * - Macro clock buffers
     - 0.46
     - 0.03
   * - Macro clock gates (36)
     - -
     - 0.02
   * - Clock tree (``clock_power_mw``)
     - 6.82
     - 6.44
   * - Registers (``sequential_power_mw``)
     - 7.22
     - 7.19
   * - Combinational cells
     - 3.30
     - 3.50
   * - Leakage
     - 2.65
     - 2.65

The macros' clock pins, 82.4 mW of A0's total beyond the stated power,
take 7.1 mW of C0's. C0 meets the goal of 110 mW by 33.8 mW.

What the gates cost
-------------------

* **Cells and area:** 36 ICGx1 gates and 36 BUFx12f buffers, 0.262 um2
  each by the library's LEF (18.9 um2 in all), in place of A0's 20 BUFx12
  macro buffers (0.233 um2 each, 4.7 um2), 0.19% of the cell area. The
  final database has 56,733 cells and
  7,544.0 um2 of standard cells, against B0's 53,672 cells and
  7,236.1 um2 under the same constraints; hold cells take 2,647 cells and
  258.9 um2 (3.43% of the cell area, B0 2.15%).
* **Setup:** the worst path at SS is +3.1 ps, inside lane 1's CDF stage
  and not through a gate; before the ECO the worst was the symbol count
  from lane 0 into ``u_regs.symbols[31]``.
* **Hold:** the worst path at FF, +1.6 ps, ends at a bank's read enable,
  the macro inputs having the least hold margin under 10 ps of
  uncertainty, as the review expected.

Gate clock transitions
----------------------

``make c0-gate-slews`` (``c0/gate_slews.tcl``) on the release database
with the release sign-off's SS parasitics fails: 9 of the 36 gate clock
pins are over the constraints' 80 ps on clock paths, against 11 in the
first run::

   gate slews: FAIL 36 gates, 9 pins over 80 ps at SS, worst 103.9 ps at g_lane[1].u_coef0.u_clock_gate.u_cell/CLK

The gated nets, gate to pin buffer, stay at or under 37 ps. Lane 0's banks
0 and 1 reach 80.3 to 81.2 ps, lane 1's banks 0 and 1 91.7 to 92.3 ps,
and lane 1's coefficient buffer 0 103.9 ps, where the ungated tree's net
above the nearest leaf spans 118 um. A four-gate cap does not bound the
wire of the net a gate joins. Sign-off's electrical check passes these
pins against the data limit, and A0's released tree has 67 buffer inputs
over 80 ps at SS, up to 114.9 ps, so the figure is not met inside any of
the three trees. A gate tree built with the gates as sinks, or a buffer
ahead of a gate whose net is long, was not tried.

Layout
------

.. image:: c0_placement_units.png
   :alt: C0's final database coloured by unit, with the clock tree and the
         worst setup path at SS
   :width: 900

C0's final database coloured by unit (``make c0-unit-picture``, on the
database of the clean run). The placement follows A0's: the same macro
places and pins, the CDF stages among the bank rows in the middle, the
range coders and the context port in the east. The worst setup path at SS,
+3.1 ps, runs inside lane 1's CDF stage.

Views
-----

``make view-set`` and ``make readback-set`` for C0, as ``make views`` and
``make views-readback`` run them, on the release build with the release
sign-off's parasitics: the views read back on 44 of 44 rows, within
0.8 ps at SS, 0.6 ps at TT and 0.4 ps at FF (``runs/views.rst``).
