r10 Release 1.0
===============

Commit 317f168 was cloned into an empty folder, with ``build`` linked to an empty build folder, and ``make release SIGNOFF_JOBS=5 THREADS=8`` ran there from 00:59 to 02:10 on 15 cores. It built both levels from the RTL to GDS, ran ``make signoff`` (the partition's whole sign-off run, then the top's beside the project's own checks), the sign-off command's release run of each level in ``build/signoff_release/``, started once the partition's whole run had ended, and ``make handoff``. Nothing in the clone changed but the own checks' results in ``runs/checks/``, which are committed from it.

Verdicts
--------

::

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/srx_top.toml --release:
    SIGNOFF PASS srx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, because the locked copies are compared from the project's own folder; ``signoff lock`` there reports ``LOCK PASS`` for this commit. The project lists no [[frozen]], [[rebuilt]] or [[fault]] entry.

Some report lines
-----------------

Partition::

    slack     setup/func/slow_1p08V_125C 0.77022 ns, recovery 0.72479 ns (core_rst_n to u_tracker.g_slot[2].frac[6])
    slack     hold at the fast corner 0.10275 ns
    ir        drop/VDD 0.053917 % (at most 1.25)
    goals     die_area_um2 1.6524e+06 (at most 1.68e+06)
    mutants   27 of 30 caught (2 others proved equivalent); control 14 of 20
    coverage  lines 100 %, branches 100 %

Top::

    slack     setup/func/slow_1p08V_125C 0.6188 ns (u_bist.request_address[6] to u_bist.part_bist_addr[22])
    slack     hold 0.048698 ns
    ir        drop/VSS 0.19192 % (at most 1.25), 2.3 mV
    goals     bench_eight_pass_cycles 4560 (at most 4566), die_area_um2 1.0963e+07 (at most 1.12e+07)
    gatesim   synth/test=workload passes from seed1, seed2, seed3, ones (every run, both netlists)
    drc       ran 590 KLayout rules, no marker; lvs 12 items pass; levels srx_chan report says PASS
    mutants   all 29 of 30 caught (2 set aside); control 16 of 20 caught (1 proved equivalent)
    coverage  lines 99.884 %, branches 99.584 % (not srx_canceller.sv:87 and 88)
    power     53.74 mW on test=workload at the typical corner, the partitions at 9.423 mW each from their run

Own checks
----------

Ten of the project's eleven checks pass; the idle power ratio fails (``make signoff`` therefore exits 2 after both PASS verdicts):

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - figure
     - result
   * - flat timing
     - func slow setup +0.396 ns, func fast hold +0.035 ns, every driver with a load annotated
     - pass
   * - clock latency
     - insertion 2.863 ns, skew 0.372 ns (34,859 register clock pins)
     - pass
   * - idle power
     - 15.6% at the slow corner (5.712 of 36.629 mW), 15.2% at the typical corner
     - fail
   * - clock-gated flops
     - 99.9% partition, 95.0% top, 98.7% flat
     - pass
   * - hold cells
     - 0.62% partition, 5.41% top
     - pass
   * - channels and utilization
     - 23.10 um, routed partition 48.5%
     - pass
   * - manufacturability rules
     - 0 trunk wire below Metal4 beyond pin access, 0 shapes on reserved tracks, 0 padding misses, both levels
     - pass
   * - scan shift
     - partition 8 chains, top 48 chains (32 through partition pins), 0 bits wrong
     - pass
   * - reset unknown
     - 544 cycles, 0 control outputs unknown
     - pass

Hand-off
--------

``make handoff`` wrote every view of both levels and its summary passed: GDS (the top's 119.98 MB with the partitions inside, each equal to the partition's own GDS), LEF abstracts held to their DEFs with every reserved Metal5 track open (``check_views.txt``: 0 faults at both levels), Liberty at three corners, netlists with and without physical cells, SPEF per corner, standalone SDC per mode read back in a fresh session with equal slack, and the rules, DRC, LVS and IR summaries. ``make handoff-fault`` fails on its two bad inputs, as in r09.

The top's slow-corner model was compared with the flat timing of the same layout on three output arcs. The model was read into OpenSTA under a wrapper module, with a propagated clock, the SDC's driving cell, 5% derates and 0.01 pF loads; the flat session (``scripts/flat_design.tcl``, both levels with their slow SPEF) used the project's SDC. The arrival at the port after the clock edge at ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - arc
     - model (ns)
     - flat (ns)
     - difference
   * - ``core_clk`` to ``meas_tvalid``
     - 4.252
     - 4.247
     - +0.005
   * - ``core_clk`` to ``meas_tdata[3]``
     - 4.571
     - 4.565
     - +0.006
   * - ``core_clk`` to ``bist_dout[7]``
     - 3.837
     - 3.831
     - +0.006

With an ideal clock the model gives 1.262 ns for the first arc, because OpenSTA then leaves out the model's internal clock latency; a chip team must time the block with propagated clocks. Input arcs were not compared, since the flat session's input delays refer to register clock pins that the model does not have.

Not run or not checked
----------------------

* The idle power ratio misses its target (``signoff/pending``, run r09 for the three attempts).
* Density rules and the kit's extra DRC rules are left out of the release's deck run, as the sign-off command does for a release over 10,000 cells.
* The bench took 34.6 s of simulation in the top's run on a loaded machine, under the 40 s limit.
* The top's surviving mutants (20, 97, 101, 104, 107) are judged equivalent by analysis and simulation, not proved (``doc/verification.rst``). The partition's draw meets its bars (27 of 30, 14 of 20) with nine survivors (7, 16, 18, 92, 93, 102, 104, 105, 109), which were not analysed and have no test of their own yet.
* Only output arcs of the top's model were compared with flat timing, and only at the slow corner.
