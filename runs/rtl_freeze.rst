RTL freeze
==========

The RTL is frozen at commit ``c36cb2d``. That commit made the last changes
that the reports and the second review called for: the context port clears
every CDF counter on load (R18), the input stage drops beats without the
first-beat flag where it expects a block's first beat (R21), and the core
end of the register handshake leaves reset after the ring end (R23). Any
later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit and in ``doc/design_review.rst``.

State at freeze
---------------

The figures below come from ``signoff run --only
lock,design,bench,coverage,mutants`` on the frozen sources, and from
``--only size,equiv,rtl,structure,crossings`` on the netlist of the
``first_pass`` run after its clock tree.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Required
     - Result
   * - bench
     - every run passes
     - 12 of 12 runs, 16 of 16 items
   * - coverage
     - 90% of lines and branches
     - 99.0% of lines (1,584 of 1,600), 99.4% of branches (806 of 811)
   * - mutants
     - 26 of 30, and 14 of 20 in control
     - 27 of 30, and 19 of 20 in control
   * - size
     - at most 96,000 cells
     - 50,261 cells synthesized
   * - equiv, rtl
     - proved equal
     - pass, with ``scan_en`` held at 0
   * - structure
     - nothing unlisted
     - pass, with the constant ``laneN_keep[0]`` and the reserved
       ``coef_desc[31:17]`` listed
   * - crossings
     - every crossing listed and of its scheme
     - pass, 9 of 9 items

The four surviving mutants are the same as before the freeze and are
explained in ``doc/verification.rst``. From the freeze on, CI runs coverage
and mutants with the bench on every landing.
