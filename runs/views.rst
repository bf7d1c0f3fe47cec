Hand-off views
==============

``make views`` and ``make views-readback`` at commit ``d49ddb6``, with the
two revisions' halves (``view-set`` and ``readback-set`` for ``a0`` and
``b0``) run side by side. The databases were the third pass's A0 final
database and the B0 final database of the second ECO round
(``runs/b0.rst``); the parasitics came from ``signoff run --release`` of
each configuration on those databases at commit ``3a254d0``, which passed
(30 checks each). Writing the views of both revisions took 9 minutes, and
reading them back 12.

Margins
-------

Each corner's session wrote the nominal model, timed every port with
sign-off's derates and without them, and wrote the margins that
``scripts/view_margins.py`` then applied (A0; B0 differs by at most 0.1 ps
in these ranges)::

   SS: setup on 234 ports, 0.0 to 40.5 ps; hold on 244 ports, 14.2 to 35.1 ps; early on 171 ports, 10.3 to 32.6 ps
   TT: setup on 234 ports, 0.0 to 28.9 ps; hold on 244 ports, 10.9 to 25.6 ps; early on 171 ports, 6.3 to 18.8 ps
   FF: setup on 234 ports, 0.0 to 22.4 ps; hold on 244 ports, 9.0 to 20.3 ps; early on 171 ports, 5.0 to 14.4 ps

The setup margins of zero are those of the two reset inputs, which the
block bounds by a maximum delay that ignores clock latency; they are not
compared. The A0 libraries equal, byte for byte, those written during
development from the same database and parasitics of the clean third pass.

Read-back
---------

At every corner of both revisions the flat block, under the hand-off SDC
with its reference-register port delays replayed as numbers, reproduced
the sign-off run's output slack within 0.01 ps (each ``flat outputs
against sign-off`` line passed). The views then read back as follows
(rows passed of rows compared, tolerance 4 ps of optimism at any port)::

   A0  SS  8 of 10   FAIL ctx_ in setup (ctx_in_valid +5.0 ps), ring_in_ in setup (ring_in_data[12] +7.0 ps)
   A0  TT  21 of 22  FAIL others out hold (scan_out[10] +4.0 ps)
   A0  FF  12 of 12
   B0  SS  8 of 10   FAIL ctx_ in setup (ctx_in_data[20] +7.9 ps), ring_in_ in setup (ring_in_data[3] +6.6 ps)
   B0  TT  20 of 22  FAIL ctx_ in setup (ctx_in_data[20] +4.6 ps), others out hold (scan_out[10] +4.0 ps)
   B0  FF  12 of 12

``doc/integration.rst`` gives the figures of every row. Against the views
as ``write_timing_model`` writes them, without the margins, the same
read-back had found the A0 inputs up to 39 ps optimistic at SS and 20 ps
at FF, and the outputs' hold up to 11 ps at TT.

The check was seen to fail on bad views. An FF view written with the slow
and fast corners loaded in one session, read as both libraries::

   coef_ out              hold       312.8       64.0    248.8    248.8    4.0  FAIL
   lane0_ out             hold       274.8       39.2    235.6    263.0    4.0  FAIL
   ring_in_/ring_out_ out hold       233.2       63.2    170.0    198.5    4.0  FAIL
   views_readback: 6 passed, 6 failed

and with the early library missing it stopped::

   views_readback: FAIL cannot read /nonexistent/early.lib

While developing the margins, two further terms were tried and dropped:
taking the driving cells' slew into the margins (from a third timing with
the driving cells, less the moves of the port and reference arrivals) left
the inputs 13 ps optimistic at SS, and adding the clock driver's delay at
the registers made them 9 ps pessimistic, with hold the other way round.
The remaining optimism on the starred rows is therefore left open.
