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
       save and load with no byte out (R20, case random)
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

Coverage and mutants
--------------------

The sign-off tool's coverage and mutant checks run in CI. On the frozen RTL
(commit c36cb2d) the bench reached 99.0% of lines and 99.4% of branches, and caught 27 of 30
mutants over all modules (bar 26) and 19 of 20 in control logic (bar 14).
Mutants are drawn from each expression's text. The survivors of that run,
with the reason that no check of the bench can catch each, are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - ``gate_enable`` of lane 1 stuck at 1
     - The lane clock then never stops. The only change at the ports is
       that a beat of lane 1 may leave one cycle earlier, and the interface
       fixes no output latency.
   * - ``busy`` of lane 1's byte packer inverted
     - It feeds only the lane's clock gate enable, with the same effect as
       above.
   * - The context gate's test enable inverted
     - With ``scan_en`` at 0 the context port's clock then always runs.
       Every register that changes on the extra edges reaches the ports
       only through a bank write enable that is 0 at those times.
   * - ``code_closing`` of lane 1 stuck at 0
     - It only lowers ``sym_ready`` between a tile's last symbol and its
       write-back. No symbol can follow then, because the next tile waits
       for a load that the end of the tile must first allow.
