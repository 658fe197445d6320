r01: first synthesis and placement of the partition
===================================================

The partition was synthesized at the slow corner and carried through scan flop replacement, the power grid, global placement, scan stitching and detailed placement, with ``TAPS`` = 5 (the package default then). Clocks were ideal, since no tree was built.

The synthesized netlist held 32,698 cells (31,613 without buffers and ties) and 5,618 registers, 1.8 times the plan's 18,000. ``TAPS`` hardly moved the count (32,428 cells at 3 and 32,810 at 7) because the taps other than early, prompt and late fed no output, and synthesis removed them. A hierarchical count put the tracker at 10,275 cells, the correlator at 8,161, the demodulator at 2,646 and the reporter at 1,419. The tracker holds eight slots of state (about 190 bits each) with their write and update paths, so the estimate of 18,000 was low for the function as specified.

With scan flops the cell area was 662,000 um2 including the 49,489 um2 macro, so the outline was corrected from the plan's 960 x 1,058 um to 1,105.92 x 1,228.50 um for 50% utilization (50.9% at global placement, 51.4% after detailed placement). After the tap profile and ``TAPS`` = 3 (r03), the partition's cell area with scan flops grew to 709,865 um2, and the outline became 1,144.80 x 1,266.30 um (51.3% after scan stitching).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner, ideal clocks
     - +0.72 ns
   * - setup TNS
     - 0
   * - hold, ideal clocks
     - -0.46 ns at the macro's BIST data pins (8 endpoints, not repaired)
   * - utilization after detailed placement
     - 51.4%

The worst paths ran through the carrier NCO's wipe-off products (22 logic levels), the NCO accumulator itself (32 levels, closing in one cycle as required), the tracker's code discriminator and the correlator's tap trees, all at +0.72 to +0.74 ns. The asynchronous reset tree was 11 buffer levels deep (2.6 ns), with +0.77 ns of recovery slack.

What followed: the tap profile was added to the measurement record so that the taps serve a function (r03), and the outline above went into the floorplan. Not run: the clock tree, routing, the fast corner and sign-off.
