Hand-off views
==============

``make view-set`` and ``make readback-set`` for each revision, the two
halves of ``make views`` and ``make views-readback``, run side by side at
commit ``f213d96``, on the
databases of one ``make signoff`` run from this checkout, started at commit
``33ba9dc`` (later commits added only files that it does not read). It
rebuilt release 1.0 (A0's final DEF ``7281719a...`` and B0's
``b2d58fa5...``, byte for byte those of ``release_1_0.rst``), printed
``SIGNOFF PASS`` for both revisions under ``--release``, ``project checks
a0: PASS``, ``project checks b0: PASS`` and ``make signoff: A0 and B0 PASS``
after 3 hours 23 minutes, with every figure of the README's table as
before. The views took the parasitics of that run's sign-off of each
revision. Writing the views took 12 minutes a revision,
and reading them back 7.

Release 1.0's views read back optimistic on four rows of each revision
(``ctx_`` and ring inputs in setup at SS, B0's ``ctx_`` inputs in setup at
TT, ``scan_out`` in hold at TT). The views now carry margins per port and
per edge, taken from the block's own sign-off timing, and every row of both
revisions reads back within 1 ps.

Cause of the former optimism
----------------------------

``write_timing_model`` writes each input's setup and hold check as one
number per data edge, taken with no driving cell and an ideal slew at the
port, and each output's clock-to-output arc as a table over the total load
at the pin. Release 1.0's margins added the block's on-chip variation to
the checks and moved the outputs' early arcs by the gap between their
latest and earliest paths, both measured without the driving cells. Three
terms were left out. Each was measured by printing the worst port's path in
full on both sides of the read-back (``READBACK_PATHS``), on release 1.0's
views of the same A0 database.

``ring_in_data[12]`` setup at SS, 7.0 ps optimistic:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Term
     - Flat block
     - Release 1.0 view
     - Optimism
   * - Driving cell BUFx2 into the port net, derated
     - 44.33 ps into the extracted net (11.54 fF, 94.3 ps slew)
     - 40.91 ps into the pin's 11.54 fF as a lumped load
     - +3.42 ps
   * - Port slew at the first buffer and the capture register
     - 94.3 ps
     - none (ideal slew in the model's check)
     - +3.73 ps
   * - Driving cell into the ``ring_clk`` pin, capture clock
     - 16.28 ps (4.55 fF)
     - 16.16 ps (4.79 fF)
     - -0.12 ps
   * - Total
     - slack 5808.77 ps
     - slack 5815.80 ps
     - +7.03 ps

``ctx_in_valid`` at SS (5.0 ps) has the same two input terms: its driving
cell takes 28.17 ps into the extracted net (7.04 fF, 59.5 ps of slew at the
pin) against 25.66 ps into the lumped pin, 2.5 ps, and the rest, about
2.6 ps, is the slew at its first buffer, by difference. B0's
``ctx_in_data[20]`` (7.9 ps at SS, 4.6 ps at TT), whose input the ECO gave a
hold buffer, has them too: its driving cell takes 19.11 ps into the
extracted net against 18.05 ps lumped, and the hold buffer sees 42 ps of
slew, which the release 1.0 view took as ideal, about 6.8 ps by
difference.

``scan_out[10]`` hold at TT, 4.0 ps optimistic, is an output. Its early
margin (13.66 ps) was the nominal gap between its latest and earliest
arrival as the view session measured them, 466.67 and 453.01 ps. The
model's table, however, gives 474.29 ps at the load a top puts on the pin,
the constraints' 4 fF and the pin's own 0.31 fF, so the early arc stood
7.6 ps late, 7.2 ps at the top after its derate of 0.95. The flat block's
earliest arrival, 444.0 ps, is 3.4 ps later than the nominal one derated
with the top's clock driver, because its clock pin has the driving cell's
26 ps of slew where the model's session had none. That leaves 3.8 ps of the
4.0 ps.

Fix
---

``flow/views.tcl`` writes the nominal model first, as before, and then
times every port as sign-off does, with the derates, the driving cells and
the parasitics, and times the driving cells once more with the lumped
capacitance calculator, as a top sees them. ``scripts/view_margins.py``
then sets, per port and per edge:

* each input check: the nominal slack that the model encodes, less the
  signed-off slack and the shift of the reference register, with the
  top's own lumped driver delays, of the data and of the clock, taken back
  out;
* each output arc, in the late and in the early library: the signed-off
  latest or earliest arrival, less the top's clock driver delay, over the
  top's derate, at the top's load plus the pin's own capacitance.

A first try took the top's load as the constraints' 4 fF alone. The
output rows then failed in hold at TT by up to 14.6 ps
(``ring_out_data[12]``) and the ring outputs came out up to 28 ps
pessimistic in setup at SS, because a top adds the view pin's own
capacitance (7.0 fF at ``ctx_in_ready``) to the load on the arc.

The views also take the die area, 28,875.4 um2, in place of the model's
14,352.7 um2, the sum of its instances.

Read-back
---------

Rows passed of rows compared, with the largest optimism of any port in any
row (tolerance 4 ps). Release 1.0's figures are those of ``release_1_0``'s
views on the same databases.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Revision
     - Corner
     - Release 1.0
     - Now
   * - A0
     - SS
     - 8 of 10, ``ctx_`` in setup +5.0, ring in setup +7.0
     - 10 of 10, largest +0.8
   * - A0
     - TT
     - 21 of 22, ``scan_out`` hold +4.0
     - 22 of 22, largest +0.6
   * - A0
     - FF
     - 12 of 12
     - 12 of 12, largest +0.4
   * - B0
     - SS
     - 8 of 10, ``ctx_`` in setup +7.9, ring in setup +6.6
     - 10 of 10, largest +0.8
   * - B0
     - TT
     - 20 of 22, ``ctx_`` in setup +4.6, ``scan_out`` hold +4.0
     - 22 of 22, largest +0.6
   * - B0
     - FF
     - 12 of 12
     - 12 of 12, largest +0.4
   * - C0
     - SS
     - -
     - 10 of 10, largest +0.8
   * - C0
     - TT
     - -
     - 22 of 22, largest +0.6
   * - C0
     - FF
     - -
     - 12 of 12, largest +0.4

C0's views were written and read back by the same ``make view-set`` and
``make readback-set`` (``VIEW_NAME=c0``, ``VIEW_VARIANT=c0_eco``), as ``make
views`` and ``make views-readback`` now run them, on the release build of
``runs/c0.rst`` with the parasitics of its ``--release`` sign-off run, at
commit ``c0a37cb``: 5 minutes to write, 4.6 to read back, ``readback c0:
PASS``.

The flat block reproduced the sign-off run's output figures within 0.01 ps
at every corner of the three revisions. No port of any revision reads back
more than 0.8 ps optimistic, and the output setup rows match to 0.0 ps.
What is left is mostly the clock driving cell's delay into the view's clock
pin: the model gives the ``clk`` pin one capacitance, 4.93 fF at SS, while
the block's earliest and latest timing give its extracted net 4.68 and
4.93 fF, so the top's capture clock comes about 0.7 ps later than the
block's own at SS. Loading the port with the difference before the lumped
timing left the clock driver's delay unchanged, since the timer did not
take the added load on an input port, so the term stays and is listed in
``doc/integration.rst``.

The check still fails on bad views. An FF view written with the slow and
fast corners loaded in one session, read as both libraries::

   coef_ out              hold       296.4       64.0    232.4    232.4    4.0  FAIL
   lane0_ out             hold       258.5       39.2    219.3    246.7    4.0  FAIL
   ring_in_/ring_out_ out hold       218.6       63.2    155.4    184.8    4.0  FAIL
   views_readback: 0 passed, 12 failed

Read with its own early library, it still failed the six input rows
(``coef_`` in, hold, by 16.8 ps). That view came from a copy of the view
script that loads both corners and writes the fast one. With the early
library missing, the check stops::

   views_readback: FAIL cannot read /nonexistent/early.lib

Release 2.0
-----------

``make view-set`` and ``make readback-set`` for each revision on the
databases and sign-off parasitics of the release 2.0 runs at ``5b0344e``
(``release_2_0.rst``): A0 and B0 in the clone of ``make signoff``, C0 in
the clone of ``make signoff-c0``. Every revision read back on 44 of 44
rows, and the flat block reproduced the sign-off run's output figures at
every corner. The largest optimism at any one port, in ps:

=============================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Interface, check               A0 SS  A0 TT  A0 FF  B0 SS  B0 TT  B0 FF  C0 SS  C0 TT  C0 FF
=============================  =====  =====  =====  =====  =====  =====  =====  =====  =====
inputs, setup                  1.0    0.7    -      1.0    0.7    -      1.0    0.7    -
outputs, setup                 0.0    0.0    -      0.0    0.0    -      0.0    0.0    -
inputs, hold                   -      0.6    0.4    -      0.6    0.4    -      0.6    0.4
outputs, hold                  -      0.7    0.4    -      0.7    0.4    -      0.7    0.4
=============================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The ``clk`` pin presents 1.43 fF at SS in the views, now that a buffer
sits at each clock pin (1.1: 4.93 fF). How the 1.0 ps of input setup
optimism divides between the view's terms was not measured for 2.0. The
A0 and C0 views are byte for byte those written from the working builds of
``clock_slews.rst``.
