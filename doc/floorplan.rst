Suwannee-RX floorplan
=====================

The top level ``srx_top`` is a landscape die with the four channel partitions in its quadrants and a center column between them. The column holds the top's twelve SRAMs and its logic. Its middle is the hub band, where the canceller, the pass sequencer and the port registers of the partitions sit, and where the partitions' pass ports face each other across the column. The residual banks lie directly north and south of the hub band and the raw banks beyond them. The ADC stream enters through the west channel between the partitions, the host streams through the east channel, and the BIST, scan, clock and reset ports along the south edge of the column. The floorplan is built by ``flow/srx_top_floorplan.tcl`` from the settings in ``flow/srx_top.tcl``, and every object is found by query.

All coordinates are in micrometers from the die's lower left corner. The top is laid out with the partition's abstract and timing views, which the partition's flow writes from its routed layout.

Outline
-------

.. image:: layout_chan.png
   :alt: Routed partition srx_chan with its soft-symbol SRAM at the north edge and its pins on the east edge

The picture is the routed partition drawn from its GDS (``make layout-pictures``, ``flow/picture.py``).

The partition outline is 1,248.96 x 1,323.00 um, so that the routed partition fills at most 50% of its core. Its width is 2,602 sites of 0.48 um. Its height is 70 times 18.90 um, the length of five placement rows and of nine reserved-track periods.

The outline is sized from the routed layout, because the clock tree, setup and hold repair and the antenna diodes add to the synthesized area. The first outline (1,144.80 x 1,266.30 um), sized from 50% of the synthesized area with scan flops, held 790,196 um2 of cells and macro after routing (run r08), 55.3% of its core. At 50% that area needs a core of 1,580,392 um2. The core was made 3.2% larger than that, 1,630,302 um2 (1,239.36 x 1,315.44 um), since a larger outline lengthens wires and adds repair buffers. The height grows by three rows of 18.90 um, which keeps the partition's clock pin in the channel between the residual rows of the top, and the width takes the rest, rounded up to a site. The die of the top then keeps an aspect of about 1.5:1. The routed partition of run r09 fills 48.5% of this core and its stitched placement 46.2%. The floorplan check in CI therefore holds the placed partition between 44% and 50%, and the channel check holds the routed one to at most 50%.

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
     - 4,062.72
     - 2 x (9.60 + 1,248.96) + 1,545.60
   * - die height
     - 2,698.50
     - 2 x (14.70 + 1,323.00) + 23.10
   * - core
     - 9.60, 11.34 to 4,053.12, 2,683.80
     - 707 rows of 3.78 um, 8,424 sites

The die area is 10,963,250 um2 and its aspect ratio is 1.51:1. The core's north edge meets the northern partitions, and its 3.36 um strips south of the southern partitions are blocked for placement.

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
     - 9.60, 1,360.80
   * - ``u_chan1``
     - south-west
     - MX
     - 9.60, 14.70
   * - ``u_chan2``
     - north-east
     - MY
     - 2,804.16, 1,360.80
   * - ``u_chan3``
     - south-east
     - R180
     - 2,804.16, 14.70

The partition's pins all lie on its east edge in R0, so in every quadrant they face the column. Its signal pins lie within 377.05 um (0.285 of its height) of the corner nearest the die's mid-height, in groups from that corner outward. Each group takes a share of that band in proportion to its pins, and buses keep their bit order.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - group
     - pins
     - distance from the corner (um)
   * - ``pass_``
     - 166
     - 0 to 167.36
   * - ``reg_`` and ``core_rst_n``
     - 47
     - 167.36 to 214.74
   * - ``rpt_``
     - 35
     - 214.74 to 250.03
   * - ``bist_``
     - 108
     - 250.03 to 358.91
   * - ``scan_``
     - 18
     - 358.91 to 377.05

Signal pins are on Metal3. The channel adds 11.55 um, so the pass pins lie within 178.91 um of mid-height and the last scan pin 388.60 um from it, all facing the hub band. ``core_clk`` is on Metal5, a clock trunk layer, at 661.92 um from the corner, the first track above the middle of the edge that is clear of the reserved ones. The floorplan script stops if a ``pass_`` pin lies outside the hub band, and it lists other pins that lie beside a macro row, since their wires then add to that row's crossings. The current placement lists none.

Center column
-------------

The column runs from x = 1,258.56 to 2,804.16, and its center line is x = 2,031.36. Its macros are placed in rows on the placement-row grid. The pin edges of all rows face the hub, which makes every row R0 in the north and MX in the south. Macros are found by master, and their names in dictionary order follow the BIST numbering.

The residual rows hold two 256x48 macros (596.48 x 118.78 um) side by side. The 352.64 um that they leave free in a row is split into three passages for the wires that cross the row: a gap of 176.32 um between the macros and a strip of 88 um at each side. Most of these wires run between the hub and the raw banks, whose read and write data meet the hub near the center line, so the gap takes half the free width. A 256x64 macro is 784.48 um wide, so two of them need 1,568.96 um and do not fit side by side. Each raw half therefore has a row of its own. The south raw rows are centered, so that the south pins stand beside them. The north raw rows stand against the column's west (half 0) and east (half 1) edges.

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
     - 1,346.88, 2,119.68
     - 1,750.14
   * - residual bank 0, pair 1
     - 6, 7
     - R0
     - 1,346.88, 2,119.68
     - 2,056.32
   * - raw bank 0, half 0
     - 0
     - R0
     - 1,263.36
     - 2,305.80
   * - raw bank 0, half 1
     - 1
     - R0
     - 2,014.56
     - 2,555.28
   * - residual bank 1, pair 0
     - 8, 9
     - MX
     - 1,346.88, 2,119.68
     - 827.82
   * - residual bank 1, pair 1
     - 10, 11
     - MX
     - 1,346.88, 2,119.68
     - 521.64
   * - raw bank 1, half 0
     - 2
     - MX
     - 1,639.20
     - 272.16
   * - raw bank 1, half 1
     - 3
     - MX
     - 1,639.20
     - 22.68

The hub band runs from y = 946.60 to 1,750.14 (803.54 um). Its edges lie 402.65 um (south) and 400.89 um (north) from mid-height (1,349.25), which covers the partitions' pins with three rows of halo to spare. The two residual rows of a bank lie 81 placement rows (306.18 um) apart and the raw rows 66 (249.48 um). The channel between the residual rows is therefore 187.40 um high and the raw channels 130.70 um, all well over the 40 um minimum. The far residual row's wires turn in its channel toward the passages of the near row, which is why that channel is the widest. The row pitches were 76 and 61 rows with the first partition outline; the taller die leaves room for 5 more of each, which go to these channels. Each pitch is 3.78 um more than a multiple of 18.90 um, the common period of rows and reserved tracks, so every macro row keeps the phase to the reserved tracks that the SRAMs' Metal5 straps were placed and checked with. A residual pitch of 80 rows moved the far rows by one row against that period, and the top's rules report then found 34 Metal5 strap pieces within the keep-out of a reserved track (run r09). The outermost rows end 9.74 um (north) and 11.34 um (south) inside the core. The partitions' clock pins (y = 675.78 in the south and 2,022.72 in the north) lie in the channels between the residual rows.

Every SRAM's port registers stand along its pin edge in eight placement rows: the read registers under the data outputs, and the BIST address, data and mask registers under the pins that they drive. The top's register of each partition pin that serves that pin alone stands beside it, so the replica, report and partition BIST registers line the partitions' inner edges. The detailed placement stage places them, removes the buffers that placement repair had put between them and their pins, and fixes them there once legalized, so that the hold buffers of later steps cannot push a register away from its pin. An SRAM input whose net reaches a second SRAM (the shared write data and address of a bank) gets a buffer of its own beside its pin, because the SRAMs' input slew limit falls to 0.38 ns at the fast corner.

Within the hub band the capture logic sits at the west end, where the ADC wires arrive through the west channel, and the configuration receiver and measurement transmitter at the east end, next to the host streams. The BIST port registers stand at the south edge of the column beside their pins.

Keep-outs
---------

* Every macro has a halo of 4.80 um in x and 3.78 um in y, where the rows are cut.
* The two channels between the partitions carry hard blockages, except for a pin-end region at the die's edge in each (`Port buffers`_). Their wires are buffered in the column.
* Each pin-end region is an exclusive fence. Only its port buffers, its spare group, their antenna diodes and, in the west, the ADC clock's root buffer stand in it, so that repair cannot put a buffer of a channel's long wire there, which would send the wire back and forth along the channel.
* The passages beside the residual rows, 30 um of each passage's mouth into the logic above and below, and the 30 um of the hub beyond each channel's mouth carry blockages that cap the cell density at 5%. The placer does not keep logic out of a soft blockage.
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
     - y = 1,347.36, Metal5
   * - west
     - ``adc_rst_n``, ``adc_data_i``, ``adc_data_q``, ``adc_data_valid``
     - west channel, y = 1,338.54 to 1,342.32, Metal3 and Metal5 in turn
   * - east
     - ``cfg_`` and ``meas_`` streams (78 pins)
     - east channel, y = 1,338.54 to 1,358.28, Metal3 and Metal5 in turn
   * - south
     - ``core_clk``
     - x = 2,031.36, Metal4
   * - south
     - ``bist_en``, ``bist_sel``, ``bist_addr``, ``bist_din``, ``bist_bm``, ``bist_men``, ``bist_wen``, ``bist_ren`` (144 pins)
     - x = 1,278.56 to 1,614.40, west of the south raw macros, Metal2 and Metal4
   * - south
     - ``bist_dout``, ``scan_`` (98 pins), ``core_rst_n``
     - x = 2,448.48 to 2,784.16, east of the south raw macros, Metal2 and Metal4

Every pin is release 1.3's. The chip's floorplan is built around them, so both floorplans take each signal pin's layer, shape and place from a start file written from release 1.3's layout (``signoff/start/``, by ``flow/start_view.py``), and each level's sign-off configuration holds ports, pins, pin order and outline against it. The table gives where they lie and why they were put there.

The south pins stand beside the south raw macros, because only 11.34 um of core lie under those macros, too little to lead some 300 wires along the edge to a passage. The channel pins leave out the reserved Metal5 tracks and the tracks of the supply straps in the middle of the channel. This leaves 52 Metal3 and 34 Metal5 tracks for the 78 host wires, so global routing must not derate the layers inside the east channel.

Port buffers
------------

Every signal port of the top has a buffer of its own beside its pin, so that the chip's wire ends at one small load and each of the block's long wires starts at a driver inside the block. The first cell of every signal input, and the driver of every signal output, must stand within 150 um of routed wire from its pin. The detailed placement stage takes the buffer that port buffering gives each port, adds one where a port drives or is driven by more than one cell, and places it as below. The buffers, and the nets between them and their pins, are then kept from later repair, so that no cell comes between a pin and its buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - ports
     - buffer
     - place
   * - ``adc_data_i``, ``adc_data_q``, ``adc_data_valid``
     - sg13g2_buf_2
     - west pin-end region
   * - ``adc_rst_n``
     - sg13g2_buf_16
     - west pin-end region. Its output takes six times the minimum spacing from Metal2 to TopMetal1, which moved it away from ``adc_clk`` in release 1.3 (runs r15 and r17).
   * - ``cfg_`` and ``meas_`` inputs
     - sg13g2_buf_2
     - east pin-end region
   * - ``cfg_`` and ``meas_`` outputs
     - sg13g2_buf_2
     - east pin-end region
   * - south pins
     - sg13g2_buf_2
     - in the column's first rows above the pin

A channel's pins lie at the die's edge, more than 1.2 mm from the column. Each channel's blockage is therefore cut at that edge to a pin-end region the height of the channel (y = 1,337.70 to 1,360.80 um), which holds the channel's four full rows. The west region runs from x = 9.60 to 99.60 um and the east one from x = 3,913.12 to 4,053.12 um. The buffers take the first 60 um (west) or 110 um (east) from the die's edge, spread over the four rows in the order of their pins from south to north, so that the short wires from the pins do not crowd each other. A first trial that packed the east region's 78 buffers, their diodes and its spare group into 110 um left 25 gcell edges over capacity at the channel's south edge, and spreading them over the region cleared this. The spare group stands beyond the buffers. An input's buffer drives the whole channel, 1.2 to 1.3 mm of wire, as the stated sg13g2_buf_4 outside the pin did before, while an output's buffer drives only its pin.

One port keeps a longer wire, and ``adc_clk``'s root buffer stands in the west region 102 um of wire from its pin (`Clock structure`_):

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - port
     - wire to its first cell
     - reason
   * - ``core_clk``
     - 555 um (run r24)
     - The pin lies under the outer south raw macro, whose halo reaches the core's edge there, so no row lies within 150 um of wire from it. The port's wire runs on TopMetal1 over the macro to the root buffer (`Clock structure`_). The check allows 650 um, because the tree builder places the root anew in every build, and it stood between 312 and 612 um from the pin in the builds of run r19.

Own check C-14 (``scripts/port_wires.py``, ``make checks-port-wires``) measures every port's routed path from its pin to its first cell in the final DEF and fails over 150 um, but for ``core_clk``, which may take up to 650 um. It failed on release 1.3's top, where 226 of the 405 signal ports were over the bound (`Suwannee-RX verification`, section *Port wires and spare cells*).

Spare cells
-----------

Both levels hold groups of spare cells for later metal-only changes. A group holds the gates that release 1.2's change used (XNOR, OAI, buffers, wide NAND and NOR, MUX2 and flip-flops), in the sizes that the logic uses most, with tie cells. Its inputs are tied by the group's own tie cells, each of which drives at most seven inputs, and its outputs are open.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - group
   * - ``srx_chan``
     - two each of sg13g2_inv_1, sg13g2_xnor2_1, sg13g2_nand2_1, sg13g2_o21ai_1 and sg13g2_dfrbpq_1, one each of sg13g2_buf_1, sg13g2_buf_2, sg13g2_xor2_1, sg13g2_mux2_1, sg13g2_nor2_1, sg13g2_nand4_1, sg13g2_nor4_1, sg13g2_a21oi_1 and sg13g2_a22oi_1, three sg13g2_tielo and four sg13g2_tiehi (26 cells, 319 um2)
   * - ``srx_top``
     - one each of sg13g2_inv_1, sg13g2_buf_1, sg13g2_xnor2_1, sg13g2_xor2_1, sg13g2_mux2_1, sg13g2_dfrbpq_1, sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_nand4_1, sg13g2_nor4_1, sg13g2_a21oi_1, sg13g2_a22oi_1 and sg13g2_o21ai_1, two sg13g2_tielo and four sg13g2_tiehi (19 cells, 218 um2)

Every logic cell must lie within 250 um (Manhattan) of a group. The spare stage places groups on a checkerboard over the standard-cell area, its edges included, with at most 240 um (partition) or 260 um (top) between neighbours, skips points that fall on a macro, and adds a group wherever a point of a row that can take logic still lies more than 244 um from every group. The points are taken every 10 um along every row and at each row's end, so a cell's center lies within 5 um of one, which the margin of 6 um covers. At the top this area is the column, and each pin-end region gets a group of its own in the detailed placement stage. The column's rows lie between the SRAM rows over 2.7 mm, so the top needs more groups for its cell area than the partition, and its groups hold one cell of each kind. Each group stands in two rows (three in a pin-end region), at the free stretch nearest to its point.

The spares are placed and fixed before the placer runs, so the placer, the clock tree and repair work around them. They are plain flip-flops and gates, not the scan twins, so they are in no scan chain. A spare flip-flop has its clock, data and reset tied low. It stays in reset, takes no clock power in idle or in operation, and adds no sink to the tree, which would then have to balance 50 to 100 flops that do nothing. A metal-only change that uses one connects its clock to a leaf of the tree that has room under the fanout limit of 8 and the drive for the added wire, and the clock latency check must pass on the changed layout. The nearest leaf is not always such a leaf. The east pin-end group's flop on its nearest leaf, an sg13g2_buf_4 1,149 um of wire away, would raise the skew over every sink to 0.851 ns, while an sg13g2_buf_16 leaf at the same distance adds 0.151 ns at its sinks (design review, K-4). The flow writes the list of spares (``spare_cells.txt``, with group, instance, master, place and orientation) when the groups are placed, and the hand-off carries it. Own check C-15 (``scripts/spare_cells.py``, ``make checks-spares``) judges the final layout of each level against that list.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - level (run r20)
     - groups
     - spares
     - spare area
     - farthest logic cell
   * - ``srx_chan``
     - 25
     - 650
     - 7,983 um2, 1.07% of 747,936 um2
     - 230.9 um
   * - ``srx_top``
     - 47 (45 in the column, one in each pin-end region)
     - 893
     - 10,233 um2, 1.25% of 820,472 um2
     - 240.0 um

Crossing budget
---------------

Metal1 to Metal4 are blocked over the SRAMs, and Metal5 runs horizontally, so a vertical wire passes a macro row on Metal2 or Metal4 in a passage beside its macros, or on TopMetal1 over them. The wires that must pass each row are:

* the BIST port's request bus from the south edge to the macros' own BIST registers and to the partitions' BIST registers in the hub (136 wires), and the read data back (64)
* the data, address and controls of the rows beyond it, 206 wires for a residual pair and 206 for a raw bank (its two read words are multiplexed only in the hub)
* the scan ports (98 wires), the clock trunk and branches, and the resets

The table gives the counts of the final placement (``flow/srx_top_crossings.tcl``, ``build/srx_top/crossings.txt``), where a net crosses a row if it has pins on both sides of it. Capacity is the Metal2 and Metal4 tracks at 0.48 um beside the macros and the TopMetal1 tracks at 3.28 um (width plus spacing) across the column, before the power straps take about 60 TopMetal1 and 15 Metal4 tracks.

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
     - 2,555.28
     - 761.12
     - 3,170
     - 471
     - 0
     - 0%
   * - raw bank 0, half 0
     - 2,305.80
     - 761.12
     - 3,170
     - 471
     - 339
     - 9%
   * - residual bank 0, pair 1
     - 2,056.32
     - 352.64
     - 1,468
     - 471
     - 553
     - 29%
   * - residual bank 0, pair 0
     - 1,750.14
     - 352.64
     - 1,468
     - 471
     - 945
     - 49%
   * - residual bank 1, pair 0
     - 827.82
     - 352.64
     - 1,468
     - 471
     - 1,099
     - 57%
   * - residual bank 1, pair 1
     - 521.64
     - 352.64
     - 1,468
     - 471
     - 645
     - 33%
   * - raw bank 1, half 0
     - 272.16
     - 761.12
     - 3,170
     - 471
     - 554
     - 15%
   * - raw bank 1, half 1
     - 22.68
     - 761.12
     - 3,170
     - 471
     - 262
     - 7%

A column of 1,400.16 um, the first size of the plan, leaves 207.20 um beside a residual row, 862 Metal2 and Metal4 tracks and 426 TopMetal1 tracks. A trial placement with that column counted 1,379 crossings at the south residual row, 107% of its tracks, and its global route left 11% of the die over capacity. The column was therefore widened to 1,545.60 um.

Routing capacity
----------------

The global router's capacity follows the placement (``flow/srx_top_route_layers.tcl``). Every layer keeps its full capacity, less a margin of 10% on Metal2 and Metal4, and of 10% on Metal3 and Metal5 in the column. Metal2 and Metal3 are derated further where logic stands, in proportion to its density: by 0.4 in the hub band (45% cell density after placement in run r06, 46.2% in run r09) and by 0.2 in the rest of the column (at most 19% in run r06). The passages beside the residual rows, their mouths and the channels' mouths hold no logic and are not derated, and the channels keep full Metal3 and Metal5 capacity, since their pins take every free track. TopMetal1 keeps its full capacity on tracks at its rule pitch of 3.28 um. A gcell that two regions share takes the cuts of both, so the regions meet along the direction of the layer that they derate where the layout allows.

The global route of the final placement ends with 12 gcell edges one track over the derated capacity, each with free tracks left, and the detailed route closes without a violation. The run records give the figures of each stage.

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
   * - TopMetal1
     - VDD strap along each channel to its pin-end region
     - 5.58
     - one in each channel
   * - TopMetal1
     - VDD strap at each channel's mouth, between the TopMetal2 VDD straps
     - 4.00
     - one at each mouth
   * - TopMetal2
     - straps and supply pins of the top
     - 10.00
     - 100.80 for a pair

The top's straps on Metal1 to TopMetal1 stop at the partitions, whose abstract blocks those layers. The TopMetal2 straps cross the partitions and land on their TopMetal1 supply pins through a macro grid of the partitions that holds only that connection.

The channels hold cells only in their pin-end regions. Those cells' rails reach VSS through TopMetal1 stubs onto the channel's TopMetal2 strap. Their VDD has a TopMetal1 strap of its own along each channel, between the stubs and the northern partition, 1.64 um from each. It is stitched to the region's two VDD rails every 25 um by a Metal4 strap, which reaches it through the slot of the channel's Metal5 VDD strap, and the channel pins leave that slot free. At the channel's mouth the strap meets a vertical TopMetal1 strap in the column, which lands on the TopMetal2 VDD straps north and south of the channel. A horizontal strap to the column's first TopMetal1 VDD strap would cut the hub's vertical TopMetal1 wires over 70 to 100 um. The abstract's supply pins are its TopMetal2 shapes alone, so the top's supply pins are those of release 2.0. Before release 2.1 the regions' VDD came only along the channel's Metal5 strap and the rails, about 60 ohm from the column (design review, B-3).

A region draws most when every input of its stream toggles in every core cycle, because each input buffer then charges its channel wire (0.28 pF on average in the east) every second cycle. The pin-end drop check (`Suwannee-RX verification`, section *Pin-end supply*) solves the regions' VDD network from the final layout with the technology LEF's resistances, as the sign-off drop analysis takes them, and holds the drop to the top's 15 mV share.

The static drop of each rail is at most 2.5% of the supply. Because the drops of the two levels add, each level has 1.25%, 15 mV at the typical 1.20 V. The partition's drop is measured from its TopMetal1 pins and the top's from its TopMetal2 pins. A hand estimate of the top gives under 1 mV (est.): a hub rail collects about 60 nA per micrometre at 20 mW in the hub band and is fed every 151.68 um, and an active 256x48 macro draws about 6 mA through nine Metal5 straps a net.

Clock structure
---------------

``core_clk`` enters at the middle of the south edge on Metal4. Its root buffer (sg13g2_buf_16) stands 55 um east and 487 um north of the pin, 555 um of routed wire from it (run r24), which the port's wire reaches on TopMetal1 over the outer raw macro. The pin lies under that macro, whose halo reaches the core's edge, so no row lies within 150 um of wire from it, and the tree builder puts the root where the trunk to the hub begins. The trunk runs on through the gap of the residual rows to the hub's center, where it splits west and east. The hub's tree hangs behind these branches, and the partitions' clock pins, in the channels between the residual rows, are fed from the root as described below.

Each partition's clock pin has a net of its own. Each SRAM of the top has a clock gate of its own, apart from the gate of its read data register, and a last buffer at its clock pin that drives the macro's two clock pins. The SRAMs hold their inputs 0.38 ns past the clock at the fast corner, longer than a register's clock-to-output delay, so the clock tree stage feeds each SRAM's gate from the tree net one level above its own leaf, or lower where that net already has eight loads. At the slow corner the top's SRAMs' clock then leads their port registers' clock by 0.11 to 0.54 ns, and the partition's SRAM, which hangs on the last buffer that it shares with its read registers' gate, leads its port registers by 0.49 to 0.57 ns (run r24). The lead saves hold buffers at the SRAM inputs. The read side gains the same time, and its hold is safe, because an SRAM takes 1.88 ns from clock to output at the fast corner. The partitions' clock pins are taken off the clock net while the tree builder runs, and are then fed from the root buffer's net through two buffers spaced along the way: two sg13g2_buf_16 for each north partition, and an sg13g2_buf_8 followed by an sg13g2_buf_16 for each south partition, whose feed is half as long. The builder therefore balances the hub's registers among themselves and does not pad each of its branches to the latency of the partitions' own trees, which had cost about a third of the idle power. At the slow corner the partitions' clock pins arrive at 0.863 to 0.886 ns, the top's registers at 2.316 to 2.672 ns, the partitions' registers at 2.541 to 2.722 ns and the SRAM clock pins at 2.067 to 2.249 ns, so the skew over every sink of the core clock is 0.655 ns (run r24). The partition alone spans 0.607 ns from its SRAM's clock pin to its last register, which leaves 93 ps under the limit of 0.7 ns for the spread of the four feeds and for a later metal-only change. The core clock's tree reaches 146 clock gates, 14 of them in front of the top's control registers. Only 46 of the top's flops run free, the port strobe registers, the synchronizers and the ADC side's registers. The placer puts each gate beside its registers. With the gates other than the SRAMs' placed together at the hub's center instead, the tree still had to reach the SRAM rows, the port registers and the partitions' feeds, and its part before the gates took 12% more power in idle (run r11).

The tree builder spends part of its skew bound on purpose, where delaying a register's clock helps a data path. With a bound of 0.30 ns at the top and 0.20 ns in the partition, it hung chains of small buffers below leaves of the tree, so that some registers sat 10 to 12 cells below the root, and the global-route stage then resized 433 of the top's tree buffers to even out the skew on the routes. Since release 2.1 the bound is 0.15 ns at the top and 0.12 ns in the partition, the tree stage marks every cell of both trees as fixed, and no later stage adds, removes or resizes one (own check C-16). The skew on the routes is set in the tree stage instead. The top's own tree hangs behind one sg13g2_buf_8 at the root, so that the top's registers fall within the window of the partitions' registers. The count and the feed buffers' sizes come from routed runs. The tree buffer that feeds an SRAM's gate takes the root buffer's size, because a gate far off on a small buffer's net made the registers below that buffer late on routed wires. The balancing of the branches behind clock gates cannot be turned off in the tree builder, so some leaves still drive further tree buffers.

Trunks, from the root through the clock gates to the last buffer level, route on Metal4 and above, are routed first, and are held to those layers net by net. Leaves route on Metal2 and Metal3. A net that drives a buffer or an inverter of the tree is a trunk net, even where it also drives register clock pins. The partition's SRAM shares its last clock buffer with the clock gate of its capture registers, and that buffer's net (``u_demodulator.u_symbols.u_macro_clock``) is a leaf net, because the buffer is the last buffer of both the macro and the gate. The net from the last buffer to a partition's clock pin is a trunk net, since the partition's own tree continues it, and the pin is on Metal5. ``adc_clk`` enters in the west channel on Metal5. Its root buffer (sg13g2_buf_16), which the tree builder places in the hub, is moved after the tree is built to the west pin-end region, 102 um of routed wire from the pin (run r20), so that the buffer's strong output, and not the port, drives the clock along the channel to the tree's first branch. That branch stands near the die's center, because the ADC side's reset synchronizer stands beside the south pins with ``core_rst_n``'s buffer, so the root's net runs about 2.1 mm. The pin then carries one short wire and one buffer's input, and the long wire gains the buffer's drive against the ADC data wires that run beside it. The tree below the root is balanced as built, so the move shifts every ADC register's clock alike.

Scan enable and reset trees
---------------------------

``scan_en`` reaches 35,578 test enable pins over both levels, and the released core reset about 9,800 reset pins. Each of these nets gets a buffer tree of the project's own (``flow/signal_tree.tcl``), built on the placed loads: at each level ``scan_en`` (at the top below its port buffer), at the partition ``core_rst_n`` and the test enables of the clock gates where logic drives them, and at the top the released core reset behind the synchronizer's scan mode multiplexer and the raw ``core_rst_n`` behind its port buffer, which reaches the synchronizers in the column from the south pin. The nets are kept from the placer's own buffering, which before release 2.1 strung up to 14 levels of small buffers and inverters onto them during timing-driven placement, and later repair added more (68 to 75 cells from ``scan_en``'s pin to the worst test enables in release 2.0).

A tree is built from the leaves up. The loads are split along the longer side of their box until a group fits one driver: at most eight loads, the library's fanout limit, at most the load that gives about 0.25 ns of output slew at the slow corner (0.15, 0.30 and 0.60 pF for sg13g2_buf_4, buf_8 and buf_16, the smallest that fits is taken), a span of at most 200 um, and no group across an SRAM, whose rows leave only narrow channels for the wires that cross them. Each group's driver stands at its loads' center, and the drivers are grouped the same way, with a span of up to 1,500 um, until one is left beside the net's driver. Every cell and net of a tree is then kept from repair, so no later stage can string buffers onto it. The trees are built first at scan stitching (partition) or detailed placement (top) and built again in the clock repair stage on the placement that the clock tree leaves, because the tree builder moves clock gates by up to 1.27 mm.

The eight-load limit sets the size of the trees. The partition's 6,622 test enables need at least 828 leaf drivers and the top's 9,090 at least 1,137, so ``scan_en``'s trees in the top and the four partition instances hold at least about 5,100 cells. In release 2.1 (run r22) they hold 5,270, with at most 12 cells from the top's pin to a test enable and 0.16 ns of slew at the slow corner. The released reset reaches every reset pin within 9 cells, and its trees hold 1,374 cells over the five instances. At the partition the port's pin meets the tree's root alone, and the cells that drive other trees hang below it, because sign-off wants a buffer between every port and its logic.

The core reset synchronizer (``u_core_reset``'s two flops and its scan mode multiplexer) stands in one row at the middle of the four partitions' reset pins, which is also the middle of the column's registers, and is fixed before placement. In release 2.0 it stood beside the south pins, and the released reset reached ``u_chan0``'s pin through 20 repair buffers.

Technology views
----------------

Synthesis, the flow and sign-off read the technology and cell LEFs of the open flow's IHP platform, and the kit's LEF for the 256x32 SRAM, which the platform lacks. Against the kit's copies, the platform's technology LEF gives TopMetal1 a pitch of 2.28 um instead of 3.28 um and no wide-metal spacing, names its TopMetal via rules ``viagen56`` and ``viagen67`` with other enclosures, and adds a wire extension on Metal2. Its cell LEF writes bus bits in angle brackets.

Placement
---------

The figures below are those of run r04, on the first partition outline. The partition was built from a clean build folder with ``make ci`` at ``TAPS`` = 3. Slack is at the slow corner with ideal clocks, before the clock tree, and repair covered setup and electrical rules only.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - ``srx_chan``
   * - cells after synthesis
     - 34,070 standard cells (6,251 registers), 1 SRAM
   * - standard cells after detailed placement
     - 37,905
   * - utilization
     - 51.6% of the core
   * - scan chains
     - 8 of at most 782 flops
   * - setup slack
     - WNS +0.95 ns, TNS 0
   * - worst register path
     - ``u_tracker.prepared_code_rate[2]`` to ``u_tracker.lead_product_held[33]``, +0.95 ns
   * - worst port path
     - ``core_rst_n`` recovery at ``u_tracker.g_slot[5].rate[25]``, +1.30 ns
   * - hold slack, not yet repaired
     - -0.41 ns

Top layout
----------

The figures below are those of run r06, on the first partition outline; run r12 gives those of the final layout. The top was built with ``make top-route top-gds`` on the partition's routed views and GDS. Slack is at the slow corner for setup and at the slow and fast corners for hold, with the stage's parasitics: placement estimates up to the clock repair, global routes, then extraction with the slow corner's capacitance 12% over the nominal rules.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - clock repair
     - global route
     - final
   * - setup WNS / TNS (ns)
     - +0.23 / 0
     - +0.62 / 0
     - +0.54 / 0
   * - hold WNS (ns)
     - +0.05
     - +0.07
     - +0.03
   * - latest clock arrival at the top's registers (ns)
     - 2.84 to 2.99
     - 2.96 to 3.34
     - 3.14 to 3.54
   * - gcell edges over the derated capacity
     - not routed
     - 12, one track each, all with free tracks
     - routed
   * - router violations
     - not routed
     - not routed
     - 0

The detailed placement had +0.39 ns of setup slack with ideal clocks, and its cells and macros fill 41.5% of the core outside the partitions. The top's own 18,137 synthesized cells (8,932 registers) grow to 35,009 standard cells of 826,711 um2 in the final layout, with 4,373 hold buffers (7.2% of that area), 1,750 antenna diodes and 302 buffers at SRAM inputs that two macros share. The top has 15 ``core_clk`` scan chains and one ``adc_clk`` chain of 165 flops. The worst setup path of the final layout runs from ``scan_in[15]`` into ``u_chan1`` (+0.54 ns), and the worst hold path carries raw write data into a raw macro (+0.03 ns).
