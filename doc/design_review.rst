Esker-EC design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below has its failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Findings R13 to R17 were found while the
specification and the units were written, and R18 to R23 in a second review
of the plan against the built design.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The horizontal and vertical classes need four earlier lines. In an
       8x8 vertical block the base context at (0,2) sums the levels at
       (0,3), (1,2), (2,2), (3,2) and (4,2), and a window of two rows has
       already lost rows 3 and 4, so the tile no longer decodes.
     - high
     - The level pipeline keeps four rows or columns for these classes, at
       most 16 wide, which is the store of two diagonals.
     - Bench run ``test=onedim``: 8x8 and 16x16 blocks of both classes with
       nonzero levels three and four lines away, checked against the model,
       whose cases are decoded back.
   * - R2
     - B0's own targets cannot come from the A0 limits. A second
       ``max_slew_ns`` is refused in a file that includes the locked one, and
       the locked ``clk`` entry binds first, so an unchanged A0 SDC would pass
       as B0.
     - high
     - B0 includes the same locked limits, carries 10 ps hold uncertainty and
       140 ps transition in its own SDC, bounds added, resized and moved
       cells by its own goals, and a project script confirms the two SDC
       values.
     - The B0 sign-off run and the SDC-value script, seen to fail once on an
       SDC with 5 ps. For A0 the script (``make sdc-values``) holds both
       modes' SDCs to 5 ps and 200 ps, and it failed on a copy with 10 ps.
       B0's sign-off runs are made and pass (``runs/release_2_1.rst``).
   * - R3
     - A core reset breaks the register handshake. A read acknowledged at
       R0 + 4.4 ns is cleared by a core reset at R0 + 7 ns, and the ring then
       reads zero with a good status, or the access is repeated after the
       reset.
     - high
     - The core end of the handshake is reset from the ring domain's reset,
       synchronized into the core clock (see R23), not by ``rst_n``. It
       answers with status 1 while the core is in reset, and drops the
       acknowledge only after the request falls.
     - Bench run ``test=core_reset``: a core reset in mid-access, and a
       register access in the first cycle after each reset ends.
   * - R4
     - Clock gates block the synchronous reset. With a lane disabled at
       power-up its gate is closed, so the flops behind it, ``lane0_valid``
       among them, never see a reset edge.
     - high
     - Each gate's enable is forced on while its reset stage is asserted.
     - Bench run ``test=lanes_disabled``, gate-level simulation of every run
       from random starts (sign-off ``gatesim``), and the four-state
       simulation with no unknown control output after reset (``make
       xcheck``). Both passed on the frozen RTL, ``gatesim`` on the
       synthesized netlist and on the clock tree database of
       ``runs/first_pass.rst``.
   * - R5
     - The range loop does not close at SS as first budgeted. About 885 ps
       are left after uncertainty, OCV, a loaded clock-to-output and setup,
       and two products with a subtraction, a leading-zero count and a shift
       need about 1,020 ps.
     - medium
     - One 8x9 product of ``r8`` and ``fl6 - fh6`` with a one-bit floor
       correction, the difference formed a stage earlier, SLVT allowed on the
       loop within the 28% share, and the loop synthesized and placed first.
     - The loops' trial placement, the trial netlist's placed timing at SS,
       and the first full pass, where the range loops kept +65.9 and +72.6
       ps when placed (``runs/first_pass.rst``).
   * - R6
     - A clock spine fed from the west end puts west port registers about
       85 ps before the mean arrival and east ones about 65 ps after it,
       against 55 ps.
     - medium
     - A buffered spine carries the clock to the middle of the strip, where
       a balanced tree starts, and port registers sit on ungated leaves.
     - The clocks check of the first full sign-off run
       (``runs/first_pass.rst``): port registers within 30.6 ps of the mean
       at SS, 20.8 ps at TT and 23.0 ps at FF, against 55.5 ps. ``make
       targets`` on the same database gave -16.8 to +30.6 ps at SS and -6.7
       to +23.0 ps at FF. On the signed-off database of
       ``runs/second_pass.rst`` the clocks check gave 38.0 ps at SS, 24.1 ps
       at TT and 17.4 ps at FF, and ``make targets`` -38.0 to +10.4 ps at
       SS and -17.4 to +16.0 ps at FF.
   * - R7
     - Static IR drop misses 2.5% if each bump is a single point. Macro power
       alone is 3 W/mm2 over the CDF section, which scales to about 5% drop
       with point feeds.
     - medium
     - Bumps on a stated pitch are modelled as the strap segments under their
       pads, and the M8 and M9 widths and strap pitch over the CDF section
       are sized from 17.5 mV before the first grid.
     - The ir check of the first full sign-off run, fed at 216 points on
       each rail's M9 straps under the bumps (``signoff/esker_ec.bumps.toml``):
       2.40% on VDD and 2.46% on VSS against 2.5%, at 151.6 mW. The ir
       check of the signed-off database (``runs/second_pass.rst``), with
       the same feed points, gave 1.85% on VDD and 1.73% on VSS at
       151.7 mW.
   * - R8
     - A half-rate input throttles ordinary blocks. A 32x32 block with its
       end of block at 256 and 40 nonzeros makes about 314 symbols but needs
       256 cycles of input at one beat every two cycles, so two lanes reach
       only 1.23 symbols a cycle.
     - medium
     - The input stage takes one beat a cycle into a small FIFO per lane and
       skips all-zero coefficient words.
     - Bench run ``test=workload`` with mid-density blocks, which prints
       ``FIGURE symbols_per_cycle``.
   * - R9
     - One ``coef_ready`` for both lanes blocks the head of the line. Three
       lane-0 blocks in a row stall every lane-1 block behind them for about
       1,800 cycles.
     - medium
     - The interface document states that a lane holding two blocks stalls
       the stream and that the quantizer should alternate lanes.
     - Bench run ``test=lane_order``, which checks the output and prints the
       rate reached.
   * - R10
     - A ring reset in mid-packet loses framing. The downstream node pairs an
       orphan header with the next packet's flits and writes a wrong
       address.
     - medium
     - ``ring_in_first`` and ``ring_out_first`` mark first flits, and after a
       reset the node drops flits until the next first flit.
     - Bench run ``test=ring_reset``: a ring reset in mid-packet, then
       accesses to this node and to a downstream node.
   * - R11
     - ``eob_pt_16`` does not fit one word. Four 15-bit values and a 6-bit
       counter need 66 bits, so the first count of 879 words was wrong.
     - low
     - 883 words against 896, with the words of each multi-word CDF in
       different banks.
     - The model's check of the image map, and the bench runs over every
       transform size.
   * - R12
     - ``cells = 96000`` lets the size check pass 144,000 cells, three times
       the estimate.
     - not adopted
     - 48,000 is an estimate and synthesis settings alone move the count by
       half, so the limit holds a ceiling of twice it. The synthesized count
       is reported against 48,000 and the output buffer depth is set to come
       nearest it.
     - The trial netlist's cell count by unit.
   * - R13
     - The 883 words include the 42 ``coeff_br`` words at ``txSzCtx`` 4,
       which AV1 never reads because it indexes that element with
       ``min(txSzCtx, 3)``. A tile touches at most 841 words.
     - low
     - None needed. The image keeps a regular index, and the 42 words pass
       through a load and a save unchanged.
     - The model's check of the image map, and the saved images compared in
       every bench run that saves.
   * - R14
     - The ring has no flow control and a fixed latency, so the node cannot
       hold a second request while its handshake with the core is busy. A
       request arriving eight ring cycles after the previous one would be
       lost.
     - low
     - The node answers such a request with status 2 (busy), and the
       interface document asks for twelve idle ring cycles between requests
       to one node.
     - Bench run ``test=ring``: back-to-back requests answered busy.
   * - R15
     - A lane is idle while its image is saved and the next one loaded, 1,794
       cycles at a tile boundary. A tile of 8,000 symbols then codes at 0.82
       symbols a cycle on that lane.
     - medium
     - None in A0: a second image per lane would need seven more macros per
       lane. The interface document states the cost, and the throughput goal
       is measured within a tile.
     - Bench run ``test=random``, which codes several tiles per lane.
   * - R16
     - A lane's grant to start a tile was sampled on the gated lane clock. A
       tile coded with its output held keeps the clock running while the next
       load ends, so the grant is sampled high. Once the output drains the
       clock stops, and a later disable or second load cannot lower the
       sample, so a block that then arrives starts a tile that the level
       pipeline never sees, and the lane hangs.
     - high
     - The level pipeline keeps its clock running until its sample of the
       grant equals the port's again.
     - Bench run ``test=lanes_disabled``, which disables each lane after a
       held tile and a reload, seen to fail before the fix.
   * - R17
     - The coder counts a run of 0xFF bytes in 20 bits. A carry that reaches
       a run of more than 1,048,575 bytes would be lost.
     - low
     - None. No tile of practical size comes near it, and the specification
       states the limit.
     - Not tested: a bench run of that length would take minutes.
   * - R18
     - A saved CDF word carries its symbol counter. A context manager that
       stores the image and loads it for a tile of the next frame would start
       a four-symbol context at count 32, adapting with a shift of 7, while
       the decoder starts at 0 with a shift of 5, so the tile decodes wrongly
       from that context's second use.
     - high
     - The context port clears the counter of every CDF as it loads an
       image, and the specification lists the words that hold a counter.
       The reference model does the same.
     - Bench run ``test=random +case=random2``, whose later tiles are loaded
       with the image saved after the tile before, counters included. Every
       case's load images carry nonzero counters.
   * - R19
     - The ring has no flow control. If a node returned its response in a
       later slot, it would collide with a packet for another node passing
       at that moment, and two quick accesses to one node would find the
       handshake busy.
     - medium
     - Already handled. A response leaves in its own request's three slots,
       so it never meets another packet, and a request that finds the
       handshake busy is answered with status 2. The interface document now
       states both.
     - Bench run ``test=ring``: a request for a downstream node and a
       passing response directly behind a request to this node, and
       back-to-back requests to this node.
   * - R20
     - The next tile's first block, already buffered, could be coded with
       the old tile's CDFs while they are being saved, so both the saved
       image and the new tile would be wrong.
     - high
     - Already handled. A lane starts a tile only after a load that follows
       the end of its previous tile, and a load waits until the last symbol
       has been written back. The interface document now states that the
       save must precede that load.
     - Bench run ``test=context``: the next tile's block waits 2,000 cycles
       behind a held save and load with no byte out, then codes correctly.
   * - R21
     - After a core reset in the middle of a block, a sender that is not
       reset carries on with the block's remaining beats, and the input stage
       would take the first of them as a new block and lose every later
       block boundary.
     - high
     - Descriptor bit 16 marks a block's first beat. Wherever the input
       stage expects a first beat, it drops beats without it.
     - Bench run ``test=core_reset``: a reset 40 beats into a 128-beat
       block, the sender carrying on with the cut block, then the next
       block coded correctly.
   * - R22
     - A sink that holds one lane's ready until the other lane's tile ends
       can hang the block, because the stream stalls on a block for the held
       lane and the other lane starves.
     - medium
     - The interface document states that the sink and the context manager
       must serve each lane without waiting for the other.
     - Bench run ``test=backpressure``: lane 1 held, lane 0 codes until the
       stream stalls, then both lanes complete correctly.
   * - R23
     - The core end of the handshake was reset from the pin through its own
       synchronizer. A ring reset of two ring cycles released it while the
       ring end, whose reset lags by a ring cycle, still held the request,
       so a write was performed a second time.
     - medium
     - The core end's reset now comes from a ring-clock register that
       follows the ring end's reset, so the core end leaves reset only after
       the request has been withdrawn.
     - Bench run ``test=ring_reset``: resets of one and two ring cycles cut
       a write of ``ERRORS``, and an error that arrives between the write and
       its repeat must survive.

Macro clock gates of C0
-----------------------

Revision C0 gives each of the 36 macro clock pins a gate of its own, as the
specification's subsection "Macro clock gates" describes. The change was
reviewed by working its enables, resets, context commands and scan through
the specification and the RTL, and by timing A0's globally routed database
with OpenSTA under B0's constraints. The timing figures are estimates,
because their parasitics were estimated before detailed routing and the
macros have only a typical view.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The CDF bank read gate takes ``addr_read``, which is registered from
       the map's first word compared with the words of the address, read
       and adapt stages. The map alone reaches ``addr_word`` with 27.9 ps of
       setup slack at SS in lane 0 and 57.8 ps in lane 1. In A0 the same
       compares and the bank span take about 300 ps from the buffered
       ``addr_word`` to the masked enable, and in a synthesis of both
       revisions' CDF stage without wires ``addr_read`` settles 118 ps after
       ``addr_word``. ``addr_read`` therefore misses setup by about 60 to
       90 ps, and the registered hits by up to about 27 ps. A0's read
       enable, formed in the address stage, reaches ``ren_in`` with at least
       247.7 ps, and with the gate clocked ahead of the pin it still meets
       the gate's enable setup by 112.6 ps.
     - high
     - Keep A0's read enable. The address stage's compares with the read,
       adapt and forwarding stages drive both ``ren_in`` and the read gate,
       and ``addr_read`` and the registered hits are dropped. The
       specification's "Enable timing" and its table of the registers
       behind the enables must say that this one enable comes through the
       compares, and give its margin. The context port's ``read_enable``
       stays.
     - Done in C0's patch: the read gates take A0's address-stage enable,
       and the specification's "Enable timing" gives its margin. The C0
       clock gate testbench (``tests/gates_c0``) holds the read gates to
       their edges on that RTL and passes. The slack at the ``ENA`` pin of
       every read gate is still to be read from C0's routed timing.
   * - R25
     - The specification asks that each macro pin's clock arrive no later
       than in A0, but gives no rule or check. C0's clock tree hook
       (``c0/post_cts.tcl``) feeds every gate from the net two tree levels
       above the leaf of the nearest register on the ungated ``clk``. In a
       replay of the hook on A0's database, with an ICGx1 and a BUFx6f
       beside each pin and each gate enabled from its macro's own enable
       net, 22 gates hang on one net, ``clknet_3_6_0_clk_regs``, whose slew
       reaches 178 ps at SS at the clock pins of the farthest gates. The two
       gates of lane 1's bank 0 hang on a leaf 148 um away, with 133 ps.
       The clock limit is 80 ps. The macro clocks arrive up to 39.5 ps
       later than A0's at FF and 52.0 ps later at SS, so with 10 ps of hold
       uncertainty 732 macro inputs miss hold at FF (worst -53.9 ps), where
       A0 misses one by 0.4 ps on the same estimate. The added load also
       delays the registers below that net. The lane 0 reset leaf is
       clocked 25.4 ps later, which takes the lane 0 gate enable from
       +17.8 to -7.6 ps at SS.
     - high
     - The specification must state the rule and its check. Every macro
       clock pin arrives no later than in A0 at SS and FF, every net that
       feeds a gate meets 80 ps, and each gate is fed from a tree net beside
       its macro, chosen by its arrival rather than by a count of levels,
       with few gates on one net. The hook must be rewritten to that rule.
       Because the ungated tree has few registers near the banks, the
       specification should also weigh feeding each bank gate from its
       lane's tree, whose leaves lie beside the banks, since every bank
       access falls on an edge at which the lane gate is open.
     - Done in the specification ("Source clock", "Clock tree at the
       gates") and in ``c0/post_cts.tcl``: each bank's gates hang on its
       lane's tree, every gate is fed where A0 fed its macro buffer, and a
       low-threshold ICGx1 and a BUFx12f drive the pin. The clock tree
       stage reports each macro pin's arrival beside its nearest register's
       (``runs/c0.rst``). The clocks, electrical and slack checks of C0's
       sign-off have not been run.
   * - R26
     - The table of edges at which macro gates open counts a save that
       waits from the edge at which its lane goes idle. An idle lane is
       defined as one whose last byte beat has been taken, but the context
       port starts the save as soon as ``tile_done`` clears the lane's
       coding flag, which can be long before the coder's buffer drains. A
       testbench that counts from the last byte beat expects the first
       read too late.
     - low
     - The row must count edge 0 from the edge that samples ``tile_done``,
       so that image word ``g`` is read at edge ``2 + g``. The RTL needs no
       change.
     - Done in the specification's table. The C0 clock gate testbench takes
       a save while its lane codes, with its output held, and holds every
       read after the first to the four-word rule; it does not time the
       first read, which the ports do not show.
   * - R27
     - C0's first routed database, after its timing ECO, fails the sign-off
       clocks check: ``u_ctx.bank_wr_data[14]`` and ``[5]`` reach 68.6 ps of
       clock transition at TT, against 60 ps. The tree builder put them on a
       leaf whose buffer and eight other registers lie 85 um west. The same
       database breaks R25's rule at the gates: the twelve gates of lane 0's
       banks 0 to 5 hang on one net, ``clknet_4_9__leaf``, whose farthest
       gate clock pins reach 99.8 ps at SS, and lane 1's coefficient buffer
       0 gate, on a 118 um net of the ``clk`` tree, reaches 102.7 ps (OpenSTA
       on the sign-off parasitics); 11 gate clock pins are over 80 ps. The
       sign-off clocks check does not judge them, since a gate is not a
       sink, and its electrical check takes the data limit there.
     - high
     - C0's clock hook moves a register more than 50 um from its leaf to the
       nearest leaf at the same level within half that distance, and feeds
       each gate from the net above the leaf buffer nearest its pin, with at
       most four gates on one net.
     - Done in the specification ("Clock tree at the gates") and in
       ``c0/post_cts.tcl``. The tree stage moved 4 registers and spread
       lane 0's twelve gates over four nets. The gate slew check of release
       1.1, since replaced by ``make clock-slews`` (R28), failed on the
       first routed database with 11 pins over. The sign-off clocks check
       of the rebuilt database and its gate slews are in ``runs/c0.rst``.
   * - R28
     - The requirements set 80 ps of transition on clock nets, and the
       constraints carry it on clock paths, but no check judged the pins
       inside a tree: the sign-off clocks check judges sinks at TT against
       60 ps, and its electrical check takes the data limit elsewhere. On
       release 1.1 A0 and B0 have 68 clock pins over 80 ps at SS, up to
       114.9 ps, and C0 92, up to 131.4 ps, at all three corners. The
       README's targets table has no row for the requirement.
     - high
     - A check of every pin of every clock net at SS, TT and FF in both
       modes must join the project checks, and the trees of all three
       revisions must be rebuilt at the cause.
     - ``make clock-slews`` (``scripts/clock_slews.tcl``) and the tree rules
       of the specification ("Clock tree"); the measurement, the causes and
       each rule's effect are in ``runs/clock_slews.rst``.

Release 2.1
-----------

The plan for release 2.1 adds spare cells and a metal-programmable revision
field to C0, and makes C1, a metal-only change on C0's final database that
limits out-of-range descriptor contexts and adds ``ERRORS`` bit 3. It was
reviewed against the project and the sign-off command's notes before work
began (S1 to S8). R29 to R32 were found while the change was specified,
R33 while it was routed, R34 and R35 while its release run was prepared,
and R36 and R37, in the context port that every revision carries, after
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ``[frozen]`` table's ``layers`` holds the layers that it names
       unchanged. Naming the layers that the patch changes would fail every
       rerouted net on M2 to M4 and leave M5 to M9 unchecked, though the
       router also moves neighbouring nets and clock trunks.
     - high
     - ``layers`` names the layers that must stay as in C0 (M5 to M9 and
       the vias above M4). The changed layers are recorded with their wire
       and via counts.
     - C1's sign-off ``frozen`` check.
   * - S2
     - Spare flops left plain or out of the chains fail C0's floorplan scan
       check or the scan shift simulation's chain count, and with SE tied
       they fail the scan enable check.
     - high
     - Spare flops are SDFHx1 on ``clk`` with SE on ``scan_en`` and only D
       tied, created before the chains are stitched, so they join them.
     - C0's project checks (floorplan, scan shift).
   * - S3
     - C1's bench with a changed ``ID`` fails on C0 at the ``ID`` reads
       alone, so a failure on C0 proves nothing about the clamp or bit 3.
       Random mutants seldom land in a change of a few gates.
     - high
     - The expected ``ID`` comes from a define of C1's bench patch. Each
       new check must fail on C0 with its own message, and C1's
       configuration plants faults in the change itself.
     - C1's bench run on C0, and C1's sign-off ``faults``.
   * - S4
     - Copying the changed registers' whole fan-in cones would bring the
       input stage's handshake and the register read multiplexer along,
       hundreds of gates that no island holds and no metal change can
       remove.
     - high
     - Only the difference is patched, at the points where C1's logic
       leaves C0's, and equivalence against C1's synthesized netlist proves
       the result.
     - C1's sign-off ``equiv`` and ``frozen`` checks.
   * - S5
     - The recipe comparison reads only the top Makefile, not
       ``flow/config.mk``, the hooks, checks, model, bench or
       configurations, so it would pass with A0's build changed.
     - medium
     - The release 2.1 work stays in C0's and C1's own files, and ``git
       diff --stat v2.0`` over the files that ``make signoff`` reads must be
       empty, or ``make signoff`` is run again.
     - The release record.
   * - S6
     - C1 has no rows in the run record, and the spares move C0's cell area
       past the record check's tolerance.
     - medium
     - C0 and C1 are recorded with ``--record`` before the clean run.
     - The sign-off ``record`` check under ``--release``.
   * - S7
     - The revision tie cells have no models in the project's own RTL
       simulations, and synthesis or the tie fanout repair can remove or
       replace them.
     - medium
     - The simulations compile a model of the two cells. The cells carry
       ``keep`` in the RTL and are ``dont_touch`` before the floorplan's tie
       repair.
     - The four-state reset bench, the gate testbenches and C0's netlist.
   * - S8
     - Islands on a fixed pitch can land in the mouths of the CDF pin
       channels, which the soft blockages keep for the macro inputs' wires
       and hold cells.
     - medium
     - Islands follow the placed logic and are moved out of the halos and
       soft blockages.
     - C0's hold at FF and its routing.
   * - R29
     - A clamp where the binarizer forms the context index, or at the CDF
       address, would add two gate levels to the bank read address, which
       ends at a macro input with little setup margin.
     - medium
     - The clamp sits in the input stage, between the descriptor register
       and the lanes' block records, beside the substitution of a reserved
       size or class.
     - C1's sign-off ``slack`` check, and the slack of the clamp's paths in
       C0 and C1 in C1's run record.
   * - R30
     - A revision cell pair's unloaded cell has no net, so global placement
       may put it far from its partner, and a strap change would then need
       a long wire.
     - low
     - The post-global-placement hook moves each unloaded cell next to its
       partner before detailed placement.
     - C0's spare and revision cell report.
   * - R31
     - The new registers of C1 are spare flops with spare names, and
       equivalence matches registers most surely by name.
     - medium
     - The ECO renames the two spare flops to the names of C1's registers,
       which changes no mask.
     - C1's sign-off ``equiv`` check.
   * - R32
     - A spare flop that is ``dont_touch`` when the tree is built stops the
       tree builder (ODB-0370).
     - medium
     - Spare flops are marked ``dont_touch`` only after the tree is built.
     - C0's clock tree stage.
   * - R33
     - The router does not apply the convex-corner spacing rule between a
       wire it routes and a special wire, so routing the patch with every
       other net held as special wires left five corner-spacing markers on
       M2 and M3 that its own session did not report.
     - high
     - The patch is routed in rounds; the router's rule checker on the
       finished database turns each marker on a patched net into an
       obstruction for the next round (specification, "Revision C1").
     - ``make c1-eco`` (no marker on a patched net after its fourth round);
       C1's sign-off ``routing`` check.
   * - R34
     - The route holder kept the route-class process with the lowest
       process ID running. After the IDs wrapped, a newer process had the
       lower ID, so the holder stopped a running ECO that already held its
       memory and let the newer one grow beside it, and the kernel ended the
       newer for memory.
     - high
     - The holder orders the processes by their start times, so the one
       that started first keeps running.
     - A test of ``scripts/route_hold.sh`` with two stand-in processes
       (``runs/release_2_1.rst``); the wrapped case was not reproduced.
   * - R35
     - With C0's and C1's sign-off in two lanes at once, both lanes can copy
       C0's or C1's RTL at the same moment, and the copies shared one
       temporary folder, which one copy could remove under the other.
     - medium
     - Each copy takes a folder named by its shell's process ID and
       replaces the files in use only where they differ.
     - Four copies of C0's and C1's RTL and bench made at once, each
       passing with the files unchanged, and a broken RTL patch stopping
       the copy with no folder left behind.
   * - R36
     - A save of a coding lane held ``ctx_in_ready`` low until its lane
       was idle, so a command for the other lane was never taken. With
       blocks alternating lanes, a lane waiting for its load stalls the
       stream, the coding lane never gets its last block, and both lanes
       hang.
     - high
     - A waiting save leaves the input register for a slot of its own, and
       the port takes a word for the other lane while it waits.
     - The context run's held-save passes on each lane (bytes, saved words
       and the other lane's save and load), which fail on the unrepaired
       port.
   * - R37
     - A lane starts a tile on the grant it sampled a cycle earlier, so a
       load or save taken one edge before the start began at the same edge
       as the tile, and the tile's bytes and the saved image matched
       neither order.
     - high
     - No load or save starts at an edge at which its lane starts a tile;
       the first image word already let in by the ready look-ahead is kept
       in a skid register until the load starts.
     - The context run's tile start races at edges 1 to 10 on each lane,
       for a save and a second load, which fail on the unrepaired port.
