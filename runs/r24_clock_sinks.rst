r24 Core clock skew over every sink, and the top's tree built again
===================================================================

The specification limits the core clock's skew to 0.7 ns, measured flat, and names no subset of its sinks. The clock latency check took every register clock pin and left out the SRAMs' clock pins. It now takes every clock pin of a register or macro that ``core_clk`` reaches, found by the pins' Liberty clock attribute (34,894 pins, 32 of them the two clock pins of each of the 16 SRAMs), judges the limits and the release's own targets on that figure and prints the figure over registers alone beside it. Its new bad input makes one SRAM clock pin 0.9 ns early by an assigned net delay, and the check fails on it from that pin.

Release 2.1.1 over every sink
-----------------------------

On the routed databases of release 2.1.1, rebuilt from commit 586900b, the check fails (``runs/checks/release_2_1_1/clock_latency.txt``)::

    figure  insertion delay 2.828 ns at u_chan1/u_demodulator.captured[31]$_DFF_P_/CLK
    figure  skew 0.850 ns, from 1.978 ns at u_raw.g_macro[0].u_sram.u_macro/A_CLK
    figure  registers alone: insertion delay 2.828 ns, skew 0.463 ns (not judged)
    note    skew 0.850 ns over the limit of 0.7 ns

Each of the top's SRAM gates hung two tree levels above its leaf, so the top's SRAM clock pins arrived at 1.978 to 2.271 ns while the top's registers arrived at 2.365 to 2.751 ns. The partitions' clock pins arrived at 0.850 to 1.019 ns, because the sg13g2_buf_8 beside ``u_chan1``'s pin delayed it by 0.155 ns, and within each partition the SRAM's clock pin comes 1.236 ns after the partition's pin and the last register 1.843 ns after it.

Cause and fix
-------------

The partition is release 2.1's and spans 0.607 ns by itself, from its SRAM to its last register, so the four partitions' sinks may spread by at most 93 ps, and every sink of the top must fall inside their window. The top's tree is built again with two changes:

* each SRAM's gate is fed from the tree net one level above its leaf, which puts the top's SRAM clock pins at 2.135 to 2.249 ns, inside the partitions' window;
* the delay buffer beside ``u_chan1``'s pin is gone, and the two south partitions, whose feeds are half as long as the north ones', take an sg13g2_buf_8 as their first feed buffer.

Arrivals flat at the slow corner with the late derate, release 2.1.1 against the rebuilt top (development build of this run, whose layouts the release run repeats):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sinks
     - release 2.1.1
     - rebuilt top
   * - partition clock pins
     - 0.850 to 1.019 ns
     - 0.863 to 0.886 ns
   * - partitions' SRAM clock pins
     - 2.054 to 2.221 ns
     - 2.067 to 2.115 ns
   * - partitions' registers
     - 2.528 to 2.828 ns
     - 2.541 to 2.722 ns
   * - top's SRAM clock pins
     - 1.978 to 2.271 ns
     - 2.135 to 2.249 ns
   * - top's registers
     - 2.365 to 2.751 ns
     - 2.316 to 2.672 ns
   * - skew over every sink
     - 0.850 ns
     - 0.655 ns
   * - skew over registers alone
     - 0.463 ns
     - 0.406 ns
   * - top's SRAMs' clock lead over their port registers
     - 0.17 to 0.73 ns
     - 0.11 to 0.54 ns
   * - top's hold cells
     - 3,819, 6.18% of the cell area
     - 4,476, 7.21%
   * - worst setup slack from an SRAM's data output
     - +1.243 ns
     - +1.182 ns

The top's SRAMs lead their port registers by 0.11 to 0.54 ns, and each partition's SRAM leads its own by 0.49 to 0.57 ns. The limit of 0.7 ns holds with 45 ps to spare. The release's own target of 0.62 ns is missed by 35 ps, because the south partitions' registers still arrive 36 and 48 ps before the north ones'.

Trials
------

Each trial built the top again from its floorplan with the same placement and differs only in the settings named. The skew is that of the check, flat over every sink.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - trial
     - south partitions' feed (north: two sg13g2_buf_16 at a third and two thirds of the way)
     - detailed route
     - skew
   * - 1
     - two buf_16, a buf_16 beside the pin
     - 108 faults left
     - not timed
   * - 2
     - two buf_16, a buf_4 beside the pin
     - clean
     - 0.779 ns
   * - 3
     - two buf_16, a buf_2 beside the pin
     - clean
     - 0.923 ns
   * - 4
     - buf_8, buf_16 (delivered)
     - clean
     - 0.655 ns
   * - 5
     - buf_16, buf_8 (three runs)
     - 121 faults left each time
     - not timed
   * - 6
     - buf_16, buf_4
     - clean after the stage that repairs the last timing misses
     - not timed flat
   * - 7
     - ``u_chan1`` buf_8, buf_16; ``u_chan3`` buf_16, buf_8
     - 124 faults left
     - not timed
   * - 8
     - buf_8, buf_8
     - faults left after the stage that repairs the last timing misses
     - not timed
   * - 9
     - buf_8 at a fifth (``u_chan1``) or a tenth (``u_chan3``) of the way, buf_16
     - clean
     - 0.657 ns
   * - 10
     - buf_8, buf_16 at three quarters (``u_chan1``) or four fifths (``u_chan3``) of the way
     - clean
     - 0.701 ns
   * - 11
     - buf_16 at a quarter, buf_16 at half of the way
     - clean
     - 0.719 ns
   * - 12
     - buf_8 at a quarter, buf_16 at half of the way
     - clean
     - 0.689 ns
   * - 13
     - buf_4, buf_16
     - clean
     - 0.702 ns
   * - 14
     - buf_4 at two fifths of the way, buf_16
     - clean
     - 0.754 ns
   * - 15
     - buf_2, buf_16
     - 71 faults left
     - not timed
   * - 16
     - buf_8, buf_16; north's second buffer at three quarters of the way
     - clean
     - 0.683 ns
   * - 17
     - buf_8, buf_16; north's second buffer at four fifths of the way
     - clean
     - 0.656 ns
   * - 18
     - buf_8, buf_16; north's buffers at two fifths and four fifths of the way
     - clean
     - 0.701 ns

A trial with a fifth, stopped before its end, is not listed. The trials show that a partition's registers follow the slew at its clock pin as much as the pin's arrival: the south feeds' shorter last wire gives a sharper edge and a faster tree inside the partition, so trial 9 brought the pins within 13 ps of each other and left the registers 50 ps apart. They also show a scatter of up to 80 ps in a partition's registers from changes elsewhere in the tree (trial 18 moved ``u_chan1``'s by +78 ps without touching its feed). The target of 0.62 ns needs the four partitions' registers within 13 ps, which is below that scatter, so no further trial was run. The faults that were located (trials 1 and 5, and trial 6 before its repair stage) lay on TopMetal1 over the raw and residual rows near x = 1,800 to 2,400 um, where the route has little margin (design review, K-5).

The change of release 2.1.1 on the rebuilt top
----------------------------------------------

The locked test cases hold release 2.1's records, so the base RTL stays release 2.1's, and the CAPTURE_CTRL bit is made as before by ``flow/srx_top_status_eco.tcl`` on the rebuilt top's routed database. ``make eco-record``::

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 4 (2 of them with changed pins)
    layers Via1 +1 -1, Metal2 +5 -3, Via2 +3 -3, Metal3 +15 -6, Via3 +9 -3, Metal4 +9 -7, Via4 +2 -7, Metal5 +5 -5

The router moved the wires of two neighbouring nets (``_01339_`` and ``u_sequencer.period_passes[2]``), with Via4 and Metal5 among them. Those layers are new in this release, so the changed top's sign-off configuration now holds its outline, ports, pins and pin order to release 1.3's start view, as release 2.1's top was held, instead of holding release 2.1's base layers.

Other own checks
----------------

Every other own check was read for sinks or items that it leaves out against its target, and seven were made to judge every item that the target names, each seen to fail on a new bad input: removed clock tree cells (C-16), clock nets that drive both sinks and tree buffers (manufacturability), the ``scan_en`` fanout walk through gates (CI floorplan check), the partitions' control outputs in the four-state reset run, decap cells in the utilization, a missing LEF view in the channel check and input ports outside their pin-end region. On release 2.1.1's layouts each of them passes with the figures it gave before.

Not checked
-----------

* The release's own skew target of 0.62 ns is missed (0.655 ns).
* The trials' route faults were not diagnosed beyond their place and layer.
