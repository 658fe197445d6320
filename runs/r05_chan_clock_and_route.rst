r05: clock tree and routing of the partition
============================================

The partition was taken from its detailed placement through the clock tree, post-tree repair, global routing, antenna repair, detailed routing, the routed repair, fill and the final database (``make chan-route chan-gds chan-views``, under a minute in all). The first pass ran on the RTL of 2f6fab7, the second on that of 0ab0286, which adds the held symbol word of the reviewed specification. Two causes were found and fixed between the passes.

Clock trunks below Metal4
-------------------------

With the trunk layers given only as the router's clock layer range, the first detailed route put 2,012 um of trunk wire on Metal2 and 1,968 um on Metal3. The layer report of the routed database listed 319 segments that were more than pin access, up to 26 um long::

  clknet_0_core_clk Metal3 6.44 um long, 0.42 um from a pin, at (547.10, 641.24)
  clknet_2_0_0_core_clk Metal3 8.36 um long, 0.00 um from a pin, at (550.46, 647.96)

The global route's guides open every layer in the gcells (7.2 um) around a pin, and the router used them once the rows were busy. The trunk nets are now held to Metal4 and Metal5 net by net and routed first, so that their pins are reached by stacked vias while the rows are still open. Every trunk segment below Metal4 then lies within 2.5 um of a pin of its net (3,363 stubs, 1,750 um in all), and no leaf wire leaves Metal2 and Metal3. The check stops the routing stage on any other segment. Run on a route made the first way, it fails (281 segments with the RTL of 0ab0286).

Read registers and the macro's clock
------------------------------------

The 32 read registers of the soft-symbol buffer had been placed 160 to 300 um south of its data pins, each behind a buffer from placement repair. The clock tree stage now removes those buffers and places each register under its data pin. The first tree then moved the read registers' clock gate onto the macro's last buffer. That put the read registers 0.35 ns behind the rest of the tree, and with the RTL of 0ab0286 the register skew grew to 0.49 ns.

The stage now inserts the macro's last buffer before the tree is built. That buffer drives the macro's two clock pins and the read registers' gate, so the tree balances the read registers against the other registers through their gate. The tree then places two delay buffers between the shared buffer and the macro, because it counts the macro's own clock latency. These buffers are removed, so the macro is clocked 0.48 ns ahead of the mean register arrival. The read path gains that time, and hold into the macro's inputs gains it too.

.. list-table:: Final database, slow corner, extracted, capacitance +12%
   :header-rows: 1

   * - figure
     - first pass (2f6fab7)
     - second pass (0ab0286)
   * - setup WNS / TNS
     - +0.66 ns / 0
     - +0.41 ns / 0
   * - hold WNS (fast corner)
     - +0.07 ns
     - +0.08 ns
   * - latest register clock arrival
     - 1.80 to 2.06 ns
     - 1.79 to 1.95 ns
   * - register skew (late arrivals)
     - 0.26 ns
     - 0.17 ns
   * - macro clock pin
     - 1.51 ns
     - 1.40 ns
   * - trunk wire below Metal4 beyond pin access
     - 319 segments
     - 0
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - standard-cell area, fill aside
     - 717,038 um2
     - 740,961 um2
   * - utilization (cells and macro over the core)
     - 53.6%
     - 55.3%
   * - hold buffers
     - 0.25% of the cell area
     - 0.34% of the cell area

The tree has 1,165 buffers, 11 levels at most and at most eight loads on any driver. Global routing uses 20% of the tracks, and its tightest gcells (99%) lie at the east edge beside the pins. The detailed router added 107 metal bridges for antennas, and the antenna stage put a diode beside the first cell of each of the 235 driven inputs, for the top's wires.

Utilization stays above the 50% target (a tolerance of 3 points) once the tree, repair buffers and diodes are in. The outline was sized from the synthesized area with scan flops. In the first pass clock buffers took 24,500 um2 and repair buffers about 47,000 um2. Area recovery on the placed tree gave back only 3,000 um2 and cost 0.5 ns of slack, so it was not kept.

Not checked here: the flat insertion delay and skew with the top's tree, and power and IR drop, which need the sign-off run (r07).
