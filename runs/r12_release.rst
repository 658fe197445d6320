r12 Release 1.1
===============

Commit 9856564 was cloned into an empty folder, with ``build`` linked to an empty build folder, and ``make release SIGNOFF_JOBS=5 THREADS=8`` ran there from 05:42 to 06:41 on 15 cores, beside a run of the CI command in another clone for its first 15 minutes. ``make release`` no longer builds the layouts itself, so ``make signoff`` started from nothing. It was seen to run in this order:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - time
     - step
   * - 05:42 to 05:44
     - the partition from synthesis to GDS and its three timing views, each corner in a session of its own
   * - 05:44 to 06:14
     - the partition's whole sign-off run, and beside it the top from synthesis to GDS (built at 05:46)
   * - 06:14 to 06:27
     - the project's own checks, beside the top's whole sign-off run
   * - 06:14 to 06:41
     - the top's whole sign-off run (to 06:41), and the release runs of the partition (to 06:35) and of the top (to 06:41), started once the top was built and the partition's whole run had ended
   * - 06:41
     - ``make handoff``

The top's layout is the one of the constraint change in commit ca3c3fa (its netlist equals that of the development build), and the partition's is unchanged since release 1.0. Nothing in the clone changed but the own checks' results in ``runs/checks/`` and the layout pictures, which are committed from it.

Verdicts
--------

::

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/srx_top.toml --release:
    SIGNOFF PASS srx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, because the locked copies are compared from the project's own folder, where ``signoff lock`` reports ``LOCK PASS`` for this commit. Every own check passed, ``make signoff`` exited 0, and ``signoff/pending`` is empty, so the design is signed off.

Some report lines
-----------------

Partition::

    slack     setup/func/slow_1p08V_125C 0.77022 ns, recovery 0.72479 ns (core_rst_n to u_tracker.g_slot[2].frac[6])
    slack     hold at the fast corner 0.10275 ns
    ir        drop/VDD 0.053917 % (at most 1.25)
    mutants   all 27 of 30 caught (2 others proved equivalent); control 14 of 20
    coverage  lines 100 %, branches 100 %
    bench     runs took 37.3 s in the whole run, 37.7 s in the release run

Top::

    slack     setup 0.7409 ns (u_chan1/scan_out[2] to scan_out[10]), hold 0.052318 ns
    ir        drop/VSS 0.16892 % (at most 1.25), 2.03 mV
    goals     bench_eight_pass_cycles 4560 (at most 4566), die_area_um2 1.0963e+07 (at most 1.12e+07)
    gatesim   every run passes from seed1, seed2, seed3 and ones, on both netlists
    drc       ran 590 KLayout rules, no marker; lvs passes; levels srx_chan report says PASS
    clocks    port skew 0.12253 ns (at most 0.5), clock slew 77.4 ps (at most 150)
    mutants   all 29 of 30 caught (1 proved equivalent, 1 set aside); control 15 of 20 (2 proved equivalent)
    coverage  lines 99.884 %, branches 99.588 % (not srx_canceller.sv:87 and 88)
    power     51.07 mW on test=workload at the typical corner, the partitions at 9.423 mW each from their run
    bench     runs took 44.6 s in the whole run, 39.1 s in the release run

The top's mutants left 20, 96, 99, 105, 108 and 109, whose reasons stand in ``doc/verification.rst``. Mutant 3 of the draw on the gated RTL is caught by the new ``scan_bist`` run.

Own checks
----------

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
     - insertion 2.797 ns, skew 0.606 ns (34,859 register clock pins)
     - pass
   * - idle power
     - 11.2% of full load at the slow corner, 10.8% typical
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
     - 0 control outputs unknown
     - pass

Idle power before and after
---------------------------

Both releases are measured the same way: the final netlists in the simulator from an all-zero start, the idle run's two code periods and the last two code periods of the workload run, every pin annotated from the dumps. The ratio falls with the idle power. The full load falls too, by less.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - 1.0 idle (mW)
     - 1.0 full load (mW)
     - 1.1 idle (mW)
     - 1.1 full load (mW)
   * - slow
     - 5.712
     - 36.629
     - 3.938
     - 35.116
   * - ratio, slow
     - 15.6%
     - 
     - 11.2%
     - 
   * - typical
     - 6.762
     - 44.430
     - 4.596
     - 42.586
   * - ratio, typical
     - 15.2%
     - 
     - 10.8%
     - 

In the breakdown (``runs/checks/power_breakdown_slow.txt``), the top's free-running flops and their leaf buffers take 0.221 mW in idle, against 2.301 mW in release 1.0. The tree before the gates (1.718 mW) and the partitions' feeds (0.318 mW) are now the largest parts, as in run r11. The tree before the gates is 0.144 mW larger than in run r11a, whose routing differed (below).

Against run r11a
----------------

Between r11a and this layout only the constraints changed (commit ca3c3fa), which changed the repairs during routing but neither the netlist before the clock tree nor the tree. The routed clock wires changed enough to move the reset synchronizers' clock 0.28 ns earlier, which sets the flat skew.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r11a
     - r12
   * - flat insertion delay / skew (ns)
     - 2.899 / 0.431
     - 2.797 / 0.606
   * - flat setup / hold (ns)
     - +0.504 / +0.063
     - +0.504 / +0.029
   * - idle ratio, slow corner
     - 10.8%
     - 11.2%
   * - top hold cells
     - 5.40%
     - 4.72%

Not run or not judged
---------------------

* The comparison of the top's timing model with flat timing on output arcs was made in run r10 and not repeated.
* The sign-off command left out the kit's extra DRC rules at the top (over 10,000 cells) and density at both levels.
* The bench's CPU time was over 40 s in the top's whole run on the loaded machine; see ``doc/verification.rst``, *Bench time*.
* ``make sim-powerup`` passed in both simulators on this RTL, run apart from the release.
