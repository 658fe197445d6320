Runs
====

Each row is one run of the flow that decided something; its record gives the paths, the diagnosis and what followed. Timing is at the slow corner with 5% OCV and the uncertainty; "ideal" means before the clock tree. Area is the synthesized standard-cell area with every register a scan flop, without the macros.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 16 9 9 10 10 7 12

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - srx_chan
     - before 82d4acb
     - detailed placement
     - +0.72 ideal
     - 0
     - -0.46 ideal
     - not routed
     - not run
     - 612,500
   * - r02
     - srx_top
     - before 82d4acb
     - global route (trial)
     - +0.93 ideal
     - 0
     - not run
     - 11% of the die, then 8%
     - not run
     - estimate
   * - r03
     - srx_chan
     - 3281f18
     - synthesis
     - not run
     - not run
     - not run
     - not routed
     - not run
     - 569,170 (TAPS 3, before scan)
   * - r04
     - both
     - 0da03a1
     - detailed placement, top global route (trial)
     - +0.95 (chan), +0.16 (top) ideal
     - 0, 0
     - -0.41, -0.72 ideal, not repaired
     - top 3.9% of the die
     - not run
     - 660,376 (chan)
   * - r05
     - srx_chan
     - RTL of 0ab0286
     - final database, GDS and views
     - +0.41
     - 0
     - +0.08
     - 0
     - 0 (router)
     - 740,961 (routed cells)
   * - r06
     - srx_top
     - 1e86727 and the flow of r06
     - GDS, whole sign-off run (FAIL: gatesim, drc, lvs, levels)
     - +0.541
     - 0
     - +0.026
     - 12 gcell edges one track over the derated capacity
     - 0
     - 412,862 (before scan)
   * - r07
     - srx_chan
     - RTL of 0ab0286
     - sign-off run (FAIL: gatesim, rtl)
     - +0.697
     - 0
     - +0.099
     - 0
     - 0 (KLayout)
     - 740,961 (routed cells)
   * - r08
     - srx_chan
     - 7ca6244 (RTL of 0ab0286)
     - whole sign-off run, SIGNOFF PASS
     - +0.697
     - 0
     - +0.099
     - 0
     - 0 (KLayout)
     - 740,961 (routed cells)
   * - r09
     - both
     - 96c6eba to 783406b
     - GDS of both levels, several variants of the top's clock tree
     - +0.504 (chan), +0.185 to +0.751 (top)
     - 0
     - +0.076 (chan), +0.033 to +0.074 (top)
     - 0
     - 0 (router)
     - 740,555 (chan routed cells)
   * - r10
     - both
     - 317f168
     - release run: make signoff, release runs of both levels, hand-off; SIGNOFF PASS at both levels
     - +0.725 (chan), +0.619 (top)
     - 0
     - +0.103 (chan), +0.049 (top)
     - 0
     - 0 (KLayout)
     - 740,555 (chan), 811,833 (top) routed cells
   * - r11
     - srx_top
     - 7945c82, and a trial of the clock tree
     - GDS, power breakdown, own checks and the sign-off command without drc, lvs and mutants
     - +0.668 (r11a), +0.708 (r11b)
     - 0
     - +0.063 (r11a), +0.031 (r11b)
     - 10 tracks on 9 gcell edges over the derated capacity (r11a)
     - 0 (router)
     - 796,719 (r11a routed cells)
   * - r12
     - both
     - 9856564
     - release run: make signoff from a clean build, release runs of both levels, hand-off; SIGNOFF PASS at both levels, every own check passes
     - +0.725 (chan), +0.741 (top)
     - 0
     - +0.103 (chan), +0.052 (top)
     - 9 tracks on 8 gcell edges over the derated capacity (top, global route)
     - 0 (KLayout)
     - 740,555 (chan), 802,667 (top) routed cells
   * - r13
     - srx_top (ECO)
     - 4ded902 to fa8106b
     - ECO of release 1.2 on the rebuilt 1.1 top, GDS, whole sign-off run (OPEN items of the locked config case), own checks
     - +0.741
     - 0
     - +0.052
     - not run (incremental route of the touched nets)
     - 0 (KLayout)
     - 803,382 (routed cells)
   * - r14
     - both
     - c4de715
     - release run: make signoff from a clean build, release runs of the partition and the changed top, hand-off; SIGNOFF PASS for srx_chan, SIGNOFF OPEN for the changed top (locked config case), every own check passes
     - +0.725 (chan), +0.741 (top)
     - 0
     - +0.103 (chan), +0.052 (top)
     - not run (ECO)
     - 0 (KLayout)
     - 740,555 (chan), 803,382 (top) routed cells
   * - r15
     - both
     - d8c41a3 (databases of release 1.2)
     - crosstalk study on the final databases: the router's estimate (``adc_rst_n`` 0.72 of the supply, the only net named) and coupling shares of every reset, clock, scan_en and scan_mode net; trial ECOs of the fixes, not kept
     - not changed
     - not changed
     - not changed
     - not run
     - 0 route faults in the trials
     - not changed
   * - r16
     - both
     - 866fbc6
     - release run of 1.2.1: make signoff from a clean build, release runs of the partition and the changed top, hand-off; SIGNOFF PASS at both levels in both runs, every own check passes, views equal to release 1.2's
     - +0.725 (chan), +0.741 (top)
     - 0
     - +0.103 (chan), +0.052 (top)
     - not run (ECO)
     - 0 (KLayout)
     - 740,555 (chan), 803,382 (top) routed cells
   * - r17
     - top
     - 839bc31
     - reset ECO on the changed top of release 1.2.1: one sg13g2_buf_16 at the pin of ``adc_rst_n``, its wire routed again under six times the spacing; the router names no net, crosstalk check passes at both levels, SIGNOFF PASS on the first version
     - +0.741 (sign-off), +0.513 (final stage)
     - 0
     - +0.052
     - not run (ECO)
     - 0 route faults
     - 803,427 (top) routed cells
   * - r18
     - both
     - a98c7df
     - release run of 1.3: make signoff from a clean build with both ECOs, release runs of the partition and the changed top, hand-off; SIGNOFF PASS at both levels in both runs, every own check passes, the crosstalk check among them
     - +0.725 (chan), +0.741 (top)
     - 0
     - +0.103 (chan), +0.052 (top)
     - not run (ECO)
     - 0 (KLayout)
     - 740,555 (chan), 803,427 (top) routed cells
   * - r19
     - both
     - 679650b
     - base revision of release 2.0: the spectrum inversion folded into the sources, release 1.3's pins from start files, spare groups at both levels, a buffer at every top port in fenced pin-end regions; review findings B-1 to B-5 fixed; whole runs of the last build SIGNOFF PASS at both levels
     - +0.766 (chan), +0.477 (top)
     - 0
     - +0.103 (chan), +0.051 (top)
     - 0 in the last build
     - 0 (KLayout)
     - 747,936 (chan), 821,277 (top) routed cells
   * - r20
     - both
     - ede9d05
     - release run of 2.0: make signoff from a clean build, release runs of both levels, hand-off; SIGNOFF PASS at both levels in both runs, every own check passes, layouts equal to run r19's last build
     - +0.766 (chan), +0.477 (top)
     - 0
     - +0.103 (chan), +0.051 (top)
     - 0
     - 0 (KLayout)
     - 747,936 (chan), 821,277 (top) routed cells
   * - r21
     - both
     - 2f228a1
     - margin revision of release 2.1: the clock tree kept as its stage builds it, scan_en and reset trees on the placed loads, the synchronizer in the column, input buffers sized by load, the pin-end VDD strap; review findings R-1 to R-10; new checks failing on release 2.0
     - +0.484 (chan), +0.950 (top), sign-off ``--only``
     - 0
     - +0.105 (chan), +0.047 (top)
     - 0 in the last build
     - not run (``--only``)
     - 759,528 (chan), 837,498 (top) routed cells
   * - r22
     - both
     - 6584d89
     - release 2.1: SIGNOFF PASS in the whole and release runs of both levels; own check C-12 fails on its tree size bound (R-1)
     - +0.484 (chan), +0.950 (top)
     - 0
     - +0.105 (chan), +0.047 (top)
     - 0
     - 0 (KLayout)
     - 760,807 (chan), 847,018 (top) routed cells

   * - r23
     - both
     - 586900b
     - release 2.1.1, the metal-only change on release 2.1's top: SIGNOFF PASS in the whole and release runs of the partition and the changed top; every own check passes
     - +0.484 (chan), +0.950 (top)
     - 0
     - +0.105 (chan), +0.047 (top)
     - 0
     - 0 (KLayout)
     - 760,807 (chan), 847,018 (top) routed cells
   * - r24
     - srx_top
     - 2e38751 to 4a9a543
     - the clock latency check over every sink (release 2.1.1: 0.850 ns); 18 trials of the top's feeds, then the rebuilt tree: 0.655 ns, SIGNOFF PASS of the partition and both tops on the development build
     - +1.056 (top)
     - 0
     - +0.035 (top)
     - 12 tracks on 10 gcell edges at global route, 0 after detailed route
     - 0 (KLayout); 71 to 124 left in five trials
     - 850,959 (top) routed cells
   * - r25
     - both
     - 4a9a543
     - release 2.2: SIGNOFF PASS in the whole and release runs of the partition and the changed top; own skew target of 0.62 ns missed (0.655 ns)
     - +0.484 (chan), +1.056 (top)
     - 0
     - +0.105 (chan), +0.035 (top)
     - 0
     - 0 (KLayout)
     - 760,807 (chan), 850,959 (top) routed cells
   * - r26
     - both
     - 504ebf6
     - release 2.2 again, with the change's own targets (frozen 6 of 6, goals 7 of 7): SIGNOFF PASS in the whole and release runs of the partition and the changed top; not signed off, own skew target of 0.62 ns missed (0.655 ns) and listed in signoff/pending
     - +0.484 (chan), +1.056 (top)
     - 0
     - +0.105 (chan), +0.035 (top)
     - 0
     - 0 (KLayout)
     - 760,807 (chan), 850,959 (top) routed cells

Records: `r01 first partition placement <r01_chan_first_placement.rst>`_, `r02 center column width <r02_top_column_width.rst>`_, `r03 taps against size <r03_taps.rst>`_, `r04 both levels placed <r04_both_levels_placed.rst>`_, `r05 partition clock tree and routing <r05_chan_clock_and_route.rst>`_, `r06 the top from placement to GDS <r06_top_route.rst>`_, `r07 partition sign-off <r07_chan_signoff.rst>`_, `r08 partition signed off <r08_chan_signoff_pass.rst>`_, `r09 partition outline for 50% and the top's hold cells <r09_outline_and_hold.rst>`_, `r10 release 1.0 <r10_release.rst>`_, `r11 idle power <r11_idle_power.rst>`_, `r12 release 1.1 <r12_release.rst>`_, `r13 the spectrum inversion ECO <r13_spectrum_eco.rst>`_, `r14 release 1.2 <r14_release.rst>`_, `r15 crosstalk on the resets <r15_crosstalk.rst>`_, `r16 release 1.2.1 <r16_release.rst>`_, `r17 input buffer of adc_rst_n <r17_reset_eco.rst>`_, `r18 release 1.3 <r18_release.rst>`_, `r19 base revision with port buffers and spare groups <r19_base_revision.rst>`_, `r20 release 2.0 <r20_release.rst>`_, `r21 margin revision <r21_margin_revision.rst>`_, `r22 release 2.1 <r22_release.rst>`_, `r23 release 2.1.1 <r23_release.rst>`_, `r24 the core clock over every sink <r24_clock_sinks.rst>`_, `r25 release 2.2 <r25_release.rst>`_, `r26 release 2.2 with the change's own targets <r26_release.rst>`_.
