Release 2.1 runs
================

Release 2.1's sign-off is one clean ``make signoff``, which builds A0 and
B0, and one clean ``make signoff-c0``, which builds C0 and C1; each signs
its two revisions off under ``--release`` with their project checks. This
record holds what was run toward them and the release runs themselves
("B0's sign-off in the same clone" and "The release make signoff-c0").

What make signoff reads
-----------------------

Whether A0 and B0 must be built again follows from the files that ``make
signoff`` reads. ``scripts/recipe_closure.py signoff`` against a checkout
of ``v2.0`` reads the make database, with ``c0.mk`` and ``c1.mk``, which
the ``Makefile`` includes::

   recipe_closure: signoff: 19 targets (b0 b0-baseline b0-classes b0-constraints b0-round bump-sources clock-slews-set eco floorplan gate-check gds place project-checks scan-sim sdc-values signoff signoff-a0-run signoff-b0-run xcheck), 46 variables, 0 differ: PASS

The files that those recipes read are the ``Makefile``, ``flow/``,
``constraints/``, ``rtl/``, ``tb/``, ``design.json``, ``eco/b0.tcl`` and
the B0 constraint patch, the checks in ``scripts/``, the benches and cases
under ``tests/`` that A0 and B0 use, and ``signoff/esker_ec.toml``,
``esker_ec_b0.toml``, the limits and the bump file. ``git diff --stat
v2.0`` at ``d2bb025`` over everything but the README, ``doc/``, ``runs/``
and C0's and C1's own files (``c0.mk``, ``c0/``, ``c1.mk``, ``c1/``,
``eco/c1*``, ``signoff/esker_ec_c1.toml``, ``tests/cases/c1/``,
``tests/faults_c1/``) lists::

   model/README.rst        |  49 +++++++
   model/binarizer.py      |  23 +++-
   model/case_files.py     |   6 +-
   model/cases.py          |   3 +-
   model/cases_c1.py       | 340 ++++++++++++++++++++++++++++++++++++++++++++++++
   model/check.py          | 130 +++++++++++++++++-
   model/generate_cases.py |  33 +++--
   model/tile_coder.py     |  18 +--
   scripts/clock_net_spans.tcl   (new, run by hand)
   scripts/report_summary.py     (new, run by hand)
   scripts/route_hold.sh         (new, run by hand)

The model takes C1's clamp under a switch and generates C1's cases; no
target of ``make signoff`` runs it (``make -n signoff`` names no
``model`` command), and the A0 cases it wrote are unchanged (``git diff
--stat v2.0 -- tests/cases`` lists only ``tests/cases/c1/``). Until
``79b5342`` the four-state reset check (``scripts/xcheck.sh`` and its
bench) had taken C0's and C1's design description and ``ID``; that
version moved to ``c0/xcheck.sh`` with the bench change as
``c0/xcheck_tb.patch``, and A0's check is as in ``v2.0`` again. On C0's
RTL with C1's ``ID`` (``XCHECK_ID=45430002``) the moved check fails as it
should::

   FAIL ring read of ID answered 3 flits 0800 4543 0001
   TESTBENCH FAIL 1 items
   XCHECK FAIL 1 items

and it passes on C0's and C1's RTL with their own values (``make
c0-xcheck``, ``make c1-xcheck``), as A0's does on A0's (``make
xcheck``). A0's and B0's rows of ``runs/signoff.csv`` are as in ``v2.0``;
C0's seven renewed rows and C1's 17 are the only changes. A0 and B0
therefore stand as signed off in release 2.0, and ``make signoff`` is not
part of release 2.1.

Clean runs at 667e16e
---------------------

One ``make signoff`` and one ``make signoff-c0`` were started side by side
at 05:23, each in a clean clone of commit ``667e16e`` with its own empty
build folder, at the pinned thread counts (6 for synthesis, placement and
each sign-off run, 10 for the clock tree, routing, the timing ECOs and
C1's patch routing), with ``scripts/route_hold.sh`` beside them. ``make
signoff`` was started then because the four-state check had not yet
moved.

On that machine each stage took 2.5 to 3 times as long as in release
2.0's runs (minutes; A0 this run / release 2.0, C0 this run):

==================  =========  ===========  =======
Stage               A0         A0 in 2.0    C0
==================  =========  ===========  =======
synthesis           3.3        1.4          3.4
floorplan           2.2        1.1          2.7
placement           16.1       6.2          16.0
clock tree          6.4        2.5          7.7
global route        11.4       4.6          16.2
detailed route      62.3       23.0         65.7 (+33.1 held)
final report        6.6        2.7          5.9
==================  =========  ===========  =======

The placement figures include CI's own placement, which ran beside both.
The detailed routes peaked at 22.9 GB (A0) and 23.6 GB (C0). Their router
markers by iteration were those of release 2.0's A0 route and of the
working build's C0 route (``runs/release_2_0.rst``,
``runs/c0_spares.rst``)::

   A0 base route     17598  2130  1426  39  5  4  4  0
   C0 route          18401  2315  1652  21  8  8  0

``make signoff-c0`` stopped in C0's timing ECO::

   bash: line 1:  1172 Killed   .../openroad -exit -no_init -threads 10 -no_splash .../flow/eco.tcl
   make[1]: *** [Makefile:839: run] Error 137
   make: *** [c0.mk:65: c0-eco] Error 2

The kernel ended it for memory (``Out of memory: Killed process 1172
(openroad.bin) ... anon-rss:23874812kB``). The route holder had let A0's
ECO (process 28112, started at 07:16, running again since 08:11) go on
alone until C0's ECO (process 1172, started at 08:21) appeared; it then
held A0's ECO, ten minutes into its run, and let C0's run, because it kept
the process with the lowest ID, and the IDs had wrapped between the two
starts. With A0's held ECO still in memory, C0's grew to 23.9 GB and the
machine's 47 GB ran out. ``scripts/route_hold.sh`` now
orders the processes by their start times (``9c3f7b2``); a test with two
stand-in processes (their IDs in start order) held the later one and let
it go on when the first ended. The case of wrapped IDs was not
reproduced.

Before it stopped, C0's ECO had reported on the sign-off parasitics what
the working build's had (``runs/c0_spares.rst``)::

   ECO: before repair, on sign-off parasitics
   worst slack max -0.2
   worst slack min -4.3
   ECO: after repair, changed nets on global-route estimates
   worst slack max 15.3
   worst slack min 5.1
   ECO: 46 cells added, 0 removed, 1 resized, 0 moved
   ECO: 93 nets to route again

``make signoff`` went on alone. Its A0 ECO added 29 cells and resized 8,
as release 2.0's did, and its final database came out byte for byte
release 2.0's A0 (DEF ``a4295df2``, netlist ``10f45de4``, as in
``runs/release_2_0.rst``). It was then stopped by hand at 09:05, before
A0's sign-off run and B0's rounds, since A0 and B0 stand as released (the
section above); its build folder was kept.

The release run
---------------

``make signoff-c0`` (``c0.mk``) since ``a92bdcf``: C0's flow to its final
database, then C1's RTL and bench copies and B0's constraints, then two
lanes side by side (``make -k -j 2 --output-sync=target signoff-c0-run
signoff-c1``): C0's sign-off run with its project checks, and C1's patch
with its sign-off run and project checks. From the stage times above, it
is estimated at about five and a half hours alone on that machine, against about
three hours from release 2.0's and the working build's times.

The two lanes can copy C0's and C1's RTL and C1's bench at the same time
(review R35), so each copy takes a folder of its own. Four copies started
at once (``make c1-rtl c1-tb`` twice, ``make c0-rtl``, ``make c1-rtl``)
all ended with the files in use unchanged, and an RTL patch with one line
broken stopped ``make c1-rtl`` (``1 out of 2 hunks FAILED``) with no
folder left behind. The two lanes were run in a build with no C0 database
(``make -k -j 2 --output-sync=target signoff-c0-run signoff-c1``): C0's
lane stopped at once at its ``test -s`` of C0's final database, C1's lane
went on through C1's RTL copy and synthesis and stopped at the same test,
and make ended with status 2 after 4 minutes 42 seconds. The lanes have not
yet run on a C0 final database.

Clean runs at af399be and f1c3a7e
---------------------------------

One ``make signoff`` was started at 09:24 in a clean clone of ``af399be``
with its own empty build folder, at the pinned thread counts, beside C1's
routing rounds, record run, sign-off run and views in the C0 working build
(``context_port.rst``, "C1 with corner-spacing markers kept out first").
``git diff --stat af399be`` over the commits that C1's work then added
lists ``c1.mk``, ``eco/c1_markers.tcl``, ``doc/``, the README and
``runs/``; of these ``make signoff`` reads only ``runs/signoff.csv``, in
which two of C1's rows changed and A0's and B0's did not.

One ``make signoff-c0`` was started at 11:03 in a clean clone of
``f1c3a7e``, which holds C1's routing rule and its renewed record, with
``scripts/route_hold.sh`` beside both runs. It reached C0's detailed route
at 12:28 (synthesis 5 minutes, A0's placement and C0's floorplan 30,
placement 20, clock tree 9, global route 19, all beside the other runs).
The route holder kept that route running and held B0's first ECO round
of ``make signoff`` from 12:33. From those times the run could not end
before this session's stop, so it was stopped by hand at 12:41, and the
held round went on. It is not in the run table.

``make signoff``'s A0 half (stage ends: synthesis 09:25, floorplan 09:28,
placement 09:42, clock tree 09:50, global route 10:08, detailed route
11:16, final report 11:25, timing ECO 12:08 and its report 12:16, beside
C1's rounds) came out byte for byte A0 of the working build that was
signed off (DEF ``09ecb955``, netlist ``0ec7ed77``). Its ECO printed
``ECO: 48 cells added, 1 removed, 1 resized, 0 moved`` and ``ECO: 94 nets
to route again``, as there. ``make signoff-a0-run`` under ``--release``
printed ``PASS record 19 of 19 items``, ``SIGNOFF PASS esker_ec: 30
passed; not applicable: frozen, antenna, rebuilt, levels`` at 12:48,
``project checks a0: PASS`` and ``make signoff-a0-run: PASS``: setup
+17.9 / +192.9 / +271.8 ps at SS / TT / FF, hold +20.1 / +11.0 / +5.5 ps,
154.48 mW at TT, IR drop 1.80%, clock nets within 70.4 / 64.2 / 61.5 ps.

Its B0 half, three ECO rounds on that final database (ends at 13:27,
14:13 and 14:49; the first was held by the route holder from 12:33 to
12:41), printed ``B0: 290 cells added, 0 removed, 195 resized``, ``B0: 20
cells added, 0 removed, 5 resized`` and ``B0: 1 cells added, 0 removed, 0
resized``. Each round's final database came out byte for byte that of the
same round in the working build that was signed off (DEFs ``7a2e3c68``,
``89597e65`` and ``fad3970c``; the last netlist ``f0e19f4b``). B0's
sign-off run started at 14:50 and was stopped by hand before it ended, to
keep this session's stop. So the run gave no verdict for B0 and no ``make
signoff`` line.

B0's sign-off in the same clone
-------------------------------

The clone of ``af399be`` was kept with its build folder. At the start of
the next session ``make signoff-b0-run``, the recipe that ``make
signoff`` runs after B0's rounds, was run there by hand on B0's third
round's final database (``fad3970c``), beside the release ``make
signoff-c0`` below. It printed ``PASS record 20 of 20``, ``SIGNOFF PASS
esker_ec_b0: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, ``project checks b0: PASS`` and ``make signoff-b0-run: PASS``
after 43 minutes 39 seconds at 6 threads. Its figures are those of B0's
sign-off in the working build (``context_port.rst``): setup +12.5 /
+192.8 / +272.1 ps at SS / TT / FF, hold +18.8 / +9.9 / +4.0 ps, 154.51
mW at TT, IR drop 1.80%, 54,385 placed cells, 507 cells changed, no DRC
violation, worst data pin transition 135 ps at SS (limit 140), clock nets
within 70.3 / 64.1 / 61.5 ps (limit 80).

So A0 and B0 of the repaired RTL are signed off from the stages of one
clean ``make signoff``, whose last recipe ran again in the same build
after the stop; the run printed no ``make signoff`` line of its own. Its
commit and the head of release 2.1 give the same recipes
(``scripts/recipe_closure.py signoff``: ``19 targets ... 46 variables, 0
differ: PASS``), and ``git diff --stat af399be`` over ``Makefile``,
``flow/``, ``constraints/``, ``rtl/``, ``tb/``, ``design.json``,
``eco/b0.tcl``, ``scripts/``, ``tests/`` and ``signoff/`` lists nothing;
of ``runs/signoff.csv`` only C1's two rows changed.

In the same clone, ``make view-set`` and ``make readback-set`` with
``make views``' arguments for A0 (``VIEW_VARIANT=eco``) and for B0
(``VIEW_VARIANT=b0_3``) then wrote each revision's views, one corner a
session, from the release sign-off runs' parasitics, and read them back:
``readback a0: PASS`` and ``readback b0: PASS``, each with the flat
block's outputs equal to its sign-off run's at SS, TT and FF and 10, 22
and 12 interface rows within tolerance at SS, TT and FF, none failed. No
setup row of the views is more than 1.0 ps (A0) or 1.1 ps (B0) optimistic
against the flat block.

The release make signoff-c0
---------------------------

One ``make signoff-c0`` was started at 15:36 in a clean clone of
``c66af04`` with its own empty build folder, at the pinned thread counts,
with ``scripts/route_hold.sh`` beside it. A ``make signoff`` started in a
second clean clone two minutes later was stopped by hand in its
synthesis at 15:38: the route-class stages of both runs (two detailed
routes, two timing ECOs, B0's three rounds and C1's routing rounds) would
have had to run one at a time under the route holder, which would not
have ended before this session's stop. A0 and B0 stand on the
``af399be`` run above. Beside ``make signoff-c0`` ran B0's sign-off and
A0's and B0's views in the ``af399be`` clone, a rebuild of ``v2.0`` to
its clock tree (``context_port.rst``, "A0's clock tree against release
2.0's"), and a run of ``.ci/run`` in a clean clone with an empty home
(passed, 25 minutes).

C0's flow to its routed database took 6,683 s by the flow's own stage
table (synthesis 239 s, floorplan 165, placement 930, clock tree 437,
global route 994, detailed route 3,354, final report 490); the detailed
route peaked at 23.5 GB and ended with no marker. The timing ECO (``make
c0-eco``) then logged what the working build's did
(``context_port.rst``): ``ECO: before repair, on sign-off parasitics``
with worst slack max 3.4 and min -1.4 ps, ``ECO: 33 registers moved to a
nearer leaf``, the split of ``clknet_3_7__leaf_ring_clk`` by
``clkbuf_split_0``, ``ECO: 49 cells added, 0 removed, 3 resized, 0
moved`` and ``ECO: 109 nets to route again``. Its first attempt stopped
on ``DRT-1231`` at ``spare_19_SDFHx1_1/SE`` and its second routed clean
(markers by pass 665, 48, 34, 2, 1, 1, 0; ``ECO: detailed route left no
markers``). C0's final database was written at 18:43 (DEF ``cfd26dec``,
netlist ``32901633``); the ECO's start database came out byte for byte
the copy kept from the working build's C0 ECO runs.

C0's lane (``make signoff-c0-run``, 18:50 to 19:39) printed ``PASS record
19 of 19``, ``SIGNOFF PASS esker_ec_c0: 31 passed; not applicable:
antenna, rebuilt, levels`` after 34 minutes at 6 threads, ``project
checks c0: PASS`` and ``make signoff-c0-run: PASS``. Its figures are
those of C0's sign-off in the working build: setup +19.8 / +201.3 /
+276.7 ps at SS / TT / FF, hold +18.7 / +11.2 / +4.9 ps, 79.10 mW at TT,
IR drop 1.01%, 59,556 placed cells, 7,938.1 um2 of cells, no DRC
violation, worst data pin transition 125.8 ps at SS (limit 140), worst
clock-pin transition 26.8 ps at TT (limit 60), clock nets within 62.0 /
53.0 / 50.9 ps (limit 80).


``make c0-views`` and ``make c0-views-readback`` in the same build, on
that database and sign-off run, beside C1's lane, printed ``readback c0:
PASS``: the flat block's outputs equal to the sign-off run's at SS, TT
and FF, and 10, 22 and 12 interface rows within tolerance, none failed;
no setup row of the views is more than 1.1 ps optimistic.

C1's lane (``make signoff-c1``, from 18:50) copied C1's RTL, synthesized
it and patched C0's final database as the working build did (``C1 patch:
register u_input.error_event\[2\]$_SDFF_PP0_ on spare_2_SDFHx1_0`` and
``... u_regs.errors\[3\]$_SDFF_PP0_ on spare_40_SDFHx1_0``). Its routing
rounds repeated the working build's rounds 1 to 5 (``context_port.rst``,
"C1 with corner-spacing markers kept out first"): ``_06650_`` released
after round 1, finished-database markers on patched nets 10, 1, 1 and 0
from round 2, 11 keep-outs, ``_28492_`` released after round 4, when
its pair with ``c1_error_event_q2_n`` came back, and ``C1 routing: no marker on a patched net after round 5``.
C1's final database is DEF ``104cd1d5``, netlist ``c08356cf``.
``signoff run signoff/esker_ec_c1.toml --release`` then printed ``SIGNOFF
PASS esker_ec_c1: 31 passed; not applicable: antenna, rebuilt, levels``
at 20:29, after 32 minutes at 6 threads, with C1's figures of the working
build: setup +19.8 / +201.3 / +276.7 ps at SS / TT / FF, hold +18.7 /
+11.2 / +4.8 ps, 79.10 mW at TT, IR drop 1.01%, 59,556 placed cells, 61
nets rerouted, 2 cells added and 4 removed by the frozen check's count,
no DRC violation, worst data pin transition 125.8 ps at SS (limit 140),
worst clock-pin transition 26.9 ps at TT (limit 60), clock nets within
62.2 / 53.0 / 50.9 ps (limit 80). ``project checks c1: PASS`` and
``make signoff-c1-run: PASS`` followed, and the run ended at 20:49 with
``make signoff-c0: C0 and C1 PASS``, 5 hours 13 minutes after its start.


``make c1-views`` and ``make c1-views-readback`` in the same build, on
C1's final database and release sign-off run, then printed ``readback c1:
PASS``: the flat block's outputs equal to the sign-off run's at SS, TT
and FF, and 10, 22 and 12 interface rows within tolerance, none failed;
no setup row of the views is more than 1.1 ps optimistic.

Release 2.1 is therefore made: A0, B0, C0 and C1 of the repaired RTL are
signed off under ``--release`` by clean runs, with every project check
passed and their views read back.
