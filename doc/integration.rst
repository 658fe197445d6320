Suwannee-RX integration notes
=============================

Suwannee-RX is delivered as the routed top level ``srx_top``, which holds four instances of the hardened channel partition ``srx_chan``. The chip places ``srx_top`` as one block. The partition's views are delivered as well, for timing and layout checks inside the block, but the chip connects only to the top's pins. The views are written by ``make handoff`` from the final database of each level into ``build/handoff/srx_top/`` and ``build/handoff/srx_chan/``, together with the rules, sign-off, timing and power reports and a summary (``summary.txt``) that lists every view with its size and the result of its check. The source folders are set by ``HANDOFF_TOP_BUILD`` and ``HANDOFF_CHAN_BUILD`` and the sign-off reports by ``HANDOFF_SIGNOFF``.

The figures below come from the layouts of run r20, the release run of release 2.0. Tables marked as generated are copied from ``pins.rst`` and ``pin_groups.rst`` in the hand-off folder, which ``flow/handoff_pins.py`` writes from each level's final DEF. They must be copied again whenever a level is rebuilt. Release 2.0 keeps release 1.3's pins, and its tables are the same.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - view
     - files
     - made by
     - checked by
   * - GDS
     - ``LEVEL.gds``
     - the flow's GDS stage (``flow/gds.py``). The top's GDS takes the layout of every partition instance from the partition's own GDS.
     - ``flow/handoff_gds.py``: one top cell, layout in every cell placed in the level or in a partition, and each partition instance equal to the partition's GDS in cells, shapes and extent
   * - LEF abstract
     - ``LEVEL.lef``
     - ``flow/handoff_abstract.tcl``: the router's abstract with every used layer obstructed, Metal5 cut into strips between the reserved tracks
     - ``scripts/check_views.py``: size, origin and every pin (direction, use, layer and shape) against the DEF, and no pin or obstruction on or within spacing of a reserved track
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``flow/handoff_model.tcl``, one session for each corner with that corner's libraries and SPEF, from the functional constraints without drivers and derates
     - every signal pin of the LEF has a pin in each model
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - ``flow/handoff_abstract.tcl``. The first leaves out fill cells and antenna diodes. The second keeps them and has the supply connections.
     - fill and diode cells counted in each
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the final stage's extraction with the kit's rules, capacitance scaled by 1.12 (slow) and 0.88 (fast)
     - design name
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``flow/handoff_sdc.tcl``: the project's constraints read by the timer after the clock tree and written out with numbers, clocks propagated
     - read in a fresh session, which must give the same slack and worst endpoints as the project's constraints. The file must not source anything.
   * - rules reports
     - ``rules/``
     - the manufacturability check on the GDS, the final stage's rules report, the sign-off report
     - results must be PASS, and the manufacturability report must have read the delivered GDS

The top's timing models include the partitions through their own models at the same corner. A model leaves out path exceptions given with ``-through`` or ``-to``. In the top these are the bounds on the capture FIFO's pointers and words into their synchronizers, which lie inside the top and reach no port. Each model has the slow corner at 1.08 V and 125 C, the typical at 1.20 V and 25 C and the fast at 1.32 V and -40 C (-55 C for the SRAMs).

Outline and partitions
----------------------

The top is a rectangle with its lower left corner at the origin. Its size is given once the level is built, as the first line of ``pins.rst``. In the layout of run r20 it is 4,062.72 x 2,698.50 um. The block may be placed in any orientation that keeps its Metal5 horizontal (R0, R180, MX or MY), with its lower edge on a multiple of 2.10 um of the chip's Metal5 track grid, so that the reserved tracks stay on tracks of the chip (see `Reserved Metal5 tracks`_). Its height is a whole number of these periods (1,285 in run r20), so this holds in every one of these orientations.

.. list-table:: Instances of ``srx_chan`` in ``srx_top`` (generated)
   :header-rows: 1

   * - instance
     - lower left corner (um)
     - orientation
   * - ``u_chan0``
     - 9.60, 1360.80
     - N (R0)
   * - ``u_chan1``
     - 9.60, 14.70
     - FS (MX)
   * - ``u_chan2``
     - 2804.16, 1360.80
     - FN (MY)
   * - ``u_chan3``
     - 2804.16, 14.70
     - S (R180)

Pins
----

All signal pins of the top lie on its edges. The ADC stream enters on the west edge and the host streams on the east edge, both at mid-height in the channels between the partitions. The BIST, scan, clock and reset pins are on the south edge of the center column. Every signal pin is a rectangle 0.20 um wide and 0.72 um long, on the layers given. Positions are pin centres along the edge, from the die's lower left corner.

.. list-table:: West edge of ``srx_top`` (generated)
   :header-rows: 1

   * - pins
     - bits
     - layers
     - first (y, um)
     - last (y, um)
   * - ``adc_data_i``
     - 8
     - Metal3, Metal5
     - 1338.54
     - 1340.22
   * - ``adc_data_q``
     - 8
     - Metal3, Metal5
     - 1340.22
     - 1341.90
   * - ``adc_data_valid``
     - 1
     - Metal3
     - 1342.32
     - 1342.32
   * - ``adc_rst_n``
     - 1
     - Metal5
     - 1342.32
     - 1342.32
   * - ``adc_clk``
     - 1
     - Metal5
     - 1347.36
     - 1347.36

.. list-table:: East edge of ``srx_top`` (generated)
   :header-rows: 1

   * - pins
     - bits
     - layers
     - first (y, um)
     - last (y, um)
   * - ``cfg_tdata``
     - 32
     - Metal3, Metal5
     - 1338.54
     - 1345.68
   * - ``cfg_tkeep``
     - 4
     - Metal3, Metal5
     - 1345.68
     - 1346.52
   * - ``cfg_tlast``
     - 1
     - Metal3
     - 1346.94
     - 1346.94
   * - ``cfg_tready``
     - 1
     - Metal5
     - 1346.94
     - 1346.94
   * - ``cfg_tvalid``
     - 1
     - Metal3
     - 1347.36
     - 1347.36
   * - ``meas_tdata``
     - 32
     - Metal3, Metal5
     - 1347.36
     - 1356.60
   * - ``meas_tkeep``
     - 4
     - Metal3, Metal5
     - 1357.02
     - 1357.44
   * - ``meas_tlast``
     - 1
     - Metal3
     - 1357.86
     - 1357.86
   * - ``meas_tready``
     - 1
     - Metal5
     - 1357.86
     - 1357.86
   * - ``meas_tvalid``
     - 1
     - Metal3
     - 1358.28
     - 1358.28

.. list-table:: South edge of ``srx_top`` (generated)
   :header-rows: 1

   * - pins
     - bits
     - layers
     - first (x, um)
     - last (x, um)
   * - ``bist_bm``
     - 64
     - Metal4
     - 1527.84
     - 1588.32
   * - ``bist_en``
     - 1
     - Metal2
     - 1539.36
     - 1539.36
   * - ``bist_addr``
     - 8
     - Metal2
     - 1542.24
     - 1548.96
   * - ``bist_din``
     - 64
     - Metal2
     - 1549.92
     - 1610.40
   * - ``bist_sel``
     - 4
     - Metal2
     - 1611.36
     - 1614.24
   * - ``bist_men``
     - 1
     - Metal4
     - 1612.32
     - 1612.32
   * - ``bist_wen``
     - 1
     - Metal4
     - 1613.28
     - 1613.28
   * - ``bist_ren``
     - 1
     - Metal4
     - 1614.24
     - 1614.24
   * - ``core_clk``
     - 1
     - Metal4
     - 2031.36
     - 2031.36
   * - ``bist_dout``
     - 64
     - Metal2
     - 2448.48
     - 2508.96
   * - ``core_rst_n``
     - 1
     - Metal4
     - 2448.48
     - 2448.48
   * - ``scan_mode``
     - 1
     - Metal4
     - 2449.44
     - 2449.44
   * - ``scan_en``
     - 1
     - Metal4
     - 2450.40
     - 2450.40
   * - ``scan_out``
     - 48
     - Metal4
     - 2499.36
     - 2544.48
   * - ``scan_in``
     - 48
     - Metal2
     - 2509.92
     - 2555.04

The partition has all its pins on its east edge in R0, facing the center column in every orientation.

.. list-table:: East edge of ``srx_chan`` (generated)
   :header-rows: 1

   * - pins
     - bits
     - layers
     - first (y, um)
     - last (y, um)
   * - ``pass_corr_data``
     - 96
     - Metal3
     - 2.10
     - 81.90
   * - ``pass_repl_data``
     - 64
     - Metal3
     - 82.74
     - 135.66
   * - ``pass_start``
     - 1
     - Metal3
     - 162.54
     - 162.54
   * - ``pass_corr_valid``
     - 1
     - Metal3
     - 163.38
     - 163.38
   * - ``pass_index``
     - 3
     - Metal3
     - 164.22
     - 165.90
   * - ``pass_repl_valid``
     - 1
     - Metal3
     - 166.74
     - 166.74
   * - ``reg_wdata``
     - 32
     - Metal3
     - 167.58
     - 193.62
   * - ``reg_addr``
     - 12
     - Metal3
     - 194.46
     - 203.70
   * - ``core_rst_n``
     - 1
     - Metal3
     - 212.94
     - 212.94
   * - ``reg_period``
     - 1
     - Metal3
     - 213.78
     - 213.78
   * - ``reg_valid``
     - 1
     - Metal3
     - 214.62
     - 214.62
   * - ``rpt_data``
     - 32
     - Metal3
     - 215.46
     - 241.50
   * - ``rpt_last``
     - 1
     - Metal3
     - 248.22
     - 248.22
   * - ``rpt_ready``
     - 1
     - Metal3
     - 249.06
     - 249.06
   * - ``rpt_valid``
     - 1
     - Metal3
     - 249.90
     - 249.90
   * - ``bist_din``
     - 32
     - Metal3
     - 250.74
     - 276.78
   * - ``bist_bm``
     - 32
     - Metal3
     - 277.62
     - 303.66
   * - ``bist_dout``
     - 32
     - Metal3
     - 304.50
     - 330.54
   * - ``bist_addr``
     - 8
     - Metal3
     - 331.38
     - 337.26
   * - ``bist_wen``
     - 1
     - Metal3
     - 355.74
     - 355.74
   * - ``bist_ren``
     - 1
     - Metal3
     - 356.58
     - 356.58
   * - ``bist_men``
     - 1
     - Metal3
     - 357.42
     - 357.42
   * - ``bist_en``
     - 1
     - Metal3
     - 358.26
     - 358.26
   * - ``scan_in``
     - 8
     - Metal3
     - 359.10
     - 364.98
   * - ``scan_out``
     - 8
     - Metal3
     - 365.82
     - 371.70
   * - ``scan_en``
     - 1
     - Metal3
     - 372.54
     - 372.54
   * - ``scan_mode``
     - 1
     - Metal3
     - 373.38
     - 373.38
   * - ``core_clk``
     - 1
     - Metal5
     - 661.92
     - 661.92

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - functional mode
     - shift mode
     - reaches
   * - ``core_clk``
     - 7.299 ns (137 MHz)
     - 40 ns (25 MHz)
     - every register of the top and the partitions except the ADC side of capture
   * - ``adc_clk``
     - 48.875 ns (20.46 MHz), asynchronous
     - 40 ns (25 MHz)
     - the ADC input registers and the write side of the capture FIFO

The insertion delay of ``core_clk`` from its pin is at most 2.722 ns, and the arrivals spread over 0.655 ns (2.067 to 2.722 ns), across every clock pin of a register or SRAM of the top and all four partitions (34,894 clock pins, 32 of them the SRAMs' two clock pins each, slow corner with the late derate, ``runs/checks/clock_latency.txt``). The earliest arrivals are those of the partitions' SRAMs, and the latest those of the north partitions' registers. Over registers alone the spread is 0.406 ns. The partitions' clock pins are fed from the root of the top's tree apart from the hub's branches, and each SRAM's clock leads its port registers by the lead that `Suwannee-RX floorplan`, section *Clock structure*, gives. The tree reaches 146 clock gates, each placed beside its registers, and 46 registers of the top run on the free clock. The sign-off command's own figures for the top alone are 2.317 ns and 0.324 ns. The specification's limits are 5.1 ns and 0.7 ns. The chip must drive ``core_clk`` so that its own insertion delay to the pin, added to these, meets its own budgets. The port budgets count from the mean clock arrival at the port registers, which the delivered SDC gives as a reference pin on each port delay.

Both resets are active low and asserted asynchronously, and each is released through a synchronizer on its own clock. The rules are those of `Suwannee-RX interface`, section *Resets*. At the block's pins they give this sequence:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - sequence
   * - ``core_rst_n``
     - ARESETn of both host streams. While it is low and in the first cycle after its synchronized release, ``cfg_tready`` and ``meas_tvalid`` are 0. The partitions take the synchronized reset.
   * - ``adc_rst_n``
     - It must not rise within 1 ns of a rising edge of ``adc_clk``. The first sample taken is the one at the third rising edge of ``adc_clk`` after the pin rises, or at the first in scan capture mode (``scan_mode`` at 1), where the synchronizers are bypassed.

Port budgets
------------

Delays are outside the block, in nanoseconds. The host and BIST budgets count from the mean arrival of ``core_clk`` at the port registers, and the ADC budget from ``adc_clk`` at its pin. The figures are those of the project's constraints and of the specification's limits in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - ports
     - mode
     - input (max, min)
     - output (max, min)
     - clock
   * - ``adc_data_i``, ``adc_data_q``, ``adc_data_valid``
     - func
     - 20.0, 0
     -
     - ``adc_clk`` at the pin
   * - ``cfg_*``, ``meas_*``
     - func
     - 3.3, 0
     - 3.3, 0
     - ``core_clk``, mean arrival
   * - ``bist_*``
     - func
     - 3.6, 0
     - 3.6, 0
     - ``core_clk``, mean arrival
   * - ``scan_in``, ``scan_out`` bits 0 to 46
     - func
     - 2.92, 0
     - 2.92, 0
     - ``core_clk``, mean arrival
   * - ``scan_in[47]``, ``scan_out[47]``
     - func
     - 19.55, 0
     - 19.55, 0
     - ``adc_clk``, mean arrival
   * - every input and output but the resets
     - shift
     - 16.0, 0
     - 16.0, 0
     - its clock, mean arrival
   * - ``core_rst_n``, ``adc_rst_n``
     - both
     - at most one core period in func (7.299) and half the shift period (20.0) to the synchronizers, no hold check
     -
     - none

In the partition every port keeps half the period less the setup uncertainty (3.43 ns in func, 19.78 ns in shift) for the top's side, which the top's port registers next to the partition pins use.

Supply
------

Both levels have one supply net and one ground net, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join ``VDD``.

.. list-table:: Supply pins of ``srx_top`` (generated)
   :header-rows: 1

   * - net
     - layer
     - stripes
     - direction
     - width (um)
     - pitch (um)
     - first centre (um)
   * - ``VDD``
     - TopMetal2
     - 26
     - horizontal
     - 10.00
     - 100.80
     - 86.94
   * - ``VSS``
     - TopMetal2
     - 27
     - horizontal
     - 10.00
     - 100.80
     - 36.54


.. list-table:: Supply pins of ``srx_chan`` (generated)
   :header-rows: 1

   * - net
     - layer
     - stripes
     - direction
     - width (um)
     - pitch (um)
     - first centre (um)
   * - ``VDD``
     - TopMetal1
     - 16
     - vertical
     - 4.00
     - 75.84
     - 62.72
   * - ``VSS``
     - TopMetal1
     - 17
     - vertical
     - 4.00
     - 75.84
     - 24.80


The top's stripes run across the whole width of the die and end 9.60 um inside its west and east edges. TopMetal2 is the kit's top metal, so the chip's grid lands on these stripes on TopMetal2 itself, by continuing them past the west and east edges or by stripes of its own over them at the same positions. The stripes carry the partitions' supply too: they cross the partitions and join the partitions' TopMetal1 pins through vias. The grid below them is given in `Suwannee-RX floorplan`, section *Power grid*.

The specification allows a static drop of 2.5% of the supply on each rail inside the block, shared out as 1.25% inside the partition, from its TopMetal1 pins, and 1.25% in the top, from its TopMetal2 pins. The chip's own grid, from its supply to the top's TopMetal2 pins, is left 1.25% per rail (15 mV at the typical 1.20 V). Sign-off measured 0.060% in the partition and 0.189% in the top (run r20), each fed along every pin of its highest layer, so the chip's grid must feed every TopMetal2 stripe. The top's worst point lies in the west pin-end region (section *Release 2.0*).

The block's standard cells draw 35.36 mW at full load (the bench's workload run, eight passes a period) and 3.82 mW in idle (towers configured, capture running, no pass) at the slow corner, and 42.85 mW and 4.43 mW at the typical corner. These figures come from the gate-level activity of the final netlists, spares included, and leave the SRAMs out (``runs/checks/power_ratio.txt``, run r20). In idle, the core clock's tree before its gates and the partitions' clock feed take about half, and only capture's gated registers run (``runs/checks/power_breakdown_slow.txt``). The sign-off command gives 51.28 mW for the whole block with its SRAMs, at the typical corner and with the activity of its own bench run (run r20).

Reserved Metal5 tracks
----------------------

Every fifth Metal5 track belongs to the chip, for its front-end control bus and antenna-switch lines. These tracks lie at every multiple of 2.10 um from the block's lower edge (Metal5 pitch 0.42 um, offset 0), 1,286 of them across the top. No signal, clock or power shape of either level lies on a reserved track or within the spacing that the shape's width requires of a 0.20 um wire on it: 0.31 um from the track's centre line for a narrow shape and 0.34 um for a wide one. The manufacturability check found no shape there among the 226,713 Metal5 shapes of the merged GDS (``runs/checks/manufacturing_srx_top.txt``, run r20).

The abstracts obstruct Metal5 in strips of 1.42 um between the tracks, so a window of 0.68 um stays open around each track for the chip's router. A chip wire on a reserved track must be 0.20 um wide, because the block's narrow wires may come within 0.31 um of the track's centre. The partitions stand at multiples of 2.10 um in y and their heights are multiples of 2.10 um, so their tracks coincide with the top's in every orientation.

Keep-outs
---------

The top's abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, Metal5 apart from the reserved windows, so the chip places no cell and routes no wire over the block except on the reserved tracks. The block's own keep-outs lie inside its outline and need nothing of the chip: a halo of 4.80 um in x and 3.78 um in y around every SRAM, hard placement blockages in the two channels between the partitions but for a fenced pin-end region at each channel's die edge, which holds the buffers of the channel's ports and a spare group, and strips of the center column held to 5% cell density for wiring (`Suwannee-RX floorplan`, sections *Keep-outs* and *Port buffers*). The chip's wires reach the pins on the pins' own layers. The block needs no halo outside its outline beyond the kit's spacing rules.

Scan
----

Scan shifts at 25 MHz on ``core_clk`` and ``adc_clk`` with ``scan_en`` and ``scan_mode`` at 1. Both are 0 in functional operation. Each chain holds one clock domain and rising-edge flops only.

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 34

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - flops per chain
   * - 8e to 8e+7
     - partition ``u_chan``\ e
     - ``core_clk``
     - 811 to 816
   * - 32 to 46
     - top
     - ``core_clk``
     - 580 to 585
   * - 47
     - top
     - ``adc_clk``
     - 165

The longest chain has 816 flops, so a shift takes 816 cycles (32.6 us at 40 ns). Chain lengths are those of ``scan_chains.txt`` of each level's build in release 2.0. Spare flip-flops are in no chain. A shift simulation through every chain passes on the routed netlists of both levels (``runs/checks/scan_shift_srx_chan.txt``, ``runs/checks/scan_shift_srx_top.txt``): at the top it shifts a pattern through all 48 chains, the 32 partition chains among them, and traces each through the buffers and inverters that repair put on the way, with their polarity.

BIST
----

The BIST port reaches each of the 16 SRAMs through its own BIST pins. Its protocol is in `Suwannee-RX interface`, section *BIST*.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - ``bist_sel``
     - buffer
     - instance
   * - 0, 1
     - raw bank 0, low and high half
     - ``u_raw.g_macro[0].u_sram.u_macro``, ``u_raw.g_macro[1].u_sram.u_macro``
   * - 2, 3
     - raw bank 1, low and high half
     - ``u_raw.g_macro[2].u_sram.u_macro``, ``u_raw.g_macro[3].u_sram.u_macro``
   * - 4 + 4b + 2q + h
     - residual bank b, pair q, half h
     - ``u_residual.g_macro[4b+2q+h].u_sram.u_macro``
   * - 12 + e
     - soft symbols of engine e
     - ``u_chan``\ e\ ``.u_demodulator.u_symbols.u_macro``

Not checked
-----------

* DRC, LVS and the static drop come only from the sign-off run of each level. The hand-off fails these items when that run's report is missing or was made on another GDS.
* The timing models are not compared with flat timing of the level, and the top's models rest on the partition's models.
* The parasitics are those of the final stage, not extracted again, and no tool reads them back.
* The abstracts' antenna figures are the router's and are not compared with the GDS.
* The physical netlist is not compared with the GDS outside sign-off's LVS.
* The constraints are checked by reading them back at the slow corner without parasitics, which shows that they give the same timing, not that the timing is met.

Releases
--------

Release 2.2 builds the top's core clock tree again, so that the skew over every sink of the core clock, the SRAMs' clock pins among them, meets the specification's 0.7 ns, and makes release 2.1.1's change of the period status record on the rebuilt top. Its partition is release 2.1's. Release 2.1.1 is a metal-only change on release 2.1's routed top: its base layers, the partition and every view but the top's timing models are release 2.1's. Release 2.1 revises the base layers of release 2.0 for margin in the clock tree, the trees of ``scan_en`` and the core reset and the supply of the pin-end regions, with the same RTL, outline, pins and supply pins. Release 2.0 is a base revision of both levels. Releases 1.2 to 1.3 changed the routed top of release 1.1 by ECOs, whose RTL and test changes were patches and whose layout changes were scripts on its final database. Release 2.0 folds them into the sources and builds both levels from the RTL again, so the top's cells, placement, clock tree and routing are all new, while the outline, ports, pin shapes and pin order of both levels are release 1.3's. Releases 1.2 to 1.3 are rebuilt from their own commits. The sections on them below give what each changed for the chip team at the time.

Release 2.2
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change in release 2.2
   * - registers and host software
     - none against release 2.1.1. The period status record carries CAPTURE_CTRL in word 0, bit 24, as in release 2.1.1.
   * - core clock
     - each of the top's SRAM gates hangs one tree level above its leaf instead of two, the delay buffer beside ``u_chan1``'s clock pin is gone, and the south partitions' first feed buffer is an sg13g2_buf_8 (`Suwannee-RX floorplan`, section *Clock structure*). The skew over every register and SRAM clock pin is given in section *Clocks and resets*. The top's timing models' clock latency changes accordingly, as given below.
   * - cells and routing
     - the top's synthesis, scan chains, spare groups and placement before the clock tree are release 2.1's, byte for byte. The clock tree, the repair after it and the routing are new, and the top holds 657 more hold cells, most of them at the SRAM inputs. The change of release 2.1.1 is made on the rebuilt top by the same script, and moves the wires of two neighbouring nets besides its own two.
   * - partition
     - release 2.1's. Its GDS equals the one that release 2.1's commit builds (``signoff/start/srx_chan_release_2_1.gds.sha256``), and its views are unchanged.
   * - outline, pins, pin order, supply pins
     - release 1.3's, as in every release since 2.0, held by the sign-off command's ``frozen`` check. The top's abstract differs from release 2.1.1's in antenna attributes only, at 301 of its 407 pins, and the partition's equals release 2.1.1's byte for byte.
   * - timing models
     - the top's are written from the rebuilt top, and the partition's equal release 2.1.1's byte for byte. At the slow corner the median change of the top's arcs is -25 ps for clock to output, -19 ps for setup and +24 ps for hold constraints, and the models' clock insertion moves by up to 0.10 ns. The largest changes are -0.93 ns on ``meas_tdata[7]``'s clock to output and +0.79 ns on ``scan_in[46]``'s setup constraint, as the tables below give.
   * - spare cells
     - the lists are release 2.1's. A spare flop's clock must join a leaf with room under the fanout limit and the drive for the added wire, because the nearest leaf can break the skew limit: the east pin-end group's flop on its nearest leaf would give 0.851 ns (design review, K-4).
   * - scan
     - the chains and their order are release 2.1's. Test patterns of release 2.1.1 stay valid for the logic and the chains. The new tree changes only their timing, which the sign-off runs judge in the shift mode.

The tables below are generated by ``flow/view_changes.py`` from release 2.1.1's hand-off views, written from a build of its commit 586900b, and release 2.2's, written from the development build of run r24, whose layouts the release run repeats.

.. include:: view_changes_2_2_srx_top.rst

.. include:: view_changes_2_2_srx_chan.rst

Release 2.1.1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change in release 2.1.1
   * - registers and host software
     - the period status record carries CAPTURE_CTRL bit 0 in word 0, bit 24 (`Suwannee-RX interface`, section *Measurement stream*). Releases up to 2.1 send 0 there, so host software can tell the releases apart only once it has written 1.
   * - base layers
     - release 2.1's: no cell is added, removed, moved or resized, and the fill is unchanged. The partition is release 2.1's, and its GDS equals the one that release 2.1's commit builds (``signoff/start/srx_chan_release_2_1.gds.sha256``).
   * - masks
     - only Metal1 to Metal4 and Via1 to Via3 change, on two nets in the sequencer: the input of ``u_sequencer.status_words[24]`` leaves its tie net for CAPTURE_CTRL's register output. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 2.1's.
   * - outline, pins, pin order, supply pins, obstructions
     - release 2.1's. Both abstracts equal release 2.1's byte for byte.
   * - timing models
     - no table of the top's models moves by 1 ps or more at any corner, ``meas_tdata[24]`` included, and no pin capacitance changes. The partition's models equal release 2.1's byte for byte.
   * - spare cells
     - none is used, and both spare lists are release 2.1's.
   * - scan
     - the chains and their order are release 2.1's. ``u_sequencer.status_words[24]`` now captures CAPTURE_CTRL instead of 0, so release 2.1's test patterns must be generated again where they capture into that register.

The tables below are generated by ``flow/view_changes.py`` from release 2.1's hand-off views and release 2.1.1's, both written from the development build of run r23, whose layouts the release run repeats byte for byte.

.. include:: view_changes_2_1_1_srx_top.rst

.. include:: view_changes_2_1_1_srx_chan.rst

Release 2.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change in release 2.1
   * - registers, RTL and host software
     - none against release 2.0.
   * - outline, pins, pin order, supply pins
     - release 1.3's at both levels, as in release 2.0. The top's abstract gives its TopMetal2 supply shapes as the VDD and VSS pins, and these are release 2.0's byte for byte.
   * - core clock
     - the tree stage's trees are kept to the final layout at both levels. The partitions' registers and the top's fall within one window of the flat skew given in the README, against 0.697 ns in release 2.0. ``u_chan1``'s clock pin is fed through one more buffer than the others, and the partitions' clock pins arrive within a narrower spread. The timing models' clock latency changes accordingly.
   * - scan enable and core reset
     - ``scan_en`` and the released core reset reach their pins through buffer trees that the flow plans on the placed loads (`Suwannee-RX floorplan`, section *Scan enable and reset trees*). The partition's ``scan_en`` and ``core_rst_n`` pins each drive one tree root. The core reset synchronizer stands at the middle of the column.
   * - input port buffers
     - each input of the top but the ADC inputs has a buffer sized for the wire that it drives, from sg13g2_buf_2 to sg13g2_buf_16. The pins' capacitance rises where the buffer grew, to at most 36 fF at the scan inputs, as given below. ``core_clk``'s pin rises from 67.0 to 134.8 fF at the slow corner, because the tree builder put the root buffer 589 um of wire from the pin (312 um in release 2.0, allowed 650 um). The partitions' scan outputs reach the top's pins up to 2.1 ns sooner at the slow corner.
   * - supply of the pin-end regions
     - the regions' VDD now has a TopMetal1 strap along each channel and a mouth strap onto the TopMetal2 VDD straps. With every host input toggling in every core cycle the east region's drop is within the top's 15 mV share (estimate, own check C-18), so the configuration stream needs no idle gaps for the supply's sake.
   * - spare cells
     - the groups and their lists are as in release 2.0, placed anew. Joining a spare flop's clock to its nearest leaf adds the load and skew that run r22 gives, well inside the release's skew margin.
   * - scan
     - the chains are stitched anew at both levels. Test patterns must be generated again from this release's chain lists.

The tables below are generated by ``flow/view_changes.py`` from release 2.0's hand-off views (run r20) and release 2.1's (run r22).

.. include:: view_changes_2_1_srx_top.rst

.. include:: view_changes_2_1_srx_chan.rst

Release 2.0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change in release 2.0
   * - registers and host software
     - none against release 1.3. CAPTURE_CTRL is part of the RTL.
   * - outline, pins, pin order
     - release 1.3's at both levels. The floorplans take every signal pin from release 1.3's layout, and the sign-off command's ``frozen`` check holds ports, pins, pin order and outline against it at both levels (`Suwannee-RX floorplan`, section *Pins*).
   * - port buffers
     - every signal port of the top has a buffer of its own within 150 um of routed wire from its pin: sg13g2_buf_16 for ``adc_rst_n``, sg13g2_buf_2 for every other port. The ADC and host ports' buffers stand in the pin-end regions at the west and east ends of the channels, the others at the south edge beside their pins. ``adc_clk``'s root buffer stands in the west region. The pins' capacitance and antenna figures change, as given below.
   * - spare cells
     - spare groups at both levels, listed with group, master, place and orientation in ``srx_chan_spare_cells.txt`` and ``srx_top_spare_cells.txt``. A metal-only change takes its cells from these groups. Each group's inputs are on its own tie cells and its outputs are open. A spare flip-flop has its clock, data and reset tied low, and a change that uses it connects its clock to a leaf of the tree nearby.
   * - cells and routing
     - both levels are placed, clocked and routed anew. The partition's views therefore change too, within the figures below. Its ``scan_en`` pin now drives two repair buffers and two scan flops near the pin, so its capacitance rises from 16.7 to 148.5 fF at the slow corner.
   * - output drive
     - every output of the top is driven by its sg13g2_buf_2, whose models allow 600 fF of load. The timing models' output arcs are those of that buffer and its short wire to the pin.
   * - scan
     - the chains are stitched anew at both levels. Test patterns must be generated again from the chain lists of this release (``scan_chains.txt`` of each level's build).
   * - supply of the pin-end regions
     - VSS reaches the regions' rails through a TopMetal1 stub onto the channel's TopMetal2 strap, but VDD only along the channel's Metal5 strap and rails from the column, about 60 ohm. The host inputs' buffers charge the east channel's wires from that supply: 12 uA for an input toggling at random in every core cycle, and 0.46 mA if the whole configuration stream did so, which would drop about 27 mV on that rail against the top's 15 mV share (estimate from the wire capacitance and the path's resistance). The sign-off run's workload, with configuration packets in bursts, passes the drop limit. The chip should keep the configuration stream idle between packets, as its protocol lets it.

The tables below are generated by ``flow/view_changes.py`` from release 1.3's hand-off views (run r18) and release 2.0's (run r20).

.. include:: view_changes_2_0_srx_top.rst

.. include:: view_changes_2_0_srx_chan.rst

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the top register CAPTURE_CTRL (`Suwannee-RX interface`, section *Register map*) by the ECO ``flow/srx_top_spectrum_eco.tcl`` on the routed top of release 1.1, run by ``flow/eco.mk`` into ``build/srx_top_eco``. The partition is release 1.1's, and its views are unchanged. The top's pins, outline, pin order, cell placement and clock tree are those of release 1.1. The new cells and what changed for the chip team are given below from runs r13 and r14, whose layouts of the changed top are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change in release 1.2
   * - register
     - CAPTURE_CTRL at target 4, index ``0x003``, bit 0 negates every Q sample of the frames captured with it at 1. Host software that wrote index ``0x003`` of target 4 for release 1.1, where the write was ignored, must write 0 there or nothing.
   * - pins, outline, abstract
     - unchanged. The LEF abstract written from the changed top equals release 1.1's byte for byte, and the generated pin tables differ only in the name of the DEF that they were read from.
   * - cells
     - 50 standard cells added in free sites near the capture logic and the sequencer: 42 of the patch (the three registers ``u_sequencer.capture_ctrl``, ``u_sequencer.spectrum_invert`` and ``u_capture.frame_invert``, the index decode, the load conditions and the saturating negation) and 8 of its repair round (five fanout buffers, three hold buffers). No cell of release 1.1 was removed, resized or moved, and the clock tree's cells are unchanged.
   * - wiring
     - 124 nets routed again: 50 new nets, 50 whose pins changed and 24 whose pins did not change but whose wires the router moved around the new ones, three clock leaves among them
   * - timing
     - sign-off slack unchanged to the picosecond: setup +0.741 ns (``u_chan1/scan_out[2]`` to ``scan_out[10]``) and hold +0.052 ns at the top; flat +0.504 and +0.029 ns. The worst new path is the negated Q byte into the raw bank's write word, with +1.275 ns of setup.
   * - timing models
     - rewritten from the changed top. In the slow model the tables of 348 of the 407 pins changed, all but seven of them by less than 10 ps. The largest change is +43 ps on ``scan_out[37]`` at the slow corner, whose chain ends on ``u_cfg.apply_index[6]``, which now also drives the decode of CAPTURE_CTRL, and -33 ps on the setup constraint of ``scan_in[7]``.
   * - scan
     - the three registers are in top chains 41 (586 flops) and 42 (587 flops), each right after a register of its own clock leaf. Test patterns of release 1.1 must be generated again from the new chain list.
   * - views
     - GDS, netlists, DEF, parasitics, Liberty and constraints are written from the ECO's final database (``HANDOFF_TOP_BUILD`` is ``build/srx_top_eco``). The partition's views are release 1.1's.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 changes no view. Its changes are in the ECO's test patches and the documents, and its release run (run r16) rebuilt every view of release 1.2 byte for byte, the GDS files apart from the date fields of their headers. Host software sees no change from release 1.2.

Run r15 reads the crosstalk on the routed top and gives the chip team one net to watch. The pin of ``adc_rst_n`` drives 1.3 mm of unbuffered Metal5 through the west channel, two tracks from ``adc_clk``, and 42% of that wire's capacitance couples to the clock. The placer-and-router estimates that switching neighbours can pull it by 0.72 of the supply with the stated sg13g2_buf_4 driver outside the pin, and names no net with a driver of sg13g2_buf_16 strength. Until a later change puts an input buffer at the pin, the chip should drive ``adc_rst_n`` from a strong driver placed next to the pin, and should keep switching wires outside the block away from its route to that pin. Release 1.3 puts that buffer at the pin.

Release 1.3
~~~~~~~~~~~

Release 1.3 answers the crosstalk risk of release 1.2.1 by the ECO ``flow/srx_top_reset_eco.tcl`` on the changed top's final database, run by ``flow/eco.mk`` into ``build/srx_top_reset_eco`` (run r17). The RTL, the constraints, the tests and the partition are release 1.2.1's, and the hand-off views are written from the new database (``HANDOFF_TOP_BUILD`` is ``build/srx_top_reset_eco``). Host software sees no change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - change in release 1.3
   * - cells
     - one input buffer, ``eco_adc_reset_input`` (sg13g2_buf_16), in the west channel's first site at (9.60, 1,341.90) next to the pin of ``adc_rst_n``, on the row's supply rails. It is the only cell in a channel, and the channel's hard blockage is cut to its site (`Suwannee-RX floorplan`, section *Keep-outs*). No cell of release 1.2.1 was removed, resized or moved, and the clock tree is unchanged. With release 1.2's 50 cells the changed top has 51 cells more than release 1.1.
   * - wiring
     - the pin reaches the buffer through 20.9 um of wire. The buffer drives the 1,320 um wire to the first buffer at the channel's mouth, on Metal3 under six times the minimum spacing, and nothing couples to it above 0.24 fF. 21 hub wires around the mouth were routed again with their pins unchanged.
   * - crosstalk
     - the router's repair names no net at either level, and the crosstalk check passes at both (`Suwannee-RX verification`, *Crosstalk check*). The held-node estimate of ``adc_clk``'s port wire falls from 0.270 to 0.032 of the supply with the reset's edges counted. The chip no longer needs a strong driver next to the pin of ``adc_rst_n``.
   * - pins, outline, abstract
     - pins, outline, obstructions and pin order unchanged. The LEF abstract differs from release 1.2.1's only in the antenna attributes of ``adc_rst_n``, which now reaches one gate of 1.4508 um2 and no wire on Metal5 (ANTENNAGATEAREA 0.1807 before, ANTENNAPARTIALMETALAREA 249.282 um2 on Metal5 before, and none now). Every other line is the same byte for byte.
   * - timing
     - sign-off slack at the top unchanged: setup +0.741 ns, hold +0.052 ns. The raw reset's recovery slack within its one-period bound rises from 6.180 to 6.284 ns at the slow corner, because the stated driver sees 21.7 fF in place of 170.5 fF. The synchronized ADC reset keeps 45.884 ns of recovery and 1.927 ns (slow) and 0.700 ns (fast) of removal.
   * - timing models
     - rewritten from the new database, with the changes below. The models' areas grow by the buffer's 45.36 um2, and the slew limits of some pins and the slew indexes of some tables move by up to 0.07 ns, since the indexes follow the design's own slew limits. 56 pin tables changed in the slow model, all by at most 22 ps apart from those given here.

.. list-table:: Timing models of the changed top, release 1.2.1 against release 1.3
   :header-rows: 1
   :widths: 30 24 23 23

   * - item
     - slow
     - typical
     - fast
   * - ``adc_rst_n`` pin capacitance (fF)
     - 170.5 to 21.7
     - 152.7 to 22.5
     - 135.1 to 23.6
   * - ``adc_rst_n`` constraint against rising ``adc_clk`` (ns, over the table)
     - +0.121 to +0.243
     - +0.069 to +0.176
     - +0.044 to +0.128
   * - ``adc_clk`` pin capacitance (fF)
     - 196.2 to 159.7
     - 178.3 to 145.8
     - 160.8 to 132.2
   * - arcs from ``adc_clk`` to outputs (ns)
     - -0.015 to -0.007
     - -0.012 to -0.006
     - -0.010 to -0.005

The model of ``adc_rst_n`` has one constraint arc, against the rising edge of ``adc_clk`` for the reset's rising edge, which carries the synchronizer's recovery check inside the one-period bound. The constraints give the raw reset no hold relation to the clocks, so the model has no hold or removal arc for it, in this release as before. Its constraint rose because the buffer now stands between the pin and the old buffer chain. At the table's smallest slews it is -0.160 ns at the slow corner in place of -0.289 ns, far inside the bound of one core period. ``adc_clk``'s pin capacitance fell by the coupling that the reset's wire took from it.
