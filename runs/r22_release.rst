r22 Release 2.1
===============

Release 2.1 is commit 6584d89. ``make release`` ran from a clean clone of it, with ``build`` pointing to an empty folder, on 15 cores. It ran ``make signoff``, which built both levels from the RTL, judged the partition and the top with the sign-off command's whole runs and ran the project's own checks on both, then the release runs of both levels and ``make handoff``. It ended after 56 minutes, and make exited 2.

.. list-table:: Timeline
   :header-rows: 1
   :widths: 60 20

   * - step
     - end (minutes from the start)
   * - top built (``srx_top.built``)
     - 4
   * - partition's whole run ended
     - 26
   * - partition's release run ended
     - 45
   * - top's whole run and own checks ended, top's release run ended
     - 55
   * - hand-off written
     - 56

The four verdicts are the whole and release runs of each level, in the order that the release log lists them.

::

    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults
    signoff: exit 2, chan_release: exit 0, top_release: exit 0, handoff: exit 0

Both whole runs and both release runs give SIGNOFF PASS. ``make release`` fails all the same (make exits 2), since ``make signoff`` exits non-zero on the project's own checks: the scan enable check (C-12) fails on its size bound of 2,500 tree cells, which cannot be met under the library's fanout limit of 8 (`Suwannee-RX design review`, R-1). Every other own check passes. Release 2.1 is signed off by the sign-off command; one of its own targets is missed.

Earlier attempts
----------------

Two earlier ``make release`` runs failed on the sign-off command's ``record`` check alone, each at the top, and were not releases:

* At commit 2f228a1, both levels' records still held release 2.0's figures (the partition's power 9.478 against 9.743 mW, its setup slack +0.766 against +0.484 ns). The sign-off command's record run (``--record --only size,placement,routing,power,slack``) then wrote both levels' figures from the development build, whose layouts this run repeats byte for byte (commit 2dd287f).
* At commit 2dd287f, the top's power failed: 52.67 mW measured, 13.70 recorded. The top's record run had no partition whole run beside it, so it counted the top's own cells only; in a whole run each ``srx_chan`` instance adds the 9.743 mW of the partition's own run. A record run of the power alone, beside that attempt's finished partition run, wrote 52.67 mW (commit 6584d89). Release 2.0's 51.28 mW is the same sum: its top, rebuilt from commit ede9d05 on this machine, gives 13.37 mW for its own cells in a power run alone, and 4 x 9.478 + 13.37 = 51.28.

A rehearsal of CI at commit 6584d89, with an empty HOME, ran beside this run, from its second minute, and passed in 812 s.

The clone has no locked copies beside it, so ``lock`` is not applicable there. ``signoff lock`` passes in the project's own checkout.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - setup and hold slack (ns), sign-off
     - +0.484, +0.105
     - +0.950, +0.047
   * - coverage, lines and branches
     - 100%, 100%
     - 99.89%, 99.59%
   * - mutants caught, whole run
     - 27 of 30, 14 of 20 control
     - 28 of 30, 15 of 20 control
   * - mutants caught, release run
     - 27 of 30, 14 of 20 control
     - 27 of 30, 15 of 20 control
   * - power at the workload (mW), static drop
     - 9.743, 0.062%
     - 52.67 (13.70 own cells), 0.212%
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - frozen ports, pins, pin order, outline against release 1.3
     - 4 of 4 items
     - 4 of 4 items

The figures of the attempt at 2dd287f, whose layouts equal this run's, agree with the table.

Own checks
----------

``runs/checks/`` holds the reports of this run. The figures of the release's own targets:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - target
     - bound
     - release 2.1
   * - flat insertion delay, skew (C-16's latency targets)
     - 2.90 ns, 0.62 ns
     - 2.828 ns (``u_chan1/u_demodulator.captured[31]``), 0.463 ns; release 2.0 3.069, 0.697 ns
   * - core-clock cells not placed or planned by the tree stage (C-16)
     - none
     - 0 added, moved or resized at either level, 1,288 cells on the partition's clock paths and 1,810 on the top's
   * - cells from ``scan_en`` to an SCE pin, flat (C-12)
     - 12
     - 12 (``u_chan3/u_wipeoff.wiped_q[9]``)
   * - worst SCE slew, slow (C-12)
     - 0.5 ns
     - 0.159 ns
   * - ``scan_en`` tree cells, five instances (C-12)
     - 2,500
     - 5,270, **missed** (963 a partition, 1,418 the top); at least 4,448 are needed under the fanout limit (R-1)
   * - ``scan_en`` shift to capture, flat
     - non-negative
     - setup +18.087 ns, hold +1.423 ns slow, +0.643 ns fast
   * - cells from the synchronizer to a reset pin, flat (C-17)
     - 10
     - 9 (``u_chan2/u_demodulator.memory_write``)
   * - top setup slack
     - +0.70 ns
     - +0.950 ns in sign-off; +0.739 ns in C-17's own timing of the top, worst path ``u_chan0/core_clk`` to ``scan_out[5]``
   * - flat setup slack
     - +0.45 ns
     - +0.535 ns, ``u_correlator.count[0]`` to ``u_correlator.high_i[2][14]`` in ``u_chan1``
   * - recovery, removal (slow)
     - non-negative
     - slow: partition 1.734 / 0.864 ns, top 4.707 / 0.821 ns, flat 3.425 / 0.821 ns; fast: partition 2.825 / 0.329 ns, top 6.166 / 0.291 ns, flat 5.618 / 0.291 ns; no pin negative
   * - pin-end drop, every input toggling each core cycle (C-18)
     - 15 mV
     - 9.47 mV east, 2.79 mV west (estimate); static at the sign-off workload 0.04 mV east and 0.26 mV west, from the sign-off command's VDD map

Against release 2.0 (run r20), these figures are worse, each within its limit:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - figure
     - release 2.0
     - release 2.1
     - reason
   * - partition setup slack, sign-off
     - +0.766 ns
     - +0.484 ns
     - The worst path is ``core_rst_n`` into the test enable of the engine's root clock gate, through the reset tree's root, the gate logic and three levels of the test enable tree (run r21). That gate stands at the root of the clock tree, 1.35 ns ahead of the mean arrival from which the port's budget counts.
   * - flat hold, fast
     - +0.038 ns
     - +0.030 ns
     - SRAM inputs: the clock tree now reaches the SRAMs with less advance over the registers, and hold repair leaves them closer to zero (R-10).
   * - top hold buffers
     - 5.46%
     - 6.18%
     - The same SRAM inputs (R-10).
   * - idle power, slow and typical
     - 10.8%, 10.3%
     - 11.5%, 11.0%
     - The tree keeps the sizes that the tree stage gave it, where release 2.0's route-stage repair shrank the top's buffers (run r21's clock trial, 11.8%). The tree before the gates is 55.7% of the top's own idle power.
   * - partition utilization
     - 48.9%
     - 49.7%
     - The trees of ``scan_en`` and the reset on buf_4, the input buffers sized by load and the setup repair to +0.50 ns (R-8).
   * - static drop of the top
     - 0.189%
     - 0.212%
     - The worst point is now VSS at the core clock's root buffer (2,092, 488 um), moved north to keep ``core_clk``'s port wire within its allowance; the pin-end regions' drop fell from 2.27 to 0.26 mV.
   * - crosstalk estimate, worst top reset net
     - 0.342
     - 0.427 (``net360``)
     - A tie-high net to reset pins of registers without a reset, driven by a sg13g2_buf_1 that repair placed (209 fF). The tie nets' buffering is a listed weakness. 0.8 of the bound is 0.40; two nets stand above it, none over the bound.

The skew, insertion delay, top and flat setup slack, ``scan_en`` setup and the pin-end drop are better than release 2.0's. The router's crosstalk trial finds 5 nets in the partition and 16 at the top and names none.

Each new check fails on release 2.0's layouts; the reports are in ``runs/checks/release_2_0/`` (run r21).

Spare clock trial
-----------------

``make spare-clock-trial``, on the last development build of run r21, whose layouts this run repeats byte for byte: the partition's ``spare_g21_dfrbpq_1_0`` stands 211.4 um from its nearest leaf, and joining its clock adds 28.8 fF to the leaf and delays the leaf's sinks by 0.021 ns; the top's ``spare_west_dfrbpq_1_0`` stands 1,175.6 um from its leaf, and adds 107.8 fF, a slew of 0.245 ns against 0.079 and 0.155 ns at the leaf's sinks. Neither moves the level's register window, so the skew of 0.463 ns stands; the margin under the specification's 0.7 ns is 237 ps.

Hand-off
--------

``make handoff`` wrote both levels' views and spare lists. The views' changes against release 2.0 are in ``doc/view_changes_2_1_srx_top.rst`` and ``doc/view_changes_2_1_srx_chan.rst`` (``make view-changes``), from the development build whose layouts this run repeats, and `Suwannee-RX integration notes`, section *Release 2.1*, says what they mean for the chip team.

Not checked
-----------

* The scan enable tree's size bound (C-12) is missed, and cannot be met (R-1).
* The pin-end drop is an estimate from a resistor network of the layout's supply wires (C-18), not the sign-off grid analysis.
* The crosstalk figures are estimates of a one-node model; no limit of the specification covers crosstalk.
