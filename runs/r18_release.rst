r18 Release 1.3
===============

Release 1.3 is commit a98c7df. ``make release`` ran from a clean clone of it, with ``build`` pointing to an empty folder, on 15 cores. It ran ``make signoff``, which rebuilt release 1.1's partition and top, applied the spectrum ECO of release 1.2 and the reset ECO of release 1.3, judged the partition and the changed top with the sign-off command's whole runs and ran the project's own checks on the changed top. The release runs of both levels and ``make handoff`` followed. It exited 0 after 98 minutes (5,879 s).

::

    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff run signoff/srx_chan.toml --release:
    SIGNOFF PASS srx_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/srx_top_eco.toml --release:
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff: exit 0, chan_release: exit 0, top_release: exit 0, handoff: exit 0

The clone has no locked copies beside it, so ``lock`` is not applicable there. ``signoff lock`` passes in the project's own checkout.

A first attempt at commit 2c11242 stopped the top's release run at every layout item, because ``build/srx_top_reset_eco/6_final.def`` did not exist when it started. ``eco-gds`` named the reset ECO's GDS through a make variable that was set only further down in ``flow/eco.mk``, so it asked for ``/6_final.gds`` and failed, and ``make signoff`` marked the top as built without the reset ECO's layout. The development build had the layout already and never showed it. Commit a98c7df sets the variable first, and this run built the reset ECO inside ``make signoff`` as intended. Its layout is the development build's byte for byte (the same final DEF).

Timeline
--------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - end (minutes from the start)
   * - release 1.1 top, spectrum ECO and reset ECO built (``srx_top.built``)
     - 10
   * - partition's whole run ended
     - 50
   * - changed top's release run and whole run ended, own checks ended
     - 96 and 97
   * - hand-off written
     - 98

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - changed top
   * - setup and hold slack (ns)
     - +0.725, +0.103
     - +0.741, +0.052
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
     - 58, 61
     - 69, 72
   * - ECO goals against release 1.1
     -
     - cells_added 51 of at most 55, cells_moved 0, cells_removed 0, nets_rerouted 147
   * - frozen ports, pins, pin order, outline, placement, clock tree
     -
     - 0 changes each
   * - equivalence to the patched RTL
     - 6,525 of 6,525 registers
     - 8,947 of 8,947 registers, 103 of 103 outputs

Every own check of ``make checks-eco`` passes (``runs/checks_eco/``), the crosstalk check at both levels among them. Flat timing, clock latency, idle power, gated flops, hold buffers, channels, scan shift, scan enable and the manufacturability rules give release 1.2.1's figures. The crosstalk check's figures at the release:

::

    crosstalk_srx_chan.txt
    figure  router: trial repair on build/srx_chan/6_final.odb at the slow corner finds 0 nets at risk and names 0
    figure  held node: 2483 nets judged at slow and fast (1230 reset, 1253 clock), 0 over their bound, 0 above 0.8 of it
    figure  reset: worst 0.320 of the supply (net279 at slow), 8 nets above half their bound
    figure  clock: worst 0.168 of the supply (clknet_4_4_0__00036_ at fast), 0 nets above half their bound
    crosstalk_srx_top.txt
    figure  router: trial repair on build/srx_top_reset_eco/6_final.odb at the slow corner finds 1 nets at risk and names 0
    figure  held node: 3637 nets judged at slow and fast (1788 reset, 1849 clock), 0 over their bound, 0 above 0.8 of it
    figure  reset: worst 0.366 of the supply (net1256 at slow), 57 nets above half their bound
    figure  clock: worst 0.303 of the supply (clknet_0__01220_ at fast), 2 nets above half their bound

``make checks-crosstalk-fault``, run in the release clone after the release, shows the check failing on its two bad inputs:

::

    crosstalk_release_1_2_1: fails on its bad input
      figure  router names adc_rst_n (reset): may move by 0.72 of the supply
    crosstalk_coupled: fails on its bad input
      figure  over its bound: net1256 (reset): 0.577 of the supply at fast (0.570 at slow), bound 0.50

Hand-off
--------

The hand-off summaries of both levels pass. The partition's views equal release 1.2.1's. The changed top's constraints equal release 1.2.1's byte for byte. Its LEF abstract differs only in the seven antenna lines of ``adc_rst_n``, which now reaches one buffer gate (ANTENNAGATEAREA 1.4508 in place of 0.1807, and no partial metal area on Metal5 in place of 249.282 um2). The timing models and the netlists differ as `Suwannee-RX integration notes`, section *Release 1.3*, gives. The models of this run equal those of the development build.

Not checked
-----------

* The release run did not run ``make checks-faults`` as a whole. Only the crosstalk check's faults ran after it.
* The bench's CPU time stays over the sign-off command's wish of 40 s, which the command reports as a note.
* The LEF abstract is not release 1.2.1's byte for byte, for the reason above.
