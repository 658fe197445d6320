r04: both levels placed with the real partition views
=====================================================

Both levels were run through detailed placement at commit 0da03a1, the top with the abstract and timing views written from the placed partition (so its figures are estimates until the partition has its clock tree and routing). Setup was repaired at placement; hold was not. A trial global route of the top followed (``make top-congestion``).

.. list-table::
   :header-rows: 1

   * - figure
     - srx_chan
     - srx_top
   * - cells after synthesis
     - 34,070 (6,251 registers)
     - 16,964 (7,793 registers)
   * - cells after detailed placement
     - 37,905
     - 25,432
   * - utilization
     - 51.6%
     - 39.7% outside the partitions
   * - WNS / TNS, ideal clocks
     - +0.95 ns / 0
     - +0.16 ns / 0
   * - hold, ideal clocks, not repaired
     - -0.41 ns
     - -0.72 ns
   * - scan chains
     - 8, at most 782 flops
     - 15 core_clk chains of at most 509 and one adc_clk chain of 165

The partition's worst path runs from the tracker's prepared code rate into its start-state product register (``u_tracker.prepared_code_rate[2]`` to ``lead_product_held[33]``). The top's worst is a functional-mode path from a partition's scan output to a top scan port under the func-mode scan budget (+0.16 ns), then an SRAM read into the raw bank's read register (+0.40 ns).

The top's crossings per macro row were, north to south, 0, 280, 384, 1,027 and 1,377 (71% of the tracks), 823, 567, 290. The trial global route left 26,238 tracks of overflow, 3.9% of the die above capacity, 13,069 of them in the column between y = 600 and 1,000 um, where the residual BIST buses run along the south residual rows, and 4,715 in the east channel. The routing stage must remove this overflow before detailed routing: per-half BIST registers next to each residual macro and a wider east channel allotment are the first candidates.

Not run: clock trees, hold repair, detailed routing and sign-off beyond the early checks.
