r19 Base revision: port buffers and spare groups
================================================

Release 2.0 builds both levels from the RTL again, with the spectrum inversion folded into the sources, a buffer beside every pin of the top and spare groups at both levels, on release 1.3's outline and pins. This record covers the trial builds from the first full layout to the one that the release run repeats, the review of that layout (`Suwannee-RX design review`, B-1 to B-5) and the two new checks on release 1.3's top. Trial sign-off runs used ``--only`` and left the bench, coverage and mutants to the CI configuration, which passed on the folded sources at both levels (top: lines 99.9%, branches 99.6%, mutants 28 of 30 and 15 of 20, the figures of release 1.2.1). The last build had whole runs (below).

Interface
---------

``flow/start_view.py`` wrote each level's outline, rows, pins and macros from release 1.3's final DEF (commit a98c7df, run r18) into ``signoff/start/``. The floorplans take every signal pin from those files, and the sign-off configurations hold ports, pins, pin order and outline against them. The sign-off command's ``frozen`` check needs a design with at least one cell, so the files keep the macros in their places, with a net for each pin. It passed with 4 of 4 items at both levels in every trial.

Spare groups
------------

The first placement of the groups, on a checkerboard of 255 um and with a group of 26 cells at both levels, took 25 groups in the partition (1.11% of its cell area) but 60 at the top (2.28%, over the 2% bound). The column's rows lie between the SRAM rows, and the points that the checkerboard left far from a group, at the column's edges and beside the macros, each took a group of their own. With the checkerboard's edges on the area's edges and points on a macro skipped, the top took 47 groups (1.82%). A placement that chose each group where it reached the most uncovered points took more groups at both levels (27 and 59) and was not kept. The top's groups now hold one cell of each kind, 218 um2 against the partition's 319 um2, which gives 45 groups and about 1.2% at the top.

Port buffers
------------

The first build with the channels' pin-end regions failed global routing (GRT-0116), still 7,954 tracks over after eight extra iterations. The legalizer had put every repair buffer of the channels' long wires, which repair places along the wire inside the blocked channel, into the nearest free sites, which were the new regions, so 39 such buffers sent their wires back and forth along the east channel (187 nets across an edge with 184 tracks). Each region is now an exclusive fence. With the fences, packing the east region's 78 buffers, their diodes and its spare group against the die's edge left 25 gcell edges over capacity at the channel's south edge. The buffers are now spread over the first 110 um of the region (60 um in the west) in the order of their pins, and global routing ends with no edge over capacity in the regions.

Two ports then still ran to a cell in the column: ``adc_data_q[1]`` and ``adc_data_q[4]`` reached buffers that the routed timing repair had put between the pin and its buffer, 1,359 um away. The buffers and the nets between them and their pins are now kept from repair, and the port wire check passes with every port but ``core_clk`` under 150 um.

Review findings
---------------

The review of the first routed layout (B-1 to B-5) found:

* The CI check of the placed partition failed on the spares' tied clocks (50 unclocked register pins). The check now accepts an unclocked pin only on a spare flop whose clock is on a tie cell, and on a copy of the stitched partition with one spare renamed it fails::

      mode func: 1 failures
      register pin held_register/CLK has no clock

* Repair put new cells into the fence of their driver: three delay cells in the west region drove the channel wires of ``adc_data_i[0]``, ``[3]`` and ``[6]``. ``clear_pin_end_fences`` now takes such cells out before each stage legalizes. In the build that the release repeats it moved 3 cells in the detailed placement stage and none later, and the legalizer put them in the column.
* The buffer spread counted six rows in a region of four, and the spare reach did not cover the row ends. Both are fixed.
* The pin-end regions' VDD reaches the grid only along the channel, and stays open (`Suwannee-RX integration notes`, section *Release 2.0*).

Clock spacing
-------------

In the first routing with the root of ``adc_clk`` in the west region, the crosstalk check gave its root net a held-node estimate of 0.342 of the supply, the top's worst clock, with 52 fF from one ADC data wire beside it in the channel. Six times the spacing on every layer, the reset's rule, drove the clock's trunk down to Metal3 beside the power straps in nine places, which the detailed route stage stopped on (trunk wiring outside its rule). Three times the spacing on Metal5 and TopMetal1 alone routed cleanly and gave 0.312.

Whole runs
----------

The whole runs of the last build gave SIGNOFF PASS, 30 checks for the partition and 31 for the top, and recorded their figures in ``runs/signoff.csv``. The top's run was restarted once, after the clock spacing above. The own checks then passed but for flat timing, which stopped on the spares' open outputs (the timer lists them as drivers without parasitics, and its net query found no net); the check now counts them as drivers without a load, and it passes. ``make checks-faults`` passed on this build, every check failing on its bad input.

Checks on release 1.3
---------------------

On release 1.3's routed top the port wire check failed::

    figure  ports judged: 405 (254 input, 151 output)
    figure  over the bound: 226 of 405 (adc_ 18, bist_ 65, cfg_ 39, core_ 1, meas_ 39, scan_ 64)
    figure  worst scan_in[7] (input): 1747.50 um to rebuffer8884 (sg13g2_buf_4), bound 150 um
    result  FAIL

and the spare check failed on its partition, which holds no spares::

    figure  spare area 0.00% of 740554.6 um2 standard-cell area
    figure  logic cells 40824, 40824 beyond 250 um
    result  FAIL

Both checks fail on their test cases (``make checks-port-wires-fault checks-spares-fault``).

.. list-table:: Trial builds of the top
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - build
     - spare groups, area
     - ports over 150 um
     - final stage setup / hold (ns)
     - note
   * - first, regions not fenced
     - 73, not routed
     - not routed
     - not routed
     - global route failed, 7,954 tracks over
   * - fenced, buffers packed
     - 59, 2.28%
     - not routed
     - not routed
     - 25 gcell edges over
   * - buffers spread
     - 60, 2.28%
     - 2 (and ``core_clk``)
     - +0.180 / +0.052
     - repair buffers between pins and buffers
   * - pin nets kept, groups of one cell a kind
     - 46, 1.26%
     - 0
     - +0.507 / +0.029
     - review findings open
   * - review findings fixed
     - 47 (45 in the column), 1.25%
     - 0
     - +0.396 / +0.038
     - the layout that the release repeats
