Esker-EC runs
=============

Each row is one implementation run that decided something. Slack is in ps at
SS with 5% OCV and 30 ps setup uncertainty, with ideal clocks until a clock
tree is built, and from extracted parasitics once a run reaches sign-off. Area is the placed standard-cell and macro area over the core.
A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1
   :widths: 18 14 9 8 14 10 7 20

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area
   * - ``loops_trial``
     - detailed placement
     - +131.5
     - 0
     - not timed
     - -
     - -
     - 14,420 cells, loops alone
   * - ``trial_netlist``, 64-byte buffer
     - detailed placement
     - +9.3
     - 0
     - -11.0, TNS -473
     - -
     - -
     - 14,802 um2 of 27,953 (53%)
   * - ``trial_netlist``, 32-byte buffer, first try
     - floorplan (PPL-0107)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``trial_netlist``, 32-byte buffer
     - detailed placement
     - +35.8
     - 0
     - not timed
     - -
     - -
     - 14,328 um2 of 27,033 (53%)

   * - ``trial_netlist``, scan chains stitched
     - detailed placement
     - +30.5
     - 0
     - not timed
     - -
     - -
     - 53% of 27,033 um2
   * - ``cts_trial``, stock route adjustment
     - global route, 5 iterations
     - -
     - -
     - -
     - 1,271 edges
     - -
     - -
   * - ``cts_trial``, clock tree
     - clock tree and hold repair
     - +0.3
     - 0
     - +10.0
     - -
     - -
     - 14,523 um2 of 27,033 (54%)
   * - ``cts_trial``
     - global route
     - +0.6
     - 0
     - +9.6
     - 0
     - not reached
     - 14,658 um2 of 27,033 (54%)

   * - ``first_pass``, placement
     - detailed placement
     - +36.2
     - 0
     - not timed
     - -
     - -
     - 54% of 27,077 um2
   * - ``first_pass``, first try
     - detailed route, stopped at iteration 14
     - +0.6 at global route
     - 0
     - +10.0
     - 0
     - 47 router markers
     - -
   * - ``first_pass``, spine at normal width
     - GDS and sign-off
     - -20.4
     - -34.6
     - -3.6
     - 0
     - 0 (router), DRC check passes
     - 7,234.5 um2 of cells and 7,303.3 um2 of macros in 27,077 um2 (54.4%)

   * - ``second_pass``, base flow
     - GDS, slack check
     - -8.5
     - -8.5
     - -6.1, TNS -21.0
     - 0
     - 0 (router)
     - -
   * - ``second_pass``, first ECO
     - GDS and sign-off
     - -84.7
     - -84.7
     - +5.0
     - 0
     - 0 (router), DRC check passes
     - 7,198.4 um2 of cells and 7,303.3 um2 of macros in 27,077 um2 (54.3%)
   * - ``second_pass``, second ECO
     - GDS and sign-off, SIGNOFF PASS
     - +12.3
     - 0
     - +3.8
     - 0
     - 0 (router), DRC check passes
     - 7,199.0 um2 of cells and 7,303.3 um2 of macros in 27,077 um2 (54.3%)

   * - ``third_pass``, one ``make signoff`` from a clean clone
     - GDS and sign-off, SIGNOFF PASS, project checks pass
     - +12.3
     - 0
     - +3.8
     - 0
     - 0 (router), DRC check passes
     - 7,199.0 um2 of cells and 7,303.3 um2 of macros in 27,077 um2 (54.3%)

   * - ``b0``, baseline: A0 of ``third_pass`` under B0's constraints
     - timing checks only
     - +12.3
     - 0
     - -1.2 (10 ps uncertainty), 754 slew pins at SS
     - -
     - -
     - as ``third_pass``
   * - ``b0``, first round
     - GDS and sign-off, electrical and record fail
     - +14.6
     - 0
     - +2.1 (10 ps uncertainty), 22 slew pins at SS
     - -
     - 0 (router), DRC check passes
     - 7,233.7 um2 of cells and 7,303.3 um2 of macros in 27,077 um2 (54.4%)

   * - ``b0``, second round
     - GDS and sign-off, SIGNOFF PASS, project checks pass
     - +14.6
     - 0
     - +4.0 (10 ps uncertainty), 0 slew pins
     - -
     - 0 (router), DRC check passes
     - 7,236.1 um2 of cells and 7,303.3 um2 of macros in 27,077 um2 (54.4%)

   * - ``release_1_0``, one ``make signoff`` from a clean clone, A0
     - GDS and sign-off under ``--release``, SIGNOFF PASS, project checks pass
     - +12.3
     - 0
     - +3.8
     - 0
     - 0 (router), DRC check passes
     - as ``third_pass``
   * - ``release_1_0``, B0 in the same run
     - GDS and sign-off under ``--release``, SIGNOFF PASS, project checks pass
     - +14.6
     - 0
     - +4.0 (10 ps uncertainty), 0 slew pins
     - -
     - 0 (router), DRC check passes
     - as ``b0``, second round
   * - ``release_1_0_1``, ``make signoff`` again in this checkout, A0 and B0
     - both final databases byte for byte release 1.0's, SIGNOFF PASS under ``--release``, project checks pass
     - +12.3, +14.6
     - 0
     - +3.8, +4.0
     - 0
     - 0 (router), DRC check passes
     - as release 1.0
   * - ``c0``, first run
     - GDS, before the timing ECO; sign-off slack fails in hold, power 76.2 mW
     - +15.2
     - 0
     - -10.4 (10 ps uncertainty), 14 endpoints
     - 0
     - 0 (router)
     - A0's outline and macros, 63,271 instances at global route
   * - ``c0_eco``, its timing ECO
     - GDS; sign-off timing, power and frozen checks pass but clocks (2 pins at 68.6 ps at TT)
     - +14.9
     - 0
     - +5.4 (10 ps uncertainty)
     - -
     - 0 (router)
     - as ``c0``, 56 cells added and 1 resized
   * - ``c0``, release build, ``make signoff-c0`` in a clean clone of ``744fa8b``
     - GDS before the ECO; the clock hook moves 4 registers and spreads the gates; flow's own extraction +7.4 ps
     - +7.4
     - 0
     - -7.0 (10 ps uncertainty), 12 endpoints
     - 0
     - 0 (router)
     - A0's outline and macros; the same routed DEF as the working build's
   * - ``c0_eco``, its timing ECO, then ``--record`` and ``make signoff-c0-run`` at ``c0a37cb``
     - SIGNOFF PASS under ``--release`` (31 checks), project checks pass, 76.2 mW
     - +3.1
     - 0
     - +1.6 (10 ps uncertainty)
     - 0
     - 0 (router), DRC check passes
     - 52 cells added and 3 resized
   * - ``release_1_1``, one ``make signoff-c0`` in a clean clone of ``c0a37cb``
     - SIGNOFF PASS under ``--release`` (31 checks), project checks pass, 1 h 40 min
     - +3.1
     - 0
     - +1.6 (10 ps uncertainty)
     - 0
     - 0 (router), DRC check passes
     - the same final DEF as the build before it
   * - ``clock_slews``, release 1.1's databases
     - ``make clock-slews-set`` on A0, B0 and C0 as released: fails, 68, 68 and 92 clock pins over 80 ps at SS, worst 114.9, 114.8 and 131.4 ps
     - as released
     - -
     - -
     - -
     - -
     - as released
   * - tree rule trials, A0's tree stage (``x_*`` variants)
     - clock tree, three also global route; worst clock pin on the estimate 130.9 down to 59.5 ps (``clock_slews.rst``)
     - +0.4 to +6.5 (estimate)
     - 0
     - -
     - 0
     - -
     - -
   * - ``base``, A0 with the rebuilt trees, first build at ``948cf32``
     - GDS; sign-off fails equivalence (3,044 registers) and gate-level simulation: the far-load rule moved data loads; withdrawn
     - -13.1
     - -
     - -2.3
     - 0
     - 0 (router)
     - -
   * - ``base`` and ``eco``, A0 with the rebuilt trees at ``6d07ce7``, then ``--record`` at ``fd13a14``
     - GDS, timing ECO, SIGNOFF PASS, project checks pass with ``make clock-slews`` (clock pins within 60.8 / 53.4 / 50.4 ps at SS / TT / FF)
     - +0.4
     - 0
     - +2.0
     - 0
     - 0 (router), DRC check passes
     - 7,195.2 um2 of cells and 7,303.3 um2 of macros in 27,077 um2 (54.3%)
   * - ``c0`` and ``c0_eco``, C0 with the rebuilt trees at ``6d07ce7``, then ``--record`` at ``fd13a14``
     - GDS, timing ECO, SIGNOFF PASS (30 checks), project checks pass with ``make clock-slews`` (clock pins within 48.2 / 41.8 / 39.4 ps at SS / TT / FF), 77.7 mW
     - +13.5
     - 0
     - +4.3 (10 ps uncertainty)
     - 0
     - 0 (router), DRC check passes
     - 7,570.3 um2 of cells in A0's core (55.6%)
   * - ``b0`` and ``b0_2``, B0's two rounds on the rebuilt A0 at ``fd13a14``
     - GDS; sign-off slack fails hold at FF by 0.012 ps at one bank input; clock pins within 60.2 / 52.9 / 49.9 ps
     - +10.8
     - 0
     - -0.012 (10 ps uncertainty), 1 endpoint
     - -
     - 0 (router)
     - 318 cells added and 166 resized against A0's 53,037
   * - ``b0_3``, a third B0 round on the second's parasitics
     - GDS; sign-off fails the same endpoint by the same 0.012 ps, passes the 21 checks it reached; taken out of the flow, before the hold mend
     - +10.8
     - 0
     - -0.012 (10 ps uncertainty)
     - -
     - 0 (router)
     - one cell more than ``b0_2``
   * - ``b0_3``, B0's third round with the hold mend (``B0_MEND_HOLD=1``), then ``--record`` at ``9b26073``
     - GDS, SIGNOFF PASS (29 checks), project checks pass with ``make clock-slews`` (its figures not kept; 60.2 / 52.9 / 49.9 ps at SS / TT / FF are those of the ``b0_2`` database), 152.5 mW
     - +10.8
     - 0
     - +3.96 (10 ps uncertainty)
     - 0
     - 0 (router), DRC check passes
     - 485 cells changed against A0's 53,037 (bar 2,121); 2 cells more than ``b0_2``
   * - ``release_2_0``, ``make signoff`` in a clean clone of ``5b0344e``, A0 and B0
     - SIGNOFF PASS under ``--release`` for both (30 checks each), project checks pass, ``make signoff: A0 and B0 PASS`` in 2 h 40 min; final DEFs equal the ``--record`` builds'
     - +0.4 (A0), +10.8 (B0)
     - 0
     - +2.0 (A0), +4.0 (B0)
     - 0
     - 0 (router), DRC check passes
     - clock nets within 60.8 (A0) and 60.2 ps (B0) at SS
   * - ``release_2_0``, ``make signoff-c0`` in a clean clone of ``5b0344e``
     - SIGNOFF PASS under ``--release`` (31 checks), project checks pass, ``make signoff-c0-run: PASS`` in 1 h 54 min; final DEF equals the ``--record`` build's
     - +13.5
     - 0
     - +4.3 (10 ps uncertainty)
     - 0
     - 0 (router), DRC check passes
     - clock nets within 48.2 ps at SS, 77.7 mW
   * - ``c0_spares``, C0 with 83 spare islands and the revision field, working build at ``a818a3e``
     - SIGNOFF PASS under ``--record`` (30 checks), project checks pass
     - +14.7
     - 0
     - +5.1 (10 ps uncertainty)
     - 0
     - 0 (router), DRC check passes
     - 1,992 spares, 215.4 um2 (2.76% of cell area); clock nets within 75.2 ps at SS, 78.10 mW
   * - ``make signoff`` in a clean clone of ``8ae4aac``, A0 and B0
     - A0: SIGNOFF PASS under ``--release`` (30 checks), project checks pass, final DEF ``a4295df2`` as in 2.0; B0: third ECO round killed by the kernel at 22.3 GB beside other runs, ``make signoff: A0 and B0 FAIL`` in 2 h 46 min
     - +0.4 (A0)
     - 0
     - +2.0 (A0)
     - 0
     - 0 (router)
     - B0 not reached
   * - ``c1_eco`` round 3, on ``c0_spares``'s final database
     - equiv, frozen, slack, electrical and clocks pass; routing fails on 5 corner spacing markers
     - +14.7
     - 0
     - +5.1
     - -
     - 5 (sign-off routing), 0 (router)
     - 27 spares used, 55 nets rerouted on M2 to M4, M5 to M9 unchanged
   * - ``c1_function``, C1's RTL and bench
     - lock, design, bench, coverage and mutants pass; 5 of 5 planted faults caught
     - -
     - -
     - -
     - -
     - -
     - 99.01% lines, 99.39% branches, mutants 28 of 30
   * - ``c1_eco`` round 4, routing in rounds with keep-outs, then ``--record`` at ``22a320a``
     - SIGNOFF PASS (30 checks), figures recorded; no marker on a patched net after the fourth routing round
     - +14.7
     - 0
     - +5.1
     - 0
     - 0 (router), routing and DRC checks pass
     - 27 spares used, 55 nets rerouted on M2 to M4, M5 to M9 and V4 to V8 unchanged, 78.10 mW
   * - ``make signoff-c0`` in a clean clone of ``667e16e``, beside ``make signoff``
     - C0's timing ECO, ended by the kernel for memory when the route holder held the other run's ECO for it (IDs wrapped; holder fixed in ``9c3f7b2``)
     - -0.2 (routed base, sign-off extraction)
     - -
     - -4.3 (routed base)
     - -
     - 0 (router; markers as in the working build)
     - stages 2.5 to 3 times as long as in 2.0's runs; detailed route 65.7 min, 23.6 GB
   * - ``make signoff`` of the repaired context port, clean clone of ``28e953c``, A0
     - A0 final database; ``--release`` run: 29 checks pass, record fails on the moved figures; project checks fail on the committed bump feed points; B0's rounds still running when stopped
     - +17.9
     - 0
     - +5.5
     - 0
     - 0 (router), DRC check passes
     - 50,565 cells at synthesis, 54,074 placed, 54.7% routed; die 335.34 x 86.4 um; 154.5 mW
   * - ``signoff run signoff/esker_ec.toml --record`` on that A0 database, at ``5d9a7da``
     - SIGNOFF PASS (29 checks; record not applicable when recording), figures recorded in ``runs/signoff.csv``
     - +17.9
     - 0
     - +5.5
     - 0
     - 0 (router), DRC check passes
     - the bench with the context port passes
   * - ``make signoff-c0`` of the repaired context port, clean clone of ``28e953c``
     - C0 final database; ``--release`` run fails slack (35 of 36 items); C1's patch takes 27 spares, its routing rounds held behind B0's
     - -51.0 (C0, lane 1 clock gate enable)
     - -51.0
     - +5.3 (ECO estimate)
     - 0
     - 0 (router)
     - the enable's gates straddle the strip four times; the timing ECO finds no move
   * - B0 of the repaired context port, rounds 2 and 3 of ``make b0`` and ``make signoff-b0-run`` by hand in the A0 clone, record renewed at ``bc46351``
     - SIGNOFF PASS under ``--release`` (30 checks), project checks pass
     - +12.5
     - 0
     - +4.0
     - not reported by the rounds' incremental routes
     - 0 (router), DRC check passes
     - 507 cells changed (311 added, 196 resized), 42 moved; clock nets within 70.3 ps at SS, 154.51 mW
   * - C0's ECO moving 33 registers to a nearer clock leaf, at ``446cd92``, and ``make signoff-c0-run``
     - SIGNOFF PASS under ``--release`` (31 checks); project checks fail on ``make clock-slews``, ``clknet_3_7__leaf_ring_clk`` at 85.8 ps at SS
     - +19.8
     - 0
     - +4.9
     - 50 edges in the ECO's global route, cleared by the detailed route
     - 0 (router), DRC check passes
     - 48 cells added, 3 resized; 79.1 mW
   * - C1 on that C0 database, ``make signoff-c1`` and rounds 5 to 7 by hand at ``2d0f2c4`` and ``774b8ec``
     - routing rounds; the finished database's markers on patched nets 16, 4, 1 and 1 after rounds 2, 5, 6 and 7; not finished
     - -
     - -
     - -
     - -
     - 1 (finished database, round 7)
     - 3 held nets released to route with the patch
   * - C0's ECO with a repeater halfway along ``clknet_3_7__leaf_ring_clk``, at ``76a7117``, and ``make signoff-c0-run`` at ``5def836``
     - SIGNOFF PASS under ``--release`` (31 checks), project checks pass, ``make signoff-c0-run: PASS`` in 58 min
     - +19.8
     - 0
     - +4.9
     - 227 in the ECO's global route, cleared by the detailed route
     - 0 (router), DRC check passes
     - 49 cells added, 3 resized; clock nets within 62.0 ps at SS (split net 37.4 and 28.9 ps), 79.1 mW
   * - C1 on C0's signed-off database, ``make signoff-c1`` at ``5def836`` (rounds 8 and 9 with the macro edge keep-out of ``21b8dd1``, its first strip added by hand)
     - routing clean after nine rounds; SIGNOFF FAIL under ``--release`` (28 passed; frozen, electrical, record fail); project checks pass
     - +19.8
     - 0
     - +4.9
     - -
     - 0 (router, finished database), DRC check passes
     - M5, M6, V4, V5 changed on 3 patched nets; 5 pins over 140 ps at SS, worst 168.5 ps; 2 spares taken, 75 nets rerouted
   * - C1 with C0's bridges kept (``eco/c1_bridge.py``), ``make c1-eco`` with the scripts of ``b3cc94a``, then ``signoff run --only frozen,electrical`` on round 9's finished database
     - ten routing rounds end with 5 markers on patched nets; frozen passes (17 of 17), electrical fails (4 pins over 140 ps at SS, worst 178.2 ps)
     - -
     - -
     - -
     - -
     - 5 (finished database, round 10)
     - 3 bridged nets keep their M6 wire and via stacks; 39 held nets released, 9 keep-outs
   * - C1 with a spare repeater on each bridged net (``5fcc1a8``'s patch), ``make c1-eco`` in the C0 working build, then ``signoff run --only frozen,electrical`` on round 3's finished database
     - frozen passes (17 of 17), electrical passes (13 of 13, worst pin at SS 125.8 ps); rounds 2 to 10 end with 10, 6, 7, 3, 1, 1, 4, 3 and 6 markers on patched nets; the recipe stops after ten rounds
     - -
     - -
     - -
     - -
     - 6 (finished database, round 10)
     - BUFx4, BUFx4 and BUFx2 behind the clamped gates; 59 nets to route
   * - C1 with corner-spacing markers kept out before a release (``66f3fb0``), ``make c1-eco`` in the C0 working build, its record renewed, then ``make signoff-c1-run`` at ``f1c3a7e``
     - routing clean after five rounds (finished-database markers 10, 1, 1, 0 from round 2); SIGNOFF PASS under ``--release`` (31 checks); project checks pass
     - +19.8
     - 0
     - +4.8
     - -
     - 0 (router, finished database), DRC check passes
     - 11 keep-outs, 2 held nets released; 61 nets rerouted; worst data pin at SS 125.8 ps; 79.10 mW
   * - ``make signoff`` in a clean clone of ``af399be`` (A0, and B0's three rounds), its stopped B0 sign-off run made again there with ``make signoff-b0-run``
     - A0 and B0 final databases byte for byte the working build's; SIGNOFF PASS under ``--release`` for A0 (30 checks) and B0 (30 checks); project checks pass for both
     - +17.9 (A0), +12.5 (B0)
     - 0
     - +5.5 (A0), +4.0 (B0)
     - -
     - 0 (router), DRC check passes
     - B0: 54,385 placed cells, 507 changed; 154.51 mW; IR drop 1.80%; clock nets within 70.3 ps
   * - Release ``make signoff-c0`` in a clean clone of ``c66af04`` (C0 and C1)
     - C0 and C1 final databases; SIGNOFF PASS under ``--release`` for C0 (31 checks) and C1 (31 checks); project checks pass for both; views read back
     - +19.8 (C0, C1)
     - 0
     - +4.9 (C0), +4.8 (C1)
     - -
     - 0 (router), DRC check passes
     - C0 flow 6,683 s to the routed database, detailed route 23.5 GB; 59,556 placed cells; 79.10 mW; IR drop 1.01%; C1 in five routing rounds

Records
-------

* ``loops_trial.rst``: the two one-cycle loops placed alone at SS.
* ``trial_netlist.rst``: the whole block placed at 900 MHz on the designed
  floorplan.
* ``cts_trial.rst``: the clock tree, hold repair and global route of the
  placed block, before the scan chains were stitched.
* ``first_pass.rst``: the frozen RTL through routing, the GDS and the first
  full sign-off run.
* ``rtl_freeze.rst``: the state of the RTL and its checks at freeze.
* ``second_pass.rst``: ``make signoff`` from a clean checkout with the
  macro clock buffers, the repair margins and the scan-out port buffers,
  the timing ECO on the routed database and the passing sign-off run.
* ``third_pass.rst``: one ``make signoff`` from a clean clone that printed
  PASS, the IR drop and power of the signed-off block explained, the
  placement by unit and the worst endpoints.
* ``b0.rst``: the B0 constraints, the baseline's violations by class, and
  the ECO rounds on the routed A0 database.
* ``release_1_0.rst``: one ``make signoff`` from a clean clone that built
  and signed off both revisions under the release bars.
* ``views.rst``: the hand-off views of both revisions, their margins and
  their read-back against flat timing.
* ``c0.rst``: C0's RTL checks, its first run to the GDS, and its release
  build signed off under the release bars, with the macro clock gates in
  the clock tree, its power against A0's by group and its gates' clock
  transitions.
* ``clock_slews.rst``: the check of every clock net against 80 ps, its
  result on release 1.1's databases and the causes by class, the tree rules
  tried and adopted, and A0, B0 and C0 with the rebuilt trees against
  release 1.1.
* ``release_2_0.rst``: the clean ``make signoff`` and ``make signoff-c0``
  runs of release 2.0 under the release bars, with the figures of all
  three revisions.
* ``c0_spares.rst``: C0 rebuilt with the revision field and the spare
  islands, where the islands stand, how their flops are clocked and kept
  through repair, and its sign-off against release 2.0's C0.
* ``c1_function.rst``: C1's model switch, cases and bench, the failure of
  each new check on C0, its sign-off function checks and planted faults.
* ``c1_eco.rst``: the trials of C1's metal-only patch on C0's spare build,
  round by round, with the wiring by layer.
* ``release_2_1.rst``: what ``make signoff`` reads against ``v2.0``, and
  the clean runs toward release 2.1.
* ``context_port.rst``: the context port's two faults, their repair, the
  bench passes that fail before it and pass after, and the first layout
  runs of the repaired RTL.
