First full pass
===============

The frozen RTL (commit ``c36cb2d``) was taken from synthesis through
placement, the clock tree, global routing and detailed routing with the
flow settings of that commit. Placement ran on six threads and every later
stage on ten, the thread counts of ``make gds``. A second clone of the same
commit, built by ``make signoff`` from an empty build folder, gave the same
figures line for line up to global routing, so the flow repeats exactly at
these counts. That clone was stopped there to free its cores for the
rerouting below.

Placement and clock tree
------------------------

Synthesis gave 50,261 standard cells and the 20 macros, with 7,251 flops.
The floorplan check passed 24 of 24 on the placed database, and the scan
shift simulation passed on all twelve chains (eleven of 640 or 639 flops
and a ring chain of 210). Slack is in ps at SS with 5% OCV and 30 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (SS / FF)
     - Port registers against the mean
   * - Detailed placement
     - +36.2
     - not timed
     - ideal clocks
   * - Clock tree and repair
     - +0.4
     - +15.2 / +10.0
     - -13.9 to +41.7
   * - Global route
     - +0.6
     - +13.2 / +10.0
     - -18.7 to +30.5

On the placed database the range loops have +65.9 and +72.6 ps, the
adaptation loops +126.5 and +170.4 ps, and the CDF bank reads +395.6 ps or
more. The clock tree stage added 1,971 hold buffers, most of them on the
scan paths that the flow times with ``scan_en`` left free, and global route
143 more. At global route the hold cells were 2.9% of the standard-cell
area, SLVT 7.0% of the cells and the core 54.4% full, with no overflow on
any layer.

Detailed routing
----------------

The router converged quickly at first and then stalled::

   [INFO DRT-0199]   Number of violations = 18362.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2426.    (1)
   [INFO DRT-0199]   Number of violations = 190.     (3)
   [INFO DRT-0199]   Number of violations = 75.      (8, 9 and 10)
   [INFO DRT-0199]   Number of violations = 47.      (12 and 13)

Iterations 11 and 14 took about 15 minutes each. The report of iteration
10 held 75 markers:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Marker
     - Count
     - Place
   * - Rect Only
     - 57
     - on the five nets of the clock spine, from the west pin to the root of
       the register tree (M2 to M5)
   * - Short, Metal Spacing, end-of-line
     - 18
     - at the read-data pins of lane 1's CDF bank 4 (x = 244.4 um, y = 4 to
       6 um), on M4 to M6

The spine's rule doubled both width and spacing. Its double-width wires
make non-rectangular shapes where they meet their vias on the lower
layers, and the router cannot clear those. The run was stopped in its
14th iteration after 70 minutes of detailed routing.

Fix
---

The spine keeps double spacing and takes the normal width. The router now
stops at iteration 20 (``DETAILED_ROUTE_END_ITERATION``), and
``flow/eco_route.tcl`` then takes up the wires of every net that a remaining
marker names and routes them again from an incremental global route, with
the router's own result kept as ``5_2_route_drt.odb``. The pass was
restarted from the placed database.

Rerouted pass
-------------

With the spine at normal width the clock tree and global route gave the
same picture (SS setup +0.1 ps and hold +12.8 ps, FF hold +10.0 ps after
global route, no overflow). The router then cleared every marker::

   iteration     0      1      2     3    4    5    6
   markers   18342   2095   1410    50   17   17    0

The ECO stage found no marker and left the routing as it was
(``ECO: 0 router markers on 0 signal nets``). Detailed routing took 58
minutes on ten threads (peak 22 GB), the clock tree 5 minutes, global
route 10 and the final report 5. The GDS was streamed from the final
database with the two macro abstracts left empty (``GDS_ALLOW_EMPTY``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - First try
     - Rerouted
   * - Router markers after iteration 5
     - 105
     - 17
   * - Router markers at the end
     - 47 (stopped at iteration 14)
     - 0 (iteration 6)
   * - Detailed routing time
     - over 70 minutes
     - 58 minutes

Sign-off run
------------

``signoff run signoff/esker_ec.toml -D results=... -j 12 --record`` read the
rerouted database, its GDS and the synthesized netlist. It passed 25 checks
(lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions and goals), found nothing
to judge in five, and failed three::

   FAIL  electrical   6 of 13 items passed
   FAIL  slack        33 of 36 items passed
   FAIL  clocks       14 of 16 items passed
   SIGNOFF FAIL esker_ec (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Figure
     - Cause
   * - ``slack`` setup, SS
     - -20.4 ps, 4 endpoints, -34.6 ps in all
     - The forwarding select ``g_lane[0].u_cdf.adapt_hit1`` drives about 80
       loads through three buffers ahead of the adaptation adder. At
       global route the path had +0.6 ps, and extraction added the rest.
   * - ``slack`` hold, FF, both modes
     - -3.6 ps, 2 endpoints
     - A scan shift path into the same flop, repaired with 10 ps of margin
       on global-route parasitics.
   * - ``clocks`` slew at clock pins
     - 139.6 ps at TT against 60 ps, 88 of 7,251 pins
     - The macros' clock pins, 25 fF each in their Liberty, are hung on
       register leaves after the tree is built, and each face-to-face pair
       of CDF banks lands on one leaf. ``clknet_leaf_116`` of lane 0 thus
       drives four macro clock pins and 13 flops. Each macro needs a clock
       buffer of its own.
   * - ``electrical`` data slew
     - 246.7 ps at SS against 200 ps, 58 pins (6 at TT, 3 at FF)
     - The last slew repair ran on global-route parasitics, with no margin.
   * - ``electrical`` port buffers
     - 9 scan outputs
     - The chains are stitched after the flow buffers the ports.

Other figures of the run: IR drop 2.40% on VDD and 2.46% on VSS against
2.5%, from the 216 bump feed points of each rail; 151.6 mW on the workload
at TT, of which 134.4 mW is in the macros; port registers within 30.6 ps of
the mean clock arrival at every corner (window 55.5 ps); clock insertion
458.4 ps at SS and 273.0 ps at FF; 383,218 um of signal wire and 570,782
vias. The DRC deck ran on 62 of the die's 306 windows, as the command draws
them. The project's own checks passed on the same database: ``make
targets`` at SS and FF (SLVT 7.0%, hold cells 2.9% of the cell area,
utilization 54.4%), the scan shift simulation on the routed netlist (all
twelve chains), ``make xcheck``, ``make sdc-values`` and the bump feed point
comparison. The misses are to be mended by an ECO round on the routed
database: a clock leaf repair, slew and timing repair on extracted
parasitics with a margin, and buffers on the scan outputs.

Not run: ``make signoff`` as one command from a clean checkout. A clone
built by it matched this pass up to global route and was then stopped, so
the stages after it were run one by one in a work area of their own.

Changes for the next pass
-------------------------

Two changes that follow from the misses were tried on the stages they
touch, in a separate work area, and are in the flow. The full pass with
them has not been run.

* ``flow/post_cts.tcl`` gives each macro a clock buffer of its own, fed from
  the net above the leaf of its nearest register. Rerun from the placed
  database, the clock tree stage then added 1,377 hold buffers instead of
  1,971, kept setup at +0.2 ps and hold at +14.2 ps (SS) and +10.0 ps (FF),
  and left the port registers within -13.8 to +41.1 ps of the mean. The
  worst clock-pin slew at SS, on placement parasitics with clock wires on
  M5, fell from 203.8 ps (34 macro clock pins over 60 ps) to 85.7 ps (none
  over). The 60 ps limit applies at TT, where the routed first pass read
  139.6 ps against this estimate's 203.8 ps.
* ``flow/grt.tcl`` repairs after global route with 25 ps of setup margin
  and a 20% slew margin. On the database above, slew repair found 67
  violations and added 106 buffers, and setup repair ended at +25.0 ps. A
  20 ps hold margin was tried as well and stalled at +9.5 ps on CDF bank
  inputs after 1,380 buffers, so hold keeps its 10 ps margin. That run was
  stopped in hold repair, so there is no global-route result for this
  combination yet.
