r26 Release 2.2: the change's own targets, and the missed skew target listed
==========================================================================

Release 2.2 was first built at commit 4a9a543 (run r25). Its CAPTURE_CTRL change was judged by a configuration that held the changed top to release 1.3's outline, ports, pins and pin order and set no goal, so nothing judged what the change alters. Commit 504ebf6 judges the change against the routed top before it again, and lists the clock latency check's miss of the own skew target in ``signoff/pending``. No design, flow setting or constraint changed. The change script's comments changed, and its stage gives the same DEF, netlist, parasitics and GDS as before.

``make release`` ran from a clean clone of commit 504ebf6, with an empty build folder, on 15 cores, in 52 minutes (3,123 s). The top's and the partition's final DEF, the changed top's DEF, netlist and parasitics equal those of the development build byte for byte, and the changed top's GDS gives the same checksum with its header dates zeroed. Every own check's report gives run r25's figures.

The change's targets
--------------------

``signoff/srx_top_eco.toml`` starts from ``build/srx_top/6_final.def`` and keeps base layers, clock tree, ports, pins, pin order and outline, with goals of 0 cells added, removed, resized and moved and at most 4 nets rerouted. No wiring layer is frozen, because every mask of release 2.2 is new. From the release run::

    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    base_layers 0 changes, clock_tree 0 changes, ports, pins, pin_order, outline 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
    nets_rerouted 4 (at most 4)

Two of the four nets are the change's own: the tie net ``net5`` loses the register input and ``u_sequencer.capture_ctrl`` gains it. The DEFs before and after the change show why the other two move. The router took CAPTURE_CTRL's Via4 cut from (2,210.770, 1,422.960) to (2,188.775, 1,422.120), the site of a cut of ``_01339_``, where the change's Via4 keepout leaves a hole, and laid its Metal5 wire on that net's track at y = 1,422.120 um. It then rerouted ``_01339_`` through a new cut at (2,210.770, 1,422.540), next to the site that CAPTURE_CTRL's cut left, and ``u_sequencer.period_passes[2]``, whose Metal5 wire on the same track and three Via4 cuts lay beside the moved wire, on Metal2 to Metal4 alone.

The top before the change is held to release 1.3's interface in the same run by its own ``frozen`` check (``make top-frozen``)::

    PASS  frozen       4 of 4 items passed
    SIGNOFF PARTIAL srx_top (not signed off): 1 passed; not run: ...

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

The record check passes (21 of 21 figures within 2% of ``runs/signoff.csv``, all equal to run r25's). The signoff step exits 2 because the clock latency check fails on the release's own target, which now stands in ``signoff/pending``::

    figure  skew 0.655 ns, from 2.067 ns at u_chan3/u_demodulator.u_symbols.u_macro/A_CLK
    result  FAIL
    note    skew 0.655 ns over the target of 0.62 ns

Release 2.2 is therefore not signed off. Both levels give SIGNOFF PASS, and every limit of the specification is met. The other 22 own checks pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run r25 (4a9a543)
     - run r26 (504ebf6)
   * - the change's frozen items
     - outline, ports, pins, pin order against release 1.3
     - base layers, clock tree, ports, pins, pin order, outline against the top before the change
   * - the change's goals
     - none
     - 0 cells added, removed, resized, moved; 4 of at most 4 nets rerouted
   * - the top's interface against release 1.3
     - judged on the changed top
     - judged on the top before the change (``make top-frozen``)
   * - ``signoff/pending``
     - empty
     - the clock latency check's own target
   * - sign-off figures
     - setup +1.056 ns, hold +0.035 ns, power 52.69 mW (top)
     - the same
   * - clock latency check
     - skew 0.655 ns, insertion 2.722 ns
     - the same

CI
--

The rehearsal of CI ran ``.ci/run`` from a clean clone of 20aa896, the records' commit, with an empty HOME, and passed in 635 s.

Not checked
-----------

* The layouts of this run were compared with the development build, not with run r25's, which this machine no longer holds. The sign-off figures and every own check's figures equal r25's.
* No signed-off layout has a spare in use, and a spare flop's clock on its nearest leaf can break the skew limit (K-4, K-7).
