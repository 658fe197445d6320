r11 Idle power: where it went, and the top's control registers behind gates
============================================================================

Release 1.0 missed the idle power target: 5.712 mW against 36.629 mW at full load at the slow corner, 15.6% against 15%. The power check was extended to write every cell's share of the same gate-level runs (the final netlists in the simulator from an all-zero start, the idle run's two code periods and the last two code periods of the workload run, every pin annotated from the dumps), and ``scripts/power_breakdown.py`` sorts the shares by part of the clock structure. The 1.0 figures come from the release build of commit 317f168, the others from ``make top-gds`` at eight router threads on the unchanged partition, followed by ``checks-power``, ``checks-clock-latency``, ``checks-clock-gates`` and ``checks-hold-buffers``.

Breakdown of release 1.0
------------------------

Of the 5.712 mW idle, the top's own cells took 4.849 mW and each partition 0.216 mW. In the top, the 446 flops on the free clock and the buffers that fed only them took 2.301 mW, and the tree before the gates another 1.490 mW.

.. list-table:: Idle and full-load power of the top's own cells, slow corner (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part
     - 1.0 idle
     - 1.0 full load
     - r11a idle
     - r11a full load
   * - clock tree before the gates
     - 1.490
     - 1.490
     - 1.574
     - 1.574
   * - partition clock feed (two 16x buffers each)
     - 0.321
     - 0.321
     - 0.316
     - 0.316
   * - clock gates
     - 0.202
     - 0.215
     - 0.229
     - 0.248
   * - gated clock buffers
     - 0.086
     - 1.181
     - 0.095
     - 1.345
   * - gated flops
     - 0.199
     - 3.686
     - 0.227
     - 3.907
   * - leaf buffers of free-running flops
     - 1.300
     - 1.300
     - 0.154
     - 0.154
   * - free-running flops
     - 1.001
     - 1.034
     - 0.062
     - 0.063
   * - ADC clock tree and flops
     - 0.115
     - 0.115
     - 0.124
     - 0.124
   * - data logic
     - 0.090
     - 1.458
     - 0.091
     - 1.388
   * - leakage
     - 0.047
     - 0.048
     - 0.046
     - 0.047
   * - top's own cells
     - 4.849
     - 10.846
     - 2.918
     - 9.165

In each partition (``u_chan0``, the others within 0.03 mW at full load), the idle 0.216 mW went to the buffers that feed the five strobe registers (0.110 mW, a chain of 14 that the tree builder added to match their latency to the gated branches), leakage (0.040 mW), the five strobe registers (0.012 mW) and the tree from the pin to the root gate (0.017 mW). The partition did not change in this run.

RTL change
----------

The top's control registers were put behind 14 clock gates, the pass sequencer's 137 first (commit 7945c82, with the failing power check as its reason). Each enable is every condition under which a register behind the gate can change, with reset and ``scan_en`` added. Port strobe registers, synchronizers and the ADC domain stay on the free clock, 46 of the top's 8,932 flops. A review of the change (``doc/design_review.rst``, C-1 to C-12) found no fault.

.. list-table:: Figures of the first layout with the change (r11a) against release 1.0
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.0 (r10)
     - r11a
   * - idle / full load, slow corner (mW)
     - 5.712 / 36.629, 15.6%
     - 3.781 / 34.947, 10.8%
   * - idle / full load, typical corner (mW)
     - 6.762 / 44.430, 15.2%
     - 4.399 / 42.372, 10.4%
   * - flops behind gates, top / flat
     - 95.0% / 98.7%
     - 99.5% / 99.8%
   * - top setup / hold after the routed repair (ns)
     - +0.619 / +0.049
     - +0.668 / +0.063
   * - flat insertion delay / skew (ns)
     - 2.863 / 0.372
     - 2.899 / 0.431
   * - top hold cells, share of cell area
     - 5.41%
     - 5.40%

The idle power fell by 1.931 mW and the full load by 1.682 mW, so the ratio fell with the idle power, not through a higher full load. The free-running flops and their leaf buffers fell from 2.301 to 0.216 mW.

Gates at the hub's center (r11b, not kept)
------------------------------------------

After the change, the tree before the gates is the largest part of the idle power (1.574 mW, 54% of the top's). The 134 core clock gates other than the SRAMs' were placed together at the middle of the hub before the tree was built, so that the wires across the center column would run behind them. The tree still had to reach the 16 SRAM gates in their rows, the free-running flops at the ports and the partitions' feeds, and its part before the gates grew to 1.761 mW. Skew rose with the longer gated branches.

.. list-table:: r11a against r11b
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r11a, gates beside their registers
     - r11b, gates at the hub's center
   * - idle / full load, slow corner (mW)
     - 3.781 / 34.947, 10.8%
     - 3.976 / 35.163, 11.3%
   * - idle / full load, typical corner (mW)
     - 4.399 / 42.372, 10.4%
     - 4.641 / 42.641, 10.9%
   * - clock tree before the gates, idle (mW)
     - 1.574
     - 1.761
   * - flat insertion delay / skew (ns)
     - 2.899 / 0.431
     - 2.810 / 0.563
   * - top setup / hold after the routed repair (ns)
     - +0.668 / +0.063
     - +0.708 / +0.031
   * - top hold cells
     - 5.40%
     - 4.96%

Merging gates that share one enable would not pay either: the only such pairs are each SRAM's own gate and the gate of its read data register, which are kept apart so that the SRAM's clock can be fed from higher in the tree (run r09). The gates stay beside their registers.

Next cause
----------

The target is met with 4.2 points to spare, so no further change was made. The next causes in the breakdown are the tree before the gates (1.574 mW, which reaches 146 gates and the SRAM rows), the partitions' clock feeds (0.316 mW) and, in each partition, the chain of 14 buffers that pads the five strobe registers (0.44 mW for the four).

Not run
-------

The sign-off command and the scan shift, reset and manufacturability checks were not run on r11b. The power check's breakdown was not run on the partition's variants, since the partition did not change.
