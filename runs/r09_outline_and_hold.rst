r09 Partition outline for 50%, and the top's hold cells
=======================================================

The partition outline was sized again from the routed layout of r08, and both levels were taken to GDS on it several times while the top's hold cells were broken down by path class and their causes removed. Every figure below comes from ``make chan-views top-route top-gds`` at eight router threads, with the stage reports (``6_final.txt``), ``scripts/hold_classes.py`` on the final DEF and the own checks ``checks-clock-latency`` and ``checks-hold-buffers``. The variants are named r09a to r09m, E1, E2 and P1 to P5 in the order in which they ran; P4, at commit 97aebf7, is the layout that the whole runs of r10 take.

Outline
-------

The routed partition of r08 held 790,196 um2 of cells and macro, 55.3% of its core, because the outline had been sized from the synthesized area. At 50% that area needs a core of 1,580,392 um2, and the core was made 3.2% larger (``doc/floorplan.rst``, Outline). The top's die, center column and macro rows follow from it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r08 and r06
     - r09
   * - partition outline (um)
     - 1,144.80 x 1,266.30
     - 1,248.96 x 1,323.00
   * - partition die area (um2), goal at most 1,680,000
     - 1,449,650
     - 1,652,374
   * - routed partition utilization, at most 50%
     - 55.3%
     - 48.5%
   * - partition setup / hold slack (ns)
     - +0.697 / +0.099
     - +0.504 / +0.076
   * - top die (um)
     - 3,854.40 x 2,585.10
     - 4,062.72 x 2,698.50
   * - top die area (um2), goal at most 11,200,000
     - 9,964,009
     - 10,963,250
   * - residual and raw row pitch (placement rows)
     - 76, 61
     - 81, 66

A first residual pitch of 80 rows put the far macro rows one row off the phase of the 18.90 um period of rows and reserved tracks. The top's final stage, which now writes its manufacturability rules report as the partition's does, then found 34 pieces of the SRAMs' Metal5 straps within the keep-out of a reserved track::

    Metal5 shapes on or within spacing of a reserved track: 34
      VDD from y 16.930 to 18.350 near the track at 16.800

With 81 rows every row keeps its phase and the report finds none. The floorplan went to a fresh review before the final layout (``doc/design_review.rst``, Floorplan of the second outline).

Hold cells of the top
---------------------

The hold buffers of the top took 7.55% of its cell area in r06, and 8.27% in the first layout of the new outline (r09a). ``scripts/hold_classes.py`` counts each hold cell for the first class that one of its loads, past buffers, belongs to. In r06 the SRAM inputs took 73% of the cells. The cause is the SRAMs' hold time of 0.38 ns at the fast corner, longer than a register's clock-to-output delay, against port registers clocked at the same time as the SRAM::

    0.134    1.344 ^ u_raw.g_macro[0].bist_mask_q[37]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.000    1.292 ^ u_raw.g_macro[0].u_sram.u_macro/A_BIST_CLK
    0.379    1.598   library hold time
            -0.253   slack (VIOLATED)

.. list-table:: Hold cells by path class (cells)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - r06
     - r09b
     - r09i
     - E1
   * - SRAM inputs
     - 3,311
     - 2,506
     - 3,403
     - 2,175
   * - partition ports
     - 584
     - 467
     - 290
     - 295
   * - host and BIST ports
     - 291
     - 181
     - 335
     - 147
   * - scan data alone
     - 290
     - 1,080
     - 1,399
     - 220
   * - other
     - 54
     - 225
     - 251
     - 93
   * - all, and share of cell area
     - 4,530, 7.55%
     - 4,459, 6.33%
     - 5,678, 7.71%
     - 2,930, 4.51%

The first layout of the new outline (r09a) had 5,580 hold cells, 8.27% of the cell area; its DEF was not kept, so it has no breakdown.

Six attempts were made, each judged on the routed layout:

#. The BIST request registers beside each SRAM took their gated clock through a delay cell (r09b). Hold cells fell to 6.33%, but the delay cell is twice as slow at the slow corner, and the flat clock skew rose to 0.869 ns against the 0.7 ns limit. Rejected.
#. Each SRAM got a clock gate of its own in the RTL (commit e3f79a5, with this report as its reason), which the clock tree stage feeds four tree levels above its leaf (r09c): 3.84%, flat skew 0.628 ns. Adopted.
#. The SRAM gate was moved beside the buffer that feeds it, so that the long wire carries the gated clock (r09f). The SRAM's clock came out later and hold cells rose to 7.17%. Rejected.
#. After the partition's reset fix and the 81-row pitch, the same four levels left 533 top registers late (latest arrival 4.11 ns, r09g), because the upper tree levels had come out as 4x and 8x buffers driving 0.24 to 0.35 pF of wire across the die. Three levels (r09i) kept the skew at 0.689 ns with 7.71% (7.46% in the cells named by hold repair alone).
#. A feed buffer beside each tap (r09k, r09l) gave 6.13% but a routed tree 0.5 ns later still.
#. The top's tree was built from 8x and 16x buffers only, with the SRAM gates four levels up (E1, commit 72cffe4): the routed latest arrivals span 3.36 to 3.72 ns, the flat skew is 0.578 ns, setup +0.473 ns, hold +0.033 ns, and hold cells take 4.51%. Its idle power, from the gate-level run, was 16.9% of full load at the slow corner, and the top's free-running tree took 3.6 of the 6.3 mW.

Idle power then decided the tree. A breakdown of the idle run of E1 (``report_power`` by instance group) showed 149 buffers of the core clock's tree before any clock gate taking 3.57 mW, of which about 1 ns of padding in every branch of the hub, which the tree builder added to match the partitions' own latency. Three further changes were made:

#. The partitions' clock pins leave the net while the tree is built and are fed from the root afterwards through two 16x buffers (P1 to P3). The hub's registers then arrive at 2.4 to 2.7 ns instead of 3.4 to 3.7 ns, with the partitions' alongside them, and with all four buffer sizes again the idle clock power fell to 4.23 mW. With three feed buffers (P2) the flat hold at the fast corner failed at ``bist_dout`` (-0.025 ns), with two (P3) it passes.
#. The SRAM gates were fed two levels up instead of four (P4, commit 97aebf7), which halves the free-running wires to them: idle 5.71 mW against 36.63 mW at full load, 15.6% (15.2% at the typical corner); flat skew 0.372 ns, hold cells 5.41%, flat setup +0.396 ns and hold +0.035 ns. Adopted.
#. A looser skew bound for the tree builder (0.5 ns) with the SRAM gates one level up (P5) gave 5.90 mW idle, so it was not kept.

The idle power stays 0.6 points over the 15% target. The tree reaches 132 clock gates and 425 flops that have no gate, all over the center column, and a cure needs gates for those flops in the RTL (137 of them in the pass sequencer).

The scan class follows the spread of the top's tree, since a chain ordered by place hops between clock gates: it is small whenever the tree is tight. The remaining SRAM-input cells sit at the SRAMs whose gate could go fewer levels up because the nets above already had eight loads.

Other fixes on these layouts
----------------------------

* Placement removes buffers that repair left without loads (one in the partition, two in the top), which the flat timing check had found as drivers without parasitics.
* The partition abstract's Metal5 obstructions now keep the wide-shape spacing (0.34 um) from each reserved track, not the narrow one.
* Trunk clock nets carry their layer range per net, and a trunk net that the router still takes below its layers away from a pin is routed once more (r09l: ``clknet_0__01311_ Metal3 2.69 um long, reaching 3.81 um beyond its nearest pin``, none after the second route).
* The GDS step moves the kit's off-grid VDD! pin marker in ``RM_IHPSG13_1P_BLDRV`` (1 nm off the 5 nm grid in every 1P SRAM) onto the grid. The deck's offgrid table found 2,048 markers on the partition placed in all four orientations and 12,288 on the whole top GDS checked inside its SRAMs before, and none after (``scripts/offgrid_placement.py``, ``scripts/offgrid_report.py``).
* The top's gate simulation fault from random power-up states was traced to ``u_chan0.u_tracker.g_slot[0].reference``, which powered up at c8fef6f9. The top's reset synchronizer can power up low, so the partitions' reset never falls, and an asynchronous reset acts in simulation only at a clock edge, which a closed clock gate withholds. The partition's clock gates are now held open while the reset is asserted (commit 0b3f5eb), and ``make sim-powerup`` starts from that state: it failed on the old RTL in both simulators (``expected 0281fec8 got 03268422``) and passes on the new. The snapshot's netlists of r06 with the new partition RTL passed all 88 gate runs.

Not run or not judged
---------------------

* No whole sign-off run was made on these variants; r10 has them.
* The power check of the gate-level netlists ran on r06 and r08 (15.2% at the slow corner), on E1, P1 (idle only), P2 (idle only), P4 and P5, not on the other variants.
* Density and the kit's extra DRC rules were not run on the variants.
