Release 2.0 runs
================

One ``make signoff`` (A0 and B0) and one ``make signoff-c0``, each in a
clean clone of commit ``5b0344e`` with its own empty build folder, started
side by side at the pinned thread counts (6 for synthesis, placement and
each sign-off run, 10 for the clock tree, routing and the ECOs). The
clones were placed so that the lock check could compare. Each detailed
route and each ECO script peaks at 22 to 24 GB, and the machine has 47 GB,
so a watcher outside the flow let one such process run at a time and held
the other stopped until it ended (four holds of 6 to 17 minutes). A held
process resumes where it stopped, so its results do not change; the stage
times below include the holds.

Verdicts::

   make signoff      07:54:35 to 10:34:14 (2 h 40 min)
   SIGNOFF PASS esker_ec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   project checks a0: PASS
   make signoff-a0-run: PASS
   SIGNOFF PASS esker_ec_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project checks b0: PASS
   make signoff: A0 and B0 PASS

   make signoff-c0   07:54:35 to 09:48:21 (1 h 54 min)
   SIGNOFF PASS esker_ec_c0: 31 passed; not applicable: antenna, rebuilt, levels
   project checks c0: PASS
   make signoff-c0-run: PASS

All three sign-off runs are ``--release`` runs (``report.json``:
``"release": true``) with nothing pending; the lock and record checks
passed in each. The ``SIGNOFF FAIL`` lines earlier in the logs are the
slack checks that extract the databases before each ECO (A0's and C0's
routed base, B0's baseline under B0's constraints, B0's first and second
rounds); their parasitics are all the flow takes from them.

Databases
---------

Each final database is byte for byte the one that the working builds of
``runs/clock_slews.rst`` signed off with ``--record``:

=========  ========================  ==========  ==========
Revision   Final database            DEF md5     netlist md5
=========  ========================  ==========  ==========
A0         ``eco/6_final``           a4295df2    10f45de4
B0         ``b0_3/6_final``          7e983682    d999b937
C0         ``c0_eco/6_final``        b703f9d6    b9d9fd99
=========  ========================  ==========  ==========

B0's rounds, as in the working build: the first added 295 cells and
resized 162, the second added 23 and resized 4, the third mended 1 hold
endpoint with 2 cells; 0 cells moved by the ECO, 485 changed in all by the
sign-off count (320 added, 165 resized, 32 moved by legalization), against
bars of 2,121 and 1,060.

Router markers by iteration::

   A0 base route     17598  2130  1426  39  5  4  4  0
   A0 timing ECO       283    46    34   1  1  0
   B0 first round     4592   206   133   3  0
   B0 second round     371    19    17   2  2  0
   B0 third round        7     7     7   4  4  0
   C0 route          17736  2426  1734  49  5  5  1  1  0
   C0 timing ECO       563    46    45   1  1  0

Stage times (minutes, A0 / C0): synthesis 1.4 / 1.4, floorplan 1.1 / 1.1,
placement 6.2 / 6.0, clock tree 2.5 / 3.2, global route 4.6 / 5.9,
detailed route 23.0 / 34.3 (12 of C0's held), final report 2.7 / 2.8.

Figures
-------

From the three release runs' ``report.json`` and project checks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A0
     - B0
     - C0
   * - Setup, func, SS / TT / FF
     - +0.4 / +184.4 / +275.6
     - +10.8 / +182.9 / +274.1
     - +13.5 / +206.9 / +289.0
   * - Setup, shift, SS / TT / FF
     - +546.9 / +707.8 / +798.1
     - +546.9 / +707.7 / +798.1
     - +562.0 / +722.4 / +812.2
   * - Hold, SS / TT / FF
     - +14.7 / +8.9 / +2.0
     - +14.5 / +8.0 / +4.0
     - +22.7 / +13.5 / +4.3
   * - ``clk`` port registers, SS / TT / FF
     - 53.2 / 39.5 / 32.4
     - 52.7 / 39.1 / 32.1
     - 15.6 / 11.1 / 10.3
   * - Mean ``clk`` arrival, SS / TT / FF
     - 439.4 / 327.8 / 264.9
     - 439.9 / 328.2 / 265.2
     - 474.8 / 353.1 / 283.9
   * - Clock skew (sign-off)
     - 69.7
     - 69.5
     - 81.2
   * - Clock nets, worst at SS / TT / FF
     - 60.8 / 53.4 / 50.4
     - not kept (see below)
     - 48.2 / 41.8 / 39.4
   * - Clock pins at TT (at most 60)
     - 44.0
     - 45.9
     - 31.3
   * - Data nets, worst at SS
     - 179.6 (200)
     - 133.0 (140)
     - 125.4 (140)
   * - IR drop, VDD / VSS
     - 1.89% / 1.73%
     - 1.89% / 1.73%
     - 1.13% / 0.83%
   * - Power at TT, clock, total (mW)
     - 7.57, 152.45
     - 7.57, 152.48
     - 7.91, 77.69
   * - Hold cells, SLVT share
     - 1.58%, 6.98%
     - 1.63%, 7.10%
     - 3.05%, 6.29%
   * - Placed cells, utilization
     - 53,037, 54.3%
     - 53,357, 54.4%
     - 56,528, 55.6%

Times are in ps. ``make clock-slews`` judged 888 clock nets and 9,349 pins
in A0 and B0 and 1,025 nets and 9,642 pins in C0, in both modes at each
corner, with none over 80 ps.

Correction: this table first gave B0's clock nets as 60.2 / 52.9 / 49.9 ps.
Those are the figures of B0's second ECO round's database
(``runs/clock_slews.rst``), not of the release run, whose database has the
third round's two hold cells more; the release run's own ``clock slews``
lines for B0 were not kept. That B0 passed ``make clock-slews`` in the
release run stands (``project checks b0: PASS`` above).
