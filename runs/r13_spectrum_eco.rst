r13 Release 1.2: the spectrum inversion ECO on the routed top
=============================================================

Release 1.2 adds CAPTURE_CTRL to the top by an ECO on the routed top of release 1.1 (`Suwannee-RX integration notes`, section *ECOs*). The 1.1 flow rebuilt the partition and the top unchanged, ``make eco-apply`` applied the patches of ``eco/`` to a copy of the tree, and ``flow/srx_top_spectrum_eco.tcl`` changed a copy of the top's final database in ``build/srx_top_eco``. This record covers the runs that decided the ECO, from commit 4ded902 to the release. The figures below come from ``make signoff SIGNOFF_JOBS=5 THREADS=8`` on an empty build folder at commit 169d80b, run on 15 cores beside a diagnostic mutant run, and from ``make eco-record`` on its result; the release run is given in the README.

What the ECO changed
--------------------

``flow/eco_record.py`` compares the final DEF with the start DEF, and ``flow/eco_paths.tcl`` reports the worst paths through the added cells in the final stage's timing (``make eco-record``)::

    cells_added 50
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_added 50
    nets_removed 0
    nets_rerouted 74 (50 of them with changed pins)
    fill cells 163410 before, 163397 after

.. list-table:: Cells added
   :header-rows: 1
   :widths: 36 12 52

   * - part
     - cells
     - content
   * - CAPTURE_CTRL write decode and staged register
     - 8
     - index decode of 0x003 (three nor4, a nand4, an and4, a nor2), a mux2 and the scan flop ``u_sequencer.capture_ctrl``
   * - the capture's setting
     - 3
     - ``u_sequencer.spectrum_invert``, its hold condition (nand3b) and mux2, loaded in FRAME_WRITE
   * - the frame's setting
     - 8
     - ``u_capture.frame_invert``, its mux2, and six gates of the load condition from the ADC clear, the frame's last sample and the samples between frames (a nand2b on the complement of ``phase_match`` among them)
   * - saturating negation of the Q byte
     - 23
     - eight xnor2, the borrow chain (a nand2, seven o21ai and six or gates) and a nor2b for -128
   * - repair round
     - 8
     - five fanout buffers on nets that the new loads took over the limit of 8, three hold buffers

The three registers joined the existing leaves ``clknet_leaf_14__01210_`` (sequencer) and ``clknet_leaf_26__01215_`` (capture), and the scan chains 41 and 42, each right after a register of the same leaf. Chain 41 now has 586 flops and chain 42 has 587.

.. list-table:: Worst paths through the added cells (final stage, 5% OCV and the uncertainty)
   :header-rows: 1
   :widths: 16 42 30 12

   * - check
     - from
     - to
     - slack (ns)
   * - setup, slow
     - ``u_capture.u_fifo.read_data[9]`` (Q byte, through the negation)
     - ``u_capture.write_data[24]``
     - +1.275
   * - recovery, slow
     - ``u_core_reset.u_sync.q``, through the fanout buffer ``fanout16005``
     - ``u_sequencer.corrected_pad``
     - +3.171
   * - hold, fast
     - ``u_cfg.apply_index[2]``, through a fanout buffer
     - ``u_cfg.g_entry[2].word[44]``
     - +0.133
   * - hold, fast
     - ``u_capture.frame_invert`` (scan path)
     - ``u_sequencer.pass_timer[7]``
     - +0.144
   * - removal, fast
     - ``u_core_reset.u_sync.q``
     - ``u_sequencer.spectrum_invert``, ``u_sequencer.capture_ctrl``
     - +0.712

The repair round found no setup miss and 14 endpoints under the hold margin, the worst at +0.029 ns in the stage's timing on a residual macro's data input. Start cells and nets are marked against repair, so the round buffered only nets of the patch (three hold buffers) and left the others as release 1.1 has them.

Sign-off of the changed top
---------------------------

::

    SIGNOFF PASS srx_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL srx_top_eco (not signed off): 27 passed; failed: coverage, mutants, gatesim, record; open: bench; not applicable: rebuilt, faults

``record`` failed because ``runs/signoff.csv`` had no row for the new configuration, and a run with ``--record`` wrote it (commit of this record). The other four all come from the locked ``config`` case, which writes 1 to target 4 index 0x003 and keeps release 1.1's expected records::

    bench     fail run/test=config,cases=cases: BENCH FAIL record mismatch: queue 0 record 8 word 1 expected 03a50bd7 got 03a50bbe
    gatesim   fail synth/test=config,cases=cases, final/test=config,cases=cases: fails from seed1, seed2, seed3, ones (the same record)
    coverage  error run: run test=config,cases=cases of srx_tb does not pass
    mutants   error run: with no mutant on, run test=config,cases=cases of srx_tb does not pass on the RTL as Yosys reads it

Each stands in ``signoff/pending``. Some report lines of the checks that passed::

    frozen    ports, pins, pin_order, outline, placement, clock_tree: 0 changes (clock_tree: frozen.except allows 3 changes)
    goals     cells_added 50 (at most 200), cells_moved 0 (at most 0), cells_removed 0 (at most 0), nets_rerouted = 124, with no bound
    equiv     8947 of 8947 registers' next states proved equal to the synthesised netlist (of the patched RTL)
    slack     output_setup 0.74086 ns (u_chan1/scan_out[2] to scan_out[10]), hold 0.052315 ns at the fast corner
    clocks    port skew 0.12258 ns (at most 0.5), clock slew 77.4 ps (at most 150)
    ir        drop/VSS 0.16892 % (at most 1.25)
    drc       ran 590 KLayout rules, no marker; lvs compared 196076 instances, 32365 nets and 407 ports
    power     51.08 mW on test=workload at the typical corner
    bench     runs took 74 s in all (beside the own checks)

The sign-off command counts the 50 added nets among the 124 nets it reports as rerouted. The worst setup and hold paths of the whole top are those of release 1.1 (``u_chan1/scan_out[2]`` to ``scan_out[10]``, and a residual macro's data input), so the ECO moved neither figure beyond its last digit.

The runs that decided it
------------------------

The first whole sign-off run of the changed top (commit 4ded902) found three faults of the ECO script. A second legalization moved routed cells of the patch, which left 19 of its nets open at their pins in the extraction. Both sequencer registers joined the leaf of ``epoch_offset``, which then drove 10 sinks against the fanout limit of 8. Cells and nets of the patch shared names, which the gate-level simulators refuse. Commit d4d4349 locks every cell but those of the current round around each legalization, picks the nearest leaf of the register's gate with a sink to spare, and ends the patch's net names in ``_net``.

The gate-level run of ``spectrum`` on the changed top then failed at queue 0, record 7, word 6, while the resynthesized patched RTL passed. The kit has no set flip-flop, so ``phase_match``, which resets to 1, is a flip-flop that holds its complement, and the script had read it as the register itself. The frame's setting was loaded at each frame's first sample instead of between frames. Commit c06a66d reads every register through a check of its reset value and takes the complement by a nand2b; equivalence with the resynthesized patched RTL then passed.

With ``build`` as a plain folder inside the checkout, ``git apply`` in ``build/eco_tree`` took the checkout's paths, skipped every patch and returned 0, so the tree stayed the frozen one and the whole bench passed on the 1.1 RTL. Commit 081efd4 applies the patches with ``patch --fuzz=0``, which fails on any hunk that does not apply.

Tests and mutants
-----------------

In a scratch tree whose ``config`` case held records regenerated by the release 1.2 model, the sign-off command's coverage and mutant checks passed as a diagnostic (lines 99.886%, branches 99.593%, mutants 28 of 30 and 15 of 20 in the control draw), but none of the 50 mutants that it drew lay in the new logic. 70 hand-made mutants of the new logic, in Verilator over all thirteen runs from a start of all ones, left four survivors. Two of them are now caught by the ``spectrum`` run of commit fa8106b, which writes 1 to the engines' index ``0x003`` and writes CAPTURE_CTRL 1 and then 0 at a period start two samples before a frame; the other two have written reasons (`Suwannee-RX verification`, section *Release 1.2*).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - first test patch
     - commit fa8106b
   * - ``spectrum`` run, core cycles
     - 72,348
     - 99,762
   * - hand-made mutants caught by ``spectrum``
     - 64 of 70
     - 66 of 70
   * - caught by any run
     - 66 of 70
     - 68 of 70

``make sim-eco`` at commit fa8106b passed every run in both simulators but ``config``, which fails at queue 0, record 8, word 1 as listed, and ``make test-eco`` ended with the bench open on that run alone.

Views
-----

``make handoff`` wrote the changed top's views, and the same targets wrote release 1.1's from ``build/srx_top`` into a folder of their own for comparison. The LEF abstracts are equal, the pin tables differ only in the DEF that they name, and the constraints written out are equal. In the slow timing model the tables of 348 of the 407 pins changed, all but seven by less than 10 ps; the largest changes are +43 ps on ``scan_out[37]``, whose chain ends on ``u_cfg.apply_index[6]``, now also a load of the new decode, and -33 ps on the setup constraint of ``scan_in[7]``.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1 (r12)
     - release 1.2 (this run)
   * - top setup / hold, sign-off (ns)
     - +0.741 / +0.052
     - +0.741 / +0.052
   * - flat setup / hold (ns)
     - +0.504 / +0.029
     - +0.504 / +0.029
   * - flat insertion delay / skew (ns)
     - 2.797 / 0.606
     - 2.797 / 0.606
   * - idle ratio, slow / typical
     - 11.2% / 10.8%
     - 11.2% / 10.8% (3.941 of 35.123 mW, 4.601 of 42.594 mW)
   * - top flops behind gates
     - 99.5%
     - 99.5% (8,889 of 8,935)
   * - top hold cells
     - 4.72%
     - 4.72%
   * - synthesized top cells
     - 18,217
     - 18,241 (patched RTL, equivalence reference only)
   * - top routed cell area (um2)
     - 802,667
     - 803,380

Not run or not judged
---------------------

* The sign-off command's coverage and mutant checks of the changed top did not run (see ``signoff/pending``). The diagnostic runs in a scratch tree with regenerated ``config`` records are described in `Suwannee-RX verification`, section *Release 1.2*, and are no sign-off.
* The router's repair warned at every stage of release 1.1 and again in the ECO round that switching neighbours could move ``adc_rst_n`` by 0.72 of the supply. No limit of the specification covers crosstalk, and the net was not changed.
