Release 1.0 run
===============

One ``make signoff`` in a clean clone of commit ``3a254d0``, beside the
project's folder so that the lock check could compare, with an empty build
folder and an empty home folder, at the pinned thread counts (6 for
synthesis, placement and the clock tree, 10 for routing and the ECOs, 6
for each sign-off run). ``make signoff`` now runs both sign-off runs with
``--release``, and A0's sign-off run and checks beside B0's ECO::

   HOME=<empty> /usr/bin/time -v make signoff
   ...
   SIGNOFF PASS esker_ec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   ...
   project checks a0: PASS
   ...
   SIGNOFF PASS esker_ec_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ...
   project checks b0: PASS
   ...
   make signoff: A0 and B0 PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 5:38:28

Other runs shared the machine for parts of it (the views' development and
the release runs of the previous databases), so the stage times below are
not those of an idle machine. The results do not depend on them.

A0
--

The A0 flow repeated the third pass. Its final DEF and netlist
(``eco/6_final.def``, ``6_final.v``) are byte for byte those of the third
pass's clean run, and the router's markers were the same::

   base route, iteration  0      1      2     3    4    5    6
   markers            17897   1932   1337    50    3    3    0
   timing ECO route:    236     40     37     0

Stage times (minutes): synthesis 3.0, floorplan 2.9, placement 16.6,
clock tree 8.1, global route 15.7, detailed routing 63.4, fill and final
report 6.7; the slack check on the base database 5, the timing ECO 40 and
its final report and GDS 8.

A0's release sign-off passed 30 checks, the lock and the planted faults
among them, with nothing pending, and gave the third pass's figures::

   setup_slack_ns=0.012328 hold_slack_ns=0.003836 power_mw=151.71 die_area_um2=28875
   cell_area_um2=7199 synth_cells=50261 bench_symbols_per_cycle=1.9939

It ran beside B0's baseline and first ECO round, which start from the same
final database and only read it.

B0
--

B0 started from A0's final database as soon as it was written. Its
baseline sign-off under B0's constraints (timing checks only) took 8
minutes and found the same 754, 32 and 33 slew pins and the one hold
endpoint (-1.2 ps at FF) as before; ``make b0-classes`` took 5. The first
ECO round took 49 minutes, 35 of them in detailed routing with the
markers at 3862, 198, 112, 2, 1, 1, 1 and 0, as in the by-hand run, and
its final report and GDS 9; its final DEF and netlist are byte for byte
those of the by-hand run's first round. The slack check that extracts the
first round's result took 4 minutes.

The second round, on the first round's sign-off parasitics, routed its
changed nets with the markers at 357, 31, 16, 3, 3 and 0, as in the by-hand
run, and took 52 minutes with its final report and GDS. Its final DEF and
netlist are byte for byte those of the by-hand run's second round, the
database that ``runs/b0.rst`` and ``runs/views.rst`` record.

B0's release sign-off passed 30 checks, the lock and the frozen check among
them, with nothing pending::

   SIGNOFF PASS esker_ec_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   die_area_um2=28875 cell_area_um2=7236.1 power_mw=151.73 setup_slack_ns=0.014636 hold_slack_ns=0.00403 cells_changed=461

and the project's checks passed on B0 (bump feed points, SDC values of
both revisions, four-state reset, clock gates, floorplan, scan shift,
targets at SS and FF).
