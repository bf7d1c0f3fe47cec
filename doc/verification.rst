Esker-EC verification
=====================

The block is verified against the reference model in ``model/``, which codes
every test case and decodes its bytes back to the coefficients. The
self-checking testbench ``tb/esker_ec_tb.sv`` was written from the
specification and the interface document. It drives the ports of
``esker_ec`` only, reads its inputs and expected results from
``tests/cases/``, and compares every byte beat, every saved CDF word and the
registers that a run reads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Plusargs
     - Case
     - What the run checks beyond the bytes and saved images
   * - ``+test=workload``
     - workload
     - one tile per lane, lanes alternating, outputs always ready; prints
       ``FIGURE symbols_per_cycle``
   * - ``+test=random +case=random``
     - random
     - every transform size and legal scan class, several tiles per lane,
       random input gaps and output stalls
   * - ``+test=random +case=random2``
     - random2
     - as above with other seeds and more skewed CDFs; each later tile of a
       lane is loaded with the image saved after the tile before, counters
       included, so the counters must be cleared on load (R18)
   * - ``+test=backpressure``
     - carry
     - long holds on each lane output, the other lane coding until the
       stream stalls and then stopping for good (R22), holds that fill the
       coder buffer across its wrap, carries into runs of 0xFF
   * - ``+test=context``
     - small
     - save of an idle lane with counters cleared, a second load, reserved
       commands, blocks before their load, a save of a coding lane on each
       lane, and the next tile's first block held 2,000 cycles behind a held
       save and load with no byte out (R20, case random); then on each lane a
       save held through a tile while the other lane saves its finished tile
       and loads the next (cases held_save0 and held_save1), and a save or a
       second load taken at each of edges 1 to 10 after the last beat of a
       one-block tile, whose bytes and saved image must match the command
       first or the tile first, with no second tile (case tile_start)
   * - ``+test=ring``
     - small
     - every register, unmapped addresses, forwarding with the hop count,
       eight-cycle latency, busy answers, request spacing of eight and nine
       cycles, and requests for other nodes and passing responses directly
       behind a request to this node (R19)
   * - ``+test=core_reset``
     - small
     - a core reset in mid-traffic, mid-load and mid-access (R3), closed
       ports during the reset, an access in the first cycle after it, a
       reset 40 beats into a 128-beat block with the sender carrying on, and
       stray beats without the first-beat flag (R21, case carry)
   * - ``+test=ring_reset``
     - onedim
     - a ring reset in mid-packet (R10), coding unaffected, an access in the
       first ring cycle after it, and 30 resets of one and two ring cycles
       that cut a write of ``ERRORS``, none of which may repeat it (R23)
   * - ``+test=onedim``
     - onedim
     - one-dimensional classes with lines three and four apart (R1)
   * - ``+test=lane_order``
     - lane_order
     - unequal lane order (R9), with the rate printed
   * - ``+test=lanes_disabled``
     - small
     - a core reset with both lanes disabled (R4), a lane disabled mid-tile,
       and a disable after a tile coded with its output held (R16)
   * - ``+test=reserved``
     - reserved
     - reserved descriptor values and their ``ERRORS`` bits

Clock gates
-----------

The sign-off bench cannot see the clock gates, because the sign-off rules
keep it at the ports of the block (``bench/inside``). A gate that stays open
changes no byte and no saved word. A testbench of their own,
``tests/gates/esker_ec_gates_tb.sv``, therefore holds the three gates to the
rules of the specification (Clocks and resets, Clock gates). Run it from the
top of the repository:

.. code-block:: sh

   make gate-check

The target runs ``tests/gates/run.sh``. The script builds the RTL that
``design.json`` lists, with the macro models in ``rtl/models/``, the clock
gate cell model of ``tests/xcheck/`` and the bench, using Verilator with
``--binary --timing`` as sign-off does. It then runs the bench under a limit
of 60 seconds and ends with ``GATE CHECK PASS``, or with ``GATE CHECK FAIL``
and the first failure and exit status 1. A missing source, a build error, a
missing probe and the time limit are failures too. Output goes to
``build/gates`` unless ``GATES_OUT`` names another folder, and
``GATES_JOBS`` sets the build jobs (4). The build takes about 16 seconds on
four jobs and 40 to 50 seconds on one, and the run of 17,419 core cycles
takes under 0.1 seconds.

A probe is bound into every ``ICGx1_ASAP7_75t_R`` cell. It counts the rising
edges of the gated clock, and those for which the enable was low in the low
phase before. Each probe names its gate by the wrapper around its cell
(``g_lane[0].u_gate``, ``g_lane[1].u_gate`` or ``u_ctx_gate``), and the run
fails unless each gate has exactly one probe and no cell is left over.

The bench drives the ports with the ``small`` case, which holds one tile on
each lane, and compares every byte beat and saved word with the case. It
takes bytes and saved words with random stalls and runs these steps:

#. load both lanes, one of them with gaps between words, then send the
   blocks, and save both lanes once their tiles end;
#. send reserved context commands, spaced and back to back;
#. hold ``scan_en`` high for 16 cycles while the block is idle;
#. reset the core while it is idle;
#. send the blocks before their loads, then load and save as in step 1;
#. reset the core while both lanes hold blocks and offer bytes;
#. repeat step 1 after that reset.

The bench knows from the ports when each unit has work. A lane has work from
the first beat of a block for it until the last byte beat of its tile is
taken, and while a context command for it waits or runs. The context port has
work while one of its commands waits or runs. At every edge the run fails
when:

* a gated clock rises with its enable low while ``scan_en`` is 0;
* a gate is closed at an edge at which a rule needs it open: every gate
  through a core reset and while ``scan_en`` is 1, the context gate after
  every word on ``ctx_in`` and through a save, a lane's gate for each image
  word of its load, and a lane's gate at edge 4 after the last beat of a
  block that the loaded and idle lane may start, which is the first edge
  after the block is ready when that beat does not wait in the input stage;
* a gate is open at or after its closing edge while its unit is idle.

A lane clock that misses a bank read of a save shows as a wrong saved word.
At the end the run prints how often each gate was judged idle and needed,
and how often each rule was checked. It fails if a gate was not judged both
ways or a rule was never checked. The bench leaves ``CONTROL`` at its reset
value, so the clock of a disabled lane is not checked.

Each check was seen to fail on a copy of the RTL or of the bench with one
fault put in. The first three faults are the mutants that the sign-off bench
cannot catch. They are kept as patches in ``tests/faults/``, and the
sign-off faults check plants each one and sees the gate check fail with the
text given.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Fault
     - First failure of the gate check
   * - lane 1 ``gate_enable`` stuck at 1
     - lane 1 clock rose with its unit idle, at edge 74
   * - lane 1 byte packer ``busy`` inverted
     - lane 1 clock rose with its unit idle, at edge 74
   * - context gate test enable on ``!scan_en``
     - context port clock rose with its enable low and ``scan_en`` 0, at
       edge 75
   * - context gate enable tied high
     - context port clock rose with its unit idle, at edge 75
   * - ``bank_wr_en`` left out of the lane enable
     - lane 0 clock stopped where it must be open for an image word
   * - the waiting block left out of the lane enable
     - lane 0 clock stopped where it must be open for a ready block
   * - ``in_valid`` left out of the context enable
     - context port clock stopped where it must be open after a ``ctx_in``
       word
   * - ``state != IDLE`` left out of the context enable
     - context port clock stopped where it must be open through a save
   * - the reset stage left out of the lane enable
     - lane 0 clock stopped where it must be open through a core reset
   * - the reset stage left out of the context enable
     - context port clock stopped where it must be open through a core reset
   * - lane 0 test enable tied to 0
     - lane 0 clock stopped where it must be open while ``scan_en`` is 1
   * - ``u_ctx_gate`` renamed
     - 0 probes found on the context port gate
   * - a syntax error in ``esker_ec.sv``
     - the bench did not build
   * - a source that ``design.json`` lists deleted
     - missing source
   * - a time limit of 0.01 seconds (``GATES_SECONDS``)
     - the simulation passed its limit
   * - the ``scan_en`` step left out of the bench
     - the rule open while ``scan_en`` is 1 was never checked

Coverage and mutants
--------------------

The sign-off tool's coverage and mutant checks run in CI. With the RTL of
the context port repair and its bench, the run ``signoff run --only
lock,design,bench,coverage,mutants`` (``make function``, 4 threads, on a
machine that was also running two layout flows) passed every check. The
bench reached 99.0% of lines (1,603 of 1,619) and 99.4% of branches (817
of 822), and caught 27 of 30 mutants over all modules (bar 26) and 19 of
20 in control logic (bar 14). Two more mutants of the draw were proved
equivalent and one was set aside by the tool's rule, and each was
redrawn. Three of the draw fall in the repaired port (in ``execute_park``,
``park_take`` and ``words_due``), and each is caught. The mutants took 324
seconds.

Mutants are drawn from each expression's text. The survivors of that run,
with the reason that the sign-off bench cannot catch each, are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - ``gate_enable`` of lane 1 stuck at 1
     - The lane clock then never stops, against the closing rules of the
       specification (Clocks and resets, Clock gates). The only change at
       the ports is that a beat of lane 1 may leave one cycle earlier, and
       the interface fixes no output latency. The sign-off bench may not
       look inside the design, where the gated clock is. The gate check
       (``tests/gates``, ``make gate-check``) holds the gates to the
       specified rules and catches this mutant, and the faults check plants
       it (``tests/faults/lane1_gate_enable_stuck.patch``) and sees the gate
       check fail.
   * - ``busy`` of lane 1's byte packer inverted
     - It feeds only the lane's clock gate enable and holds the lane 1 clock
       open while the lane is idle, with the same effect as above. The gate
       check catches it, and the faults check plants it
       (``tests/faults/lane1_packer_busy_inverted.patch``) and sees the gate
       check fail.
   * - The context gate's test enable inverted
     - With ``scan_en`` at 0 the context port's clock then always runs.
       Every register that changes on the extra edges reaches the ports only
       through a bank write enable that is 0 at those times, and the sign-off
       bench may not look inside the design. The gate check sees the clock
       rise with its enable low and catches it, and the faults check plants
       it (``tests/faults/context_test_enable_inverted.patch``) and sees the
       gate check fail.
   * - ``code_closing`` of lane 1 stuck at 0
     - It lowers ``sym_ready`` only while a tile's last symbol is inside the
       CDF stage, before the coder's own closing terms hold it low. Only a
       symbol of the lane's next tile could be offered then, and that tile
       starts only after ``tile_done`` has cleared the lane's coding and
       loaded flags and a new load of 896 words has completed. No input
       reaches the case, so neither a test case nor an assertion can check
       the rule.

C0
--

C0 runs the same bench on its patched RTL (``make -f Makefile -f c0.mk
c0-function``), which passed its 12 runs at 1.9939 symbols a cycle, with
99.02% of lines (1,610 of 1,626) and 99.40% of branches (823 of 828)
covered on the RTL of the context port repair. The mutant check caught 28
of 30 mutants over all modules and 19 of 20 in control logic. Its survivors
are the lane 1 gate enable stuck at 1, lane 1's packer ``busy`` inverted
and lane 1's ``code_closing`` stuck at 0, of the same kinds as above and
for the same reasons.

C0's clock gate testbench (``tests/gates_c0``, ``make -f Makefile -f c0.mk
c0-gate-check``) holds each of the 36 macro clock gates to the rules of the
specification's "Macro clock gates" at every edge, from the port traffic
alone: open exactly when its macro reads or writes through that pin,
closed at every other edge, open at every edge with ``scan_en`` high, each
bank gate on its lane's clock and the others on ``clk``. Its traffic covers
every bank, level map and coefficient buffer, loads, saves held by
``ctx_out_ready``, contexts repeated one to three symbols apart, and six
core resets at different points. It also runs A0's gate bench on C0's RTL,
with its rule against unknown gate cells narrowed to the three A0 gates, so
that the lane and context gates keep A0's rules. The faults check of
``signoff/esker_ec_c0.toml`` plants A0's three gate faults in C0's copy of
the RTL and five of the macro gates (a read gate enable stuck high, a write
gate enable stuck low, a coefficient buffer's test enable inverted, its
read select ignored, and a save read that ignores its limit of four words),
and each makes the check fail with its own line (``runs/c0.rst``).

The bench does not time the first read of a save that waits for its lane,
which the ports do not show, and holds the level map writes only to
their order, lane, count and earliest edge, since a stall with no beat
offered is not visible at the ports either.

The pins inside a clock tree stand where the sign-off clocks check, which
judges sinks at TT, does not look, and its electrical check holds them to
the data limit. ``make clock-slews`` (``scripts/clock_slews.tcl``, summed
up by ``scripts/clock_slews.py``) judges every pin of every net in the
trees of ``clk`` and ``ring_clk`` of A0, B0 and C0, at SS, TT and FF in
both modes, on the final database and the sign-off parasitics, against the
80 ps of the requirements, and replaces C0's gate slew check. It walks the
trees in the database from the ports through buffers, inverters and clock
gates, and fails on a pin over the limit, on a timer clock network or a
net's pin count that differs from the walk, on a register or macro clock
pin off the trees, on a pin without a slew, on an unannotated clock net and
on a missing or unread input; the summary fails on a missing or empty
table. It failed on the databases of release 1.1 (114.9 ps on A0 and B0,
131.4 ps on C0), its bad input, and on a missing parasitics file; the
lines are in ``runs/clock_slews.rst``. It is part of the project checks of
``make signoff`` and ``make signoff-c0``.

C1
--

C1 runs the locked bench with its own additions, which ``c1/tb.patch`` makes
in a copy (``make c1-tb`` writes ``build/c1/tb/esker_ec_tb.sv``). The copy
expects ``ID`` bits 15:0 from the define ``ESKER_EC_REVISION``, which C1's
design description sets to 2, and reads C1's cases from ``tests/cases/c1/``,
which the model writes with out-of-range contexts clamped (``make
c1-cases``, ``model/README.rst``). The sign-off tool allows twelve runs, so
each addition goes at the end of the run that shares its subject, and the
other four runs are A0's.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Run
     - C1 case
     - What the addition checks
   * - ``+test=onedim``
     - first
     - on each lane, a tile with an out-of-range ``skip_ctx`` and one with a
       ``dc_sign_ctx`` of 3 in its first block, each beside a block that
       codes the clamped context
   * - ``+test=backpressure``
     - last
     - the same in the tiles' last blocks, with input gaps and output and
       save stalls
   * - ``+test=lane_order``
     - run
     - runs of eight all-zero blocks on one lane whose ``skip_ctx`` values
       of 12 to 15 code one context back to back, and runs of DC signs on
       ``dc_sign_ctx`` 2 and 3, on both lanes
   * - ``+test=reserved``
     - reserved
     - out-of-range contexts in and next to blocks with a reserved
       ``tx_size`` or ``scan_class``, and ``ERRORS`` bits 0, 1 and 3 after
       the case
   * - ``+test=context``
     - image
     - the saved image of tiles whose out-of-range contexts code the same
       bytes in C0 and C1, so that only the saved words show whether a word
       outside the clamped contexts was written
   * - ``+test=core_reset``
     - errors
     - ``ERRORS`` read after each of 31 blocks, and cleared between them:
       bit 3 set by each block with an out-of-range context on either lane
       and by no other, then cleared by a core reset
   * - ``+test=ring``
     - errors
     - bit 3 kept by a write of 1 to every other bit, cleared by a write of 1
       to it, and clear after the next block that has its contexts in range
   * - ``+test=ring_reset``
     - errors
     - a write of 1 to bits 0 and 3 raced against blocks that set both at
       one edge: a binary search for the earliest block that bit 0 survives,
       then two sweeps of five blocks one cycle apart across it. Bit 3 must
       read as bit 0 after every trial, so a clear in the cycle that sets it
       leaves it set, as for bits 0 to 2

Each addition fails with a message of its own, which names the check:

* a tile with an out-of-range context whose bytes differ from the model's
  clamped coding fails with ``lane L tile T codes otherwise than with its
  contexts clamped (...)``, where the parentheses give the first such block's
  fields and place (first or last block, in a run of blocks on one clamped
  context, in or beside a block with a reserved ``tx_size``);
* a saved word that the model leaves as loaded but the block changed fails at
  once with ``saved word W of lane L tile T changed, though the tile's
  clamped contexts never use it``, and names the block whose context indexes
  it as given. Every other saved word that differs is reported, with A0's
  message, when the save ends;
* ``ERRORS bit 3 is 0 after block ...``, ``ERRORS bit 3 is 1 after block
  ..., whose contexts are in range``, ``ERRORS reads ... after a write of 1
  to every bit but bit 3``, ``ERRORS bit 3 still set after a write of 1 to
  it`` and ``ERRORS race: ...``.

The model's cases ``image`` and ``errors`` are built so that C0 and C1 code
the same bytes, since otherwise the bytes would fail first on C0 and hide the
saved-image and register checks. The generator checks this with its switch,
and checks that every tile of the other four cases codes other bytes with
its contexts as given.

``c1/bench.sh`` builds the bench with Verilator and runs it outside the
sign-off tool, on the RTL of any design description (``BENCH_RTL``) and with
any revision in ``ID`` (``BENCH_REVISION``). ``make c1-bench-c0`` runs C1's
bench on C0's RTL with C0's revision. There the eight runs with additions
fail, each with its own check's message, and the four others pass. The
faults check of ``signoff/esker_ec_c1.toml`` plants five faults in C1's
change, each caught by one run with its own line (``runs/c1_function.rst``).
On the RTL of the context port repair, ``make c1-function`` passed its 12
runs with 99.02% of lines (1,613 of 1,629) and 99.40% of branches (827 of
832) covered, and caught 28 of 30 mutants and 19 of 20 in control logic,
with C0's survivors.