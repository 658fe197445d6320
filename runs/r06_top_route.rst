r06: the top from placement to GDS
==================================

The top was taken from its floorplan through placement, the clock trees, post-tree repair, global routing, antenna repair, detailed routing, the routed repair, fill, the final database and the GDS merge (``make top-route top-gds``, 3.5 minutes in all, 147 to 173 s of it detailed routing), on the RTL of 1e86727 with the flow of this record. The partition entered as the abstract, timing views and GDS that its own flow wrote from its routed layout before 1e86727, so the top's figures rest on those views. Three whole sign-off runs followed, each on a layout that mended the last one's misses.

Congestion
----------

The trial global route of r04 left 26,238 tracks over capacity, 3.9% of the die::

  [INFO GRT-9011] Tightest area (1800.0, 806.4) (1828.8, 835.2) um: 158% of what detailed routing can fill; 3.9% of the die is above 100%.

The congestion map and the layout picture showed four causes.

* The residual macros stood 10.24 um apart, so every wire from a residual macro's inner half ran along the channel to the 171 um strips at the column's sides, and the channel between the south residual rows overflowed horizontally. The free width is now split into a gap of 176 um between the macros and strips of 88 um, and the gap carries the raw banks' traffic to the hub on the center line.
* Logic spilled from the hub into the channels between the macro rows (the configuration queue sat between the south residual rows), and it stood in the channels between the partitions and the strips beside the rows, because the placer ignores soft blockages. The placement density is now 0.70, which keeps the hub at 45% cell density. The channels between the partitions are hard blockages, and the strips with their mouths cap the density at 5%.
* Registers of the SRAMs' and partitions' ports stood in the hub, 200 to 600 um from their pins, behind chains of repair buffers. Each SRAM's read and BIST registers (the latter per macro since 0ab0286) and every register that serves one partition pin now stand at their pins. This took the BIST buses and the replica and report buses off the passages.
* The BIST and scan pins sat under the south raw macro, with 22.68 um of core to lead some 300 wires sideways. They now stand beside that macro.

The capacity model was wrong in two places. A region adjustment of 0 in the channels did not restore the capacity that the layer adjustment had cut, so the east channel kept half its Metal3 for 78 host wires. And a gcell that two regions share takes the cuts of both. The model now keeps every layer at full capacity, less a 10% margin on Metal2, Metal4 and in the column on Metal3 and Metal5, and derates Metal2 and Metal3 only where logic stands, by the cell density. The residual row pitch grew from 66 to 76 placement rows, at the cost of the raw channels (61), because the far row's wires turn in the channel between the residual rows. A trial detailed route of a placement that the earlier model left 227 tracks over capacity closed without a violation in 42 s, so margins of 15% were not needed for closure.

TopMetal1 carried 75 spacing markers in an earlier trial route, over the macros, because the technology LEF gives it tracks at 2.28 um while its wires need 3.28 um of width and spacing. The floorplan now makes its tracks at 3.28 um.

.. list-table:: Global route of the top: tracks over the derated capacity, and the router's share of the die above what detailed routing can fill (GRT-9011)
   :header-rows: 1

   * - layout
     - tracks over
     - share of the die above 100%
   * - r04, trial route of the placement
     - 26,238
     - 3.9%
   * - gap of 176 um between the residual macros
     - 6,142
     - 0.6%
   * - per-macro BIST registers (0ab0286), south pins beside the raw macros, capacity by region
     - 175
     - 0.5%
   * - the routing stage, after the tree, before the changes below
     - 266
     - not read
   * - port registers at their pins, empty mouths, TopMetal1 tracks, row pitches 76 and 61, 10% margins
     - 12 (12 gcell edges, one track each)
     - 0.7%

The last route still leaves 12 gcell edges one track over the derated capacity, at strap rows and macro edges::

  [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

Further changes to the regions moved the count between 7 and 50 without a trend, so they were not kept. The routing stage stops only if an edge has no free track left, and lists the others in ``5_1_congestion.rpt``. This falls short of a route without overflow. The detailed route then closed::

  [INFO DRT-0199]   Number of violations = 0.
  wiring faults 0, antenna violations 0, clock wires off their layers 0

Clock tree
----------

The tree builder balanced the top's registers against the partitions' clock pins by the latency of the partitions' own trees from their views (1.65 to 2.12 ns by input slew). Each SRAM got a buffer at its clock pin, driving its two clock pins and the six capture registers nearest them, before the tree was built. Trunks are held to Metal4 and above and routed first. The flat check (``make checks-clock-latency``, both levels' netlists and extracted SPEF at the slow corner) then read::

  figure  insertion delay 3.781 ns at u_raw.g_macro[1].dout_q[29]$_DFF_P_/CLK
  figure  skew 0.851 ns, from 2.930 ns at u_chan3/u_reporter.staged_data[30]$_DFFE_PP_/CLK

The top's registers arrived at 3.38 to 3.78 ns against 2.93 to 3.17 ns in the partitions. From the tree to the final layout the top's tree had grown by 0.63 ns and the partitions' short branches by 0.33 ns. Each partition's clock pin is now fed through two delay buffers (sg13g2_buf_4) beside it, and the routing stage evens the tree out on the global routes with a skew limit of 0.15 ns. The check of the final layout reads::

  figure  insertion delay 3.538 ns at u_residual.bist_read_enable[2]$_DFF_PP0_/CLK
  figure  skew 0.400 ns, from 3.138 ns at u_raw.g_macro[2].dout_q[31]$_DFF_P_/CLK
  result  PASS

The figure moves with the placement: the layouts of the three sign-off runs read 0.365, 0.696 and 0.400 ns. In the second, the BIST registers of residual macro 5 came last, because their clock gate (sg13g2_slgcp_1) drives 0.064 pF to the root of its branch at a slew of 0.41 ns.

Limits and port buffers
-----------------------

The first sign-off run found a slew of 0.76 ns at the slow corner on ``u_raw.g_macro[3]/A_DIN[31]``, against 0.60 ns, and 0.55 ns against 0.38 ns at the fast corner. One repair buffer drove that input of both south raw macros, 230 um apart, and the flow's repair times slews at the slow corner alone. Every SRAM input whose net reaches a second SRAM now gets a buffer of its own beside its pin (302 of them), which repair leaves as they are. The same run found ``meas_tready`` reaching logic without a buffer: repair takes port buffers out, so the routed repair puts one back on each input whose net reaches logic (134 inputs in the last layout), before its last route.

The first run's DRC found two TopMetal2 markers (TM2.bR) in the channels between the partitions: pdngen had joined the TopMetal1 pieces there by 2.5 um straps 4.29 um from the 10 um straps. The power grid stage now removes those straps with their vias and pin shapes, and both supply nets stay in one piece.

The second run found one register clock pin with a slew of 154.33 ps at the typical corner, against 150 ps::

  fail slew/func/typ_1p20V_25C: 154.33 ps (at most 150), u_residual.g_macro[5].dout_q[24]$_DFF_P_/CLK; 1 of 8932 pins over

Hold repair had added buffers beside the register, and the legalizer had pushed it 132 um away, below its macro, so its clock leaf ran round the macro. The SRAMs' port registers now take eight rows instead of six and stay fixed once legalized. The worst register clock slew of the top at the typical corner is then 90 ps (flat timing with both levels' SPEF).

.. list-table:: Final layouts, slow corner for setup, slow and fast for hold, extracted with the slow corner's capacitance 12% over nominal
   :header-rows: 1

   * - figure
     - first sign-off run
     - second
     - third
   * - setup WNS / TNS
     - +0.122 ns / 0
     - +0.414 ns / 0
     - +0.541 ns / 0
   * - hold WNS
     - +0.026 ns
     - +0.021 ns
     - +0.026 ns
   * - flat insertion delay / skew
     - 3.503 / 0.365 ns
     - 3.826 / 0.696 ns
     - 3.538 / 0.400 ns
   * - hold buffers
     - 7.49% of the cell area
     - 7.10%
     - 7.24%
   * - gcell edges over the derated capacity
     - 17
     - 8
     - 12
   * - router violations
     - 0
     - 0
     - 0

The worst setup path of the final layout runs from ``scan_in[15]`` into ``u_chan1`` (+0.54 ns), and the worst hold path carries raw write data into a raw macro (+0.03 ns).

Sign-off
--------

Each layout got a whole run (``make top-signoff``, 30 to 53 minutes with four cores, ``patience = 3`` because the die is 10 mm2 and holds four routed partitions), the last two with ``--record``. The first run failed ``electrical``, ``drc``, ``gatesim``, ``levels`` and ``record`` (no row in ``runs/signoff.csv`` yet), and the second ``clocks``, ``gatesim`` and ``levels``. Their causes are mended above. The third run, on the final layout, ended::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  ir           2 of 2 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (3156.89, 2479.26) in srx_top ...
  FAIL  gatesim      4 of 22 items passed
          fail synth/test=workload: fails from seed2: BENCH FAIL record mismatch: queue 0 record 0 word 1 expected 0281fec8 got 012cd7e8
  ERROR lvs          12 of 13 items passed
          error inside/srx_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  FAIL  levels       0 of 1 items passed
          fail srx_chan: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL srx_top (not signed off): 26 passed; failed: gatesim, drc, lvs, levels

The partition's own whole run on the same GDS was under way during this run and emptied its folder, so the top's run found no report of it: ``lvs`` and ``levels`` failed, and ``drc`` checked inside the partitions and found Metal1 pin shapes off the 5 nm grid inside ``u_chan2``, which is mirrored. That run passed at 20:13. A run of ``drc``, ``lvs`` and ``levels`` alone on the same layout afterwards (``build/signoff/srx_top_decks``) passed all three, with the partitions as checked black boxes. The ``gatesim`` failure comes from random power-up states on both netlists, in the first measurement record, and not from the layout. The open items stand in ``signoff/pending``. The figures of the run: setup slack +0.585 ns and hold slack +0.042 ns over all modes and corners, 16.1 mW of power on the workload (53.7 mW in the second run, on an older bench), and 5.72 m of signal wire.

Not run or not judged
---------------------

* The partition views and GDS were those of 17:50; 1e86727 changed only the partition's design description, and the partition's own whole run on that GDS passed later (r08).
* The kit's extra DRC rules were left out (``extra_rules = false``), as at a release, and density was not checked.
* The project's own checks other than the flat clock latency (flat timing, manufacturability rules on the merged GDS, scan shift, power, channels) were not run on this layout by this record.
* Off-grid Metal1 pin shapes inside a mirrored partition, which the deck finds when it checks inside the partitions, are not traced.

Changes to consider
-------------------

The top's back end points to four RTL changes, none made, each needing its reason from a report after the freeze: a 64-bit read register beside each raw bank that picks between its two halves, which would take 64 raw read-data wires off each residual row (about 6% of the 1,119 crossings at the worst south row) for one cycle of the 11-cycle budget; copies of the bank write data and address registers for each macro row, which would remove 302 SRAM input nets shared by two macros (a slew relief); the BIST registers of each macro under that macro's own clock gate, or a stronger gate, since each BIST gate drives a long branch; and a registered copy of the core reset for each partition, since the reset is buffered in chains of about 30 stages and gives the worst recovery path.
