B0 ECO
======

B0 is signed off as a second configuration of the block
(``signoff/esker_ec_b0.toml``), with the same locked limits and its own
constraints: 10 ps of hold uncertainty on ``clk`` and ``ring_clk`` in place
of 5 ps, and a 140 ps transition limit on data nets in place of 200 ps, the
clock-net limit staying at 80 ps. ``eco/b0_constraints.patch`` makes them
from a copy of A0's constraints (``make b0-constraints``), and ``make
sdc-values`` holds the copies to 10 ps and 140 ps as it holds A0's to 5 ps
and 200 ps. Run against an A0 copy with B0's values it failed::

   sdc values: FAIL, hold uncertainty of clk is 5 ps, expected 10 ps
   sdc values: FAIL, hold uncertainty of ring_clk is 5 ps, expected 10 ps
   sdc values: FAIL, data transition limit is 200 ps, expected 140 ps

The ECO (``eco/b0.tcl``, ``make b0``) is a script on the routed, signed-off
A0 database, in flow variants of its own (``b0`` for the first round and
``b0_2`` for the second). A0's database, GDS, RTL,
constraints and flow scripts are not changed by it, so ``make`` still
rebuilds A0 exactly.

Baseline
--------

``make b0-baseline`` signs off the unchanged A0 database of the third pass
under B0's constraints, with the timing group of checks alone (corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions), since
nothing else differs from A0's configuration. It failed two::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 754 pins over; worst _72061_/A 0.1799 ns (at most 0.14)
           fail slew/func/TT: 32 pins over; worst _84117_/A2 0.1481 ns (at most 0.14)
           fail slew/func/FF: 33 pins over; worst _83237_/A 0.1471 ns (at most 0.14)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.001164 ns (at least 0), u_input.coef_wr_data[70]$_DFF_P_/QN
                to g_lane[1].u_coef0.u_macro/wd_in[6]; 1 of 16071 endpoints miss

The shift mode failed the same items with the same figures. Setup, clock
slew and port skew passed, as the extra hold uncertainty and the data-slew
limit do not touch them. ``make b0-classes`` (``scripts/b0_classes.tcl``
and ``b0_classes.py``, one corner a session) recounted the violators on the
same parasitics, found exactly the sign-off run's 754, 32 and 33 pins and
the one endpoint, and sorted them.

All 754 pins lie on 175 nets, none longer than 200 um; no failing pin is a
macro pin and no failing net is driven by a macro. 135 of the nets are in
the two CDF stages and 19 in the context port:

.. list-table:: Slew nets at SS by unit
   :header-rows: 1
   :widths: 30 10 10 16 16

   * - Unit
     - Nets
     - Pins
     - Worst slew (ps)
     - Worst setup (ps)
   * - lane 0 CDF stage
     - 59
     - 274
     - 175.2
     - 91.2
   * - lane 1 CDF stage
     - 76
     - 329
     - 179.9
     - 103.6
   * - context port
     - 19
     - 77
     - 177.2
     - 228.9
   * - input stage
     - 5
     - 14
     - 158.4
     - 100.9
   * - lane 0 range coder
     - 4
     - 29
     - 150.1
     - 32.4
   * - lane 1 range coder
     - 2
     - 11
     - 143.3
     - 560.0
   * - ring node
     - 3
     - 3
     - 146.1
     - 5784.0
   * - level pipelines, binarizer, coefficient buffers, lane 1 gate
     - 7
     - 17
     - 156.2
     - 15.3

By driver, 52 nets are driven by buffers from the flow's repairs, 83 by
logic gates, 19 by inverters, 20 by flops and one by a port. The classes
tried each driver's stronger sizes on the extracted parasitics: 143 of the
nets reach 126 ps (10% inside the limit) with a stronger cell of the same
function that is not on the flow's dont_use list, 91 of them with a swap in
place (a faster threshold voltage) and 52 with a larger cell; 26 more would
need a flop or a cell on the dont_use list; three long nets (81 to 90 um
from an AO21x2, already the largest), two nets of 8 or more loads and one
input port net need a repeater. All 169 swaps tried together left 40 pins
over at SS.

The one hold endpoint is a write data pin of lane 1's first coefficient
buffer, fed from the input stage, with 853.1 ps of setup slack at SS on the
same endpoint.

ECO
---

``eco/b0.tcl`` reads the A0 database with the libraries of both corners, the
flow's form of B0's functional constraints (``scan_en`` free, so that the
shift paths are repaired too) and the baseline's SS and FF parasitics, and
follows the classes:

* Every clock buffer and inverter is set dont_touch, and so are the clock
  nets. The three clock gates stay free of the flag, since a dont_touch
  gate bars a buffer on its enable net, but no clock gate is on the list of
  cells that repair may use.
* Each driver of a failing net, other than flops, clock cells and clock
  gates, takes the first stronger cell of its function, a faster threshold
  before a larger size and the narrowest first, that brings its net to
  126 ps, timed on the extracted parasitics.
* ``repair_design`` at a 5% margin then puts repeaters on what is left,
  ``repair_timing -hold`` adds delay cells with a 4 ps margin where setup
  keeps 10 ps, and ``repair_timing -setup`` would mend any setup the delay
  cells cost.
* Unchanged cells are locked during ``detailed_placement``, so that only new
  and resized cells move, and only nets whose pins changed are routed again.

First round
~~~~~~~~~~~

On the baseline's parasitics the script strengthened 140 drivers, after
which 166 slew violations were left to ``repair_design``. It resized 15
cells and put 228 repeaters on 155 nets. The repeaters sped up the write
paths into the coefficient buffers, and hold went to -11.2 ps on 56
endpoints, which hold repair mended with delay cells. The script's own
count was 286 cells added, 155 resized and none moved, and 896 nets were
routed again; the router's markers went 3862, 198, 112, 2, 1, 1, 1 and 0
over eight iterations. Of the added cells 230 are buffers and 56 are
``HB4xp67_ASAP7_75t_R`` delay cells; of the resized ones 91 changed only
their threshold voltage (57 from R to L, 28 from R to SL, 6 from L to SL)
and 64 their size.

Its sign-off run passed 27 checks, among them slack, frozen and goals, and
failed two::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 22 pins over; worst _53810_/A1 0.2348 ns (at most 0.14)
           fail slew/func/TT: 8 pins over; worst _53810_/A1 0.2218 ns (at most 0.14)
           fail slew/func/FF: 8 pins over; worst _53810_/A1 0.2164 ns (at most 0.14)
   FAIL  record       runs/signoff.csv has no row for esker_ec_b0

The 22 pins lie on seven nets of lane 1's CDF stage that the round had
changed. The worst, ``net11296``, is driven by ``place11297``, which the
round took from BUFx3 to BUFx5 for a slew of 158.7 ps at its loads. Its
total capacitance went only from 25.9 to 26.9 fF on rerouting, yet its
slew rose to 234.8 ps, nearly alike at the three corners, so the delay is
in the resistance of the new route, which the global-route estimate that
timed it did not foresee. Which layers the new route took was not
examined. The frozen check
counted 286 cells added, 155 resized, 23 moved and 959 nets rerouted
(cells changed 441 against 2,134, cells moved 23 against 1,067), with
logic, clock tree, ports, pins, pin order and outline unchanged. Setup
was +14.6 ps at SS and hold +2.1 ps at FF with 10 ps of uncertainty.

The record check needs B0's own rows in ``runs/signoff.csv``, which only a
run with ``--record`` writes. The project's checks on the first round's
database all passed: bump feed points, SDC values of both revisions, the
four-state reset run, the clock gate testbench, the floorplan and scan check
on the B0 database, the scan shift through all 12 chains, and the targets at
both corners.

.. list-table:: Before and after the first round (ps; slew pins at SS / TT / FF)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 under B0's constraints
     - First round
   * - Setup, func, SS / TT / FF
     - +12.3 / +197.5 / +287.1
     - +14.6 / +199.3 / +286.8
   * - Hold, both modes, SS / TT / FF
     - +9.0 / +4.8 / -1.2
     - +9.6 / +7.2 / +2.1
   * - Data slew pins over 140 ps
     - 754 / 32 / 33
     - 22 / 8 / 8
   * - Worst data slew at SS
     - 179.9
     - 234.8
   * - Hold cells, share of cell area
     - 1,503 cells, 2.08%
     - 1,561 cells, 2.15%
   * - SLVT share
     - 7.16%
     - 7.26%
   * - Cells changed against A0 (frozen check)
     - -
     - 286 added, 155 resized, 23 moved, 959 nets rerouted

Second round
~~~~~~~~~~~~

``make b0`` therefore extracts the first round's result with the sign-off
command's slack check and runs the same script again on those parasitics,
in the ``b0_2`` flow variant that the B0 configuration reads.

The first attempt of the second round found the 22 pins on seven nets and
strengthened four drivers, and then stopped in ``repair_design``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11854/Y'
   and net 'net11853' at grid (132525, 28785): found route to 18 pins, expected 19

On the first round's database the incremental global route does not cover
every pin of some nets, so the second round times its new nets on the
placement estimate (``B0_ESTIMATE=placement``). Run so, on the first
round's sign-off parasitics, it strengthened the same four drivers, put 14
repeaters on the 12 nets still over, and added 4 delay cells where the
repeaters had taken hold below its 4 ps margin: 18 cells added and 4
resized, none moved, 46 nets routed again, with the router's markers at
357, 31, 16, 3, 3 and 0. Its own timing stayed at +14.6 ps setup and
+4.0 ps hold.

The sign-off run on the second round's database, its GDS and the
synthesized netlist, with ``--record`` for B0's rows in
``runs/signoff.csv``::

   SIGNOFF PASS esker_ec_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check counted 304 cells added, 157 resized, 24 moved and none
removed, and 1,000 nets rerouted, with logic, clock tree, ports, pins, pin
order and outline unchanged; the goals gave 461 cells changed against 2,134
and 24 moved against 1,067. The project's checks on the database passed
(floorplan and scan, the scan shift through all 12 chains, the four-state
reset run, the clock gate testbench, SDC values, bump feed points and the
targets at both corners).

.. list-table:: A0 under B0's constraints, and B0 signed off (ps; slew pins at SS / TT / FF)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 under B0's constraints
     - B0
   * - Setup, func, SS / TT / FF
     - +12.3 / +197.5 / +287.1
     - +14.6 / +199.6 / +286.3
   * - Setup, shift, SS / TT / FF
     - +502.7 / +693.7 / +789.3
     - +503.1 / +693.7 / +789.3
   * - Hold, both modes, SS / TT / FF
     - +9.0 / +4.8 / -1.2
     - +9.7 / +7.2 / +4.0
   * - Data slew pins over 140 ps
     - 754 / 32 / 33
     - 0 / 0 / 0
   * - Worst data slew at SS
     - 179.9
     - 133.3
   * - Port registers from the mean arrival, SS / TT / FF
     - 38.0 / 24.1 / 17.4
     - 37.3 / 23.8 / 17.1
   * - Hold cells, share of cell area
     - 1,503 cells, 2.08%
     - 1,565 cells, 2.15%
   * - SLVT share
     - 7.16%
     - 7.26%
   * - Static IR drop, VDD / VSS (estimate)
     - 1.85% / 1.73%
     - 1.85% / 1.73%
   * - Power on the workload (estimate)
     - 151.7 mW
     - 151.7 mW

The second round was run by hand with the commands of ``make b0``, on the
parasitics of the first round's full sign-off run rather than a separate
slack check of the same database, and its sign-off run and project checks
likewise, in the clone of the third pass's A0 results.

Open
----

* One ``make signoff`` from a clean clone that builds and signs off both
  revisions has not run.
* The layers of the first round's resistive routes were not examined. A
  round that keeps new repeaters beside their loads, or that gives the
  changed nets a minimum routing layer, may make the second round
  unnecessary.

