Suwannee-RX interface
=====================

This document gives what is seen at the ports and registers of both levels, ``srx_top`` and the channel partition ``srx_chan``. The arithmetic that produces the record contents is in the specification (`Suwannee-RX specification`, sections *Engine arithmetic* and *Tracking and demodulation*). Bit 0 is the least significant bit. Numbers are two's complement where they are called signed.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 137 MHz (7.299 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously; also ARESETn of both host streams
   * - ``adc_clk``
     - in
     - 1
     - ADC clock, 20.46 MHz (48.875 ns), asynchronous to ``core_clk``
   * - ``adc_rst_n``
     - in
     - 1
     - ADC-domain reset, active low, asserted asynchronously
   * - ``adc_data_i``, ``adc_data_q``
     - in
     - 8 each
     - signed I and Q sample, taken on the rising edge of ``adc_clk`` when ``adc_data_valid`` is 1
   * - ``adc_data_valid``
     - in
     - 1
     - sample qualifier
   * - ``cfg_tdata``, ``cfg_tkeep``, ``cfg_tlast``, ``cfg_tvalid``, ``cfg_tready``
     - in (``cfg_tready`` out)
     - 32, 4, 1, 1, 1
     - configuration stream, AXI4-Stream slave
   * - ``meas_tdata``, ``meas_tkeep``, ``meas_tlast``, ``meas_tvalid``, ``meas_tready``
     - out (``meas_tready`` in)
     - 32, 4, 1, 1, 1
     - measurement stream, AXI4-Stream master
   * - ``bist_en``
     - in
     - 1
     - BIST mode
   * - ``bist_sel``
     - in
     - 4
     - macro select (table below)
   * - ``bist_addr``
     - in
     - 8
     - macro word address
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - write data and bit mask; narrower macros use the low bits
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - memory enable, write, read
   * - ``bist_dout``
     - out
     - 64
     - read data; narrower macros return zero in the high bits
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - scan shift enable and scan mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48 each
     - scan chains: bits 8e to 8e+7 are partition ``u_chan``\ e, bits 32 to 46 the top's ``core_clk`` chains, bit 47 its ``adc_clk`` chain

All ``cfg_``, ``meas_`` and ``bist_`` inputs and outputs are registered at the port on ``core_clk``. The ADC inputs are registered at the port on ``adc_clk``.

Partition ports
---------------

Every partition input and output is registered inside the partition, and the top registers its side too. A strobe arrives one cycle ahead of the data that it qualifies, because the partition's wide input registers are clock-gated by the registered strobe. In the table, cycle X is the cycle in which the strobe is 1 at the partition pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - core clock; reset released by the top's synchronizer
   * - ``pass_start``
     - in
     - 1
     - strobe: a pass starts (cycle T)
   * - ``pass_index``
     - in
     - 3
     - pass number minus one, in cycle T+1
   * - ``pass_corr_valid``
     - in
     - 1
     - strobe for corrected word k, in cycle T+47+k, k = 0 to 511
   * - ``pass_corr_data``
     - in
     - 96
     - corrected word k, in cycle T+48+k
   * - ``pass_repl_valid``, ``pass_repl_data``
     - out
     - 1, 64
     - replica word k, in cycle T+40+k, k = 0 to 511
   * - ``reg_valid``
     - in
     - 1
     - strobe: register write in cycle X+1
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 12, 32
     - register index and data, in cycle X+1
   * - ``reg_period``
     - in
     - 1
     - strobe: a processed period starts
   * - ``rpt_valid``, ``rpt_data``, ``rpt_last``
     - out
     - 1, 32, 1
     - report word, and the last word of a record; bits 27:26 of a record's first word are 0, and the top's transmitter puts the engine number there
   * - ``rpt_ready``
     - in
     - 1
     - report credit (below)
   * - ``bist_en``
     - in
     - 1
     - BIST mode of the soft-symbol macro
   * - ``bist_addr``, ``bist_din``, ``bist_bm``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 8, 32, 32, 1, 1, 1
     - BIST access, taken while the registered ``bist_en`` is 1
   * - ``bist_dout``
     - out
     - 32
     - read data, 3 cycles after the request is at the pins
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Report credit
~~~~~~~~~~~~~

``rpt_valid`` and ``rpt_ready`` are registered on both sides, so the report interface works by credit. The partition may present a new word in cycle c+1 only if ``rpt_ready`` was 1 at its pin in cycle c-1. The top takes every word that it sees valid into a buffer of eight words per partition and drives ``rpt_ready`` to 1 in cycle c only if at least five entries were free in cycle c-1. Five words can be in flight when ``rpt_ready`` falls (those at the pins in cycles c-2 to c+2), so the buffer never overflows. ``rpt_ready`` is 0 during the core reset.

Configuration stream
--------------------

The configuration stream carries register-write packets. The handshake and the TKEEP and TLAST rules are those of AXI4-Stream (*AXI4, AXI4-Lite and AXI4-Stream cheat sheet*, sections *The one rule* and *AXI4-Stream signals*). Every beat must carry four bytes.

.. list-table:: Packet beats
   :header-rows: 1
   :widths: 12 20 68

   * - beat
     - bits
     - content
   * - 0
     - 31:24
     - packet type, ``8'hC1``
   * - 0
     - 23:20
     - target: 0 to 3 engine e, 4 the top, 15 all four engines
   * - 0
     - 19:16
     - N-1, where N (1 to 16) is the number of data beats
   * - 0
     - 15:12
     - zero
   * - 0
     - 11:0
     - first register index
   * - 1 to N
     - 31:0
     - data for register index + (beat - 1)

A packet is well formed when its header is as above, every beat has ``cfg_tkeep`` = ``4'hF``, and ``cfg_tlast`` is 1 on beat N and on no other beat. A packet is received into the staging queue of the top (32 entries of target, index and data). It becomes complete when its last beat is accepted, and only then can it be applied. A malformed packet is dropped whole, and the bad-packet count of the next status record increments. A packet whose ``cfg_tlast`` comes early ends at that beat. A packet with no ``cfg_tlast`` on beat N is dropped together with every further beat up to and including the next ``cfg_tlast``. A packet with a bad header is dropped up to and including its next ``cfg_tlast``. Each malformed packet counts once.

Before a header, ``cfg_tready`` is 1 only while the queue has at least 16 free entries. From an accepted header to the packet's last beat it stays 1, so a packet of any length is taken without a stall once its header has been accepted, and the beats of a dropped packet are taken alike. It is 0 during the core reset and in the first cycle after the synchronized reset ends.

Complete packets take effect together when the next processed period starts, in the order in which they completed, one write per cycle. A packet that completes while the writes of a period are being applied waits for the next processed period. A later write to the same register wins. Writes to engine registers never meet a running pass, a tracker update or a report of the engine, because a period starts only after the previous period's status record has been sent.

Register map
------------

Each engine has its own register space, written through its ``reg_`` port. Registers are write-only from the host. Reset values are zero.

.. list-table:: Engine registers
   :header-rows: 1
   :widths: 16 18 66

   * - index
     - name
     - content
   * - ``0x000``
     - LOOP
     - [3:0] code phase gain kdp, [8:4] code rate gain kdf, [15:12] carrier phase gain kcp, [20:16] carrier rate gain kcf, [31] loops closed
   * - ``0x001``
     - FRAME_START
     - sample number of the frame's first sample; written by the top at every processed period
   * - ``0x002``
     - PERIOD
     - [15:0] period number, [19:16] pass count; written by the top at every processed period
   * - ``0x100 + 16j``
     - SLOT_CTRL
     - slot j (0 to 7): [31] enabled, [20:16] first block position p0, [9:0] code select (1023 is read as 0). A write also restarts the slot's symbol assembly at position p0.
   * - ``0x101 + 16j``
     - REF_SAMPLE
     - sample number at which the slot's phases below hold
   * - ``0x102 + 16j``
     - CODE_CHIP
     - [9:0] chip index of the prompt code phase, 0 to 1022
   * - ``0x103 + 16j``
     - CODE_FRAC
     - fraction of the prompt code phase, in units of 2^-32 chip
   * - ``0x104 + 16j``
     - CODE_RATE
     - code phase increment per sample, in units of 2^-32 chip; below 2^31 x (1 + 1/2046)
   * - ``0x105 + 16j``
     - CARR_PHASE
     - carrier phase, in units of 2^-32 cycle
   * - ``0x106 + 16j``
     - CARR_RATE
     - carrier phase increment per sample, in units of 2^-32 cycle, modulo 2^32

Writes to other indices are ignored. The phases of a slot always refer to its REF_SAMPLE as it stands, so a host that writes a phase writes REF_SAMPLE with it. The tracker updates REF_SAMPLE, the code and carrier phases and the two rates of each slot that it despreads, so a later host write overrides the tracked state. A slot's state is valid for frames that start less than 2^21 samples (about 102 ms) after its REF_SAMPLE.

.. list-table:: Top registers (target 4)
   :header-rows: 1
   :widths: 16 18 66

   * - index
     - name
     - content
   * - ``0x000``
     - PASS_COUNT
     - [3:0] passes per period, 0 to 8; larger values are read as 8
   * - ``0x001``
     - EPOCH_OFFSET
     - [10:0] epoch offset O, 0 to 2045; a write of 2046 or more is ignored
   * - ``0x002``
     - STATUS_CLEAR
     - write 1 to clear: [0] core reset flag, [1] ADC reset flag. A clear takes effect when its packet is applied, and only for resets that a status record has already reported (a record reports what stood when it was formed): a reset after the last status record was formed keeps its flag set.

Measurement stream
------------------

Every record is one AXI4-Stream packet, with ``meas_tkeep`` = ``4'hF`` on every beat and ``meas_tlast`` on its last beat. Bits 31:28 of the first word give the record type. ``meas_tvalid`` is 0 during the core reset and in the first cycle after it.

.. list-table:: Period status record (type 1, 4 words)
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - content
   * - 0
     - 31:28
     - 1
   * - 0
     - 19:16
     - passes run
   * - 0
     - 15:0
     - period number
   * - 1
     - 31:0
     - FRAME_START of the period
   * - 2
     - 15:0
     - pass cycles: core cycles from pass 1's ``pass_start`` to the end of the last pass (570 per pass)
   * - 3
     - 0
     - overrun: a frame was lost since the last record because no raw bank was free
   * - 3
     - 1
     - BIST: a frame was lost since the last record to ``bist_en``
   * - 3
     - 2
     - core reset flag (set by a core reset, held until cleared)
   * - 3
     - 3
     - ADC reset flag (set by an ADC reset, held until cleared)
   * - 3
     - 15:8
     - malformed configuration packets since the last record, saturating at 255
   * - 3
     - 23:16
     - frames lost since the last record, saturating at 255

Other bits are zero. Bits 0 and 1 and the two counts of word 3 cover the time since the previous period status record was formed. A period status record is formed when the last engine status record of its period has been taken by the measurement transmitter's output stage, or after the register writes of a period without passes. Frames lost to an overrun, to ``bist_en`` and to an ADC reset all count in bits 23:16.

.. list-table:: Measurement record (type 2, 6 + ``TAPS`` words)
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - content
   * - 0
     - 31:28
     - 2
   * - 0
     - 27:26
     - engine
   * - 0
     - 25:23
     - slot
   * - 0
     - 21:20
     - code epochs in the frame (0, 1 or 2)
   * - 0
     - 15:0
     - period number
   * - 1
     - 25:16
     - updated prompt code phase at the frame start, chip index
   * - 1
     - 15:0
     - the same, fraction bits 31:16
   * - 2
     - 31:0
     - updated code rate
   * - 3
     - 31:0
     - updated carrier phase at the frame start
   * - 4
     - 31:0
     - updated carrier rate
   * - 5
     - 31:16
     - prompt magnitude, sat16(M >>> 8)
   * - 5
     - 15:0
     - code discriminator, sat16(e_code >>> 8)
   * - 6 + t
     - 31:0
     - tap profile: M_t of tap t, for t = 0 to ``TAPS`` - 1

.. list-table:: Symbol block record (type 3, 33 - p words)
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - content
   * - 0
     - 31:28
     - 3
   * - 0
     - 27:26
     - engine
   * - 0
     - 25:23
     - slot
   * - 0
     - 15:0
     - sequence number of the block's first symbol
   * - 0
     - 20:16
     - position p of the first symbol: p0 for the first block after a restart, else 0
   * - 1 to 32 - p
     - 31:16, 15:0
     - soft symbols of positions p to 31 in order, I and Q

.. list-table:: Engine status record (type 4, 2 words)
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - content
   * - 0
     - 31:28
     - 4
   * - 0
     - 27:26
     - engine
   * - 0
     - 15:0
     - period number
   * - 1
     - 7:0
     - slots despread in the period, bit j for slot j

Order of records
~~~~~~~~~~~~~~~~

An engine produces, for each pass of a period in which it despreads an enabled slot, a measurement record for that slot, followed by a symbol block record if the slot's block of 32 symbols filled in that pass. After its last pass it produces its engine status record. Records of one engine leave in that order. Records of different engines are never mixed within a packet, and their order between engines is free. The period status record of a processed period leaves after the four engine status records of that period, and before any record of the next processed period. A period with no passes produces only its status record.

Frames and periods
------------------

Samples are numbered as they are read from the capture FIFO, from 0 after a reset of either domain. A frame starts at every sample number s with s mod 2046 equal to the epoch offset O. A new offset is taken at the end of the frame being captured, or at once if no frame is being captured, and samples are then discarded up to the next sample that meets the rule. A frame that starts with the sample after a complete frame counts as being captured from the end of that frame, so an offset written at a period start always waits for the end of the frame after the period's frame. The period number counts frame starts since the core reset, modulo 2^16, from 0.

A frame is captured into a free raw bank. When it is complete, the next processed period starts as soon as the previous processed period's status record has been sent. When a frame starts and no bank is free (one holds a frame waiting for its period, the other is read by pass 1), the frame is lost and counted as an overrun.

A processed period starts with the staged configuration writes, then FRAME_START and PERIOD to all engines, then ``reg_period``, and pass 1's ``pass_start`` at least 64 cycles later. Passes start 570 cycles apart.

BIST
----

``bist_sel`` numbers the macros as follows: 0 and 1 are the low and high halves of raw bank 0, 2 and 3 of raw bank 1; 4 + 4b + 2q + h is residual bank b, pair q, half h (h = 0 holds samples 0 and 1 of a word); 12 + e is the soft-symbol macro of engine e. A write stores ``bist_din`` at ``bist_addr`` in the bits where ``bist_bm`` is 1. A read returns the word on ``bist_dout`` 8 cycles after the cycle in which ``bist_men`` and ``bist_ren`` are 1 at the port, and ``bist_dout`` holds it until the next read's data.

While ``bist_en`` is 1, every macro's clock gate is open, capture numbers and discards its samples (the frame being captured and every frame that starts are lost and flagged), and no period starts. The host must raise ``bist_en`` only while the pass count is 0 and the last status record has arrived, and must leave 8 cycles after raising it and after the last access before lowering it. Accesses outside these windows are ignored, and passes or symbol blocks that overlap BIST carry undefined data. Around every change of a macro's A_BIST_EN, its A_MEN and A_BIST_MEN are held low for one cycle on each side.

Resets
------

Both resets are asserted asynchronously and released through synchronizers.

A core reset alone resets all core logic, both host streams (``core_rst_n`` is their ARESETn), both sides of the capture FIFO and the partitions. Status records restart at period 0, the core reset flag is set and the ADC reset flag is cleared. When both resets are released together, as at power-up, the ADC reset flag can be set as well, so the host clears both flags with its first configuration. No stream port accepts or offers a transfer until the first cycle after the synchronized reset ends.

An ADC reset alone resets the ADC input registers and the FIFO's write side, and reaches the core as the ADC domain's synchronized reset, which lasts until at least the second rising edge of ``adc_clk`` after the pin rises however short the pulse, through ``srx_sync`` as a synchronous clear of the FIFO's read side and the capture state: the frame being captured is lost, sample numbers restart at 0, and the ADC reset flag is set. Passes, records and the streams go on, and a frame waiting in a raw bank is kept.

After either reset, the first sample taken is the one presented at the third rising edge of ``adc_clk`` after the reset pin rises (the pin must not rise within 1 ns of a rising edge). In scan capture mode (``scan_mode`` at 1), the reset synchronizers are bypassed, and it is the one presented at the first rising edge after the pin rises. Its number is 0. The FIFO's write side is held in reset by either reset, each through its own synchronizer on ``adc_clk``. A slot's REF_SAMPLE refers to the old sample numbers, so the host must reconfigure the towers after either reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - configuration packet completes while a pass runs
     - applied at the next processed period
   * - packet straddles a period start (TLAST after it)
     - applied at the period after
   * - two complete packets write one register
     - the later one wins; both take effect in the same period
   * - packet completes while a period's writes are applied
     - applied at the next processed period
   * - several engines have records ready
     - whole records, engine order free, never interleaved
   * - measurement stream stalled past a frame end
     - the next period waits; a frame that then finds no free bank is lost as an overrun
   * - ``bist_en`` rises during capture
     - the frame being captured is lost, flagged BIST
   * - core reset during a packet on either stream
     - the packet is cut; the host's fabric is reset with the core
   * - ADC reset during capture
     - the frame being captured is lost; others are kept
