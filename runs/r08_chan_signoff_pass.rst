r08: partition signed off
=========================

``make chan-signoff`` ran the whole sign-off command again on the final database of r05 (partition RTL of 0ab0286, unchanged since), after two fixes outside the layout: the design description now calls the partition's reset asynchronous (1e86727), and the testbench asserts both resets with a falling edge, so that registers behind closed clock gates are reset from any power-up state (26c150c). The run took 34 minutes on four cores and ended::

  SIGNOFF PASS srx_chan: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.697 ns
   * - hold slack, worst mode and corner
     - +0.099 ns
   * - clock latency (mean), skew, port skew
     - 1.79 ns, 0.134 ns, 0.068 ns
   * - clock slew at the typical corner
     - 64.7 ps
   * - power on the workload, IR drop
     - 9.37 mW, 0.075%
   * - utilization (cells, taps and macro over the core)
     - 55.3%
   * - cell area
     - 740,961 um2
   * - cells after synthesis
     - 34,572
   * - coverage of lines and branches
     - 100.0%, 99.8%
   * - router markers, DRC markers
     - 0, 0

Gate simulation passed all 22 items on the synthesized and the final netlist from three random starts and from all ones. The mutant draw at this level passed both bars. The utilization is 55.3% against the 50% target: the outline was sized for 50% of the synthesized area with scan flops, and the clock tree (1,165 buffers), hold and setup repair and the 235 input diodes add the rest (see ``signoff/pending``). Not run here: the project's own checks, which need the top's final layout too (flat timing, flat insertion delay and skew, power ratio and the rules on the merged GDS).
