r25 Release 2.2: the rebuilt top clock tree, with release 2.1.1's change
=========================================================================

``make release`` ran from a clean clone of commit 4a9a543, with an empty build folder, on 15 cores. It rebuilt the partition (release 2.1's) and the top from their sources, built the top's clock tree as run r24 decided, applied the CAPTURE_CTRL change to the top, ran the sign-off command's whole and release runs of ``srx_chan`` and ``srx_top_eco``, the project's own checks on the changed top and the hand-off. It took 53 minutes (3,196 s), with a rehearsal of CI from another clean clone beside it for 15 of them. The layouts, netlists, parasitics and hand-off views equal those of run r24's development build byte for byte, the GDS files apart from the dates in their headers, and every own check's report equals r24's but for its time and read lines.

Sign-off
--------

::

    signoff: exit 2
    chan_release: exit 0
    top_release: exit 0
    handoff: exit 0
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults

The partition's GDS equals release 2.1's by the checksum with the header dates zeroed (``make check-chan-gds``)::

    srx_chan GDS 4cd45d6fe9424b091b1230b959db605669bc45c6cadd5ef66698564edc1cc31b, release 2.1 4cd45d6fe9424b091b1230b959db605669bc45c6cadd5ef66698564edc1cc31b

The changed top's release run passes every check, the record among them (21 of 21 figures within 2% of ``runs/signoff.csv``), and ``frozen`` holds the outline, ports, pins and pin order to release 1.3's start view::

    figures: synth_cells=18241 cell_area_um2=8.5096e+05 wire_length_um=5.5708e+06 power_mw=52.688 period_ns=7.299 setup_slack_ns=1.0557 hold_slack_ns=0.035123

The signoff step exits 2 because one own check fails, on the release's own target alone (``runs/checks/clock_latency.txt``)::

    figure  insertion delay 2.722 ns at u_chan0/u_demodulator.captured[31]$_DFF_P_/CLK
    figure  skew 0.655 ns, from 2.067 ns at u_chan3/u_demodulator.u_symbols.u_macro/A_CLK
    figure  34894 clock pins: 34862 of registers and 32 of macros, 26100 of them in partitions
    figure  registers alone: insertion delay 2.722 ns, skew 0.406 ns (not judged)
    note    skew 0.655 ns over the target of 0.62 ns

The other 22 own checks pass. Against release 2.1.1 (run r23):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1.1
     - release 2.2
   * - skew over every sink, flat
     - 0.850 ns (judged over registers: 0.463 ns)
     - 0.655 ns
   * - insertion delay, flat
     - 2.828 ns
     - 2.722 ns
   * - top setup / hold, sign-off
     - +0.950 / +0.047 ns
     - +1.056 / +0.035 ns
   * - flat setup / hold
     - +0.535 / +0.030 ns
     - +0.535 / +0.027 ns
   * - top hold cells
     - 3,819 (6.18%)
     - 4,476 (7.21%)
   * - idle power, slow
     - 11.5%
     - 11.4%
   * - top static IR drop
     - 0.212%
     - 0.197%
   * - top power, typical, workload
     - 52.67 mW
     - 52.69 mW
   * - top final cells
     - 34,555
     - 35,003
   * - the change's nets routed again
     - 2
     - 4 (2 with changed pins)

CI
--

The rehearsal of CI ran ``.ci/run`` from a clean clone of 4a9a543 with an empty HOME, beside the release run, and passed in 888 s.

Not checked
-----------

* The release's own skew target of 0.62 ns is missed (0.655 ns, design review K-1).
* No signed-off layout has a spare in use, and a spare flop's clock on its nearest leaf can break the skew limit (K-4, K-7).
