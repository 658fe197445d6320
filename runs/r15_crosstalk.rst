r15 Crosstalk on the resets of the partition and the changed top
================================================================

``adc_rst_n`` enters the top on the west edge and runs through the west channel between ``u_chan0`` and ``u_chan1`` to its synchronizer ``u_adc_reset`` at the west end of the hub, as ``adc_clk`` and the ADC data do (`Suwannee-RX floorplan`, section *Pins*). Since release 1.1 the router's repair has warned at every stage of the top that switching neighbours can pull ``adc_rst_n`` by 0.66 to 0.78 of the supply, and by 0.72 in the ECO of release 1.2 (run r13). On an asynchronous reset such a move is a spurious reset of the ADC domain, which resets both sides of the capture FIFO and loses the frame being captured. This study reads the crosstalk estimate on the routed databases of release 1.2 and plans the fix for the next change. No net of the release was changed.

What was run
------------

Both final databases were read as the final stage leaves them: ``build/srx_chan`` (the partition) and ``build/srx_top_eco`` (the changed top), each with its functional constraints and its slow and fast parasitics. ``tools/crosstalk.tcl`` loads a database in the placer-and-router, lifts the marks that keep repair off the start nets, runs the design repair once in a trial and takes it back, and writes the nets that the repair names with their estimate. ``scripts/crosstalk.py`` then reads the final DEF, the slow-corner parasitics and the slow-corner Liberty of every cell and block, and writes a report of each level (``build/crosstalk/srx_chan.txt`` and ``build/crosstalk/srx_top_eco.txt``). It finds the reset nets by tracing back from every asynchronous set or reset pin, and from the partitions' ``core_rst_n`` pins, through buffers, inverters and the reset bypass multiplexers. The clock nets are those that the layout marks as clock nets, and the ``scan_en`` and ``scan_mode`` nets are the buffer trees of those ports.

The placer-and-router states its crosstalk estimate only in the repair's warnings. It has no report of noise per net, and its report of couplings per net gives capacitance only. Two kinds of figure are therefore given below.

* The router's estimate, the share of the supply by which, in the repair's view, neighbours that switch can pull a net. The repair checks only the nets that lead to set or reset pins or into blocks, gives a figure only for the nets that it cannot cure, and does not state the level from which it names a net. The lowest figure that it was seen to name is 0.63. It is read at the slow corner.
* Two figures of this study, from the extracted capacitance. The share is the coupling capacitance to all neighbours over the net's total capacitance (ground, couplings and the load pins from Liberty). It is the most that neighbours switching together in one direction can move a net that nothing drives, so it is an upper bound that ignores the driver and the timing of the neighbours. The worst share is the same for the largest single neighbour. The kit's extraction rules are nominal and the slow and fast parasitics are scaled copies of one extraction (12% up and down), so these shares are the same at every corner to within the pin capacitances, and they are estimates.

Single-purpose sessions of the placer-and-router on the top's database, one change each, showed what the router's figure rests on. Trial ECOs on scratch copies of the top's database tried two of the fixes below. Their results are in the fix plan, and the tool's own lines of all of these are kept in ``tools/logs/crosstalk_warnings.txt``.

Results
-------

The repair names one net. On the top's final database it finds exactly one net at risk from its switching neighbours, ``adc_rst_n``, and gives it 0.72 of the supply. On the partition it finds none. During the flow of release 1.1 it had found 21 to 25 such nets at the top's placement, clock tree and global route stages, and 3 to 10 at those of the partition, and it named only ``adc_rst_n`` as left over.

.. list-table:: What the router's figure for ``adc_rst_n`` rests on (top, one change a session)
   :header-rows: 1
   :widths: 64 36

   * - session
     - router's figure
   * - parasitics as the final stage reads them (slow and fast)
     - 0.72
   * - typical parasitics, or fast parasitics, for both corners
     - 0.71, 0.69
   * - extracted coupling halved, or left out
     - 0.69, 0.63
   * - no extracted parasitics (the router's own wire estimate)
     - 0.77
   * - port's driving cell sg13g2_buf_1, sg13g2_buf_2 (stated: sg13g2_buf_4, 0.72)
     - 0.80, 0.77
   * - port's driving cell sg13g2_buf_8, sg13g2_inv_8
     - 0.66, 0.65
   * - port's driving cell sg13g2_buf_16 or sg13g2_inv_16
     - not named
   * - the net routed again on Metal3 with six times the spacing, its coupling nearly gone
     - 0.69

The router's figure follows the strength of the wire's driver and the wire's length. It moves little with the extracted coupling, and it lies above the most that the extracted coupling allows (0.50), so it is not a ratio of the extracted capacitances.

.. list-table:: Changed top: the named net, the ports of each kind, and every reset, clock, scan_en and scan_mode net whose worst share is over 0.3 (slow corner; lengths in um, capacitance in fF)
   :header-rows: 1
   :widths: 16 18 24 10 8 24

   * - net (kind)
     - driver
     - length and layers
     - estimate
     - basis
     - worst neighbours
   * - ``adc_rst_n`` (reset)
     - port, sg13g2_buf_4 stated
     - 1,315.3: M5 1,245.8, M3 59.8, M4 6.3, M2 3.4
     - 0.72; 0.50 / 0.42
     - router; own
     - ``adc_clk`` 70.56 (clock), ``adc_data_q[7]`` 9.82, ``adc_data_q[5]`` 1.70
   * - ``adc_clk`` (clock)
     - port, sg13g2_buf_4 stated
     - 1,304.4: M5 1,299.4, M4 5.0
     - 0.39 / 0.36
     - own
     - ``adc_rst_n`` 70.56 (reset), ``net14462`` 1.68, ``adc_data_i[7]`` 1.37
   * - ``core_rst_n`` (reset)
     - port, sg13g2_buf_4 stated
     - 122.5: M4 108.5, M3 14.0
     - 0.44 / 0.25
     - own
     - ``bist_dout[2]`` 5.01, ``bist_dout[49]`` 2.65, ``scan_mode`` 1.22
   * - ``core_clk`` (clock)
     - port, sg13g2_buf_4 stated
     - 546.0: TM1 451.5, M5 57.2, M4 37.2
     - 0.20 / 0.06
     - own
     - ``_02115_`` 7.34, ``net5909`` 5.77, ``net2876`` 2.46 (scan_en)
   * - ``scan_en``
     - port, sg13g2_buf_4 stated
     - 13.6: M2 12.7, M4 0.7, M3 0.2
     - 0.04 / 0.04
     - own
     - ``bist_dout[3]`` 0.22
   * - ``scan_mode``
     - port, sg13g2_buf_4 stated
     - 1,079.7: M4 498.9, M2 298.6, M5 276.8, M3 5.4
     - 0.38 / 0.09
     - own
     - ``net9809`` 11.67, ``net12882`` 10.42, ``net5324`` 7.89
   * - ``net1410`` (reset)
     - rebuffer1410 (sg13g2_buf_2)
     - 85.1: M3 82.6, M2 2.5
     - 0.54 / 0.39
     - own
     - ``net3039`` 7.07 (scan_en), ``net3050`` 1.64 (scan_en)
   * - ``net2960`` (scan_en)
     - rebuffer2960 (sg13g2_buf_2)
     - 591.7: M3 295.1, M5 280.1, M2 10.1, M4 6.3
     - 0.63 / 0.33
     - own
     - ``net1604`` 40.70 (reset), ``u_bist.part_word[61]`` 11.87
   * - ``net1429`` (reset)
     - rebuffer1429 (sg13g2_buf_2)
     - 23.8: M3 22.1, M2 1.7
     - 0.50 / 0.32
     - own
     - ``net1468`` 2.54 (reset), ``clknet_leaf_8__01300_`` 1.05 (clock)
   * - ``net2820`` (scan_en)
     - rebuffer2820 (sg13g2_buf_1)
     - 201.0: M5 155.2, M3 28.2, M4 10.5, M2 7.1
     - 0.61 / 0.32
     - own
     - ``net5222`` 15.39, ``net5588`` 5.65
   * - ``net2256`` (scan_en)
     - rebuffer2256 (sg13g2_buf_1)
     - 58.3: M4 47.9, M3 8.2, M2 2.2
     - 0.45 / 0.32
     - own
     - ``net3070`` 6.43 (scan_en)
   * - ``net2007`` (reset)
     - rebuffer2007 (sg13g2_buf_2)
     - 91.4: M3 90.2, M2 1.3
     - 0.68 / 0.31
     - own
     - ``net1789`` 7.42 (reset), ``u_residual.g_macro[0].bist_mask_q[9]`` 3.34
   * - ``net3039`` (scan_en)
     - rebuffer3039 (sg13g2_buf_1)
     - 63.2: M3 55.2, M2 8.0
     - 0.44 / 0.31
     - own
     - ``net1410`` 7.07 (reset), ``clknet_leaf_3__01267_`` 2.08 (clock)

.. list-table:: Partition: the ports of each kind and the largest share of each kind (slow corner)
   :header-rows: 1
   :widths: 18 18 24 10 8 22

   * - net (kind)
     - driver
     - length and layers
     - estimate
     - basis
     - worst neighbours
   * - ``core_rst_n`` (reset)
     - port, sg13g2_buf_4 stated
     - 97.2: M4 71.8, M3 25.4
     - 0.54 / 0.24
     - own
     - ``net6707`` 7.68, ``net6697`` 6.09, ``reg_period`` 1.70
   * - ``core_clk`` (clock)
     - port, sg13g2_buf_4 stated
     - 619.0: M5 557.7, M4 61.3
     - 0.17 / 0.04
     - own
     - ``_01877_`` 3.84, ``clknet_2_0__f__00131_`` 2.40 (clock)
   * - ``scan_en``
     - port, sg13g2_buf_4 stated
     - 15.9: M3 11.5, M2 4.4
     - 0.06 / 0.03
     - own
     - ``net6866`` 0.46
   * - ``scan_mode``
     - port, nothing inside the partition
     - none
     - 0
     - own
     - none
   * - ``clknet_2_1__f__00124_`` (clock)
     - clkbuf_2_1__f__00124_ (sg13g2_buf_8)
     - 118.6: M5 99.2, M4 19.3
     - 0.42 / 0.12
     - own
     - ``net4331`` 2.97, ``_20154_`` 2.09
   * - ``net1636`` (scan_en)
     - rebuffer1636 (sg13g2_buf_1)
     - 196.9: M4 157.5, M2 29.8, M3 9.6
     - 0.53 / 0.26
     - own
     - ``net6718`` 17.05, ``u_pass.index[0]`` 17.04

The router names no net in the partition, and no reset, clock, scan_en or scan_mode net of the partition has a worst share over 0.3. Every such net of both levels, 5,467 in the top and 3,665 in the partition, is listed with these columns in the two reports.

.. list-table:: Nets by own figures (slow corner, estimates)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level
     - kind
     - nets
     - share over 0.3
     - share over 0.5
     - worst over 0.3
     - worst over 0.5
   * - top
     - all
     - 32,359
     - 10,689
     - 1,928
     - 194
     - 0
   * - top
     - reset
     - 1,787
     - 411
     - 65
     - 4
     - 0
   * - top
     - clock
     - 1,849
     - 167
     - 6
     - 1
     - 0
   * - top
     - scan_en, scan_mode
     - 1,827, 4
     - 299, 4
     - 52, 2
     - 4, 0
     - 0, 0
   * - partition
     - all
     - 41,092
     - 6,139
     - 1,051
     - 365
     - 15
   * - partition
     - reset
     - 1,230
     - 72
     - 1
     - 0
     - 0
   * - partition
     - clock
     - 1,253
     - 27
     - 0
     - 0
     - 0
   * - partition
     - scan_en, scan_mode
     - 1,181, 1
     - 46, 0
     - 1, 0
     - 0, 0
     - 0, 0

A third of the top's nets have a share over 0.3, so the share alone marks no net as a fault. It serves to compare nets, and to show how a fix changes the coupling.

The route of ``adc_rst_n``
--------------------------

The pin lies on Metal5 at (0.36, 1,342.32) on the west edge. ``adc_clk`` has its pin two tracks below the supply strap pair in the middle of the channel, at y = 1,347.36 on Metal5 (`Suwannee-RX floorplan`, sections *Pins* and *Power grid*). The reset's wire rises to y = 1,346.52 within 4.2 um of the edge, two tracks below ``adc_clk`` with one free track between them, and keeps that track to the hub.

.. list-table:: From the port to the synchronizer (slow corner)
   :header-rows: 1
   :widths: 18 8 26 10 38

   * - part
     - layer
     - from, to (um)
     - length (um)
     - beside it (within three tracks)
   * - rise from the pin
     - M4
     - (0.48, 1,342.32) to (0.48, 1,346.52)
     - 4.2
     -
   * - west channel
     - M5
     - x = 0.48 to 1,123.06 at y = 1,346.52
     - 1,122.6
     - ``adc_clk`` two tracks (0.84 um) north over the whole run; ``adc_data_q[7]`` two tracks away for 85.6 um
   * - step over another wire
     - M3, M4
     - x = 1,123.06 to 1,138.83 at y = 1,347.36
     - 15.8 and 1.7
     -
   * - west channel to its mouth
     - M5
     - x = 1,138.83 to 1,262.08 at y = 1,346.52
     - 123.3
     - ``adc_clk`` two tracks away over the whole run; ``adc_data_q[7]`` for 77.8 um; ``adc_data_q[5]`` three tracks away
   * - mouth of the channel
     - M4, M3
     - x = 1,262.08 to 1,306.08 at y = 1,346.94
     - 44.4
     - ``adc_data_i[4]`` for 17.4 um and short hub wires, under 1 fF each
   * - into the first buffer
     - M2
     - to (1,306.56, 1,344.00)
     - 3.4
     -
   * - four sg13g2_buf_1 in a row (rebuffer12876, 12856, 12850, 12838), then sg13g2_buf_8 rebuffer4026
     - M2
     - x = 1,306 to 1,313
     - 10.1 in four nets
     - nothing of note (worst share 0.11)
   * - ``net4026`` to ``u_adc_reset.u_sync.stage1`` and ``.q`` (RESET_B) and the bypass multiplexer ``_19080_``
     - M2, M3
     - from the buffer at (1,307.52, 1,349.46) to the flops at (1,263.36, 1,300.32) and (1,275.84, 1,273.86)
     - 155.7
     - short hub wires, the largest ``net7528`` 3.23 fF; a clock leaf for 9.7 um (0.44 fF); share 0.43, worst 0.07

Of the 1,481 um of wire from the pin to the synchronizer, 1,246 um run beside ``adc_clk``. The net is exposed for these reasons.

* The port's wire is 1,315 um long and unbuffered. Its first cell is a sg13g2_buf_1 at the channel's mouth, so the stated driver outside the pin, a sg13g2_buf_4, alone holds its 169.6 fF.
* It runs 1,246 um parallel to ``adc_clk`` on the same layer, two tracks apart, and 70.6 fF of its capacitance (42%) couples to that clock, which switches twice every 48.875 ns and never stops. The clock's port wire is unbuffered too, since its root buffer also stands at the channel's mouth, and its edges there take 0.26 to 0.34 ns.
* The channel carries a hard placement blockage (`Suwannee-RX floorplan`, section *Keep-outs*), so no buffer can stand along the run, and the repair's cure can only buffer it at the far end. The routed change of release 1.1 gave every input that reaches logic a buffer of its own in the column, but ``adc_rst_n`` reaches only buffers and got none. In the ECO the net is also marked so that repair leaves it alone.

``core_rst_n`` shows the difference at the same level. Its port wire reaches an input buffer (sg13g2_buf_4) after 122.5 um, and buffers, most of them sg13g2_buf_8, follow at most 253 um apart on to both of its synchronizers. It runs beside a clock wire for 16 um of 1,718 um. In the partition ``core_rst_n`` reaches a sg13g2_buf_8 after 97.2 um.

As a rough check of the study's own, the reset's wire was taken as one node held by its driver, with the clock's edge as a ramp. The driver's resistance comes from the slope of the sg13g2_buf_4 delay table at the slow corner (1.57 kOhm), half the wire's extracted resistance is added (0.30 kOhm), and the ramp is the clock's edge at the slow corner scaled from 20 to 80% to the full swing (0.43 to 0.57 ns). The peak is then R Cc / t (1 - exp(-t / (R C))), which gives 0.19 to 0.23 of the supply from ``adc_clk`` alone and 0.23 to 0.27 with every neighbour switching with it. This is below the switching level of the first buffer, but the model ignores that the wire's far end sits behind its own resistance and that the chip's real driver is unknown. It is an estimate and not a result.

Fix plan
--------

Every fix keeps the pins, the outline and the clock tree, which the ECO's frozen table holds. The trial ECOs below ran on scratch copies of the top's final database, with the incremental global route and the router, and were not kept.

.. list-table::
   :header-rows: 1
   :widths: 16 32 12 40

   * - fix
     - change
     - kind of ECO
     - expected effect
   * - input buffer at the port
     - one sg13g2_buf_16 in the first site of the channel's row next to the pin, at (9.60, 1,341.90), which drives the existing 1.3 mm wire; the pin keeps a stub of about 20 um. The channel's hard blockage needs a cut for this site, which departs from `Suwannee-RX floorplan`, section *Keep-outs*, where the channels hold no cells.
     - cells too (the channel holds no cell, no spare and no fill to use)
     - trial: the repair names no net, route faults 0, recovery slack of the raw reset bound 6.260 ns (6.180 now). With a sg13g2_buf_8 the repair still gives 0.66. The wire's coupling is unchanged (share 0.50, worst 0.42), and the held-node estimate falls to 0.09 to 0.11 of the supply.
   * - spacing
     - a routing rule of six times the spacing for the reset's wire, and the wire routed again; the router took it onto Metal3 (1,325 um)
     - metal only
     - trial: coupling 0.4 fF, share 0.003, route faults 0, recovery slack 6.242 ns. The repair still gives 0.69, because its figure rests on the driver.
   * - shields
     - grounded Metal5 wires on both sides of the run, or the run moved north of the channel's supply strap pair so that the straps stand between it and ``adc_clk``
     - metal only
     - not tried. If the coupling to ``adc_clk`` became coupling to ground, the share would fall from 0.50 to 0.08 (14.3 of 169.6 fF). Shields must keep off every reserved Metal5 track (every 2.10 um), and the strap pair begins only 45.5 and 121.4 um from the edge.
   * - layer
     - the run off Metal5, without more spacing
     - metal only
     - trial with three times the spacing: the wire went to Metal3 beside ``adc_data_q[5]``, which then took 60.2 fF (share 0.40), and the repair gave 0.72. A layer alone moves the coupling to the ADC data.

The next change should take the input buffer and the spacing together, as an ECO with cells. The buffer answers the repair and holds the wire, and the spacing removes the coupling that the buffer leaves. Either fix alone leaves one of the two figures where it is.

Not checked
-----------

* No limit of the specification covers crosstalk, and the sign-off command does not measure it. None of these figures is a sign-off figure.
* The router's figure could not be traced to the extracted parasitics, and it is given only for the nets that its repair cannot cure, from a level that it does not state. Its estimate of other nets above 0.3 of the supply cannot be listed.
* The study's shares leave out the drivers, the timing windows and the edges of the neighbours. Only ``adc_rst_n`` got the held-node estimate. The ``scan_en`` and ``scan_mode`` nets are constant in functional mode, so they move no neighbour then.
* The coupling is mutual. ``adc_clk`` has a worst share of 0.36 from ``adc_rst_n``, so an edge of the reset can disturb the ADC clock's port wire. The top's ``scan_mode`` port wire is 1,080 um long before its first buffer and steers the reset bypass multiplexers, but the repair does not check it (share 0.38, worst 0.09).
* Supply noise, the wiring outside the pins and the real strength of the chip's drivers were not taken into account. The stated sg13g2_buf_4 is an assumption of the constraints.
* The trial ECOs had no sign-off run. The buffer was placed directly at a chosen site inside the channel's blockage, and the ECO's own checks and records were not made for them.
