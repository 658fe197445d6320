Suwannee-RX floorplan
=====================

The top level ``srx_top`` is a landscape die with the four channel partitions in its quadrants and a center column between them. The column holds the top's twelve SRAMs and its logic. Its middle is the hub band, where the canceller, the pass sequencer and the port registers of the partitions sit, and where the partitions' pass ports face each other across the column. The residual banks lie directly north and south of the hub band and the raw banks beyond them. The ADC stream enters through the west channel between the partitions, the host streams through the east channel, and the BIST, scan, clock and reset ports along the south edge of the column. The floorplan is built by ``flow/srx_top_floorplan.tcl`` from the settings in ``flow/srx_top.tcl``, and every object is found by query.

All coordinates are in micrometers from the die's lower left corner. Figures of the top marked (est.) rest on the partition's abstract and on its timing view, which is written from the placed partition before its clock tree.

Outline
-------

The partition outline is 1,144.80 x 1,266.30 um, for 50% utilization. Its width is 2,385 sites of 0.48 um. Its height is 67 times 18.90 um, the length of five placement rows and of nine reserved-track periods. The first synthesis with the tap profile and ``TAPS`` = 3 gave 34,071 cells and 618,659 um2 with the soft-symbol macro, or 709,865 um2 once every register is a scan flop. The outline is that area over 0.5 plus the core margins of 4.80 um in x and 3.78 um in y, at the aspect of the plan's first size, with the width rounded up to 0.48 um and the height to 18.90 um. The scan-enable tree and the port buffers come on top, so the stitched placement fills 51.3% of the core.

The die is the sum of the partitions, the channel between the two partitions of a side and the center column, with a margin on each edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value (um)
     - derivation
   * - partition margin, west and east
     - 9.60
     - 20 sites
   * - partition margin, north and south
     - 14.70
     - 7 reserved-track periods, the least that keeps the partitions inside the core's rows
   * - channel between the partitions of a side
     - 23.10
     - widest multiple of 2.10 um under 25 um
   * - center column
     - 1,545.60
     - crossing budget, see below
   * - die width
     - 3,854.40
     - 2 x (9.60 + 1,144.80) + 1,545.60
   * - die height
     - 2,585.10
     - 2 x (14.70 + 1,266.30) + 23.10
   * - core
     - 9.60, 11.34 to 3,844.80, 2,570.40
     - 677 rows of 3.78 um, 7,990 sites

The die area is 9,964,009 um2 and its aspect ratio is 1.49:1. The core's north edge meets the northern partitions, and its 3.36 um strips south of the southern partitions are blocked for placement.

Partitions
----------

Each partition is placed at a multiple of 0.48 um in x and of 2.10 um in y. Its height is a multiple of 2.10 um, so in every orientation its own reserved Metal5 tracks fall on the top's.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - instance
     - quadrant
     - orientation
     - lower left corner (um)
   * - ``u_chan0``
     - north-west
     - R0
     - 9.60, 1,304.10
   * - ``u_chan1``
     - south-west
     - MX
     - 9.60, 14.70
   * - ``u_chan2``
     - north-east
     - MY
     - 2,700.00, 1,304.10
   * - ``u_chan3``
     - south-east
     - R180
     - 2,700.00, 14.70

The partition's pins all lie on its east edge in R0, so in every quadrant they face the column. Its signal pins lie within 379.89 um (0.30 of its height) of the corner nearest the die's mid-height, in groups from that corner outward. Each group takes a share of that band in proportion to its pins, and buses keep their bit order.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - group
     - pins
     - distance from the corner (um)
   * - ``pass_``
     - 166
     - 0 to 168.61
   * - ``reg_`` and ``core_rst_n``
     - 47
     - 168.61 to 216.35
   * - ``rpt_``
     - 35
     - 216.35 to 251.91
   * - ``bist_``
     - 108
     - 251.91 to 361.61
   * - ``scan_``
     - 18
     - 361.61 to 379.89

Signal pins are on Metal3. The channel adds 11.55 um, so the pass pins lie within 180.16 um of mid-height and the last scan pin 391.44 um from it, all facing the hub band. ``core_clk`` is on Metal5, a clock trunk layer, in the middle of the edge at 633.36 um from the corner, on a track clear of the reserved ones. The floorplan script stops if a ``pass_`` pin lies outside the hub band, and it lists other pins that lie beside a macro row, since their wires then add to that row's crossings. The current placement lists none.

Center column
-------------

The column runs from x = 1,154.40 to 2,700.00, and its center line is x = 1,927.20. Its macros are placed in rows on the placement-row grid. The residual rows hold two 256x48 macros (596.48 x 118.78 um) side by side, 10.24 um apart. A 256x64 macro is 784.48 um wide, so two of them need 1,568.96 um and do not fit side by side. Each raw half therefore has a row of its own, centered on the column. The pin edges of all rows face the hub, which makes every row R0 in the north and MX in the south.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - row, from the hub outward
     - ``bist_sel``
     - orientation
     - x (um)
     - y of the lower edge (um)
   * - residual bank 0, pair 0
     - 4, 5
     - R0
     - 1,325.76, 1,932.48
     - 1,693.44
   * - residual bank 0, pair 1
     - 6, 7
     - R0
     - 1,325.76, 1,932.48
     - 1,942.92
   * - raw bank 0, half 0
     - 0
     - R0
     - 1,535.04
     - 2,192.40
   * - raw bank 0, half 1
     - 1
     - R0
     - 1,535.04
     - 2,441.88
   * - residual bank 1, pair 0
     - 8, 9
     - MX
     - 1,325.76, 1,932.48
     - 771.12
   * - residual bank 1, pair 1
     - 10, 11
     - MX
     - 1,325.76, 1,932.48
     - 521.64
   * - raw bank 1, half 0
     - 2
     - MX
     - 1,535.04
     - 272.16
   * - raw bank 1, half 1
     - 3
     - MX
     - 1,535.04
     - 22.68

The hub band runs from y = 889.90 to 1,693.44 (803.54 um). Its edges lie 402.65 um (south) and 400.89 um (north) from mid-height (1,292.55), which covers the partitions' pins with one row of halo to spare. The rows repeat every 66 placement rows (249.48 um), so each row's pin edge faces a logic channel of 130.70 um, over three times the 40 um minimum, and the outermost rows end 9.74 um (north) and 11.34 um (south) inside the core. The row pitch is the least that keeps the partitions' clock pins clear of the residual rows and their halos. The channels hold the macros' capture, address and write registers. Macros are found by master, and their names in dictionary order follow the BIST numbering.

Within the hub band the capture logic sits at the west end, where the ADC wires arrive through the west channel, and the configuration receiver and measurement transmitter at the east end, next to the host streams. The BIST port and the scan ports are at the south edge of the column.

Keep-outs
---------

* Every macro has a halo of 4.80 um in x and 3.78 um in y, where the rows are cut.
* The two channels between the partitions carry soft blockages, so that only repair buffers stand there.
* The column's strips beside the residual rows carry soft blockages, so that their Metal2 and Metal4 tracks stay free for the wires that cross the rows.
* The core strips north and south of the partitions carry hard blockages.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - ports
     - place
   * - west
     - ``adc_clk``
     - y = 1,290.66, Metal5
   * - west
     - ``adc_rst_n``, ``adc_data_i``, ``adc_data_q``, ``adc_data_valid``
     - west channel, y = 1,281.84 to 1,285.62, Metal3 and Metal5 in turn
   * - east
     - ``cfg_`` and ``meas_`` streams (78 pins)
     - east channel, y = 1,281.84 to 1,301.58, Metal3 and Metal5 in turn
   * - south
     - ``core_clk``
     - x = 1,927.20, Metal4
   * - south
     - ``bist_`` (208 pins), ``scan_`` (98 pins), ``core_rst_n``
     - column, x = 1,174.40 to 2,680.00, Metal2 and Metal4

The channel pins leave out the reserved Metal5 tracks and the tracks of the supply straps in the middle of the channel. This leaves 52 Metal3 and 34 Metal5 tracks for the 78 host wires, so global routing must not derate the layers inside the east channel.

Crossing budget
---------------

Metal1 to Metal4 are blocked over the SRAMs, and Metal5 runs horizontally, so a vertical wire passes a macro row on Metal2 or Metal4 beside its macros, or on TopMetal1 over them. The wires that must pass each row are:

* the BIST port's bus from the south edge to the hub (208 wires), and the raw and residual BIST registers' buses to the macros of both banks (136 and 104 wires)
* the data, address and controls of the rows beyond it, 206 wires for a residual pair and 206 for a raw bank (its two read words are multiplexed only in the hub)
* the scan ports (98 wires), the clock trunk and branches, and the resets

For the south row of residual pair 0, which every south-edge port passes, this sums to 958 wires before logic that the placement splits across the row. The table gives the counts of the placement below, where a net crosses a row if it has pins on both sides of it (est., before the clock tree and routing). Capacity is the Metal2 and Metal4 tracks at 0.48 um beside the macros and the TopMetal1 tracks at 3.28 um (width plus spacing) across the column, before the power straps take about 60 TopMetal1 and 15 Metal4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 12 10 10 12

   * - row
     - y (um)
     - free width (um)
     - Metal2 and Metal4
     - TopMetal1
     - crossing
     - share
   * - raw bank 0, half 1
     - 2,441.88
     - 761.12
     - 3,170
     - 471
     - 0
     - 0%
   * - raw bank 0, half 0
     - 2,192.40
     - 761.12
     - 3,170
     - 471
     - 280
     - 8%
   * - residual bank 0, pair 1
     - 1,942.92
     - 352.64
     - 1,468
     - 471
     - 384
     - 20%
   * - residual bank 0, pair 0
     - 1,693.44
     - 352.64
     - 1,468
     - 471
     - 1,027
     - 53%
   * - residual bank 1, pair 0
     - 771.12
     - 352.64
     - 1,468
     - 471
     - 1,377
     - 71%
   * - residual bank 1, pair 1
     - 521.64
     - 352.64
     - 1,468
     - 471
     - 823
     - 42%
   * - raw bank 1, half 0
     - 272.16
     - 761.12
     - 3,170
     - 471
     - 567
     - 16%
   * - raw bank 1, half 1
     - 22.68
     - 761.12
     - 3,170
     - 471
     - 290
     - 8%

A column of 1,400.16 um, the first size of the plan, leaves 207.20 um beside a residual row, 862 Metal2 and Metal4 tracks and 426 TopMetal1 tracks. A trial placement with that column counted 1,379 crossings at the south residual row, 107% of its tracks, and its global route left 11% of the die over capacity. The column was therefore widened to 1,545.60 um.

A trial global route of the placement below (``make top-congestion``) derates Metal2 and Metal3 by half and the upper layers by 0.15, except in the two channels. It still leaves 3.9% of the die over capacity (est.). The column between y = 600 and 1,000, which holds the south residual rows and the logic channel between them, carries 13,069 of the tracks over capacity, since the residual BIST buses run there along the rows from one macro to the other. The east channel carries 4,715, and the rest lies beside the north residual rows and at the south edge under the BIST and scan pins. The table compares this route with the trial on the stand-in partition views, which derated the channels too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trial global route
     - stand-in partitions, 960.00 x 1,058.40 um
     - placed partition, 1,144.80 x 1,266.30 um
   * - gcell edges over capacity
     - 19,672
     - 11,962
   * - tracks over capacity
     - 33,845
     - 23,212

``flow/srx_top_crossings.tcl`` writes the crossing table for every placement to ``build/srx_top/crossings.txt``.

Reserved Metal5 tracks
----------------------

Metal5 tracks are counted from the die's lower edge at 0.42 um, and every fifth, starting with the first, belongs to the chip. They lie at every multiple of 2.10 um. ``flow/rules.py`` derives the pitch, the strap width and the keep-outs from the technology LEF, and the reserved tracks are blocked once the power grid stands. A Metal5 strap is at most 1.42 um wide and centered between two reserved tracks, which leaves the 0.24 um that a wide strap needs from the 0.20 um reserved wire. Channel pins on Metal5 use the other four tracks of each period.

Power grid
----------

VDD! and VDDARRAY! of the SRAMs both join VDD. Rails lie every 3.78 um and reserved tracks every 2.10 um, so a rail can take a via stack to Metal5 at only three phases in five. Both levels therefore take the rails up through narrow Metal4 straps under the TopMetal1 straps, and Metal4 joins Metal5 and TopMetal1 only where a Metal5 strap crosses it.

.. list-table:: Partition grid
   :header-rows: 1
   :widths: 18 40 14 28

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - rails
     - 0.44
     - 3.78
   * - Metal4
     - straps under the TopMetal1 straps
     - 1.00
     - 75.84 for a pair
   * - Metal5
     - straps between reserved tracks
     - 1.42
     - 42.00 for a pair
   * - Metal5
     - across the soft-symbol macro, to its Metal4 pins
     - 1.42
     - 12.60 for a pair
   * - TopMetal1
     - straps and supply pins
     - 4.00
     - 75.84 for a pair

.. list-table:: Top grid
   :header-rows: 1
   :widths: 18 40 14 28

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - rails
     - 0.44
     - 3.78
   * - Metal4
     - straps under the TopMetal1 straps
     - 1.00
     - 151.68 for a pair
   * - Metal5
     - straps between reserved tracks, one pair in the middle of the channels
     - 1.42
     - 42.00 for a pair
   * - Metal5
     - across every SRAM, to its Metal4 pins
     - 1.42
     - 12.60 for a pair
   * - TopMetal1
     - straps
     - 4.00
     - 151.68 for a pair
   * - TopMetal2
     - straps and supply pins of the top
     - 10.00
     - 100.80 for a pair

The top's straps on Metal1 to TopMetal1 stop at the partitions, whose abstract blocks those layers. The TopMetal2 straps cross the partitions and land on their TopMetal1 supply pins through a macro grid of the partitions that holds only that connection. The Metal5 pair in the middle of each channel feeds the rails of the repair buffers there, which no TopMetal1 strap reaches.

The static drop of each rail is at most 2.5% of the supply. Because the drops of the two levels add, each level has 1.25%, 15 mV at the typical 1.20 V. The partition's drop is measured from its TopMetal1 pins and the top's from its TopMetal2 pins. A hand estimate of the top gives under 1 mV (est.): a hub rail collects about 60 nA per micrometre at 20 mW in the hub band and is fed every 151.68 um, and an active 256x48 macro draws about 6 mA through nine Metal5 straps a net.

Clock structure
---------------

``core_clk`` enters at the middle of the south edge on Metal4. Its trunk runs north on TopMetal1 over the south raw macros and through the 10.24 um gap of the residual rows on Metal4 to the die's center. From there branches run on Metal5 to the partitions' clock pins, which lie in the logic channels between the residual rows (y = 647.64 in the south and 1,937.46 in the north), and to the hub and the macros' clock gates. Trunks, from the root through the clock gates to the last buffer level, use Metal4 and above, and leaves use Metal2 and Metal3. ``adc_clk`` enters in the west channel on Metal5 and runs along it to the capture logic at the west end of the hub.

Technology views
----------------

Synthesis, the flow and sign-off read the technology and cell LEFs of the open flow's IHP platform, and the kit's LEF for the 256x32 SRAM, which the platform lacks. Against the kit's copies, the platform's technology LEF gives TopMetal1 a pitch of 2.28 um instead of 3.28 um and no wide-metal spacing, names its TopMetal via rules ``viagen56`` and ``viagen67`` with other enclosures, and adds a wire extension on Metal2. Its cell LEF writes bus bits in angle brackets.

Placement
---------

Both levels were built from a clean build folder with ``make ci`` and then ``make top-place top-ci top-congestion``, with the partition at ``TAPS`` = 3. The top's partition views come from the partition's detailed placement. Slack is at the slow corner with ideal clocks, before the clock tree, and repair covered setup and electrical rules only.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``srx_chan``
     - ``srx_top`` (est.)
   * - cells after synthesis
     - 34,070 standard cells (6,251 registers), 1 SRAM
     - 16,964 standard cells (7,793 registers), 12 SRAMs, 4 partitions
   * - standard cells after detailed placement
     - 37,905
     - 25,432
   * - utilization
     - 51.6% of the core
     - 39.7% of the core outside the partitions
   * - scan chains
     - 8 of at most 782 flops
     - 15 ``core_clk`` chains of at most 509 flops and one ``adc_clk`` chain of 165
   * - setup slack
     - WNS +0.95 ns, TNS 0
     - WNS +0.16 ns, TNS 0
   * - worst register path
     - ``u_tracker.prepared_code_rate[2]`` to ``u_tracker.lead_product_held[33]``, +0.95 ns
     - SRAM read into ``u_raw.g_macro[0].dout_q[2]``, +0.40 ns
   * - worst port path
     - ``core_rst_n`` recovery at ``u_tracker.g_slot[5].rate[25]``, +1.30 ns
     - ``u_chan1`` ``scan_out[6]`` to ``scan_out[14]``, +0.16 ns
   * - hold slack, not yet repaired
     - -0.41 ns
     - -0.72 ns

The clock tree, hold repair and routing were not run.
