r21 Margin revision: clock, scan enable and reset trees, pin-end supply
========================================================================

Release 2.1 revises the base layers of release 2.0 where its records showed thin margin or a structure that repair had left: the core clock's skew, the trees of ``scan_en`` and the released core reset, and the supply of the pin-end regions. Outline, ports, pin shapes, pin order and the top's supply pins are release 1.3's, as in release 2.0. This record covers the diagnosis on release 2.0's build, the trial builds of each change on its own, the builds that joined them, and the new checks on release 2.0's layouts. Trial sign-off runs used ``--only`` with their own output folders. Timing figures are at the slow corner unless a corner is named.

Core clock
----------

Two stages put buffers below the tree's leaves. The tree builder spends part of its skew bound on purpose on data paths, and with bounds of 0.30 ns (top) and 0.20 ns (partition) it spent 311 ps and 185 ps. It hung chains of mostly sg13g2_buf_2 below leaves, 175 at the top and 58 in the partition, so that sinks stood 9 to 12 cells below the root. At the top's tree stage the core reset synchronizer was already clocked through ``clkbuf_leaf_24_core_clk`` (buf_16), ``clkbuf_7_2__f_core_clk`` (buf_2), ``clkbuf_leaf_89_core_clk`` (buf_2) and two more. The top's global-route stage then ran the router's clock tree repair, judged by skew, which resized 433 of the 1,779 tree cells and moved 278 clock pins to other leaves. Between the tree stage and the final layout the top's buf_16 count fell from 177 to 35, and the top registers' latest arrival estimate rose from 2.16–2.40 ns to 2.65–2.88 ns. The partition's final tree was the one that its tree stage built.

The bounds are now 0.15 ns and 0.12 ns, the tree stage marks every cell of both trees as kept, and the global-route stage no longer repairs the tree. The skew on the routes is set in the tree stage: ``u_chan1``, whose feed is the shortest, gets one sg13g2_buf_8 beside its pin, and the top's own tree hangs behind one sg13g2_buf_8 at the root. The counts took three routed trials, because the placement estimate ran about 0.3 ns early at the top. A tree buffer that fed three SRAM gates up to 655 um away was a buf_2, which left one register at 3.485 ns, and it now takes the root buffer's size. Leaving buf_16 out of the top's list cut the buffer area by only 4% and deepened the tree to 13 cells, so it was not kept.

.. list-table:: Clock trial on release 2.0's placement, flat at the slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - clock trial
   * - insertion delay
     - 3.069 ns (``u_bist.read_stage[2]``)
     - 2.820 ns (``u_bist.request_write``)
   * - skew
     - 0.697 ns
     - 0.436 ns
   * - partition clock pins
     - 0.712–0.959 ns
     - 0.810–0.956 ns
   * - top setup / hold, sign-off ``--only slack``
     - +0.477 / +0.051 ns
     - +0.768 / +0.045 ns
   * - idle power, slow corner
     - 3.817 mW (10.8%)
     - 4.354 mW (11.8%)

The idle power rose because the tree keeps the sizes that the tree stage gave it, where release 2.0's route-stage repair had shrunk the top's buffers. The branches behind clock gates are always balanced against the rest of the tree, so some leaves still drive tree buffers (92 at the top, 23 in the partition).

Scan enable and core reset
--------------------------

Timing-driven global placement buffered both nets before any stage of the project's own touched them. After global placement the partition's ``scan_en`` cone held 759 sg13g2_buf_1 and 314 sg13g2_inv_1 over 14 levels, and ``core_rst_n`` 342 buffers over 10 levels. Scan stitching built its tree of eight loads a driver on top of those buffers, and later repair added more: in release 2.0 the paths from the top's pin reached 68 to 75 cells and 6,544 cells stood on them, and the released reset ran 30 cells deep, through 20 repair buffers into ``u_chan0``'s pin.

Both nets are now kept from global placement, and ``flow/signal_tree.tcl`` builds their trees on the placed loads (`Suwannee-RX floorplan`, section *Scan enable and reset trees*). A first build with 32 loads a driver took about 1,900 cells but broke the library's fanout limit of 8 on every leaf, which sign-off's electrical check enforces. The first tree, built before the clock tree, gave test enable slews of 1.1 ns after the clock tree stage moved gates by up to 1.27 mm, so the trees are built again in the clock repair stage. The synchronizer stands at the middle of the partitions' reset pins, and no RTL change was needed.

Joining the trees with the clock changes showed two faults of the flow. With the nets kept but not yet buffered, the reset's recovery paths held the placer's timing at -56 ns worst slack (TNS -102,559 ns), and the partition's worst setup slack fell from +0.642 to +0.143 ns. The placer now leaves the kept nets out of its timing, and its worst slack is back at +0.48 ns. The clock tree stage now keeps its clock gates, and the trees' rebuild stopped on a kept gate's test enable (ODB-0370), so a kept cell is released for the move alone.

Port paths
----------

With the reset off the top's critical paths, the worst were host inputs into the clock gates of the configuration receiver and the measurement transmitter (``cfg_tvalid`` into ``u_cfg.u_beat_gate``, +0.063 ns in the flow's final report) and scan inputs into ``u_chan0`` (+0.189 ns). Each ran from a sg13g2_buf_2 port buffer that drove 0.17 to 0.32 pF of channel or column wire at up to 1.02 ns of slew. Input port buffers are now sized for their placed loads with the tree's table, the ADC inputs excepted (their budget is 20 ns and their wires run beside the ADC clock's root net): 80 buf_8, 34 buf_4, 26 buf_16 and 111 buf_2 at the top. Setup repair after the tree aims for +0.75 ns at the top and +0.50 ns in the partition, which raised the partition's worst setup slack in the flow's final report from +0.295 to +0.673 ns, at 49.7% utilization.

The partition's sign-off then failed its electrical check once (``port_buffers``: ``core_rst_n`` met logic with no buffer between). The tree kept the cells that drive the clock gates' test enable trees beside its root, on the port's net. At a port they now hang below the root.

Pin-end supply
--------------

B-3's 60 ohm is the channel's Metal5 strap in parallel with two rails at the technology LEF's sheet values, without vias (59.8 ohm). Its 27 mV assumed random data. With every host input toggling each core cycle the east region draws about 0.9 mA, and release 2.0's layout, rails and via stacks included, drops about 90 mV there. A TopMetal1 VDD strap along each channel, a vertical mouth strap onto the TopMetal2 VDD straps and stitches to the region's rails every 25 um bring the estimate to 10.6 mV east and 2.7 mV west (trial build). The first try stopped at fill on 18 Metal3 minimum-area markers at the stitches, which Metal3 pads fixed. The supply pins of the top's abstract, its TopMetal2 shapes, are byte for byte release 2.0's. In that trial the sign-off's ``ir``, ``grid``, ``drc`` and ``lvs`` passed with ``--only``, and the static drop at the sign-off workload fell from 2.27 to 0.26 mV in the west region.

Review and last build
---------------------

The review of the first routed layout that joined every change (`Suwannee-RX design review`, R-1 to R-10) found the ADC inputs upsized by a reversed pattern test (R-2), two scan outputs of the top under +0.70 ns in the flow's parasitics (R-3, +0.624 ns) and the raw reset strung with 20 repair cells on its way to the synchronizer in the column (R-5). The pattern test was mended, the top's routed repair now aims for the same +0.75 ns as its repairs before routing, and the raw reset behind its port buffer is a planned tree of four cells. The last build took them in, and its layouts are those of the release run (r22) byte for byte. On it, with ``--only`` and the project's checks::

    sign-off slack   srx_chan setup +0.484 ns, hold +0.105 ns; srx_top setup +0.950 ns, hold +0.047 ns
    clock_latency    insertion delay 2.828 ns, skew 0.463 ns                 PASS
    clock_cells      0 added, moved or resized at either level              PASS
    scan_enable      12 cells, slew 0.159 ns, 5270 tree cells               FAIL (2,500)
    reset_tree       9 cells, top setup +0.739 ns, flat setup +0.535 ns     PASS
    pin_end_drop     9.47 mV east, 2.79 mV west                             PASS
    crosstalk (top)  trial finds 6 nets and names 0; worst reset 0.408     PASS

The partition's sign-off setup slack fell from +0.766 to +0.484 ns. Its worst path is now ``core_rst_n`` into the test enable of the engine's root clock gate, through the reset tree's root, the gate logic and three levels of the test enable tree. That gate stands at the root of the partition's clock tree, 1.35 ns ahead of the mean arrival from which the port's budget counts.

Checks on release 2.0
---------------------

Each new bound fails on release 2.0's layouts (``runs/checks/release_2_0/``)::

    clock_latency  FAIL  insertion delay 3.069 ns over 2.90, skew 0.697 ns over 0.62
    clock_cells    FAIL  srx_top: 433 of 1779 cells resized since the clock tree stage
    scan_enable    FAIL  75 cells to u_meas.u_out_gate.u_cell/SCE, slew 1.483 ns, 6544 tree cells
    reset_tree     FAIL  30 cells, top setup +0.396 ns, flat setup +0.206 ns
    pin_end_drop   FAIL  90.08 mV east, 20.16 mV west

Spare clock trial
-----------------

``make spare-clock-trial`` joins, on a copy of each level's final database in memory, the clock of the spare flop that stands farthest from a core-clock leaf to that leaf, routes the net and extracts. On the clock trial's layouts the partition's spare ``spare_g21_dfrbpq_1_0`` stood 204.6 um from ``clknet_leaf_2__00093_`` (8 loads to 9, 43.7 to 70.8 fF, slew 0.056 to 0.077 ns, the leaf's sinks 19 ps later) and the top's ``spare_west_dfrbpq_1_0``, in the west pin-end region, 1,182 um from ``clknet_leaf_1__01217_`` (30.4 to 137.0 fF, slew 0.077 to 0.243 ns, 155 ps later). Neither moved the level's register window. Both leaves lie behind clock gates, so a flop joined there runs only while its gate is open. The figures of the release's layouts are in run r22.

Not checked
-----------

* The scan enable tree's size bound of 2,500 cells over the top and four partition instances cannot be met under the library's fanout limit of 8: the 35,578 test enable pins need at least 4,448 leaf drivers.
* The top's crosstalk under the new trees' long upper nets was judged by the crosstalk check only (C-13).
