r20 Release 2.0
===============

Release 2.0 is commit ede9d05. ``make release`` ran from a clean clone of it, with ``build`` pointing to an empty folder, on 15 cores. It ran ``make signoff``, which built both levels from the RTL, judged the partition and the top with the sign-off command's whole runs and ran the project's own checks on both, then the release runs of both levels and ``make handoff``. It exited 0 after 99 minutes (5,961 s).

::

    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/srx_top.toml --release:
    SIGNOFF PASS srx_top: 31 passed; not applicable: lock, rebuilt, faults
    signoff: exit 0, chan_release: exit 0, top_release: exit 0, handoff: exit 0

.. list-table:: Timeline
   :header-rows: 1
   :widths: 60 20

   * - step
     - end (minutes from the start)
   * - top built (``srx_top.built``)
     - 12
   * - partition's whole run ended
     - 53
   * - partition's release run ended
     - 88
   * - top's whole run and own checks ended, top's release run ended
     - 98
   * - hand-off written
     - 99

A rehearsal of CI at the same commit, with an empty HOME, ran beside the first 23 minutes of this run and passed in 1,392 s.

The clone has no locked copies beside it, so ``lock`` is not applicable there. ``signoff lock`` passes in the project's own checkout.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - setup and hold slack (ns)
     - +0.766, +0.103
     - +0.477, +0.051
   * - coverage, lines and branches
     - 100%, 100%
     - 99.89%, 99.59%
   * - mutants caught, whole run
     - 27 of 30, 14 of 20 control
     - 28 of 30, 15 of 20 control
   * - mutants caught, release run
     - 27 of 30, 14 of 20 control
     - 27 of 30, 15 of 20 control
   * - bench CPU time, whole and release run (s)
     - 56, 56
     - 58, 64
   * - frozen ports, pins, pin order, outline against release 1.3
     - 4 of 4 items
     - 4 of 4 items
   * - power at the workload (mW), static drop
     - 9.478, 0.060%
     - 51.276, 0.189%

The layouts are those of the whole runs of run r19, which recorded ``runs/signoff.csv``: the final DEF of each level is that of the development build byte for byte, and so are the LEF abstracts and timing models of the hand-off.

Own checks
----------

Every own check of ``make checks`` passes (``runs/checks/``). Against release 1.3 (run r18), seven figures are worse, each within its limit:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - figure
     - release 1.3
     - release 2.0
     - reason
   * - top setup slack, sign-off
     - +0.741 ns
     - +0.477 ns
     - The worst path is now the released core reset into ``u_chan0``'s reset pin. The synchronizer's clock arrives at 2.85 ns, at the end of three sg13g2_buf_2 stages below a leaf of the rebuilt tree, and its output passes 20 repair buffers of the reset's fanout to the partition's pin.
   * - flat setup slack
     - +0.504 ns
     - +0.206 ns
     - The same reset path, into ``u_chan0/u_tracker``'s registers.
   * - insertion delay and skew, flat
     - 2.797 ns, 0.606 ns
     - 3.069 ns, 0.697 ns
     - The rebuilt tree reaches some of the hub's registers (the latest is ``u_bist.read_stage[2]``) through chains of small buffers below its leaves, while the partitions' registers arrive from 2.372 ns. The skew is 3 ps under the limit.
   * - ``scan_en`` setup, flat
     - +8.740 ns
     - +3.754 ns
     - Repair strung buffers on the trees of ``scan_en``, which the flow leaves untied so that shift paths get repaired: 68 to 75 stages from the pin to the worst scan enables, against 36 to 44.
   * - top hold buffers
     - 4.72%
     - 5.46%
     - The hold cells that feed the canceller (211 loads against 19), the configuration receiver (126 against 5) and the measurement transmitter (112 against 71) grew with the rebuilt tree and placement.
   * - static drop of the top
     - 0.169%
     - 0.189%
     - The worst point is the west pin-end region, whose VDD reaches the grid only along the channel (B-3).
   * - flops behind clock gates
     - 99.9%, 99.5%, 99.8%
     - 99.2%, 99.0%, 99.1%
     - The 50 spare flops of the partition and 47 of the top are counted as not gated, their clocks being tied.

The partition's utilization rose from 48.5% to 48.9% with the spares, and its idle power ratio and the top's fell (10.8% at the slow corner against 11.2%).

Crosstalk: the router's trial finds no net at either level, so the net that it found at release 1.3's top without naming it, the buffered reset wire, is gone. The worst held-node estimates are 0.323 (partition) and 0.342 (top), and the ADC clock's root net, now the top's worst clock, has 0.312.

``make checks-faults``, run on the development build whose layouts this run repeats, shows every own check failing on its bad input: flat timing (two inputs), clock latency, idle power, gated flops, hold buffers, channels, the manufacturability rules, scan shift (two inputs), the four-state reset run, the scan enable check (two inputs), the clock gate enables, crosstalk (``net423`` at 0.642 of the supply with 0.2 pF added to ``net12474``), port wires and spare cells.

Hand-off
--------

The hand-off summaries of both levels pass, and each level's views now hold its list of spares. Against release 1.3 the pins, pin order, outline and obstructions of both abstracts are the same, and only antenna attributes differ: at 404 of the top's 407 pins and 284 of the partition's 377. The top's pin capacitances fall at the ADC and host ports, from up to 418 fF to under 40 fF, since each port now reaches one buffer near its pin. ``doc/view_changes_2_0_srx_top.rst`` and ``doc/view_changes_2_0_srx_chan.rst`` (``make view-changes``, under these names since release 2.1) give every port's figures, and `Suwannee-RX integration notes`, section *Release 2.0*, what they mean for the chip team.

Not checked
-----------

* The bench's CPU time stays over the sign-off command's wish of 40 s, which the command reports as a note.
* The drop of the pin-end regions under a host stream busier than the bench's is an estimate (B-3).
