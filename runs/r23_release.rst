r23 Release 2.1.1: CAPTURE_CTRL in the period status record, a metal-only change on release 2.1
================================================================================================

Release 2.1.1 sends CAPTURE_CTRL bit 0 in bit 24 of the period status record's word 0 (`Suwannee-RX interface`, section *Measurement stream*), as a change in the metal of release 2.1's routed top. Release 2.1's RTL, scripts and test cases stay as they are and ``make`` rebuilds its layouts. The RTL and test changes are the patches ``eco/0001-capture-status-rtl.patch`` and ``eco/0002-capture-status-test.patch``, which ``make eco-tree`` applies to a copy of the checkout, and the layout change is ``flow/srx_top_status_eco.tcl`` on a copy of the top's final database in ``build/srx_top_eco``. The changed top has its own sign-off configuration, ``signoff/srx_top_eco.toml``.

The gate change
---------------

Synthesis keeps every register as written, so release 2.1's top holds the register of word 0 bit 24 with its input on a tie net, and its output already reaches the transmitter's word selection. The change moves one pin and adds no cell:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - pin
     - release 2.1
     - release 2.1.1
   * - ``u_sequencer.status_words[24]$_DFF_P_`` (sg13g2_sdfrbpq_1) D
     - ``net5``, driven by ``rebuffer5`` (sg13g2_buf_1) on the buffered tie net of a sg13g2_tielo
     - ``u_sequencer.capture_ctrl``, the Q of ``u_sequencer.capture_ctrl$_DFFE_PP0P_``
   * - ``rebuffer5`` X
     - five register inputs of constant record fields
     - four

The register sits 193 um north and 12 um west of CAPTURE_CTRL's register in the column. The first RTL patch read CAPTURE_CTRL in the transmitter as word 0 left it, without a register. Equivalence compares register by register, and the layout stores the bit in that register, so the patch was changed to store it with the record (design review, M-1). Both send the same bit, since no write to CAPTURE_CTRL can come between the record's formation and its last beat (M-3).

The route
---------

The trials on copies of the start database decided how the two nets are routed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - route
     - result
   * - incremental global route, then the detailed route
     - the session took off the tie net's wires, and CAPTURE_CTRL's net came back routed anew, without its three Metal5 wires and their Via4 cuts
   * - the detailed route alone
     - the router kept both nets' wires and joined the branch to CAPTURE_CTRL's Metal5 wire, with a new Metal5 piece and two new Via4 cuts
   * - the detailed route alone, CAPTURE_CTRL's net held to Metal2 to Metal4
     - the router routed the whole net again below Metal5, taking off its Metal5 wires
   * - the detailed route alone, with obstructions on Via4 in a box 60 um around the net's cells and holes round the 1,955 cuts already there (``flow/eco_keepout.py``)
     - the branch on Metal1 to Metal4 alone, both nets' other wires kept, no router violation, wiring fault or antenna violation

The stage uses the last. The obstructions are taken out before the database is written, and the router's own antenna cure is left out, since it may place diodes. The route took 6 s and repeats byte for byte.

``make eco-record`` compares the final DEF with release 2.1's (``flow/eco_record.py``)::

    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_added 0
    nets_removed 0
    nets_rerouted 2 (2 of them with changed pins)
    fill cells 160404 before, 160404 after, 0 changed or gone
    layers Via1 +1 -1, Metal2 +1 -2, Via2 +1 -2, Metal3 +3 -1, Via3 +5 -0, Metal4 +6 -0

The two rerouted nets are the two whose pins change, ``net5`` and ``u_sequencer.capture_ctrl``. The sign-off command's ``frozen`` check agrees: ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` with 0 changes, no change on Via4, Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2, and the goals 0 cells added, removed, resized and moved and 2 nets rerouted (at most 2).

Slack of the changed paths
--------------------------

From ``make eco-record`` (``flow/eco_paths.tcl``), on the final stage's extracted parasitics with 5% OCV and the uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - corner
     - setup (ns)
     - hold (ns)
   * - ``capture_ctrl`` to ``status_words[24]``, the new path
     - slow
     - +5.834
     - +0.724
   * - the same
     - fast
     - +6.622
     - +0.217
   * - ``capture_ctrl`` to ``spectrum_invert``, its old load
     - slow
     - +5.690
     - +0.969
   * - ``capture_ctrl`` to ``own_data[18]`` (scan path)
     - fast
     - +6.622
     - +0.171

CAPTURE_CTRL's net went from three loads and 0.030 pF to four loads and 0.071 pF at the slow corner, and the slew at its register's output from 0.179 to 0.453 ns. The whole top's worst setup and hold are release 2.1's (+0.950 and +0.047 ns in sign-off).

Spare cells
-----------

The change uses no spare, so both levels' spare lists are release 2.1's and the spare check (C-15) judges every spare as unused, with the same 47 groups, 1.21% and 240 um at the top. A trial on a copy of the changed top (``make spare-use-trial``, ``flow/spare_use_trial.tcl``) put the nearest spare sg13g2_buf_1, ``spare_g21_buf_1_0`` of group g21 at (2,275.68, 1,470.42) um, 162.9 um (Manhattan, pin to pin) from the register's input, between the two registers: its input left its group's tie net ``spare_g21_tielo_0_net`` for CAPTURE_CTRL's net and its output drove a new net to the register. Routed in the same way, it gave no wiring fault, antenna or router violation, and shapes on Metal1 to Metal4 and Via1 to Via3 only (``Via1 +3 -2, Metal2 +5 -2, Via2 +3 -2, Metal3 +7 -3, Via3 +5 -1, Metal4 +3 -1``). Its path had +6.219 ns setup at the slow corner and +0.149 ns hold at the fast corner, on nominal parasitics (estimate). The trial layout was not judged by sign-off.

Partition
---------

The partition is release 2.1's. A GDS holds the time at which it was written, and two builds of one layout differ in 844 bytes of the BGNLIB and BGNSTR dates, so ``flow/gds_sum.py`` takes the checksum with those dates set to zero. The partition built at release 2.1's commit (6584d89) in a worktree of its own gives ``4cd45d6fe9424b091b1230b959db605669bc45c6cadd5ef66698564edc1cc31b``, which ``signoff/start/srx_chan_release_2_1.gds.sha256`` keeps, and ``make check-chan-gds`` holds every build to it. It fails on a copy with one byte changed (``make check-chan-gds-fault``).

Review
------

The change was worked through its first routed layout before its sign-off runs (`Suwannee-RX design review`, section *Metal-only change of release 2.1.1*, M-1 to M-7). The two faults, the first RTL patch and the first routes, were fixed before the sign-off runs.

Tests
-----

The test patch's runs, comparison and hand-made mutants are given in `Suwannee-RX verification`, section *CAPTURE_CTRL in the period status record*. The new run ``capture_status`` fails on release 2.1's RTL in both simulators at ``queue 4 record 0 word 0 expected 11010000 got 10010000``. The sign-off command's mutant draws on the patched RTL hold no mutant of the changed line. Their survivors lie elsewhere (a transmitter clock gate's enable stuck at 1, an engine's ``tracker_busy`` stuck at 1, a divider's done flag without reset), which are classes of the known gaps and no weakness of the change, and the 28 hand-made mutants of the line are all killed or equivalent.

Release run
-----------

Release 2.1.1 is commit 586900b. ``make release`` ran from a clean clone of it, with ``build`` pointing to an empty folder, on 15 cores. It ran ``make signoff``, which built both levels of release 2.1, checked the partition's GDS against release 2.1's, made the change, ran the partition's and the changed top's whole runs and the project's own checks on the changed top, then the release runs of both and ``make handoff`` from the changed top. It ended after 45 minutes (2,709 s), and make exited 0.

.. list-table:: Timeline
   :header-rows: 1
   :widths: 60 20

   * - step
     - end (minutes from the start)
   * - release 2.1's top built and changed (``srx_top.built``)
     - 6
   * - partition's whole run ended
     - 21
   * - partition's release run ended
     - 36
   * - changed top's whole run and own checks ended
     - 44
   * - changed top's release run ended
     - 45
   * - hand-off written
     - 45

::

    srx_chan GDS 4cd45d6fe9424b091b1230b959db605669bc45c6cadd5ef66698564edc1cc31b, release 2.1 4cd45d6fe9424b091b1230b959db605669bc45c6cadd5ef66698564edc1cc31b
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_chan: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS srx_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    signoff: exit 0, chan_release: exit 0, top_release: exit 0, handoff: exit 0

Every one of the 23 own checks passes on the changed top (``runs/checks/``, from this run). The layouts equal those of the development build byte for byte (final DEF of the partition, of release 2.1's top and of the changed top). The clone has no locked copies beside it, so ``lock`` is not applicable there; ``signoff lock`` passes in the project's own checkout. Some lines of the changed top's whole run::

    frozen    12 of 12 items passed: base_layers, ports, pins, pin_order, outline, clock_tree 0 changes; Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 0 changes
    goals     cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 2 (at most 2)
    equiv     6 of 6 items passed, against the patched RTL's synthesis
    mutants   28 of 30 and 15 of 20 caught (27 of 30 in the release run)
    coverage  lines 99.9%, branches 99.6%
    power     52.67 mW at the typical corner, each srx_chan with the 9.743 mW of its own run

The first whole run of the changed top, on the development build, failed only ``record``: ``runs/signoff.csv`` still held release 1.2.1's rows of ``srx_top_eco`` (803,382 um2, 51.08 mW, +0.741 ns). A record run of the figures' checks, with the partition's whole run beside it, wrote them (commit a328a5e).

A rehearsal of CI at commit 586900b, from a clean clone with an empty HOME, ran beside this run from its start and passed in 724 s. ``make test-eco`` takes about 20 s of it.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (r22)
     - release 2.1.1 (r23)
   * - cells added, removed, resized, moved against release 2.1's top
     - not applicable
     - 0, 0, 0, 0
   * - nets rerouted, masks changed
     - not applicable
     - 2; Metal1 to Metal4, Via1 to Via3
   * - setup / hold, partition (ns)
     - +0.484 / +0.105
     - +0.484 / +0.105
   * - setup / hold, top (ns)
     - +0.950 / +0.047
     - +0.950 / +0.047
   * - flat setup / hold (ns)
     - +0.535 / +0.030
     - +0.535 / +0.030
   * - insertion delay, skew (ns, flat)
     - 2.828, 0.463
     - 2.828, 0.463
   * - ``scan_en`` tree cells, bound
     - 5,270, 2,500 (missed)
     - 5,270, 5,603.4
   * - top power at the workload (mW, sign-off)
     - 52.67
     - 52.67
   * - idle power, slow / typical
     - 11.5% / 11.0%
     - 11.5% / 11.0%
   * - static IR drop, partition / top
     - 0.062% / 0.212%
     - 0.062% / 0.212%
   * - crosstalk trial, worst reset / clock estimate (top)
     - 16 found, 0 named; 0.427 / 0.289
     - 16 found, 0 named; 0.427 / 0.289
   * - synthesized top cells
     - 18,251
     - 18,241 (patched RTL)
   * - bench runs of the top, core cycles in the gate enable check
     - 13, 1,286,467
     - 14, 1,375,437
   * - spare cells used
     - none
     - none
   * - ``make release``
     - exit 2 (C-12), 56 minutes
     - exit 0, 45 minutes

Not checked
-----------

The spare trial's layout was not judged by sign-off. Release 2.1's top was not signed off again at this commit: its whole run of run r22 stands. Its final DEF in this run equals the development build's byte for byte, and the partition's GDS equals release 2.1's by checksum, but no file of run r22's top was kept to compare with. The scan patterns were not regenerated.
