r02: center column width at the top's first placement
=====================================================

The top was synthesized with the partition as a black box and placed with the plan's center column of 1,400.16 um, using timing views of a placed stand-in partition (so the figures are estimates). A crossing count per macro row (nets with pins on both sides of a row) and a trial global route followed.

With 1,400.16 um, 1,379 wires crossed the south residual row nearest the hub, 107% of the tracks beside and over it, and the trial global route left 11% of the die's routing cells over capacity. The wires are the BIST data and mask buses to the far rows, the raw bank's read data, the far residual pair, scan and the clock. The column was widened to 1,545.60 um, which gives the two 596.48 um residual macros 352 um of free width per row, and the partitions were moved 56.7 um in from the north and south edges to make room for the macro rows.

.. list-table::
   :header-rows: 1

   * - column
     - worst row crossings
     - share of tracks
     - global route overflow (trial)
   * - 1,400.16 um
     - 1,379
     - 107%
     - 11% of the die
   * - 1,545.60 um
     - 1,260
     - 65%
     - 8% of the die

Placed timing at the slow corner with ideal clocks was +0.93 ns (TNS 0), the worst path being an SRAM read into the raw bank's read register. The remaining overflow lies in the logic channel between the south residual rows, where the residual BIST data and mask registers run along each pair; per-half BIST registers would reduce it. Not run: the clock tree, detailed routing, and hold repair (hold misses into the SRAM BIST pins with ideal clocks).
