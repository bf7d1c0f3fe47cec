==================
C1 metal-only patch
==================

C1 is built by ``make c1-eco`` on C0's final database: ``eco/c1.tcl`` takes
the patch of ``eco/c1_patch.tcl`` from the nearest spares, ``eco/c1_route.tcl``
routes the patched nets on M2 to M4 with every other net held as fixed
special wires, and ``eco/c1_splice.py`` puts their wiring back into the
patched DEF (specification, "Revision C1"). The trials below ran in the
working build on C0's final database of the spare build in
``runs/c0_spares.rst`` (``make signoff-c0 SIGNOFF_FLAGS=`` at ``a818a3e``),
at 4 threads for the patch and 4 or 8 for the routing (rounds 1 to 3), and
at ``make c1-eco``'s 10 threads (round 4). They are not a release run; the
release run of C1 is recorded in ``runs/release_2_1.rst``.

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
   * - 4
     - the patch's routing in rounds, each marker on a patched net a
       keep-out for the next (below)
     - no marker on a patched net after the fourth routing round;
       ``signoff run signoff/esker_ec_c1.toml --record``: SIGNOFF PASS,
       30 checks passed

Round 1 ran on C0's routed database before its timing ECO, the later
rounds on its final database. Round 1 also failed the frozen check's clock tree item on the two renamed
spare flops (``4 changes: spare_41_SDFHx1_0 (removed), ...``), which C1's
configuration now lists under ``except`` with its reason.

Round 3
=======

The patch takes 27 spares from 7 of the 83 islands: 2 SDFHx1, 6 NOR2x1, 5
NAND2x1, 6 INVx1, 3 AOI21x1, 1 OAI21x1 and 4 BUFx4. Island 0, by the
descriptor registers, gives 11 and island 41, by the registers, gives 9.
It routes 55 nets: the 25 new ones (named ``c1_*``), the existing nets that gain or lose a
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

Corner spacing markers
======================

Round 3's routing check failed on five corner spacing markers, each
between a patched net and a held one::

   Corner Spacing/M3: _04407_ and _24590_ at 164.727 44.958 um
   Corner Spacing/M3: _21409_ and coef_wr_data[97] at 54.783 30.846 um
   Corner Spacing/M2: _04527_ and _04602_ at 173.293 42.525 um
   Corner Spacing/M2: _21426_ and spare_6_low at 57.233 34.119 um
   Corner Spacing/M2: net19841 and spare_41_SDFHx1_0_scan at 171.996 47.583 um

The router reported no marker in its own session, where the held nets are
special wires. Its rule checker (``drt::check_drc``) over the patched area
of the finished database, where every net is regular again, reported the
same five; over one window grid it also reports 19 to 31 markers along
the windows' edges that move with the grid's pitch, so
``eco/c1_markers.tcl`` runs it on grids of 1.857 and 2.429 um and counts
a marker only when both report it. Each marker on a patched net becomes
an obstruction on its layer for the next routing round
(``eco/c1_route.tcl``).

A first try grew each obstruction by the rule's 20 nm; the router then
could not keep ``_04602_``, which reaches a hold buffer's input pin beside
the marker, clear of it (one metal spacing marker against the obstruction,
round 2 failed). The obstruction is now the marker's box alone, the gap
between the two corners. The rounds of ``make c1-eco`` (log
``6_c1_markers_N.log`` of the ``c1_eco`` variant) then gave:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Round
     - Keep-outs
     - Markers on patched nets after the round
   * - 1
     - 0
     - the five above
   * - 2
     - 5
     - 1: M2, ``_21426_`` and ``spare_6_low`` at 57.232 34.146 um
   * - 3
     - 6
     - 1: M3, ``_21426_`` and ``spare_6_low`` at 57.402 34.151 um
   * - 4
     - 7
     - 0

``spare_6_low`` is island 6's tie net, routed anew because the patch took
the island's BUFx4. Each round takes about three minutes; ``make c1-eco``
took 12 minutes from C0's final database to C1's GDS.

C1's sign-off
=============

``signoff run signoff/esker_ec_c1.toml --record -j 6`` on that database
(25 min 39 s)::

   PASS  frozen       17 of 17 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  routing      5 of 5 items passed, 603 s
   PASS  faults       5 of 5 items passed, 257 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esker_ec_c1: 30 passed; not applicable: antenna, rebuilt, levels, record

Against C0's sign-off run of ``runs/c0_spares.rst`` (the database that the
patch starts from), from the two runs' ``report.json``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - C0
     - C1
     - Change
   * - Setup, func, SS / TT / FF
     - +14.7 / +182.7 / +274.3 ps
     - +14.7 / +182.7 / +274.2 ps
     - 0.0 / 0.0 / -0.1 ps
   * - Setup, shift, SS / TT / FF
     - +480.6 / +667.4 / +773.8 ps
     - +453.2 / +648.4 / +760.4 ps
     - -27.4 / -19.0 / -13.4 ps
   * - Hold, both modes, SS / TT / FF
     - +18.0 / +11.5 / +5.1 ps
     - +18.0 / +11.5 / +5.1 ps
     - 0.0 ps
   * - Power at TT on the workload
     - 78.104 mW, 8.164 mW in the clock tree
     - 78.105 mW, 8.164 mW in the clock tree
     - +0.001 mW
   * - Static IR drop
     - 1.013%
     - 1.013%
     - 0
   * - Wire, M2 / M3 / M4 (sign-off count)
     - 84,495.7 / 110,998.4 / 72,320.1 um
     - 84,635.4 / 111,206.0 / 72,449.3 um
     - +139.6 / +207.6 / +129.2 um
   * - Wire, M5 / M6 / M7
     - 25,107.2 / 94,293.9 / 1,884.5 um
     - the same
     - 0
   * - Vias
     - 594,943
     - 595,416
     - +473

Shift setup falls by 27.4 ps at SS on the same path in both, the
``set_max_delay`` of 1.1 ns from ``u_ring.reg_addr[1]`` (``ring_clk``) to
``u_regs.reg_rdata[4]`` (sign-off ``timing/shift/SS/setup.rpt``): the
patch's address decode for bit 3 of the read data takes a new load on the
register's QN, whose load rises from 1.27 to 4.18 fF and fanout from 2 to
3, and its delay from 64.2 to 83.0 ps; the buffer after it adds 7.8 ps.
The path keeps 453.2 ps. The frozen check
counts 2 cells added and 4 removed. Its own listings of the two databases
(``frozen/start.txt`` and ``frozen/final.txt`` of the sign-off run) differ
only in the two renamed spare flops (``spare_0_SDFHx1_0`` and
``spare_41_SDFHx1_0``, now ``u_input.error_event[2]$_SDFF_PP0_`` and
``u_regs.errors[3]$_SDFF_PP0_``, in the same places), as does a comparison
of the instance names of the two databases; what the check counts as the
other two removals is not known.

Wiring by layer with ``make c1-layers`` (which counts each segment's full
length, so its totals differ from the sign-off's):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Layer
     - C0
     - C1
     - Change
   * - M2
     - 88,064.1 um
     - 88,206.3 um
     - +142.1 um
   * - M3
     - 114,626.8 um
     - 114,838.4 um
     - +211.6 um
   * - M4
     - 73,284.2 um
     - 73,415.7 um
     - +131.4 um
   * - M5, M6, M7
     - 25,435.6, 94,500.7, 1,898.4 um
     - the same
     - 0
   * - V1, V2, V3
     - 180,744, 323,156, 62,886
     - 180,769, 323,421, 63,069
     - +25, +265, +183
   * - V4, V5, V6
     - 15,150, 12,135, 872
     - the same
     - 0

Spares by ``make c1-spares``: 1,992 in C0, 27 used, 1,965 left. The used
ones by island and type (the other 76 islands keep all their spares):

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Island
     - Used (of the island's cells of that type)
     - Left in the island
   * - 0
     - AOI21x1 1 of 2, BUFx4 1 of 1, INVx1 2 of 3, NAND2x1 3 of 3, NOR2x1
       3 of 3, SDFHx1 1 of 2
     - 3 of those types
   * - 1
     - INVx1 1 of 3, NOR2x1 1 of 3
     - 4 of those types
   * - 2
     - INVx1 1 of 3, NAND2x1 1 of 3
     - 4 of those types
   * - 6, 14, 32
     - BUFx4 1 of 1 each
     - 0 BUFx4
   * - 41
     - AOI21x1 2 of 2, INVx1 2 of 3, NAND2x1 1 of 3, NOR2x1 2 of 3,
       OAI21x1 1 of 2, SDFHx1 1 of 2
     - 5 of those types
