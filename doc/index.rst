Odawara-PDCCH documents
=======================

Odawara-PDCCH is a joint two-stream PDCCH detector with interferer
classification, one flat ASAP7 block at 741 ps. Its documents are listed
below in the order in which a new reader needs them.

.. list-table::
   :header-rows: 1

   * - document
     - file
     - content
   * - Specification
     - ``specification.rst``
     - function, bit-exact arithmetic, throughput, latency, resets
   * - Interface
     - ``interface.rst``
     - ports, APB registers, order where requests meet, reset table
   * - Microarchitecture
     - ``microarchitecture.rst``
     - units, signals between them, pipeline edges, broadcast bus, LLR
       beat spacing
   * - Floorplan and clocking
     - ``floorplan.rst``
     - outline, keep-out, SRAM and pin placement, power grid, clock and
       scan-enable trees, hold repair, stage budget
   * - Integration notes
     - ``integration.rst``
     - hand-off views, port budgets, clock, reset and scan rules, power
       pins, SRAM caveats
   * - Reference model and test vectors
     - ``model.rst``
     - the Python model and the generated cases
   * - Verification
     - ``verification.rst``
     - the top-level testbench, its runs and what they check
   * - Design review
     - ``design_review.rst``
     - failing cases found in the plan, their fixes and the tests that
       cover them
   * - Building and testing
     - ``building.rst``
     - the repository's folders and every make target
