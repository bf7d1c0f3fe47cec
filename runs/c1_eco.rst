=============================
C1 metal-only patch, trials
=============================

C1 is built by ``make c1-eco`` on C0's final database: ``eco/c1.tcl`` takes
the patch of ``eco/c1_patch.tcl`` from the nearest spares, ``eco/c1_route.tcl``
routes the patched nets on M2 to M4 with every other net held as fixed
special wires, and ``eco/c1_splice.py`` puts their wiring back into the
patched DEF (specification, "Revision C1"). The trials below ran in the
working build on C0's final database of the spare build in
``runs/c0_spares.rst`` (``make signoff-c0 SIGNOFF_FLAGS=`` at ``a818a3e``),
at 4 threads for the patch and 4 or 8 for the routing. They are not a
release run, and C1 is not signed off.

Method trials
=============

The held routing was first tried on the flow's small design: with 429 nets
held, two patched nets routed with no marker, and every other net's
wiring, every component and every pin of the DEF came back unchanged. A
net that gains a pin while its wiring stays regular gets no guide from the
global router (DRT-0626), so every net whose pins change is routed anew.
On C0 the scratch session holds 58,042 nets as 1,059,218 special shapes
and peaks at 5.0 GB.

Rounds
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Round
     - Change
     - Result
   * - 1
     - every load of the three descriptor registers moved to the clamp
     - equiv fails: ``3 of 7406 registers' next states differ ...
       u_input.beat_desc[10], u_input.beat_desc[13], u_input.beat_desc[9]``.
       The moved loads included each register's own hold loop.
   * - 1a
     - hold loop and scan input left on the raw value, through repeaters
       shared with the loop
     - equiv 6 of 6, frozen 17 of 17, slack 36 of 36; electrical fails
       with 10 pins over 140 ps at SS, worst ``spare_31_AOI21x1_0/A2``
       225.1 ps, on the event register's output, which ran 110 um with
       the scan chain's next input on it
   * - 2
     - event register by the descriptor register, one BUFx4 after it, the
       bit 3 gate by its register
     - one pin over: ``spare_41_AOI21x1_0/A2`` 284.5 ps at SS and 253.6 ps
       at FF, at the far end of a 160 um net
   * - 3
     - four BUFx4 about 40 um apart on that net
     - equiv 6 of 6, frozen 17 of 17, slack 36 of 36, electrical 13 of
       13, clocks 16 of 16; routing fails on 5 corner spacing markers
       (below)

Round 1 ran on C0's routed database before its timing ECO, the later
rounds on its final database. Round 1 also failed the frozen check's clock tree item on the two renamed
spare flops (``4 changes: spare_41_SDFHx1_0 (removed), ...``), which C1's
configuration now lists under ``except`` with its reason.

Round 3
=======

The patch takes 28 spares from 7 of the 83 islands: 2 SDFHx1, 6 NOR2x1, 5
NAND2x1, 6 INVx1, 3 AOI21x1, 1 OAI21x1 and 4 BUFx4. Island 0, by the
descriptor registers, gives 11 and island 41, by the registers, gives 9.
It routes 55 nets: the 28 new ones, the existing nets that gain or lose a
pin (sources, the moved readers, the spares' tie nets, the two spare flops'
scan outputs) and the two revision bits. The sign-off run (``--only
frozen,equiv,parasitics,slack,electrical,clocks,routing``) gave::

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  slack        36 of 36 items passed, 85 s
   PASS  frozen       17 of 17 items passed, 87 s
   PASS  clocks       16 of 16 items passed, 256 s
   figures: wire_length_um=3.8958e+05 period_ns=1.111 setup_slack_ns=0.014699 hold_slack_ns=0.005128

Wiring by layer against C0 (``make c1-layers``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Layer
     - C0
     - C1
     - Change
   * - M2
     - 88,064.1 um
     - 88,208.2 um
     - +144.1 um
   * - M3
     - 114,626.8 um
     - 114,839.0 um
     - +212.2 um
   * - M4
     - 73,284.2 um
     - 73,414.1 um
     - +129.9 um
   * - M5, M6, M7
     - 25,435.6, 94,500.7, 1,898.4 um
     - the same
     - 0
   * - V1, V2, V3
     - 180,744, 323,156, 62,886
     - 180,769, 323,435, 63,060
     - +25, +279, +174
   * - V4, V5, V6
     - 15,150, 12,135, 872
     - the same
     - 0

Setup at SS is +14.7 ps and hold +5.1 ps, C0's own figures in
``runs/c0_spares.rst``, so the patch's paths are not the worst.

Open
====

The routing check fails on five corner spacing markers, each between a
patched net and a held one::

   Corner Spacing/M3: _04407_ and _24590_ at 164.727 44.958 um
   Corner Spacing/M3: _21409_ and coef_wr_data[97] at 54.783 30.846 um
   Corner Spacing/M2: _04527_ and _04602_ at 173.293 42.525 um
   Corner Spacing/M2: _21426_ and spare_6_low at 57.233 34.119 um
   Corner Spacing/M2: net19841 and spare_41_SDFHx1_0_scan at 171.996 47.583 um

The router reported no marker in its own session, which suggests that it
does not apply the corner spacing rule against special wires; that has not
been examined. Not yet run on C1: the
function checks on its final netlist (gatesim), power, IR, DRC, LVS,
antennas, the record, the project checks and ``make clock-slews``.
