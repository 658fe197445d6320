r07: sign-off of the routed partition
=====================================

``make chan-signoff`` ran the whole sign-off command on the final database of r05 (RTL of 0ab0286), with six cores, in 24 minutes. It was the second whole run. The first, on the layout of the RTL of 2f6fab7, stopped at the bench, because the committed test cases had been regenerated for the reviewed specification before the RTL followed. Every check that reads the bench failed with it::

  fail run/test=workload: BENCH FAIL record mismatch: queue 4 record 0 word 3 expected 00000004 got 00000000

That run also failed ``structure`` on the partition's unread ``scan_mode`` input, which the partition keeps for the common scan port list and which is now allowed with its reason in the configuration. Its layout checks passed.

The second run ended ``SIGNOFF FAIL`` with 26 checks passed and two failed:

.. code-block:: text

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  FAIL  rtl          7 of 8 items passed
          fail sync/core_rst_n: the design's JSON says "sync": true, but core_rst_n resets registers only asynchronously
  FAIL  gatesim      0 of 20 items passed
          fail synth/test=workload: fails from seed2, ones: %Error: srx_meas_transmitter.sv:97: Assertion failed
          in srx_tb.dut.u_meas.g_engine[2].buffer_never_overflows: report buffer of engine 2 overflows

The ``rtl`` failure came from the design description, which called the partition's reset synchronous. It was corrected in 1e86727, and ``signoff run --only rtl`` on the same layout then passed (7 of 7, 21 of 19,880 compare points resting on random cycles). The ``gatesim`` failure is the same on the synthesized and the final netlist. With the seed2 and all-ones power-up states, the transmitter's overflow assertion fires at 40 ns, before the bench first asserts ``core_rst_n``, so it does not come from the layout. It stands in ``signoff/pending``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - first run (2f6fab7)
     - second run (0ab0286)
   * - setup slack, slow corner
     - +0.711 ns
     - +0.697 ns
   * - hold slack, fast corner
     - +0.092 ns
     - +0.099 ns
   * - clock latency (mean, slow)
     - 1.79 ns
     - 1.79 ns
   * - clock skew
     - 0.24 ns
     - 0.13 ns
   * - port skew
     - 0.16 ns
     - 0.07 ns
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
   * - cell area
     - 717,038 um2
     - 740,961 um2
   * - utilization
     - 53.6%
     - 55.3%
   * - power, workload
     - not run
     - 9.37 mW
   * - static IR drop
     - not run
     - 0.91 mV (0.075%)

The run wrote its figures to ``runs/signoff.csv`` (``--record``), so its ``record`` check compared nothing. Not checked: the DRC density rules, since the layout carries fill cells but no metal fill, and the inside of the SRAM, which is the kit's black box. The latest register clock arrival of the final database is 1.95 ns at the slow corner (r05), which leaves about 3.1 ns of the 5.1 ns insertion delay to the top. The flat latency and skew across both levels are for the top's run.
