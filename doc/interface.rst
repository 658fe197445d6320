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
     - scan chains (section *Scan*)

All ``cfg_``, ``meas_`` and ``bist_`` inputs and outputs are registered at the port on ``core_clk``. The ADC inputs are registered at the port on ``adc_clk``. The port budgets hold in the functional mode, with a minimum of 0 ns on every input and output:

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 34 16 16

   * - ports
     - reference
     - input delay
     - output delay
   * - ``adc_data_i``, ``adc_data_q``, ``adc_data_valid``
     - rising edge of ``adc_clk`` at the pin
     - 20 ns
     - none
   * - ``cfg_``, ``meas_``
     - mean ``core_clk`` arrival at the port registers
     - 3.3 ns
     - 3.3 ns
   * - ``bist_``
     - mean ``core_clk`` arrival at the port registers
     - 3.6 ns
     - 3.6 ns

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
     - BIST access (section *Partition port rules*)
   * - ``bist_dout``
     - out
     - 32
     - read data, 3 cycles after the request is at the pins
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Partition port rules
~~~~~~~~~~~~~~~~~~~~

The top keeps to the following rules, and the partition is verified only under them:

- ``pass_start`` comes at least 570 cycles after the previous one.
- ``reg_valid`` is 0 from the cycle after a ``pass_start`` to 574 cycles after it, so register writes never meet a pass.
- At a period start, the last ``reg_valid`` comes two cycles before ``reg_period``, and pass 1's ``pass_start`` exactly 64 cycles after ``reg_period``.

During the core reset, ``rpt_valid``, ``rpt_data``, ``rpt_last`` and ``pass_repl_valid`` are 0. ``pass_repl_data`` and ``bist_dout`` are not reset and hold undefined values until the first pass and the first read.

The partition takes a BIST access only when ``bist_en`` is 1 at its pin in the access cycle and in the two cycles before. Functional accesses to its soft-symbol macro are dropped from the cycle after ``bist_en`` rises at its pin to two cycles after it falls. ``bist_dout`` also shows the words that the engine reads for its symbol block records.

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

The register index of data beat n is the header's index plus n - 1, modulo 4,096, so a packet that runs past ``0xFFF`` continues at ``0x000``.

A packet is well formed when its header is as above, every beat has ``cfg_tkeep`` = ``4'hF``, and ``cfg_tlast`` is 1 on beat N and on no other beat. A packet is received into the staging queue of the top (32 entries of target, index and data, one per data beat). It becomes complete when its last beat is accepted, and only then can it be applied. A malformed packet is dropped whole, and the bad-packet count of the next status record increments. A packet whose ``cfg_tlast`` comes before beat N, or on the header, is dropped at that beat, and the next beat is taken as a header. A packet with no ``cfg_tlast`` on beat N is dropped together with every further beat up to and including the next ``cfg_tlast``. A packet with a bad header (type, target 5 to 14, nonzero bits 15:12 or TKEEP) is dropped up to and including its next ``cfg_tlast``. Each malformed packet counts once.

Outside a packet, ``cfg_tready`` is 1 in a cycle exactly when at least 16 of the 32 queue entries were free in the cycle before. Entries of complete packets that wait to be applied, the stored beats of the packet being received and an accepted beat that can still be stored all count as used, and so does a beat accepted with ``cfg_tlast`` in that cycle, whatever packet it ends. The data beats of a dropped packet count as used up to and including the cycle after its ``cfg_tlast`` beat or its beat N, whichever comes first. The i-th entry that a period start in cycle s applies (i from 0) is free from cycle s+3+i (section *Frames and periods*). Once a beat without ``cfg_tlast`` has been accepted, ``cfg_tready`` stays 1 up to and including the next beat with ``cfg_tlast``, whatever the queue holds. A packet of any length is therefore taken without a stall once its header has been accepted, the beats of a dropped packet are taken alike, and the queue never overflows because a packet stores at most 16 entries. During and after the core reset, ``cfg_tready`` follows section *Resets*.

Complete packets take effect together when the next processed period starts (cycle s, section *Frames and periods*), in the order in which they completed, one queue entry per cycle. A packet is applied at that period start if its ``cfg_tlast`` beat is accepted in cycle s-1 or earlier. A packet that completes later waits for the next processed period, also when it completes while the writes of a period are being applied. A later write to the same register wins. Writes to engine registers never meet a running pass, a tracker update or a report of the engine, because a period starts only after the previous period's status record has been sent.

Register map
------------

Each engine has its own register space, written through its ``reg_`` port. Registers are write-only from the host, and bits that a register does not list are ignored. The core reset sets every register to zero.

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
     - sample number of the frame's first sample; written by the top at every processed period, after the staged writes, so a host write has no effect
   * - ``0x002``
     - PERIOD
     - [15:0] period number, [19:16] pass count; written by the top like FRAME_START
   * - ``0x100 + 16j``
     - SLOT_CTRL
     - slot j (0 to 7): [31] enabled, [20:16] first block position p0, [9:0] code select (1023 is read as 0). A write also restarts the slot's symbol assembly at position p0. The open symbol and the symbols of a partly filled block are discarded without a record.
   * - ``0x101 + 16j``
     - REF_SAMPLE
     - sample number at which the slot's phases below hold
   * - ``0x102 + 16j``
     - CODE_CHIP
     - [9:0] chip index of the prompt code phase, 0 to 1022; 1023 is taken modulo 1023, as chip 0
   * - ``0x103 + 16j``
     - CODE_FRAC
     - fraction of the prompt code phase, in units of 2^-32 chip
   * - ``0x104 + 16j``
     - CODE_RATE
     - code phase increment per sample, in units of 2^-32 chip; below 2^31 x (1 + 1/2046). Larger values are not rejected, and the engine applies the same arithmetic to them, but they are not verified.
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
     - [3:0] passes per period, 0 to 8; 9 to 15 are read as 8. Bits 31:4 are ignored like every unlisted bit, so a write of 16 gives no passes. A value applied at a period start governs the passes of that period.
   * - ``0x001``
     - EPOCH_OFFSET
     - [10:0] epoch offset O, 0 to 2045; a write whose whole 32-bit value is 2046 or more is ignored
   * - ``0x002``
     - STATUS_CLEAR
     - write 1 to clear: [0] core reset flag, [1] ADC reset flag. The clear acts when its packet is applied at a period start, and only on a flag that the period status record before that start has carried. A reset after that record was formed keeps its flag set, and so does an ADC reset in the cycle in which the clear is applied.
   * - ``0x003``
     - CAPTURE_CTRL
     - [0] spectrum inversion: every Q sample of a frame captured with this bit at 1 is negated (section *Frames and periods*). From release 1.2; release 1.1 ignores writes to this index. From release 2.1.1 the period status record carries the bit (section *Measurement stream*).

PASS_COUNT, EPOCH_OFFSET and CAPTURE_CTRL are reset to zero by the core reset only. Writes to other indices of target 4 have no effect.

A front end that mixes with its local oscillator above the carrier delivers the spectrum inverted, with I as transmitted and Q negated. With spectrum inversion at 1, the core side negates the Q byte of every sample as it leaves the capture FIFO, before the sample is numbered and packed into a raw bank, so the banks, the passes and every record see the spectrum upright. A sample q becomes -q, except -128, which becomes +127. I is unchanged. The setting acts on the core side only, so it needs no crossing, and an ADC reset leaves it as it is.

Measurement stream
------------------

Every record is one AXI4-Stream packet, with ``meas_tkeep`` = ``4'hF`` on every beat and ``meas_tlast`` on its last beat. Bits 31:28 of the first word give the record type, and every bit that a record's table does not list is zero. Records are never interleaved, but ``meas_tvalid`` can be 0 between two beats of one record while its next word is still on its way from the engine. During and after the core reset, ``meas_tvalid`` follows section *Resets*.

The transmitter's output stage holds two beats, the port register and one skid register. A record is sent in the cycle in which its last beat is transferred (``meas_tvalid``, ``meas_tready`` and ``meas_tlast`` at 1). A period status record is formed in the cycle after the last beat of the period's fourth engine status record enters the output stage, which is no later than the cycle in which that beat is transferred. A period without passes forms its record 9 + W cycles after it starts (section *Frames and periods*). The record's first beat enters the output stage in the second cycle after the record is formed, or later while the skid register is full. On an idle stream it is therefore offered in the third cycle after formation.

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
     - 24
     - CAPTURE_CTRL bit 0 as it stands when the record is formed (from release 2.1.1; releases up to 2.1 send 0)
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
     - pass cycles: 570 x passes run, the core cycles from pass 1's ``pass_start`` up to 570 cycles after the last pass's ``pass_start``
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

Bits 0 and 1 and the two counts of word 3 cover the events from the cycle in which the previous period status record was formed up to the cycle before this one is formed, so an event in the cycle of formation counts in the next record. Frames lost to an overrun, to ``bist_en`` and to an ADC reset all count in bits 23:16.

Bit 24 of word 0 lets the host see that a CAPTURE_CTRL write has been applied, and that a core reset has returned the setting to 0, although the register is write-only. CAPTURE_CTRL changes only when the writes of a period start are applied or at a core reset, and a period starts only after the previous period status record has been sent. The bit therefore holds the value that stands after the writes of the period start that the record reports, which is the last value written at that or an earlier period start since the last core reset, or 0 if there is none. An ADC reset leaves it as it is. Note that the bit gives the register, not the setting with which the period's frame was captured, which follows section *Frames and periods*.

.. list-table:: Measurement record (type 2, 6 + ``TAPS`` words, 9 with ``TAPS`` = 3)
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
     - prompt epochs in samples 0 to 2,045 of the frame (0, 1 or 2), the segment boundaries of `Suwannee-RX specification`, section *Correlator and segments*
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
     - 23:0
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

An engine produces, for each pass of a period in which it despreads an enabled slot, a measurement record for that slot, followed by a symbol block record if the slot's block of 32 symbols filled in that pass. After its last pass it produces its engine status record. Records of one engine leave in that order. The period status record of a processed period leaves after the four engine status records of that period, and before any record of the next processed period. A period with no passes produces only its status record.

Records of different engines are never mixed within a packet. Between records the transmitter serves a formed period status record first. Otherwise it takes one whole record from the next engine, counting on from the one it served last, that has a word waiting in its report buffer, so the engines are served in turn and their order is free.

Each engine keeps one waiting measurement record and one waiting symbol block record for every slot. The tap profile, magnitude, discriminator and block position are held in the engine, and the tracked phases and rates and the soft symbols are read as the record leaves the engine. A pass therefore never waits for credit, and no record is lost while ``rpt_ready`` or ``meas_tready`` is 0. Because a period starts only after the previous period's records have been sent, a waiting record is never overwritten.

Frames and periods
------------------

Samples are numbered as they are read from the capture FIFO, from 0 after a reset of either domain, modulo 2^32. A frame starts at every sample whose count n since that reset has n mod 2046 equal to the epoch offset O, so frames follow one another without a gap. Until the sample number first wraps, this is every sample number s with s mod 2046 = O. Because 2^32 mod 2046 is 4, after k wraps (one every 2^32 samples, about 210 s) the frames start at sample numbers with s mod 2046 = (O - 4k) mod 2046, and FRAME_START reports these numbers. The engines compute distances from REF_SAMPLE modulo 2^32, so tracking is not disturbed by a wrap.

A new offset is taken at the end of the frame being captured, or at once if no frame is being captured, and samples are then discarded up to the next sample that meets the rule. For a new offset, a frame that starts with the sample after a complete frame counts as being captured from the end of that frame, so an offset written at a period start always waits for the end of the frame after the period's frame. The period number counts frame starts since the core reset, modulo 2^16, from 0. Frames that are lost count as well, so a gap in the period numbers of the status records shows lost frames.

Every frame is captured with one value of spectrum inversion. The writes of a period start take effect together in cycle s+5+W, after the last staged write has been applied (W queue entries, cycle s as below), so a later write to CAPTURE_CTRL wins for every frame. A frame is captured with the value in effect in the cycle in which the sample before its first sample is read from the FIFO, or in the last cycle of the ADC clear if its first sample is the first after an ADC reset. The last cycle of the clear is the one that ends with the second rising edge of ``core_clk`` after the ADC domain's synchronized reset ends, or one edge later through the synchronizer. A frame that starts with the sample after a complete frame therefore keeps the value of that frame's end. When the period waited for its frame, the next frame has already started at cycle s, so a value applied at period p holds from the frame of period p+2 on. When the period waited for its frame and discarded samples follow that frame, the frame's last sample was read in cycle s-1, and the k-th sample after it is read kR cycles later, rounded down or up, or one cycle later through the synchronizers, where R is the ratio of the ``adc_clk`` period to the ``core_clk`` period. At 7.299 ns and 48.875 ns the sample before a frame that follows two discarded samples is therefore read in cycle s+12, s+13 or s+14, so W of 10 or more leaves that frame with the old value and W of 7 or less gives it the new one. When the period started with a frame that was waiting in a bank, the first frame with the new value is the first whose preceding sample is read after cycle s+5+W, which the host can tell only from the timing of its own stream. After a core reset the value is 0 until the first period start applies another, so the frames of periods 0 and 1 are never inverted.

A frame is captured into raw bank 0 if that bank is free in the cycle in which the frame's first sample is read, and otherwise into bank 1 if it is free. A bank is free again from cycle s+644+W of the period that processes its frame, 571 cycles after pass 1's ``pass_start``, or from the cycle after ``reg_period`` if that period has no passes. When the measurement stream stalls, both banks can hold complete frames. The older frame is then processed first and the newer one next. A frame that starts while no bank is free (both hold complete frames, or one holds a complete frame and the other is read by pass 1) is lost and counted as an overrun. A lost frame still runs to its last sample, so the next frame starts on the same grid.

A processed period starts in cycle s, the cycle in which the top takes a complete frame. This needs the previous processed period's status record to have been sent and ``bist_en`` to be 0, in the cycles that section *BIST* gives. If a frame was already waiting, s is two cycles after the cycle in which the last beat of the previous period status record is transferred. If the period waited for its frame, s begins with the fifth rising edge of ``core_clk`` after the ``adc_clk`` edge that follows the one at which the frame's last sample is presented, or one edge later through the synchronizers, which is 78 to 93 ns after the last sample's edge. With W queue entries to apply, the period runs as follows at the partition pins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - event
   * - s+4 to s+3+W
     - staged writes, one entry per cycle in the order of the queue; an entry for target 4 uses its cycle but reaches no engine
   * - s+6+W
     - FRAME_START to every engine
   * - s+7+W
     - PERIOD to every engine
   * - s+9+W
     - ``reg_period``; the period status record is formed in this cycle if the period has no passes
   * - s+73+W
     - pass 1's ``pass_start``; each further pass starts 570 cycles after the previous one

BIST
----

``bist_sel`` numbers the macros as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - ``bist_sel``
     - macro
     - width
   * - 2b, 2b + 1
     - raw bank b, low and high half
     - 64
   * - 4 + 4b + 2q + h
     - residual bank b, pair q, half h
     - 48
   * - 12 + e
     - soft-symbol macro of engine e
     - 32

A raw bank holds frame word w at address w mod 256, in its low half for w below 256 and in its high half otherwise. Sample m of the word is in bits 16m+15 to 16m, Q in the upper byte, after spectrum inversion where the frame was captured with it. A residual bank holds word w in pair w / 256 at address w mod 256. Half 0 holds samples 0 and 1 of the word and half 1 samples 2 and 3, the lower-numbered sample in bits 23:0. The soft symbol of slot j at block position p is at address 32j + p of its engine's macro, I in bits 31:16 and Q in bits 15:0.

An access is taken when ``bist_men`` is 1 at the port in a cycle in which ``bist_en`` is 1 and was 1 in the two cycles before, so the first access can come two cycles after ``bist_en`` rises. A write stores ``bist_din`` at ``bist_addr`` in the bits where ``bist_bm`` is 1. A read returns the word on ``bist_dout`` 8 cycles after the cycle of the access, and ``bist_dout`` holds it until the next read's data. With both ``bist_wen`` and ``bist_ren`` at 1, the word is written and returned as stored, with its old bits where ``bist_bm`` is 0, as the macro does in write-through. ``bist_men`` with neither does nothing, and ``bist_wen`` or ``bist_ren`` without ``bist_men`` is ignored. One access can be made in every cycle. Each access keeps the ``bist_sel`` and ``bist_addr`` of its own cycle, so a read returns the word it addressed even when ``bist_sel`` changes before the data returns, and a read in the cycle after a write to the same word returns the written word.

Accesses while ``bist_en`` is 0 are ignored and leave ``bist_dout`` unchanged. An access in the first two cycles in which ``bist_en`` is 1 is dropped, but a read dropped there still loads ``bist_dout`` 8 cycles later, with undefined data. After the last read, ``bist_en`` must stay 1 until its data has returned, or ``bist_dout`` is undefined.

While ``bist_en`` is 1, every macro's clock gate is open. A frame is lost if its last sample is read after the first cycle in which ``bist_en`` is 1 at the port and its first sample is read before the third cycle after the first cycle in which ``bist_en`` is 0 again. That third cycle is also the earliest cycle in which a waiting frame's period starts. Capture goes on numbering the samples of lost frames, and each lost frame is flagged in the next period status record and still advances the period number. A period that started in or before the cycle in which ``bist_en`` rises at the port runs to its end. Configuration packets are still received and wait for the first period start after BIST, and records already queued still leave on the measurement stream.

The host must raise ``bist_en`` only when no pass can run: after a period status record with 0 passes run has arrived, and while no packet that writes a nonzero PASS_COUNT is complete or being received. Passes that overlap BIST read and write undefined data and send records with undefined contents. If an engine reads a symbol block for its record while its macro is in BIST, the read is lost and the engine's records stop until the next core reset, so no later period starts and every frame is lost as an overrun.

Around every change of a macro's A_BIST_EN, its A_MEN and A_BIST_MEN are held low for one cycle on each side. A core reset during BIST ends it at once. The macros leave BIST mode together with their enables, and an access under way leaves its word undefined. If ``bist_en`` is still 1 when the reset ends, BIST is entered again as from a rising ``bist_en``.

Resets
------

Each reset is asserted asynchronously as soon as its pin falls, for any pulse that meets the minimum reset pulse width of the flops, and is released through a two-flop synchronizer in every clock domain that it reaches. A synchronized reset ends at the second rising edge of its clock after the pin rises, or one edge later if the pin rises within the synchronizer's setup and hold window. In scan capture mode (section *Scan*) the synchronizers are bypassed and a reset ends when its pin rises.

Core reset
~~~~~~~~~~

A core reset alone resets all core logic, both host streams (``core_rst_n`` is their ARESETn), both sides of the capture FIFO and the partitions. The top registers return to zero, status records restart at period 0, the core reset flag is set and the ADC reset flag is cleared. ``bist_dout`` is not reset and keeps its value. Neither reset clears the SRAMs.

``cfg_tready`` and ``meas_tvalid`` are 0 from the fall of ``core_rst_n`` until one rising edge of ``core_clk`` after the synchronized reset ends. ``cfg_tready`` can therefore first be 1 after the third rising edge after the pin rises (after the first in scan capture mode). A beat offered earlier waits with ``cfg_tvalid`` held, as the AXI4-Stream handshake requires.

The first period status record after a core reset always carries the core reset flag, because a STATUS_CLEAR applied at the first period start comes before any record and has no effect. The host clears the flag with a STATUS_CLEAR in a packet that completes after that first period has started, for example once the first status record has arrived. The record of the period that applies it shows the flag cleared.

An ADC reset sets the ADC reset flag only when the core side has seen the ADC domain out of reset since the last core reset. When both resets are released together, as at power-up, or an ADC reset overlaps a core reset, only the core reset flag is set.

ADC reset
~~~~~~~~~

An ADC reset alone resets the ADC input registers and the FIFO's write side. It reaches the core as the ADC domain's synchronized reset, which lasts until at least the second rising edge of ``adc_clk`` after the pin rises however short the pulse, through ``srx_sync`` as a synchronous clear of the FIFO's read side and the capture state. Samples that were in the FIFO are discarded, the frame being captured is lost, sample numbers restart at 0, and the ADC reset flag is set. A frame is being captured from the cycle in which its first sample is read, so a frame whose first sample is not read before the clear is neither lost nor counted and takes no period number. EPOCH_OFFSET and PASS_COUNT keep their values, so the first frame after the reset starts at sample number O. Passes, records and the streams go on, and a frame waiting in a raw bank is kept.

At the ports, a sample presented at ``adc_clk`` edge a is read before the clear if ``adc_rst_n`` falls more than four core cycles after edge a+1, and discarded if it falls less than one core cycle after edge a+1. In between, either can occur. A frame whose last sample is read before the clear is complete and kept.

First sample
~~~~~~~~~~~~

After either reset, the first sample taken is the first valid one presented at or after the third rising edge of ``adc_clk`` after the reset pin rises, or the fourth if the pin rises within the synchronizer's setup and hold window. In scan capture mode it is the first or the second edge. Its number is 0. The FIFO's write side is held in reset by either reset, each through its own synchronizer on ``adc_clk``. A slot's REF_SAMPLE refers to the old sample numbers, so the host must reconfigure the towers after either reset. ``adc_clk`` may start after ``core_clk``, with ``adc_rst_n`` held low until it runs.

Scan
----

In scan shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 40 ns. ``scan_en`` opens every clock gate and shifts every scan flop, so functional traffic while it is 1 is lost and the state afterwards is what was shifted in. Both resets must be applied before functional use. Scan capture mode is ``scan_mode`` at 1 with ``scan_en`` at 0. It bypasses the reset synchronizers with the reset pins, and the design otherwise works as in the functional mode, so the timing of a reset release against the clocks is then up to the tester.

Each chain holds flops of one clock domain. The lengths below are those of the stitched netlists of both levels. They change whenever the stitching is redone, so a shift test reads them from the chain list that the stitching writes. The lengths are those of release 2.0. Spare flip-flops are in no chain.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ``scan_in`` and ``scan_out`` bits
     - chain
     - flops
   * - 8e to 8e+6
     - partition ``u_chan``\ e, chains 0 to 6 (``core_clk``)
     - 816 each
   * - 8e+7
     - partition ``u_chan``\ e, chain 7 (``core_clk``)
     - 811
   * - 32 to 45
     - top, ``core_clk``
     - 585 each
   * - 46
     - top, ``core_clk``
     - 580
   * - 47
     - top, ``adc_clk``
     - 165

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - configuration packet completes while a pass runs
     - applied at the next processed period
   * - ``cfg_tlast`` accepted against a period start in cycle s
     - applied at that period if accepted in cycle s-1 or earlier, else at the next
   * - two complete packets write one register
     - the later one wins; both take effect in the same period
   * - CAPTURE_CTRL applied while a frame is captured
     - that frame keeps its value; the first frame whose preceding sample is read after cycle s+5+W takes the new one
   * - CAPTURE_CTRL applied between frames by a period that waited for its frame
     - the next frame takes the new value only if its preceding sample is read in cycle s+5+W or later, which the read cycles above decide; the frame after it takes the new value in any case
   * - CAPTURE_CTRL written twice at one period start
     - only the later value reaches the capture, in cycle s+5+W
   * - EPOCH_OFFSET and CAPTURE_CTRL applied at one period start
     - each takes effect by its own rule, the offset in the cycle after its entry is applied and the inversion in cycle s+5+W, so a frame whose preceding sample is read between the two has the new offset and the old inversion
   * - packet completes while a period's writes are applied
     - applied at the next processed period
   * - STATUS_CLEAR applied in the cycle of an ADC reset
     - the ADC reset flag stays set
   * - event in the cycle in which a period status record is formed
     - counted in the next record
   * - several engines have records ready
     - whole records, engines in turn, never interleaved
   * - measurement stream stalled past a frame end
     - the next period waits; the banks can hold two complete frames, the older processed first; a frame that then finds no free bank is lost as an overrun
   * - ``bist_en`` rises as a period starts
     - a period started in or before the cycle in which ``bist_en`` rises runs; a later one waits for the end of BIST
   * - ``bist_en`` rises during capture
     - the frame is lost, flagged BIST, if its last sample is read after the first cycle in which ``bist_en`` is 1 (section *BIST*)
   * - BIST access in the first two cycles of ``bist_en``
     - dropped; a read loads undefined data into ``bist_dout``
   * - ``bist_wen`` and ``bist_ren`` in one access
     - write-through: the word is written and returned as stored
   * - core reset during BIST
     - BIST ends at once; an access under way leaves its word undefined
   * - core reset during a packet on either stream
     - the packet is cut; the host's fabric is reset with the core
   * - ADC reset during capture
     - the frame being captured is lost; others are kept
   * - ADC reset as a frame completes
     - kept or lost by the time of ``adc_rst_n`` against the last sample (section *Resets*)
