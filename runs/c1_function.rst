=============
C1 function
=============

C1 clamps an out-of-range ``skip_ctx`` to 12 and a ``dc_sign_ctx`` of 3 to 2
in the input stage and reports either in ``ERRORS`` bit 3 (``c1/rtl.patch``
on C0's RTL). This record covers its function checks: the model's switch and
C1's cases, C1's bench (``c1/tb.patch``) on C0's RTL and on C1's, the
sign-off tool's function checks and the five planted faults. Every run was
made on 4 threads in this checkout, with the RTL of ``078df4b`` and the bench
of ``1861c93``.

Model
=====

``python3 -m model.check`` printed ``PASS: 13 passed, 0 failed``, and its
output is byte for byte that of the check at ``c206ba7``, before the switch.
``python3 -m model.generate_cases`` rewrote A0's eight cases with no change
(``git diff --stat tests/cases`` is empty). ``python3 -m model.check --c1``
printed ``PASS: 4 passed, 0 failed``. It failed as it should on a copy of
``tests/cases/c1/run/save1.hex`` with one digit changed::

   run        DOES NOT DECODE: lane 1: saved image differs from the decoder's CDFs
   FAIL: 3 passed, 1 failed

C1's six cases were also coded with the switch off, as A0 to C0 code them,
into ``build/c1_asgiven``, and the locked bench (``+test=onedim``) passed on
C0's RTL with each of them. The model's default thus agrees with C0 on every
out-of-range context that C1's cases send, words outside the image's CDFs
included.

C1's bench on C0
================

``make c0-rtl b0-constraints`` and then ``make c1-bench-c0``, which builds
C1's bench with ``ESKER_EC_REVISION`` 1 against C0's RTL, ended with ``C1
BENCH FAIL 8 of 12 runs failed``. The workload, both random runs and
``lanes_disabled`` passed, and every run that holds a C1 check failed with
that check's message (the cycle counts at the end are left out here):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - First failure on C0
   * - ``onedim``
     - ``lane 0 tile 0 codes otherwise than with its contexts clamped
       (skip_ctx 13 in the tile's first block, in a run of 3 blocks on one
       clamped context): beat 0 got data ff978222 keep 1111 last 0, expected
       data feaf3f52 keep 1111 last 0``
   * - ``backpressure``
     - ``lane 1 tile 0 codes otherwise than with its contexts clamped
       (skip_ctx 13 in the tile's last block): beat 23 got data 5fe685bb keep
       1111 last 0, expected data bfd685bb keep 1111 last 0``
   * - ``lane_order``
     - ``lane 0 tile 0 codes otherwise than with its contexts clamped
       (skip_ctx 13 in a run of 8 blocks on one clamped context): beat 10 got
       data 883a712c keep 1111 last 0, expected data a28bb52c keep 1111 last
       0``
   * - ``reserved``
     - ``lane 0 tile 0 codes otherwise than with its contexts clamped
       (skip_ctx 14 beside a block with a reserved tx_size): beat 1 got data
       088c3c58 keep 1111 last 0, expected data 14194958 keep 1111 last 0``
   * - ``context``
     - ``saved word 26 of lane 0 tile 0 changed, though the tile's clamped
       contexts never use it (skip_ctx 13 of block 0 indexes it as given):
       got 00000000000899c2, loaded as 000000000009c900``
   * - ``core_reset``
     - ``ERRORS bit 3 is 0 after block 1 (lane 1, tx_size 0, skip_ctx 14,
       dc_sign_ctx 0) was taken``
   * - ``ring``
     - ``ERRORS reads 00000000 after a write of 1 to every bit but bit 3,
       expected 00000008: bit 3 stays set until a 1 is written to it``
   * - ``ring_reset``
     - ``ERRORS race: block 7 (lane 1, tx_size 30, skip_ctx 6, dc_sign_ctx
       3) taken 82 cycles after the write's first flit leaves bit 3 at 0 but
       bit 0, set at the same edge, at 1``

The ``ID`` reads of the ring, core reset and ring reset runs passed with
0x4543_0001 before these failures. The first version of the ``ring``
addition read ``ERRORS`` before clearing it and so failed on C0 with the
generic ``ERRORS after blocks that set bits 0 and 3 reads 00000001``. That
read was taken out, and the clear check's own line is now the first
failure.

C1's bench on C1
================

``make c1-bench`` passed all 12 runs, and ``make c1-function`` (``signoff
run signoff/esker_ec_c1.toml --only lock,design,bench,coverage,mutants``)
printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 197 s
   figures: bench_symbols_per_cycle=1.9939 bench_workload_start_ns=2371.3 bench_workload_end_ns=27814 bench_cycles=27360

In the ``ring_reset`` run the two sweeps took blocks 26 to 31 cycles after
the write's first flit. Bit 0 was cleared up to 27 and kept from 28, and bit
3 read as bit 0 in all ten trials (``7 kept and 3 cleared``). The twelve
runs took 2.3 s of simulation together, and each of the eight with
additions runs 5,000 to 14,100 core cycles longer than on C0's bench.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Bar
     - C0
     - C1
   * - Lines covered
     - 90%
     - 99.01%
     - 99.01% (1,594 of 1,610)
   * - Branches covered
     - 90%
     - 99.39%
     - 99.39% (816 of 821)
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20

No uncovered line or branch is in C1's change. The survivors are C0's three
(lane 1's ``gate_enable`` stuck at 1, lane 1's packer ``busy`` inverted,
lane 1's ``code_closing`` stuck at 0), for the reasons in the verification
guide. No mutant of the draw lands in the change, and neither does any of a
second draw (``--seed 2``), which caught 26 of 30 and 20 of 20 with four
survivors outside it. The change is held by the planted faults below.

Planted faults
==============

``make c1-faults`` (``signoff run signoff/esker_ec_c1.toml --only faults``)
printed ``PASS  faults  5 of 5 items passed, 422 s``. Each fault is a patch
on C1's copy of the RTL in ``tests/faults_c1/``, and each made one run of
``c1/bench.sh`` fail with its own line:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Fault
     - Run
     - Line printed
   * - ``lane1_contexts_unclamped``: lane 1's block records take the
       contexts as given
     - ``lane_order``
     - ``BENCH FAIL lane 1 tile 0 codes otherwise than with its contexts
       clamped (skip_ctx 13 in a run of 8 blocks on one clamped context):
       beat 8``
   * - ``skip_ctx_13_unclamped``: 13 coded as given, 14 and 15 clamped
     - ``onedim``
     - ``BENCH FAIL lane 0 tile 0 codes otherwise than with its contexts
       clamped (skip_ctx 13 in the tile's first block, in a run of 3 blocks
       on one clamped context): beat 0``
   * - ``dc_sign_ctx_3_as_given``
     - ``onedim``
     - ``BENCH FAIL lane 1 tile 0 codes otherwise than with its contexts
       clamped (dc_sign_ctx 3 in the tile's first block): beat 1``
   * - ``errors_bit3_never_cleared``
     - ``ring``
     - ``BENCH FAIL ERRORS bit 3 still set after a write of 1 to it (reads
       00000008)``
   * - ``errors_bit3_clear_wins``: a clear in the setting cycle wins for
       bit 3 alone
     - ``ring_reset``
     - ``BENCH FAIL ERRORS race: block 15 (lane 1, tx_size 19, skip_ctx 8,
       dc_sign_ctx 3) taken 28 cycles after the write's first flit leaves
       bit 3 at 0 but bit 0, set at the same edge, at 1``

The last fault is caught in the sweep at 28 cycles, the first block that
bit 0 survives, so the sweep did land a block's edge on the write's edge.

Not run
=======

The gate-level runs of the bench (``gatesim``) need C1's netlists and were
not run. C1's model check and bench are not in ``make ci``. The race check
takes bit 0 as its reference, as the specification gives both bits one rule,
and relies on the sweep meeting the write's edge, which the deterministic
simulation shows for the current RTL and bench timing.
