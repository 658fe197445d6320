r16 Release 1.2.1
=================

Commit 866fbc6 was cloned into an empty folder, with ``build`` linked to an empty build folder, and ``make release SIGNOFF_JOBS=5 THREADS=8`` ran there from 14:27 to 16:09 on 15 cores, beside a rehearsal of CI in another clone with an empty HOME from 14:37 to 14:57. ``make signoff`` started from nothing. It was seen to run in this order:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - time
     - step
   * - 14:27 to 14:29
     - the partition from synthesis to GDS and its three timing views, each corner in a session of its own
   * - 14:29 to 15:20
     - the partition's whole sign-off run, and beside it the release 1.1 top from synthesis to its final database, the three patches applied to ``build/eco_tree``, the ECO on a copy of the top's database and the changed top's GDS (built at 14:35)
   * - 15:20 to 16:08
     - the changed top's whole sign-off run, and beside it the project's own checks on the changed top
   * - 15:20 to 16:08
     - the release runs of the partition (ended 15:58) and of the changed top (ended 16:08), started once the partition's whole run had ended
   * - 16:08 to 16:09
     - ``make handoff``, the partition's views from its layout and the top's from the ECO's final database

Release 1.2.1 changes the ECO's test patches and nothing that the layout reads, so the partition's layout is release 1.1's and the changed top's is release 1.2's (run r14): the same cells, nets and figures. Every hand-off view of run r14 and of this run is the same file byte for byte, apart from the date fields in the headers of the two GDS files, and the GDS files are equal once those are left out. ``make layout-pictures`` and ``make eco-picture`` in the clone wrote pictures equal to the committed ones. Nothing else in the clone changed but the own checks' results in ``runs/checks_eco/``, which are committed from it.

Verdicts
--------

::

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/srx_top_eco.toml --release:
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults

``make signoff``, both release runs and ``make handoff`` exited 0, so ``make release`` exited 0. ``lock`` is not applicable in the clone, because the locked copies are compared from the project's own folder, where ``signoff lock`` reports ``LOCK PASS`` for this commit. ``signoff/pending`` is empty at this commit. The changed top passes every check in its whole run and in its release run, and every own check passes on it, so release 1.2.1 is signed off.

Some report lines
-----------------

Partition::

    slack     setup 0.72479 ns, hold at the fast corner 0.10275 ns
    mutants   all 27 of 30 caught (2 others proved equivalent); control 14 of 20
    coverage  lines 100 %, branches 100 %
    bench     runs took 53 s in the whole run, 62 s in the release run

Changed top::

    bench     14 of 14 items passed (12 runs with config's release 1.2 records), runs took 72 s in the whole run, 70 s in the release run
    gatesim   24 of 24 items passed (both netlists, three random starts and all ones)
    coverage  lines 99.886 %, 1745 of 1747; branches 99.593 %, 735 of 738
    mutants   all 28 of 30 caught with scan_bist, 27 of 30 by the bench alone (the release bar); control 15 of 20
    frozen    ports, pins, pin_order, outline, placement, clock_tree: 0 changes (clock_tree: frozen.except allows 3 changes)
    goals     cells_added 50 (at most 200), cells_moved 0 (at most 0), cells_removed 0 (at most 0), nets_rerouted = 124, with no bound
    goals     bench_eight_pass_cycles 4560 (at most 4566), die_area_um2 1.0963e+07 (at most 1.12e+07)
    equiv     8947 of 8947 registers' next states and 103 of 103 outputs proved equal to the synthesised netlist
    slack     output_setup 0.74086 ns (u_chan1/scan_out[2] to scan_out[10]), hold 0.052315 ns at the fast corner
    clocks    port skew 0.12258 ns (at most 0.5), clock slew 77.4 ps (at most 150)
    ir        drop/VSS 0.16892 % (at most 1.25), 2.03 mV
    drc       ran 590 KLayout rules, no marker
    power     51.08 mW on test=workload at the typical corner
    record    passes against the rows of runs/signoff.csv written in run r13

The mutant survivors of the whole run are 0 and 20 in the draw over all modules and 96, 99, 105, 108 and 109 in the control draw, as in the diagnostic run of run r13. At a release the extra bench does not count, so mutant 3, which only ``scan_bist`` catches, is a survivor there as well, and 27 of 30 stay above the bar of 26.

Bench time
----------

The changed top's bench check took 72 s of CPU time in the whole run and 70 s in the release run, with the whole run of the partition or the other release run and the own checks beside it. Before the release, the same check gave 65.3 s once alone on the machine (no other run, load about 1.4 at its start), and 54.7 s and 58.6 s in two checks beside other runs. Release 1.2 gave 61 s and 62 s (run r14). The ``spectrum`` run rose from 99,762 to 156,311 core cycles, 13.8% of the other twelve runs, and took 5.7 to 8.0 s of the totals above. All figures are over the sign-off command's 40 s wish, which it reports as a note, and the figure alone was not below the loaded ones.

Own checks
----------

Every result in ``runs/checks_eco/`` passes (``make checks-eco``). The figures equal run r14's except those of the clock gate enable check, which ran the longer ``spectrum`` run:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - figure
     - result
   * - flat timing
     - func slow setup +0.504 ns, func fast hold +0.029 ns, shift fast hold +0.029 ns
     - pass
   * - clock latency
     - insertion 2.797 ns, skew 0.606 ns (34,862 register clock pins)
     - pass
   * - idle power
     - 11.2% of full load at the slow corner (3.941 of 35.123 mW), 10.8% typical (4.601 of 42.594 mW)
     - pass
   * - flops behind gates
     - 99.9% partition, 99.5% top, 99.8% flat
     - pass
   * - hold cells
     - 0.62% partition, 4.72% top
     - pass
   * - channels and utilization
     - 23.10 um, partition 48.5% routed
     - pass
   * - manufacturability, partition and top
     - 0 um of trunk below Metal4, 0 shapes on reserved tracks, 0 padding misses
     - pass
   * - scan shift, partition and top
     - 8 and 48 chains, 0 bits failed
     - pass
   * - reset, four-state
     - 0 control outputs unknown in 544 core cycles
     - pass
   * - power-up run, patched RTL
     - passes in both simulators
     - pass
   * - clock gate enables, patched RTL
     - 510 registers, 14 gates held open, 13 runs, 1,286,467 core cycles, no difference
     - pass
   * - clock gate enables, release 1.1 RTL
     - 507 registers, 12 runs, 1,130,127 core cycles, no difference
     - pass
   * - scan enable from shift to capture
     - setup +8.740 ns and hold +0.311 ns slow, hold +0.083 ns fast; 35,027 scan flops and 551 gates timed
     - pass

Tests of the patch before the release
-------------------------------------

In the project's own folder before the release, ``make sim-eco`` passed all thirteen runs on the patched RTL in both simulators, and ``make test-eco`` passed, with the comparison of every file of the patched cases. The copies of the patched RTL named in `Suwannee-RX verification`, section *Release 1.2*, ran the ``spectrum`` run in both simulators:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - copy of the patched RTL
     - ``spectrum`` run
   * - unchanged
     - passes in both
   * - ``capture_ctrl`` keeps its value through the core reset
     - fails in both at queue 0, record 19, word 5 (expected ``0020ffff``, got ``0116000b``)
   * - ``spectrum_invert`` keeps its value through the core reset
     - fails at queue 0, record 15, word 5 in Verilator and at record 0 in the four-state simulator, where the register is unknown from power-up
   * - ``frame_invert`` keeps its value through the core reset
     - passes in both (written reason in the verification notes)
   * - ``~phase_match`` stuck at 1 in the load condition between frames
     - fails in both at queue 0, record 19, word 5

A copy of the capture with a print of every sample read and every FRAME_WRITE showed period 1 after the core reset in FRAME_WRITE in cycle s+15, so the setting holds from s+16, the sample before frame 2 read in cycle s+12 and frame 2's first sample in s+19. That copy is not part of the repository. The 70 hand-made mutants of release 1.2 ran again on the new cases in Verilator: 69 fail the ``spectrum`` run, and ``frame_invert`` without reset survives.

CI
--

The rehearsal ran ``.ci/run`` in a clean clone of commit 3c37f38 with an empty HOME, in 19 minutes 26 seconds beside the release run, and exited 0. That commit adds to the release commit the crosstalk study's scripts and make target and the documents, none of which the test command runs. The changed top's ``lock,design,bench`` ended ``SIGNOFF PARTIAL`` with its bench passing, all twelve runs among its 16 items.

Not run or not judged
---------------------

* The sign-off command left out the kit's extra DRC rules at the top (over 10,000 cells) and density at both levels.
* The comparison of the top's timing model with flat timing on output arcs was made in run r10 and not repeated.
* The crosstalk of ``adc_rst_n`` (run r15) is judged by no limit and no check of the release.
