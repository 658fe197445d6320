r17 Input buffer of adc_rst_n and its wire spaced from adc_clk
==============================================================

Run r15 found one crosstalk risk on the routed changed top of release 1.2.1. The pin of ``adc_rst_n`` drove 1,315 um of unbuffered Metal5 through the west channel, two tracks from ``adc_clk`` for 1,246 um, with 42% of its capacitance coupled to that clock, and the router's repair gave it 0.72 of the supply. This run makes the fix that r15 planned, an ECO with cells on the final database of the spectrum ECO, and judges it with the new crosstalk check (`Suwannee-RX design review`, C-13). The partition, the RTL, the constraints and the tests are those of release 1.2.1.

The change
----------

``flow/srx_top_reset_eco.tcl`` is a stage of its own in ``build/srx_top_reset_eco``. It starts from a copy of ``build/srx_top_eco/6_final.odb``, and ``flow/eco.mk`` then runs the frozen fill and final stages on its result.

* One sg13g2_buf_16, ``eco_adc_reset_input``, stands in the first site of the west channel's row ``ROW_352``, at (9.60, 1,341.90) in orientation N. The port net ``adc_rst_n`` now reaches only its input, and its output net ``eco_adc_reset_input_net`` takes the two old loads, the first buffer at the channel's mouth (``rebuffer12876``) and the antenna diode beside it. Neither load moved or changed size.
* The channel's hard placement blockage, (9.60, 1,337.70) to (1,258.56, 1,360.80), is replaced by three blockages that leave out the buffer's site alone.
* Both nets of the reset lose their wires, and the incremental global route and the router wire them again. The buffer's net gets a routing rule of six times the spacing on Metal2 to TopMetal1, and the router took it onto Metal3 at y = 1,355.34 um, well away from ``adc_clk``'s Metal5 run at y = 1,347.36 um. The stub from the pin to the buffer keeps the default rule. A first version gave the stub the wide rule too, and the router then moved the pin-access jogs of ``adc_data_q[2]``, ``adc_data_q[4]``, ``adc_data_q[6]`` and ``adc_data_valid`` beside the pin, which changed those pins' antenna figures in the abstract. The Metal5 tracks reserved for the chip carry routing blockages, so no part of the new wires lies on one.
* No timing repair runs, so no other cell is added. The router's first pass left 37 markers, which its second pass cleared.

.. list-table:: Why sg13g2_buf_16 and six times the spacing
   :header-rows: 1
   :widths: 30 70

   * - choice
     - reason
   * - buffer sg13g2_buf_16
     - The router's figure follows the strength of the wire's driver (run r15): 0.72 with the stated sg13g2_buf_4 outside the pin, 0.66 with sg13g2_buf_8, and no net named with sg13g2_buf_16, also in r15's trial of a buffer at this site. In the kit's slow Liberty its delay slope against load is 0.28 kOhm (rise), a quarter of sg13g2_buf_4's 1.10 kOhm, and its limit of 4.8 pF is far above the wire's 0.12 pF. Its input adds 15.9 fF at the pin, against the 169.6 fF that the pin drove before. It is the kit's largest buffer and fits 25 free sites.
   * - spacing six times the minimum
     - r15's trials routed the reset alone under three, six and ten times the spacing. Three times took it to Metal3 beside ``adc_data_q[5]`` with 60.2 fF of coupling (share 0.40). Six times left 0.4 fF (share 0.003) and ten times 0.2 fF, for 31 um more wire and more vias. Six is the least multiple tried that removes the coupling.

Results
-------

The ECO record (``build/srx_top_reset_eco/eco_record.txt``, against release 1.2.1's layout) lists one cell added, ``eco_adc_reset_input`` (sg13g2_buf_16), none removed, resized or moved, and the fill unchanged (163,397 cells). One net was added, ``eco_adc_reset_input_net``. One net changed pins and was routed again, ``adc_rst_n``. The router also moved 21 wires whose pins did not change, all at the channel's mouth and in the hub: ``net4026``, ``net5113``, ``net5145``, ``net5507``, ``net5984``, ``net6038``, ``net6058``, ``net6106``, ``net6142``, ``net6147``, ``net7532``, ``net7547``, ``net7574``, ``net7582``, ``net7588``, ``net14571``, ``net14790`` and ``u_canceller.corr_data[176]``, ``[181]``, ``[186]`` and ``[187]``. Against release 1.1 the two ECOs add 51 cells and route 96 nets again, 51 of them new (``eco_record_release_1_1.txt``).

::

    wiring faults 0, antenna violations 0, clock wires off their layers 0
    [INFO GRT-0240] Net adc_rst_n detailed route wire length: 20.94um
    [INFO GRT-0240] Net eco_adc_reset_input_net detailed route wire length: 1320.05um
            Layer Metal2: 16.18um
            Layer Metal3: 1296.30um
            Layer Metal4:  7.56um

.. list-table:: Reset and ADC clock before and after (shares at the slow corner; held-node estimates, worse corner)
   :header-rows: 1
   :widths: 22 17 17 22 22

   * - net
     - router's figure
     - share / worst
     - worst neighbour
     - held-node estimate
   * - ``adc_rst_n``, release 1.2.1 (1,315 um)
     - 0.72
     - 0.50 / 0.42
     - ``adc_clk`` 70.56 fF
     - 0.324 (fast)
   * - ``adc_rst_n``, release 1.3 (21 um to the buffer)
     - not named
     - 0.143 / 0.084
     - ``adc_data_i[5]`` 1.71 fF
     - 0.012 (fast)
   * - ``eco_adc_reset_input_net``, release 1.3 (1,320 um)
     - found, not named
     - 0.003 / 0.002
     - ``net6058`` 0.24 fF
     - 0.001
   * - ``adc_clk``, release 1.2.1
     - not checked by the repair
     - 0.39 / 0.36
     - ``adc_rst_n`` 70.56 fF
     - 0.015, and 0.270 (fast) with the reset's edge counted
   * - ``adc_clk``, release 1.3
     - not checked by the repair
     - 0.054 / 0.021
     - ``adc_data_q[7]`` 3.24 fF
     - 0.032 (fast), the same with the reset counted

The held-node estimate is the crosstalk check's (`Suwannee-RX verification`, *Crosstalk check of release 1.3*), where reset nets are quiet neighbours. The figures of ``adc_clk`` with the reset's edge counted come from the same model with only ``scan_en`` and ``scan_mode`` held quiet, in a session of its own, because an edge of the reset reaches the clock's port wire too. The clock's estimate rose from 0.015 to 0.032 because ``adc_data_q[7]``, which the router moved, now runs closer to it. These figures call for no buffer on ``adc_clk``'s port wire, so its clock tree is unchanged.

``make crosstalk`` on the new layout: the router's trial finds one net at the top and names none, and finds none in the partition. Sessions of the trial on scratch copies, each with one net held out of the repair, showed that the net it finds is ``eco_adc_reset_input_net``: held out, the count fell to zero, and with ``adc_rst_n`` or ``adc_clk`` held out it stayed at one. The crosstalk check passes at both levels, and fails on release 1.2.1's changed top because the router names ``adc_rst_n`` there.

.. list-table:: Timing of the ADC reset (ns; slack of the raw reset's one-period bound with the recovery time, and of the synchronized reset)
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - corner
     - release 1.2.1
     - release 1.3
   * - ``adc_rst_n`` to ``u_adc_reset.u_sync.q`` RESET_B, recovery within 7.299
     - slow
     - 6.180
     - 6.284
   * - the same
     - fast
     - 6.858
     - 6.873
   * - ``adc_rst_n`` to the reset bypass multiplexer ``_19080_``
     - slow
     - 6.387
     - 6.492
   * - synchronized reset, recovery (``u_capture.u_fifo.u_read_pointer_sync.stage1[2]``)
     - slow
     - 45.884
     - 45.884
   * - synchronized reset, removal (``u_capture.u_fifo.u_read_pointer_sync.q[0]``)
     - slow, fast
     - 1.927, 0.700
     - 1.927, 0.700

The raw reset has no removal check, because the constraints give it no hold relation to the clocks. At the slow corner the stated driver's delay into the pin falls from 0.186 to 0.029 ns with the lighter load, the buffer adds 0.139 ns, and the first buffer at the mouth, now fed a sharper edge, takes 0.169 ns in place of 0.251 ns, so the arrival at the synchronizer falls from 0.911 to 0.807 ns. The final stage reports +0.513 ns of setup and +0.029 ns of hold at the top, both unchanged.

A whole sign-off run of the changed top was made on the first version, with the stub under the wide rule: SIGNOFF PASS, 32 passed. ``frozen`` showed 0 changes of ports, pins, pin order, outline, placement and clock tree against release 1.1, and ``goals`` gave cells_added 51 of at most 55, cells_moved 0 and cells_removed 0. The buffer sits on the rails of its row, which LVS showed with the block's netlist matched, and the static drop analysis gave it 1.199619 V on VDD and 0 V on VSS. The final version differs from it only in the stub's route, and its sign-off is the release run, run r18.

Not checked
-----------

* The held-node estimate is a one-node model with nominal extraction scaled by 12% and the stated port drivers. It is an estimate, not a noise analysis, and no limit of the specification covers crosstalk.
* The router's trial does not say why it still finds ``eco_adc_reset_input_net``. Its figure is not stated for nets that it finds and cures or leaves.
* The wiring outside the pin and the chip's real driver of ``adc_rst_n`` were not taken into account.
