r14 Release 1.2
===============

Commit c4de715 was cloned into an empty folder, with ``build`` linked to an empty build folder, and ``make release SIGNOFF_JOBS=5 THREADS=8`` ran there from 11:28 to 12:56 on 15 cores, beside a rehearsal of CI in another clone with an empty HOME for its first 22 minutes. ``make signoff`` started from nothing. It was seen to run in this order:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - time
     - step
   * - 11:28 to 11:29
     - the partition from synthesis to GDS and its three timing views, each corner in a session of its own
   * - 11:29 to 12:18
     - the partition's whole sign-off run, and beside it the release 1.1 top from synthesis to its final database, the patches applied to ``build/eco_tree``, the ECO on a copy of the top's database and the changed top's GDS (built at 11:37)
   * - 12:18 to 12:50
     - the changed top's whole sign-off run, and beside it the project's own checks on the changed top
   * - 12:18 to 12:55
     - the release runs of the partition and of the changed top, started once the top was built and the partition's whole run had ended
   * - 12:55 to 12:56
     - ``make handoff``, the partition's views from its layout and the top's from the ECO's final database

The partition's layout is release 1.1's, and the changed top's is the one of run r13 (the same cells, nets and figures). Nothing in the clone changed but the own checks' results in ``runs/checks_eco/`` and the layout picture of the top, which are committed from it.

Verdicts
--------

::

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN srx_top_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/srx_top_eco.toml --release:
    SIGNOFF FAIL srx_top_eco (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, faults

``make signoff`` exited 0, since the whole runs end PASS and OPEN, the release run of the changed top exited 1 and ``make handoff`` exited 0, so ``make release`` exited 1. Every open and failed item is the locked ``config`` case or a check that it stops, and each stands in ``signoff/pending``::

    bench     fail run/test=config,cases=cases: BENCH FAIL record mismatch: queue 0 record 8 word 1 expected 03a50bd7 got 03a50bbe (expect.hex entry 185)
    gatesim   fail synth/test=config,cases=cases and final/test=config,cases=cases: fails from seed1, seed2, seed3, ones (the same record)
    coverage  error run: run test=config,cases=cases of srx_tb does not pass
    mutants   error run: with no mutant on, run test=config,cases=cases of srx_tb does not pass on the RTL as Yosys reads it

``lock`` is not applicable in the clone, because the locked copies are compared from the project's own folder, where ``signoff lock`` reports ``LOCK PASS`` for this commit. Release 1.2 is not signed off.

Some report lines
-----------------

Partition::

    slack     setup 0.72479 ns, hold at the fast corner 0.10275 ns
    mutants   all 27 of 30 caught (2 others proved equivalent); control 14 of 20
    coverage  lines 100 %, branches 100 %
    bench     runs took 55 s in the release run

Changed top::

    frozen    ports, pins, pin_order, outline, placement, clock_tree: 0 changes (clock_tree: frozen.except allows 3 changes)
    goals     cells_added 50 (at most 200), cells_moved 0 (at most 0), cells_removed 0 (at most 0), nets_rerouted = 124, with no bound
    goals     bench_eight_pass_cycles 4560 (at most 4566), die_area_um2 1.0963e+07 (at most 1.12e+07)
    equiv     8947 of 8947 registers' next states proved equal to the synthesised netlist
    slack     output_setup 0.74086 ns (u_chan1/scan_out[2] to scan_out[10]), hold 0.052315 ns at the fast corner
    clocks    port skew 0.12258 ns (at most 0.5), clock slew 77.4 ps (at most 150)
    ir        drop/VSS 0.16892 % (at most 1.25), 2.03 mV
    drc       ran 590 KLayout rules, no marker; lvs compared 196076 instances, 32365 nets and 407 ports
    power     51.08 mW on test=workload at the typical corner, the partitions at 9.423 mW each from their run
    record    passes against the rows of runs/signoff.csv written in run r13
    bench     runs took 61 s in the whole run, 62 s in the release run

Own checks
----------

Every result in ``runs/checks_eco/`` passes (``make checks-eco``):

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
     - 510 registers, 14 gates held open, 13 runs, 1,229,918 core cycles, no difference
     - pass
   * - clock gate enables, release 1.1 RTL
     - 507 registers, 12 runs, 1,130,127 core cycles, no difference
     - pass
   * - scan enable from shift to capture
     - setup +8.740 ns and hold +0.311 ns slow, hold +0.083 ns fast; 35,027 scan flops and 551 gates timed
     - pass

Hand-off
--------

``make handoff`` wrote the views of the partition and of the changed top, and both summaries end ``result PASS``. The changed top's LEF abstract equals release 1.1's (run r13).

CI
--

The rehearsal ran ``.ci/run`` in a clean clone of the same commit, with an empty HOME, in 21 minutes 36 seconds beside the release run. The changed top's ``lock,design,bench`` ended ``SIGNOFF PARTIAL`` with the bench open on the ``config`` row alone, and the command exited 0. The mutant checks of ``srx_top`` and ``srx_chan`` took 621 s and 339 s of it.

Not run or not judged
---------------------

* The sign-off command's coverage and mutant checks of the changed top stop on the ``config`` run; their diagnostic runs are in run r13.
* The sign-off command left out the kit's extra DRC rules at the top (over 10,000 cells) and density at both levels.
* The comparison of the top's timing model with flat timing on output arcs was made in run r10 and not repeated.
