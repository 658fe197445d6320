Suwannee-RX verification
========================

The top-level testbench ``tb/srx_tb.sv`` drives ``srx_top`` with the four partitions where they stand, from stimulus files, and checks every record on the measurement stream against the reference model (``model/srx_model.py``). The model follows `Suwannee-RX specification` and `Suwannee-RX interface` at word level. Test cases are written by ``tests/cases/generate.py``, which runs the model, into one folder per run under ``tests/cases/``. The generated files are committed with the generator. The model takes ``TAPS`` from ``srx_pkg``, and the expected records depend on it, so the cases are generated again whenever ``TAPS`` changes. The model's own test is ``model/test_srx_model.py``.

Runs
----

Each run is selected by ``+test=NAME`` and reads ``tests/cases/NAME/``. The clocks are ``core_clk`` at ``+period_ns`` (7.299 ns) and ``adc_clk`` at 48.875 ns. Every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - 32 towers at several code epochs with Doppler and data transitions, eight passes, loops closed, several periods; prints ``FIGURE eight_pass_cycles N``; its activity gives full-load power
   * - ``idle``
     - towers configured, capture running, pass count 0; its activity gives idle power
   * - ``core_reset``
     - a core reset in mid-packet on both host streams while capture runs, a configuration beat offered in the first cycle after the reset ends, later an ADC reset that begins before a core reset and ends after it, and a 3 ns pulse on ``core_rst_n`` within one high phase of ``core_clk``, which reaches the ADC side only through the asynchronous assertion of its synchronizer
   * - ``adc_reset``
     - an ADC reset in mid-frame while passes and reports run, a sample offered at the first ``adc_clk`` edge after the reset ends, a 3 ns pulse on ``adc_rst_n`` within one high phase of ``core_clk``, and a reset after a status record that comes before the period start at which a STATUS_CLEAR of the ADC flag is applied
   * - ``backpressure``
     - random ``meas_tready`` while every engine reports, with symbol blocks, and a stall from before the records of slot 1 to after those of slot 6, so that engine 0 holds the tap profiles of several slots at once
   * - ``config``
     - packets across period starts, during passes and malformed (TKEEP, early and late TLAST, bad header and target), a code select written as 1023, a burst near full scale whose amplitudes saturate at 127 and -128, two packets for the rate registers of one slot, the first complete before a period start and the second across it, and writes that the registers ignore or that wrap (below)
   * - ``epoch``
     - epoch offset changes while capturing, tracking continues, and an ADC reset in mid-frame with an offset of 1000
   * - ``bist``
     - four periods of passes, in which slot 1 of engines 0 and 1 holds a symbol behind a completed block in period 2, and slots 4 and 5 of engine 2 do so in period 3 while ``meas_tready`` is held at 0 from pass 4 to pass 8, then pass count 0 and BIST: the soft symbols of every engine read back, writes and reads of all 16 macros with full and partial bit masks while capture runs, entered and left, with the lost frame flagged
   * - ``overrun``
     - a long stall of ``meas_tready``, so that a frame is lost as an overrun
   * - ``drift``
     - towers whose epochs cross the frame boundary in both directions, with zero and two epochs in a frame, a block completed at the first of two epochs in every engine, a tower at a carrier rate of 1/1280 cycle per sample, and code phases that wrap below chip 0 and above chip 1022 after a loop correction
   * - ``scan``
     - scan capture mode (``scan_mode`` 1, ``scan_en`` 0) from the start, with an ADC reset and a core reset in mid-traffic, and a 3 ns pulse on ``core_rst_n`` within one high phase of ``core_clk`` while samples arrive, followed by a new configuration and a period of passes
   * - ``spectrum``
     - four towers through a front end that negates Q, with full-scale samples, one pass per period, and CAPTURE_CTRL set at a period start while a frame is captured, cleared at once between two frames after an epoch offset change while writes of 1 to index ``0x003`` of the engines are ignored, written 1 and then 0 at a period start two samples before a frame, and set again by a write that waits behind a frame cut by an ADC reset, then a core reset while the setting is 1 (section *Spectrum inversion*)
   * - ``scan_bist``
     - scan capture mode from the start, no configuration and no valid sample before slot 40, and a BIST session of raw bank writes whose length makes ``bist_en`` fall half a core cycle before the edge at which the capture logic takes sample 0, which begins a frame. A 3 ns pulse on ``core_rst_n`` follows that edge, and the status record of the next frame must carry the core reset flag alone
   * - ``sample_count``
     - sample numbers past 2^16, twice: frames on epoch offset 63 up to the frame that starts at sample 65,535, an ADC reset, and frames on offset 64 up to the frame that starts at sample 65,536; pass count 0 and no tower. It is not a run of the sign-off bench (section *Sample numbers past 2^16*)

Stimulus and expected files
---------------------------

All files are text for ``$readmemh``, one hexadecimal number per line after a first comment line (``// generated by tests/cases/generate.py``), and end with a line of all ``F``. Times are ADC sample slots: slot i is the i-th rising edge of ``adc_clk`` after the bench releases both resets at the start, counting from 0, so sample 0 is the first valid sample presented at slot 2 or later.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - file
     - line format
   * - ``adc.hex``
     - 20 bits: [16] ``adc_data_valid``, [15:8] Q, [7:0] I, for slot 0, 1, 2 and so on; the bench presents line i at slot i
   * - ``cfg.hex``
     - 64 bits: [63:40] slot at which the beat may first be offered, [36] ``cfg_tlast``, [35:32] ``cfg_tkeep``, [31:0] ``cfg_tdata``; beats are offered in order, each from its slot onwards, with ``cfg_tvalid`` held until accepted
   * - ``events.hex``
     - 64 bits: [63:40] slot, [39:32] event, [31:0] argument; events in order of slot
   * - ``expect.hex``
     - 40 bits: [38:36] queue (0 to 3 engine, 4 period status), [32] last word of the record, [31:0] word; the records of each queue in order
   * - ``bist.hex``
     - 96 bits: [95:92] access, [91:88] ``bist_sel``, [87:80] ``bist_addr``, [63:0] data; the access is 1 write, 2 read-and-compare, or 3 mask, which sets the ``bist_bm`` of the writes that follow and takes no cycle; used only by the ``bist`` run

An event acts a quarter slot after the ``adc_clk`` edge of its slot.

.. list-table:: Events
   :header-rows: 1
   :widths: 10 90

   * - event
     - action
   * - 1
     - assert ``core_rst_n`` for the argument in core cycles, then release it a quarter slot after the next ``adc_clk`` edge
   * - 2
     - assert ``adc_rst_n`` and release it a quarter slot after the argument's number of further ``adc_clk`` edges
   * - 3
     - ``meas_tready`` mode in bits 31:24 of the argument: 0 always 1, 1 random with bits 15:0 as seed and bits 23:16 as the percentage of 1, 2 held at 0
   * - 4
     - raise ``bist_en``, play ``bist.hex`` after 16 cycles, lower ``bist_en`` 16 cycles after the last access
   * - 5
     - end of the run: wait for the outstanding records, compare, and finish
   * - 6
     - scan capture mode: ``scan_mode`` is held at 1 from before the first reset release; allowed only at slot 0 with argument 1
   * - 7
     - pull ``adc_rst_n`` low for the argument in picoseconds, from 300 ps after the next rising edge of ``core_clk``. The pulse must end at least 300 ps before the falling edge of ``core_clk`` and at least 1 ns before the falling edge of ``adc_clk``, so that no rising edge of either clock falls within it. The first sample after the pulse is the one presented three slots after the event's slot.
   * - 8
     - pull ``core_rst_n`` low in the same way as event 7. The bench checks ``cfg_tready`` and ``meas_tvalid`` after the pulse as after event 1. The first sample after the pulse is the one presented three slots after the event's slot, or one slot after it in scan capture mode.
   * - 9
     - assert ``adc_rst_n``, act as event 1 with the argument from a quarter slot after the next ``adc_clk`` edge, and release ``adc_rst_n`` a quarter slot after the second ``adc_clk`` edge after ``core_rst_n`` rises

A BIST session starts with a mask of all ones, and each write drives ``bist_bm`` with the current mask cut to the macro's width. The expected word of every read comes from the model, which holds the words that the passes stored in the soft-symbol macros and applies every BIST write with its mask. The generator refuses a read of a word that is not known in every bit, so raw and residual words are read only after a write in the same session.

In scan capture mode the reset pins bypass the synchronizers, so each domain leaves reset at its pin. The first sample after a reset is then the one presented at the first rising edge of ``adc_clk`` after the pin rises, instead of the third, and sample 0 of the run is the first valid sample at slot 0 or later.

The generator places every event that changes an outcome (the TLAST of a configuration packet, the end of a stall, a reset, BIST entry and exit, an epoch offset change) at least 40 slots away from the moment it races with (a frame's completion, a frame start, a period start), and refuses a scenario that breaks this rule, so that no outcome depends on a few cycles of latency.

The bench sorts every received record into its queue by word 0 (type 1 goes to queue 4, types 2 to 4 to queue ``bits 27:26``) and compares each queue with the expected one. Records cut by a core reset are dropped by the bench, since the host's fabric resets with the core; the records received before a core reset must be a prefix of the expected records before it, and the expected records after it are compared in full. The model marks the split with a record of one word ``32'hFFFF_0000`` in every queue.

Directed cases
--------------

Some cases hold towers set up for one behaviour, and the generator checks from the model that each behaviour occurs, or writes no case:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - condition checked by the generator
   * - ``drift``
     - frames with zero and with two epochs occur; slot 0 of every engine completes a block and the next block's first symbol in one frame; the regenerator's replica of engine 3, slot 2 in period 2 has at least 8 samples whose carrier index would change if a word's second sample were computed without bit 10 of the word's phase; the first updates of engine 0, slot 3 and engine 1, slot 3 have chip indices 1022 and 0
   * - ``adc_reset``
     - The status record after the pulse has the ADC reset flag, one lost frame and FRAME_START 0, and the record before it has no ADC reset flag. The clear completes more than 40 slots after that record and before the last reset, and the record of the period that applies the clear still has the ADC reset flag.
   * - ``config``
     - The amplitudes of engine 0, slot 2 in period 2 include 127 and -128. The updated rates of engine 1, slot 0 lie within 1,000 (CODE_RATE) and 10,000 (CARR_RATE) of the first packet's values in period 1 and of the second packet's in period 2, while the two packets differ by 8,000 and 80,000. Periods 2, 3 and 5 run 8, 5 and 0 passes, and every frame starts at a multiple of 2,046.
   * - ``bist``
     - Slot 1 of engines 0 and 1 completes a block and the next block's first symbol in period 2, so the BIST read of its position 0 shows the held symbol. Slots 4 and 5 of engine 2 do the same in period 3. The stall of ``meas_tready`` starts more than 40 slots before pass 5 ends and ends more than 40 slots after pass 6 and its tracker update, so the block record of slot 4 cannot be read before slot 5 holds its symbol, and the BIST read of slot 4's position 0 shows whether its held word was kept apart from slot 5's.
   * - ``epoch``
     - The first frame after the ADC reset starts at sample 1000, and its status record has the ADC reset flag.
   * - ``core_reset``
     - The first status record after event 9, and the first after the pulse, is that of period 0 and has the core reset flag without the ADC reset flag.
   * - ``sample_count``
     - A status record before the ADC reset has FRAME_START 65,535 (``0000FFFF``), and one after it has 65,536 (``00010000``).

The ``config`` run also writes the registers in ways that must change nothing or wrap. For period 2 a packet to target 4 starts at index ``0xFFF`` with three data beats (6, 12 and 2,046), so its second beat writes a PASS_COUNT of 12, read as 8, after the wrap to ``0x000``, and its third writes an offset that is ignored. It is followed by a write of 1 to index ``0x004`` of target 4, which would set the pass count if only the low index bits were decoded, an EPOCH_OFFSET of ``0x0001_0005``, which is ignored because the whole word is compared, and a LOOP write to every engine with bits 11:9 and 30:21 set. For period 3 the host writes FRAME_START and PERIOD of every engine, which the top overwrites, so the engine records still carry period 3. For period 5 a PASS_COUNT of 16 gives no passes.

The write of 1 to index ``0x003`` of target 4, applied at period 1, changes nothing in release 1.1. From release 1.2 that index is CAPTURE_CTRL, so frames 3 to 5 are captured inverted. The records of release 1.2 are those that the patched generator writes: 15 engine records differ from release 1.1's, the measurement records of periods 3 and 4 in all four engine queues and one symbol block record each in queues 0 and 2. The period status records and all records of periods 0 to 2 are the same. In release 1.2 the run's probe of an ignored top index therefore rests on the write to ``0x004`` and on the first beat of the packet that wraps from ``0xFFF``.

The carrier-rate tower uses a rate of 2^32 / 1280. Twenty words then advance the phase by almost exactly 1/16 cycle, so the second sample of every twentieth word stays within 1,024 units above a table boundary for many words. A random rate puts about one second sample in 2^19 there. The wrap towers are configured 0.3 chip away from their signal, at 2^-12 chip from the chip 0 boundary, and the first loop correction moves them across it.

Bench checks
------------

Besides the records, the bench checks the AXI4-Stream rules on both streams (TVALID held with stable data until TREADY, no transfer during reset or in the first cycle after it), that ``meas_tkeep`` is ``4'hF``, that ``FIGURE eight_pass_cycles`` is at most 4,566, and that no control output is unknown after reset. After every rise of ``core_rst_n``, the power-up release included, ``cfg_tready`` and ``meas_tvalid`` must be 0 as sampled at the first three rising edges of ``core_clk``, and ``cfg_tready`` must be 1 at the fourth, or 0 at the first and 1 at the second in scan capture mode. The bench releases the reset a quarter slot after an ``adc_clk`` edge and the two clocks never share an edge, so the pin never rises within the synchronizer's setup and hold window. Assertions in the RTL check that the pad samples of every corrected word are zero and that the replica words arrive on time.

Bench time
----------

The sign-off command asks for all runs of the bench together to stay under 40 s, because its gate-level and mutant checks repeat them many times. Its bench check reports ``rtl_simulation_s``, the sum of the CPU times that the simulator prints at the end of every run, and adds a note above 40 s. The top runs twelve runs and the partition eleven (all but ``scan_bist``), on the same RTL, since the partition is tested where it stands in the top.

The time of a run follows its simulated core cycles. A profile of the ``workload`` run shows no single part of the design dominating: the simulator's evaluation of its clock triggers and of the logic that they start takes most of it, and the design has 551 gated clock nets (99 in each partition and 155 in the top). The 14 gates added for the top's control registers add 3% to that count, and clock fewer registers.

.. list-table:: CPU time of each run, on one core of the development machine (s)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - core cycles
     - release 1.0 RTL
     - this RTL, first pass
     - this RTL, second pass
   * - ``workload``
     - 159,511
     - 3.57
     - 3.83
     - 5.75
   * - ``epoch``
     - 111,139
     - 2.51
     - 2.64
     - 3.77
   * - ``adc_reset``
     - 106,706
     - 2.39
     - 2.74
     - 2.78
   * - ``core_reset``
     - 105,614
     - 2.19
     - 4.74
     - 3.67
   * - ``bist``
     - 104,710
     - 2.45
     - 3.49
     - 4.27
   * - ``scan``
     - 99,635
     - 2.13
     - 2.88
     - 3.18
   * - ``backpressure``
     - 91,010
     - 2.05
     - 2.19
     - 3.68
   * - ``overrun``
     - 91,010
     - 2.26
     - 2.25
     - 3.50
   * - ``drift``
     - 91,010
     - 3.15
     - 2.25
     - 3.06
   * - ``config``
     - 91,010
     - 1.96
     - 2.05
     - 2.64
   * - ``idle``
     - 63,683
     - 1.25
     - 1.31
     - 1.44
   * - ``scan_bist``
     - 14,741
     - 
     - 0.44 (measured apart)
     - 
   * - all runs
     - 1,129,779
     - 25.9
     - 30.8
     - 38.2

The machine's speed varies far more than the designs differ. The same release 1.0 binary took 25.9 s in one pass and 36.3 s in the next, and single runs vary by up to a factor of two. The sign-off command's own bench check, on a machine with a load of 1 to 3, gave these totals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bench check of ``srx_top``
     - release 1.0 RTL
     - this RTL with ``scan_bist``
   * - one run at a time
     - 32.5 s
     - 43.1 s
   * - four runs in parallel
     - 37.4 s
     - 40.8 s and 43.8 s

A bench check that ran beside the layout flow of the top gave 46 s, and the release run's figures are in run r12. The bench therefore keeps a margin under 40 s on a quiet machine in the better passes only, and not on a loaded one. No locked run was shortened, and the one new run takes about 0.5 s. The remaining lever is the number of gated clock nets: the tracker's 56 field gates in each partition make up 224 of the 551. Merging them by slot would change the signed-off partition, and was not done in this release.

Sample numbers past 2^16
------------------------

The capture numbers samples in two halves of 16 bits. The upper half takes its carry from a register that is set when the lower half holds ``FFFE``, one sample ahead, so that the adder of each half stays short (``rtl/srx_adc_capture.sv``). The numbers reach the ports as FRAME_START, word 1 of every period status record. A carry needs 65,536 samples after a reset, and the longest run of the sign-off bench, ``workload``, presents 23,827 slots, so no run of that bench sees the upper half change.

The ``sample_count`` run counts past 2^16 twice, with a frame that starts at the last number before the carry and one that starts at the first after it. With the frames on epoch offset 63, the frame of period 32 starts at sample 65,535, and its status record must carry ``0000FFFF``. An ADC reset in the next frame restarts the count. A packet after it moves the offset to 64, and the frame of period 66 starts at sample 65,536, whose status record must carry ``00010000``. A carry that comes early by any number of samples shows in the first of these records, and one that comes late or not at all in the second. No tower is configured and the pass count is 0, so each period sends its status record alone: the run presents 136,693 slots and takes 915,276 core cycles.

The run stands outside the sign-off bench. That bench takes twelve runs at most, and the top's holds twelve with ``scan_bist`` as a second bench. The run alone took 52.4 s of CPU time in Verilator on release 2.1's RTL and 59.6 s on the patched RTL, more than the 40 s that the sign-off command asks for all runs together, since its gate-level and mutant checks repeat them. The four-state simulator ran it in 14.3 s on release 2.1's RTL, as the make target times a run. Each figure comes from a single run on the development machine. The test command runs it through ``make test-long`` in the four-state simulator, on release 2.1's RTL with its cases and on the patched RTL with the patched tree's cases. The patched generator writes the same case, since the run never writes CAPTURE_CTRL, and ``scripts/record_changes.py`` finds it unchanged. ``make sim`` and ``make sim-eco`` run it in both simulators, where it passes in each. The sign-off command's coverage and mutant checks don't count it, and its gate-level check doesn't run it.

``make test-long-fault``, which the test command runs after the long runs, applies each patch of ``tests/cases/checks/sample_count/`` to a copy of ``rtl/`` and requires the run to fail with ``BENCH FAIL``. Each fault is one line of ``rtl/srx_adc_capture.sv``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - copy
     - fault
     - first failure in the four-state simulator
   * - ``upper_half_kept``
     - the upper half's update left as an empty statement, so the upper half stays 0
     - ``queue 4 record 65 word 1 expected 00010000 got 00000000``, the status record of the frame at 65,536
   * - ``carry_late``
     - the carry register set at ``FFFF``, so the carry comes one sample late
     - the same record and word
   * - ``carry_early``
     - the carry register set at ``FFFC``, so the carry comes two samples early
     - ``queue 4 record 32 word 1 expected 0000ffff got 0001ffff``, the status record of the frame at 65,535

The target itself was seen to fail on a copy whose patch changes only a comment on that line: the run passed, and the target named the copy and exited non-zero.

Known gaps
----------

No run reaches these behaviours of the RTL or shows these faults:

- Bits 17 to 31 of the sample number. No run counts 2^17 samples after a reset, so a fault that holds one of these bits at 0, or that breaks the carry within the upper half, shows in no run. The whole number first wraps after 2^32 samples, about 210 s of capture (section *Sample numbers past 2^16*).
- The 12-bit saturation of the corrected samples in the canceller. A raw sample is at most 128 in magnitude and the four replicas of a pass subtract at most 512, so passes 1 to 4 stay within 1,664. A later pass reaches 2,048 only if the replicas of several passes keep one sign at one sample, and each replica comes from the residual's own prompt, which removes what it measures. The largest corrected component in all runs is 257.
- The clamp of the pass count to 8 inside the partition. The top clamps PASS_COUNT before it writes PERIOD to the engines at every period start, so the partition never sees a larger value. The ``config`` run covers the clamp at the top.
- An engine's root clock gate held open, for example by a busy term of its enable stuck at 1. The gate is closed only while no strobe, register write, pass, tracker update, amplitude division, symbol or BIST work and no record is pending. In those cycles the only engine registers whose inputs differ from their contents are free-running datapath registers: the phase accumulators and output registers of the four NCOs, the delay registers of the correlator and the regenerator, the wipe-off output, the tracker's field read register and the replica port register, which computes zero outside a pass. Each of them is loaded or recomputed from its inputs before a pass or a slot preparation reads it, so the extra clock edges change power and nothing at the ports.
- The done flag of one of the regenerator's two dividers without reset. It is read only ANDed with the other divider's done flag, which is reset, and that product is used only while the amplitude division is busy, which is reset as well. The flag is rewritten from the divider's reset busy bit at the next engine clock edge, during or after the reset and long before a division can start at the end of a pass, so a value held through the reset is never seen.
- The record hand-off of an engine when its flag of a finished tap profile (``profile_seen``) fails to remember an early finish. The three steps after a pass start together and take fixed times, independent of the data: the symbols finish 5 cycles after the start, the tracker update 5 or 11 (disabled or enabled slot) and the tap profile 2 x 3 x ``TAPS`` + 2 = 20 cycles with ``TAPS`` = 3, as seen in the ``workload``, ``drift`` and ``backpressure`` runs. The profile therefore always finishes last, in the cycle in which the records are released, and the flag never decides the release.
- A residual macro's clock gate held open. Every access of the original design finds the gate open, because its enable contains the macro's A_MEN and, in BIST mode, the whole BIST window. The extra edges therefore all find A_MEN or A_BIST_MEN low, so the macro neither reads nor writes, and A_DOUT holds.
- A synchronizer's first stage without reset, except in the capture FIFO's write pointer synchronizer. Such a fault matters only when a reset ends without a clock edge while it is asserted, which needs a pulse in scan capture mode, where the reset synchronizers are bypassed. The ``scan`` run covers the write pointer synchronizer this way: a first stage that keeps a nonzero Gray pointer through the pulse makes the read side take stale FIFO words as samples, which shifts every later frame. The write pointer is zero in one position of 16, and the run relies on it being elsewhere at the pulse, which the generator cannot check because the model does not follow the FIFO cycle by cycle.
- A term of a power gate's enable whose loss no run exposes. The clock gate enable check finds a missing term only in a cycle of some run in which the gate would close and a register would change. Dropping ``apply_valid`` from the sequencer's enable changes nothing, because the state is away from IDLE whenever it is 1, but dropping ``event_malformed`` is not seen either, because no run sends a malformed packet between periods. The gates that are their registers' load condition (141 of the top's 155) are outside that check, among them the capture's sample gate of ``frame_invert``.
- The supply of the pin-end regions under traffic that the bench does not send. The sign-off drop analysis uses the ``workload`` run, whose configuration packets come in bursts, and finds the top's worst drop, 2.3 mV, in the west region. A host stream that toggled every input in every cycle is sent by no run, and only the pin-end drop check estimates its drop (section *Pin-end supply*).
- A spare in a signed-off layout. Release 2.1.1's change needed no spare, because the record's register already stood in release 2.1's top with its input on a tie net, and the change moved that input in Metal1 to Metal4 alone. A trial on a copy of the changed top (``make spare-use-trial``, run r23) put the nearest spare sg13g2_buf_1 between CAPTURE_CTRL's register and the record's register and routed both nets below Via4 with no router violation, wiring fault or antenna violation, so a spare can be reached within the layers of a metal-only change. The trial layout itself was not signed off: no DRC, LVS, equivalence or timing sign-off covers a layout with a spare in use.
- The fall of ``scan_en`` from shift to capture in simulation. The scan shift check shifts without a capture. The timing of that turn is checked by the scan enable check (section *Own checks of release 1.2*).
- A lost reset of the capture's copy of the spectrum inversion (``frame_invert``). It changes nothing, because the ADC clear that follows every core reset reloads it from the staged setting before the first sample, and the ``spectrum`` run's core reset passes on such a copy (section *Mutants of release 1.2*).
- A change of the cycles from a frame's last read to the setting's effect. After the ``spectrum`` run's core reset, period 1's setting takes effect four cycles after the read of the sample before frame 2 and three cycles before the read of its first sample, on the patched RTL. An effect four or more cycles earlier makes the design invert frame 2, which the run shows as a failure. One four or more cycles later leaves frame 2 upright in the design and in a capture that loads the setting again at a frame's first sample, so the run would pass on that fault. As for ``scan_bist``, the generator places the period start from the interface's cycle rule and the bench's clock periods and cannot see the RTL's own latency.
- Crosstalk on the kept nets of the ``scan_en`` and reset trees. The flow's repair warns of them but leaves them, because they are kept, and the crosstalk check's trial lifts the keep marks and names no net. Only the check's held-node estimate judges them (design review, R-6).
- Crosstalk beyond the crosstalk check's model. The held-node estimate takes each reset and clock net as one node, ignores the timing windows of its neighbours and the supply noise, and rests on the stated port drivers and on nominal extraction rules scaled by 12%, so it is an estimate and no noise analysis. Data nets are judged only through the router's repair, which checks nets ahead of set or reset pins or into blocks.

Surviving mutants of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check of ``srx_top`` (default seed) on the RTL with the top's control registers behind clock gates leaves the seven survivors below. They replace the release's list (20, 97, 101, 104 and 107), which came from a draw on the earlier RTL and whose classes are the items of the known gaps above. The partition's RTL is unchanged since the release, so the known gaps that concern it still hold.

A never-reset register differs from the original only when a reset reaches it without a clock edge. In functional mode the synchronized reset lasts at least two edges of ``core_clk``, and the gates of the top's control registers open in reset. Each never-reset register below therefore loads its next value during the reset, and that value is computed from registers that are reset. Only a pulse on ``core_rst_n`` in scan capture mode, where the synchronizers are bypassed, can end the reset without an edge. That pulse also resets the ADC state synchronizer, so the ADC clear is asserted at the first two edges after it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 48 14

   * - mutant
     - change
     - reason
     - judged by
   * - 3
     - ``srx_adc_capture.sv:267``, ``event_bist_loss`` without reset
     - The event is 1 for single cycles, when BIST cuts a kept frame and when a frame begins during BIST. A pulse in such a cycle leaves it at 1, and the sequencer takes it into the BIST flag of the next status record. The ``scan_bist`` run places the pulse after a frame start and fails on the mutant with the BIST flag set in the first status record after the pulse, in both simulators.
     - test
   * - 20, 105
     - ``srx_chan.sv:444``, ``tracker_busy`` stuck at 1 in the engine's busy term (engines 2 and 0)
     - The engine's root clock gate is held open (see the known gaps above).
     - argument
   * - 96
     - ``srx_divider.sv:27``, the done flag of the I divider in the regenerator of engine 0 without reset
     - See the divider's done flag in the known gaps above. After a pulse in scan capture mode the flag may hold a 1, and the first engine clock edge rewrites it before a division can start.
     - argument
   * - 99
     - ``srx_residual_buffer.sv:131``, ``bist_read_enable`` of residual macro 4 stuck at 1
     - The macro sees A_BIST_REN only in BIST mode and with A_BIST_MEN, so a BIST write to it also reads the addressed word, which a later read of that word replaces. The write's read data also reaches the buffer's BIST read data register, one cycle after the request ahead of it. The BIST port keeps that register's word only in the return cycle of a read, and two requests never share a return cycle, so ``bist_dout`` is unchanged.
     - argument
   * - 108
     - ``srx_residual_buffer.sv:179``, the clock gate of residual macro 5 held open
     - See a residual macro's clock gate held open, in the known gaps above. The enable now also holds the macro's read follow-up, and every access still finds the gate open.
     - argument
   * - 109
     - ``srx_async_fifo.sv:110``, ``read_valid`` of the capture FIFO without reset
     - After a pulse in scan capture mode the flag may hold a 1. The ADC clear masks it from the capture logic until the first edge, opens the read pointer's gate and loads 0 at that edge, so no sample is taken from it.
     - argument, and a simulation of ``scan_bist`` with the pulse one cycle earlier, in which the mutant held the flag at 1 through the pulse and the run passed

The ``scan_bist`` run catches mutant 3 only while the pulse follows the exact edge at which the frame begins. The generator places it from the testbench's clock start and from a capture latency of five core edges (two synchronizer stages, the pointer register behind them, the read register and the capture edge), and checks neither. With the pulse one cycle earlier or later the run passes on the mutant, so a change of that latency or of the testbench's time base loses the catch without a failure.

Surviving mutants of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check of ``srx_chan`` (default seed) leaves nine survivors, the same nine in the release draw and in a draw on the current RTL. Each was compared with the original design in a lockstep simulation, in which a copy of the unmutated partition beside every instance takes the same inputs and every partition output is compared at every core clock edge. In all eleven runs, for every survivor and all four instances, no output differed in any of the 11.15 million cycles compared per instance. The same comparison shows differences at once for mutants 0 and 1, which the runs catch. None of the nine changes an output in a reachable state, so no run can catch them, and none has a test of its own.

.. list-table::
   :header-rows: 1
   :widths: 7 31 48 14

   * - mutant
     - change
     - reason
     - judged by
   * - 7
     - ``srx_chan_regs.sv:120``, the carrier phase gain of LOOP without reset
     - The tracker reads the gain only while ``loop_closed`` is 1. That bit is reset, and only a LOOP write sets it, which loads the gain from the same word.
     - argument
   * - 16
     - ``srx_correlator.sv:293``, ``walk_active`` of the tap profile walk without reset
     - After a core reset during a walk, the mutant starts the walk again at tap 0 and runs it for 18 engine cycles. Its profile words reach the reporter only with ``replay_enable``, which the reset clears and cycle 46 of the next pass sets, and its done pulse only sets ``profile_seen``, which ``post_start`` clears. The register writes and the preparation of slot 0 at the next period start run the engine clock for more than 18 cycles before any pass.
     - argument
   * - 18
     - ``srx_demodulator.sv:107``, ``work_whole`` loaded in every cycle (its enable stuck at 1)
     - The register is read only in segments 1 and 2 of a readout and when the symbols are stored. Segment 0 of every readout loads it in both designs without reading it.
     - property run, with the readout order of the pass control as assumption
   * - 92
     - ``srx_tracker.sv:328``, ``lead_product_held`` loaded in every preparation state except PREPARE_SUM
     - The register is read in PREPARE_LEAD only. The mutant loads it last in PREPARE_WRAP from ``prepared_code_rate``, which is written in PREPARE_CARRIER_RATE and holds from PREPARE_SUM on.
     - property run
   * - 93
     - ``srx_reporter.sv:317``, the term of pending measurement records in ``busy`` stuck at 0
     - A pending measurement record is taken into the reporter's record state in the next cycle, which counts as busy. A measurement becomes pending 22 cycles after ``post_start``, when the tap profile has finished. The amplitude division started by the same ``post_start`` keeps the engine busy up to 30 cycles after it, so the engine clock runs in that cycle.
     - argument, for ``TAPS`` = 3
   * - 102
     - ``srx_regenerator.sv:119``, ``divide_busy`` set instead of cleared after the third segment
     - The amplitudes and the replica are unchanged, because the next ``post_start`` restarts the division at segment 0. The busy term holds the engine's root clock gate open, which changes nothing at the ports (see the root clock gate held open, above).
     - argument
   * - 104
     - ``srx_tracker.sv:340``, ``prepared_g2_index`` loaded in every cycle
     - Outside a preparation the mutant holds the same function of ``prepared_chip`` and the code select that the original computes in PREPARE_START. The code generator reads the index only at pass cycle 34, and no preparation runs then, since a preparation starts at cycle 48 of the previous pass or at ``reg_period``, 64 cycles before ``pass_start``, and takes 35 cycles.
     - property run for the agreement outside a preparation, argument for the read time
   * - 105
     - ``srx_tracker.sv:547``, ``chip_step`` loaded in every update state except UPDATE_FRAC
     - The register is read in UPDATE_CHIP only. The mutant loads it last in UPDATE_REF, one cycle before the original, when the code discriminator is final. The loop gains cannot change in between, because register writes never meet a pass.
     - property run, with stable gains and no new segment during the update as assumptions
   * - 109
     - ``srx_demodulator.sv:444``, a registered ``bist_ren`` issues a read without the BIST memory enable
     - The extra capture loads the macro's read data, which changes only at a read, and the original captures every read in the next cycle. The word on ``bist_dout`` therefore stays the same. Only a core reset in the cycle after a read stops that capture, and a read request that the partition then drops shows the lost word instead of the one before it. The interface leaves that word undefined.
     - property run, without a reset that cuts a capture

The property runs were made with SymbiYosys (k-induction, depth 10) on a copy of the module in which the mutated register stands beside the original one and assertions require the two to agree wherever the original is read. The copy leaves the slot registers free, and models the soft-symbol macro by its read rule (its read data changes only at an edge that reads). Every assertion was seen to fail on a wrong copy of the register. The runs, the lockstep bench and their copies of the RTL are not part of the repository.

Mutant 93 depends on the timing of ``TAPS`` = 3. With 5 taps or more the tap profile finishes after the division, and the measurement record of every pass but the last would then wait for the next engine clock edge, which is the next ``pass_start``. The records would leave later, in the same order and with the same contents.

Spectrum inversion
------------------

The spectrum inversion (CAPTURE_CTRL) came in release 1.2 as an ECO, whose RTL and test changes were patches applied to a copy of the tree. From release 2.0 they are part of the sources: the model, the generator, the ``spectrum`` case and the ``config`` case's records of release 1.2. The RTL and the cases are those of release 1.2.1's patched tree byte for byte. The sign-off command takes at most twelve runs in a bench, so the top's configuration runs the eleven locked runs and ``spectrum``, and ``scan_bist`` runs as a second bench of the same top, which the coverage and mutant checks count and the release bars do not. ``make sim`` runs all thirteen in both simulators. Releases 1.2 to 1.3 are rebuilt from their own commits.

The ``spectrum`` run sends the four towers of slot 0 through a front end that mixes from above the carrier with a 40 kHz offset, so the ADC delivers every tower with its Q negated. The host configures the towers as transmitted, with the loops open, so a frame captured without the inversion holds each carrier conjugated and turning against the wipe-off, and only inverted frames show the towers at full magnitude. Every 97th slot carries a full-scale sample in place of the towers' (Q of -128, 127 or -127, or I of -128), about four of each in a frame. The pass count is 1, because pass 1 reads the raw bank and its records show every captured sample. CAPTURE_CTRL changes in the three ways that decide a frame's setting, and one period start writes it twice without changing it. A 1 is applied at period 0 while frame 1 is captured, so frame 1 keeps 0 and frame 2 is the first inverted frame. An EPOCH_OFFSET of 100, applied at period 1, leaves 100 discarded samples between frames 2 and 3, in which period 2 applies a 0 that holds at once for frame 3. Writes of 1 to index ``0x003`` of engine 3 and of all engines follow that 0 in the queue and must leave the setting at 0. An EPOCH_OFFSET of 102, applied at period 3, leaves two discarded samples between frames 4 and 5, in which period 4 starts. It writes a 1 and then a 0 with 15 writes to unused top indices between them, so W is 17, the most that the queue takes when the last packet has one beat. On the patched RTL the staged register holds the 1 from cycle s+4 to s+19, and the sample before frame 5 is read in cycle s+13, so frame 5 must keep 0, the value before and after that period start. With one or three discarded samples the read still falls inside that window, and with four it does not. Period 5 applies a 1 and an offset of 0 while frame 6 is captured, and an ADC reset cuts frame 6, so both take effect at the reset and the frame that then starts at sample 0 is inverted. The model stages CAPTURE_CTRL as the RTL does, so a period start that leaves the setting as it was is not a race. The generator checks the setting of every processed frame (0, 0, 1, 0, 0, 0 and 1), that every frame holds the full-scale samples, and that the prompt magnitude of slot 0 is at least four times as large in each inverted frame as in any other. In release 1.2 the run took 99,762 core cycles, 8.8% of the other twelve, and the changed top's bench took 61 s in the whole run of run r14 and 62 s in its release run, both beside other sign-off runs, against 44.6 s and 39.1 s for the release 1.1 top in run r12.

From release 1.2.1 the run goes on for four more frames. A core reset comes 250 slots after the end of the frame that the ADC reset's period processed, while the next frame is captured inverted and CAPTURE_CTRL, the staged setting and the frame's copy all hold 1. The host then configures the towers again, with an EPOCH_OFFSET of 2 and no write to CAPTURE_CTRL, so the frames of periods 0 to 2 after the reset must be upright. The offset leaves two discarded samples before frame 2, in which period 1 starts and applies a 1 with ten writes to unused top indices. W is then 11 and the setting takes effect in cycle s+16. The sample before frame 2 is read in cycle s+12 on the patched RTL (s+14 at the latest by the interface's rule) and its first sample in cycle s+19, so frame 2 keeps 0 and frame 3 is the first inverted frame after the reset. A capture that loads the setting again at a frame's first sample inverts frame 2 from its second sample on. The model places a setting by cycles in this way whenever the period waited for its frame and discarded samples follow it (`Suwannee-RX interface`, section *Frames and periods*), and calls a race where the read could fall on either side. The generator checks the settings 0, 0, 0 and 1 of the four frames after the reset. The run now takes 156,311 core cycles, 13.8% of the other twelve. The changed top's bench check then gave a CPU time of 65.3 s once alone on the machine, and 54.7 s and 58.6 s in two checks beside other runs, so on this machine the load is not what decides the figure. The release run's figures are in run r16.

On the release 1.1 RTL, which ignores the register, the run fails at the first measurement record of period 2 (queue 0, record 4, word 5), in both simulators. On the patched RTL it passes in both, and so do the other twelve runs with the ``config`` case's release 1.2 records (run r16). Release 1.2 kept release 1.1's records of that case, which fail on the patched RTL at queue 0, record 8, word 1 (`Suwannee-RX design review`, S-1), and listed the run as a miss. Regenerated by the patched generator, only the case's ``expect.hex`` changes, and release 1.2.1 carries that file in the test patch.

Four copies of the patched capture logic with a planted fault each fail the ``spectrum`` run: -128 left as -128, and the frame's setting not taken at an ADC clear, at a frame's end or between frames. So do two copies of the patched sequencer, one that takes index ``0x003`` of any target as CAPTURE_CTRL and one that passes the staged register to the capture in every cycle. From release 1.2.1 the run also fails in both simulators on copies whose CAPTURE_CTRL keeps its value through the core reset (queue 0, record 19, word 5, the measurement record of period 2 after the reset) and whose load condition between frames has ``~phase_match`` stuck at 1 (the same record). A copy whose staged setting keeps its value fails at queue 0, record 15, word 5 in Verilator, the first record after the reset, and at record 0 in the four-state simulator, where that register is unknown from power-up. The copy whose frame copy ``frame_invert`` keeps its value passes both, as argued below.

Mutants of the spectrum inversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the sign-off command's coverage and mutant checks of the changed top stopped before their first run, because the locked ``config`` run failed with no mutant on, and both stood in ``signoff/pending``. With the ``config`` case's release 1.2 records they run in the sign-off itself from release 1.2.1. Lines are 99.9% and branches 99.6% covered, every new line among them. The mutant check catches 27 of 30 mutants with the bench alone and 28 with ``scan_bist`` beside it, and 15 of 20 in its control draw (run r16). Its survivors are 20, 96, 99, 105, 108 and 109 of the classes above, and mutant 0, ``u_meas.u_record_gate`` held open. That gate is one of the 14 power gates that the clock gate enable check holds open in its copy of the top, and no register of the copy differed from the design in any of the 1,286,467 core cycles of the thirteen runs in run r16, in which the gate was closed in 1,237,889, so mutant 0 changes no register and no output in any run. The draw is the same as in release 1.2's diagnostic run (run r13), because the RTL is the same.

The check draws its 50 mutants over the whole design, and none of them falls in the new logic. A set of 70 mutants made by hand covers it instead: every operator, constant, condition and register of the patched lines of ``srx_pass_sequencer.sv``, ``srx_adc_capture.sv`` and ``srx_top.sv``, in the style of the check, each in a copy of the patched RTL. They ran in Verilator over all thirteen runs of release 1.2 from a start of all ones, as the check's runs start. The copies are not part of the repository. The ``spectrum`` run failed on 66 of them, and the other runs caught two more, ``capture_ctrl`` without reset and the index compare of CAPTURE_CTRL stuck at 1. Two of the 66, ``top_write`` stuck at 1 in the decode and the staged register passed to the capture in every cycle, survived every run until the ``spectrum`` run took its writes to the engines' index ``0x003`` and its two writes at one period start. They fail it at queue 0, record 7, word 5 and at queue 0, record 11, word 5, where frames 3 and 5 come out inverted. Of the two survivors of release 1.2, ``~phase_match`` stuck at 1 in the load condition between frames is caught from release 1.2.1 by the ``spectrum`` run's period start after the core reset (section *Spectrum inversion*). Run again in the same way on the cases of release 1.2.1, 69 of the 70 copies fail, every one of them in the ``spectrum`` run, which now also catches the two that only other runs caught before. One survives with a written reason. In release 2.0 the 70 copies were made again from the folded sources, byte for byte the same as before, and run in the same way over all thirteen runs: 69 fail, each at the same first record of the same run as in release 1.2.1, and the same one survives. The unmutated design passes all thirteen runs in that build. The sign-off command's own draw is the same as in release 1.2.1, because the RTL is, and it catches 28 of 30 and 15 of 20 (run r20), with lines 99.9% and branches 99.6% covered.

.. list-table::
   :header-rows: 1
   :widths: 31 55 14

   * - change
     - reason
     - judged by
   * - ``srx_adc_capture.sv``, ``frame_invert`` without reset
     - The core reset also clears the ADC running state, so the ADC clear is asserted for at least two core cycles after it. The clear opens the capture's sample gate and loads ``frame_invert`` from ``spectrum_invert``, which is reset, and no sample is packed while the clear is asserted. A value held through the reset is therefore never used, and the ``spectrum`` run's core reset of release 1.2.1, made while the register holds 1, passes on such a copy in both simulators.
     - argument, and a run of release 1.2.1

CAPTURE_CTRL in the period status record
----------------------------------------

From release 2.1.1 bit 24 of the period status record's word 0 carries CAPTURE_CTRL bit 0 as it stands when the record is formed (`Suwannee-RX interface`, section *Measurement stream*). The change is an ECO on release 2.1, whose RTL, model and test cases stay as they are. ``make eco-tree`` copies the tree to ``build/eco_tree`` and applies the RTL patch and then the test patch of ``eco/``. The RTL patch loads the bit into the sequencer's register of word 0 when the record is formed. The test patch gives the bit to the model, which takes the register's value at the same moment, adds the self-test ``test_status_capture_bit``, adds the directed case ``capture_status`` to the generator, and carries the new expected records of the ``config`` and ``spectrum`` cases. The testbench is unchanged. Its runs on the patched tree read that tree's cases (``+test=NAME +cases=build/eco_tree/tests/cases``), which equal what the patched generator writes.

The ``capture_status`` run sends the four towers of slot 0 with one pass per period. ``meas_tready`` is random at 5% from 100 slots before periods 1 and 4 start, so their records leave slowly, and each of the two resets in mid-traffic comes 180 slots after its period starts, when the period's records are ready and its status record is not yet formed. Packets offered during a core reset are taken in the first cycle in which ``cfg_tready`` may be 1. The status records that leave are these:

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - period
     - writes applied at its start, and events
     - bit 24
     - reset flag
   * - 0
     - the first configuration with CAPTURE_CTRL 1
     - 1
     - core (power-up)
   * - 1
     - STATUS_CLEAR of the core reset flag; an ADC reset while its records leave, which cuts frame 2
     - 1
     - ADC
   * - 3
     - the first after the ADC reset: REF_SAMPLE and phases of the towers, CAPTURE_CTRL 0
     - 0
     - ADC
   * - 0
     - the first after a core reset that cut the records of period 4, which had applied CAPTURE_CTRL 1: PASS_COUNT and the towers, no CAPTURE_CTRL
     - 0
     - core
   * - 0
     - the first after a second core reset, 300 slots after the previous period 0 started: PASS_COUNT, CAPTURE_CTRL 1 and the towers
     - 1
     - core

The generator checks the bit and the reset flags of every record that leaves, and that each reset in mid-traffic falls more than 40 slots after its period's records are ready and before its status record is formed, or writes no case. The run takes 88,941 core cycles against 156,311 for ``spectrum``, 6.5% of the 1,375,031 cycles of the fourteen runs. In the ``make sim`` run on the patched tree below it took 5.4 s of CPU time in Verilator (``spectrum`` 9.6 s, all fourteen runs 94.1 s) and 1.8 s in the four-state simulator as the make target times a run (``spectrum`` 3.5 s), on a machine shared with layout and sign-off runs.

Regenerated by the patched generator, only the ``expect.hex`` files of ``config`` and ``spectrum`` change, and in them only bit 24 of word 0 of period status records. ``scripts/record_changes.py``, which the test patch adds, compares two sets of cases and fails on any other difference. Every other file must be equal byte for byte, a changed line of ``expect.hex`` must keep its queue, its place in the record and its last-word bit and differ from the old line in bit 24 of a type 1 record's word 0 alone, and a case may be missing from the first set only if it is named as new. It was run from the patched tree with release 2.1's cases as the first set, the patched generator's output as the second and ``capture_status`` named as new, and passed:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - case
     - lines changed in ``expect.hex``
     - status records with bit 24 at 1
   * - ``config``
     - 5
     - periods 1 to 5, after the write of 1 to index ``0x003`` of target 4 applied at period 1
   * - ``spectrum``
     - 7
     - periods 0, 1, 5 and 7, and periods 1 to 3 after the core reset
   * - the other eleven
     - 0
     -

The comparison was seen to fail on a copy of the patched cases with bit 24 set in word 1 of a status record and in word 0 of a measurement record, a line that is not hexadecimal, a changed ``summary.txt`` and an unnamed new case, and on a missing folder. The patched model's self-test passes (19 tests), and ``test_status_capture_bit`` fails on copies of the model that never set the bit or never store a write to CAPTURE_CTRL.

Every run was made with ``make sim`` in both simulators. The runs are the twelve of the top's bench, ``scan_bist`` and ``capture_status``, which release 2.1's cases do not hold:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - RTL
     - cases
     - result in Verilator and in the four-state simulator
   * - patched
     - patched
     - all fourteen runs pass
   * - release 2.1
     - patched
     - ``capture_status`` and ``spectrum`` fail at ``queue 4 record 0 word 0 expected 11010000 got 10010000``, the status record of period 0 without bit 24, and ``config`` at ``queue 4 record 1 word 0 expected 11070001 got 10070001``. The other eleven pass.
   * - patched
     - release 2.1
     - ``config`` fails at ``queue 4 record 1 word 0 expected 10070001 got 11070001`` and ``spectrum`` at ``queue 4 record 0 word 0 expected 10010000 got 11010000``. The other eleven pass.

Mutants of the status bit
~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants made by hand cover the changed line of the RTL patch, each in a copy of the patched RTL. The first version of the patch, which read the setting in the transmitter as word 0 left it, got the same treatment, with mutants of its word condition and of the record types that it could reach. Each copy ran in Verilator over the fourteen runs with the patched cases, and the unmutated versions pass all fourteen. The copies are not part of the repository. ``capture_status`` fails on 26 of the 28 mutants, every one that changes an output, and the other two are equivalent.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutant of the bit
     - register version (patch)
     - transmitter version
   * - stuck at 0, or from PASS_COUNT bit 0
     - ``capture_status``, ``spectrum``, ``config``
     - the same
   * - from EPOCH_OFFSET bit 0
     - ``capture_status``, ``spectrum``, ``config``
     - not made
   * - stuck at 1, inverted, from the core reset flag
     - all fourteen
     - all fourteen
   * - from the ADC reset flag
     - ``capture_status``, ``spectrum``, ``config``, ``adc_reset``, ``epoch``, ``scan``
     - the same
   * - moved to bit 23 or 25
     - ``capture_status``, ``spectrum``, ``config``
     - the same
   * - moved to bit 24 of word 1, 2 or 3
     - ``capture_status``, ``spectrum``, ``config``
     - the same
   * - in bit 24 of every word of the status record
     - not applicable
     - ``capture_status``, ``spectrum``, ``config``
   * - also in bit 24 of the first word of every engine record
     - not applicable
     - ``capture_status``, ``spectrum``, ``config``, ``workload``, ``backpressure``, ``drift``
   * - also in bit 24 of every word of engine records
     - not applicable
     - all but ``idle`` and ``scan_bist``
   * - from ``spectrum_invert``
     - none (equivalent)
     - none (equivalent)

The capture's setting ``spectrum_invert`` is loaded from CAPTURE_CTRL in the sequencer state that follows the application of a period start's writes, and a core reset clears both. A status record is formed only after that state and is sent before the next period start applies any write, so the two registers are equal whenever either version takes the bit, and no run can tell them apart.

Three further copies of the patched RTL change CAPTURE_CTRL itself, which release 1.2 added: cleared by an ADC reset, kept through a core reset, and a write of 0 ignored. ``capture_status`` fails on each of them, at the status records of period 1, of the first period 0 after the core reset and of period 3, and ``spectrum`` fails on each as well.

These figures come from ``make sim`` and the copies above. The sign-off command's bench, coverage and mutant checks of the patched tree, and runs on its netlists, are not among them.

Own checks of release 1.2
-------------------------

Two checks of the project's own close gaps of release 1.1 (`Suwannee-RX design review`, C-11 and C-12). Neither changes the frozen flow. Each is seen to fail on a bad input by ``make checks-faults``.

The clock gate enable check (``scripts/gate_enables.mk``) runs every bench run on the design as built beside a second ``srx_top`` that takes the same inputs and whose power gates are held open, and compares every register of the top outside the partitions at every falling edge of its clock. A power gate is one whose registers carry their own conditions in the RTL, so the open copy must match exactly where the enables cover every change. The 14 gates of the top's control registers are of that kind. The other 141 gates are their registers' load condition, so holding them open changes the function by design, and they stay as built; the script keeps each class with its reason and fails on a gate without one. Registers without reset are unknown in both copies until their first write. The copy's gate wrapper picks its open gates by a parameter, and its default is the RTL wrapper's cell. The bad input is the sequencer's enable without ``status_taken``, which shows ``status_valid`` differing in every run. ``make checks`` runs it on the RTL with all thirteen runs.

The scan enable check (``scripts/scan_enable.mk``) times ``scan_en`` as an input in the shift mode, flat over the top and its four partitions with the extracted parasitics of both levels, at the slow and the fast corner. Its own constraints read the shift mode, lift the case analysis on ``scan_en`` and give it the shift mode's 40% budget from each shift clock's mean arrival, so both edges of ``scan_en`` are timed through its buffer tree to every scan flop's and clock gate's scan enable. It counts the scan flops and gates in the netlists and fails on any whose scan enable is not timed. The budget is counted against each clock's own registers, and a false path between the two shift clocks keeps one tree's latency from being set against the other's. The bad inputs are a turn at 97.5% of the shift period and one gate's scan enable taken off the paths. From release 2.1 it also bounds the tree itself, flat over the top and its four partitions. No SCE pin may lie more than 12 cells below ``scan_en``, where the cells of a pin are those whose output lies on its longest timed path from the port, its own cell not counted. No SCE pin may see a slew over 0.5 ns at the slow corner. The tree cells are every cell whose output lies on one of those paths, once in the top and once in each partition instance, and the report gives them by master. They may number at most 1.10 times the fewest that the library's fanout limit (default_max_fanout, 8) allows for the loads. Each of the five trees, the top's own and one in each partition instance, is walked in its level's netlist from the ``scan_en`` port. Its loads are the SCE pins of the scan flops and clock gates that it reaches and, at the top, the four partitions' ``scan_en`` pins, whose port buffers belong to the partitions' trees. Antenna diodes are not loads. A tree of N loads needs at least ceil(N / 8^k) drivers at each level k = 1, 2, ... up to and including the level of one driver, the port's buffer, and the bound is 1.10 times the sum of these floors over the five trees (`Suwannee-RX design review`, R-1). The walked cells must add up to the count on the timed paths. A third bad input is a copy of the slow report in which one SCE pin lies 99 cells deep with a slew of 2 ns and the tree holds 2,500 cells more, judged with a copy of the top's netlist that has 2,500 buffers chained ahead of that pin. The check must name all three, and on release 2.1's build it counts 7,770 tree cells against the bound of 5,603.4. The plain report with the chained netlist must fail on the two counts alone (5,270 timed, 7,770 walked).

Crosstalk check
---------------

The crosstalk check (`Suwannee-RX design review`, C-13; ``scripts/crosstalk_check.py``) judges every asynchronous reset net and every clock net of a routed level. ``make checks`` runs it on the partition (``checks-crosstalk``) and on the top (``checks-crosstalk-top``). It fails a level on either of two findings.

* The router's trial repair names a net. The placer-and-router runs its design repair once on the final database and takes it back, with the ECO's marks lifted, and names the nets ahead of set or reset pins or into blocks that it cannot cure against switching neighbours. The check reads the trial's record and fails on any named net. A missing record, one without the repair's result or one made on another database or level is a failure too.
* A reset or clock net has a held-node estimate above its bound.

The held-node estimate takes the net as one node held by its driver through R, the driver's resistance plus the sum of the net's extracted resistors, with C, the net's wire and load pin capacitance. The driver's resistance is the slope of its delay table against load at the table's smallest input slew, over the segment that holds the net's load, divided by ln 2, the worst of its arcs and edges. An input port takes the stated driving cell (sg13g2_buf_4), a block or macro output its own Liberty arcs. Every neighbour with coupling Cc counts as switching, except reset, ``scan_en``, ``scan_mode`` and tie nets, which are constant in functional operation. Each switching neighbour moves as a ramp over its full swing, whose time t is its driver's fastest output transition at its load divided by the Liberty's slew threshold span (0.6 for the cells). One neighbour alone then moves the node by R Cc / t (1 - exp(-t / (R C))) of the supply, and the estimate is the sum of these over all switching neighbours, an upper bound of all of them moving at once. It is evaluated at the slow and at the fast corner, each with its own parasitics and Liberty, and the worse figure counts. Nets driven by a tie cell have no delay table, and they are judged as undriven, by their coupling to switching neighbours over their total capacitance, which bounds any driver.

The bound is the input threshold of the cells that the net drives. A load takes a held-high net as low once it falls below input_threshold_pct_fall of the supply, and a held-low net as high once it rises above input_threshold_pct_rise, so a net's bound is min(rise, 100 - fall) / 100 over all its loads, from each load's library or its pin's own thresholds. Every Liberty of the design (the standard cells, both SRAM types and the partition's views, slow and fast) gives 50 for both, and no pin overrides them, so every bound is 0.50 of the supply. A load without thresholds, or a net whose driver cannot be resolved, fails the check. The bound has no margin of its own. The estimate's margin lies in its model, which adds every neighbour's own peak, takes the fastest edge of each and the whole resistance of the net.

.. list-table:: Crosstalk check (bound 0.50 of the supply)
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - level
     - router's trial
     - nets judged
     - worst reset
     - worst clock
   * - partition, release 1.3
     - finds 0, names 0
     - 1,230 reset, 1,253 clock
     - ``net279`` 0.320, slow (sg13g2_inv_1, R 6.42 kOhm, C 87 fF)
     - ``clknet_4_4_0__00036_`` 0.168, fast
   * - changed top, release 1.3
     - finds 1, names 0
     - 1,788 reset, 1,849 clock
     - ``net1256`` 0.366, slow (sg13g2_buf_1, R 6.67 kOhm, C 136 fF)
     - ``clknet_0__01220_`` 0.303, fast (sg13g2_buf_8)
   * - partition, release 2.0
     - finds 0, names 0
     - 1,216 reset, 1,287 clock
     - ``net576`` 0.323, slow
     - below 0.25
   * - top, release 2.0
     - finds 0, names 0
     - 1,814 reset, 1,849 clock
     - ``net423`` 0.342, slow (sg13g2_buf_1, R 6.73 kOhm, C 202 fF)
     - ``clknet_0_adc_clk`` 0.312, fast (sg13g2_buf_16)

No net of either level comes within 20% of its bound. The highest are repair buffers of one or two units driving long reset wires at the top, at up to 73% of the bound. In release 1.3 the router found one net at the top without naming it, the reset's buffered wire ``eco_adc_reset_input_net``, which sessions with single nets held out of the repair showed. The router does not say why it found that net, whose coupling was 0.38 fF and whose held-node estimate 0.001. In release 2.0 its trial finds no net at either level, the buffered reset wire of ``adc_rst_n`` among them, which has the same buffer and spacing rule. The top's worst clock is now the ADC clock's root net, which its root buffer drives along the west channel beside the ADC data wires under three times the spacing (`Suwannee-RX floorplan`, section *Clock structure*).

``make checks-faults`` shows the check failing on a copy of the top's parasitics with 0.2 pF added between the reset net ``net423`` and the switching net ``net12474`` (``scripts/crosstalk_fault.py``), judged with the same layout's trial, on the held-node estimate alone. On release 1.2.1's changed top, which the default build no longer makes, the router named ``adc_rst_n`` at 0.72 of the supply and the check failed on that finding alone (run r18).

Port wires and spare cells
--------------------------

Two checks of the project's own judge what release 2.0 designs into the layout (`Suwannee-RX design review`, C-14 and C-15). ``make checks`` runs both on the final layouts, and ``make checks-faults`` shows each failing on its test case.

The port wire check (``scripts/port_wires.py``, ``checks-port-wires``) reads the top's final DEF with the LEF views of its cells, SRAMs and partition. For every signal port it builds the routed net as a graph, with segments split where another segment's end or a via lies on them, vias joining layers and pin shapes joined to the wire ends that touch them, and finds the shortest routed path from the port's pin to its first cell: the nearest load of an input, the driver of an output. Antenna diodes are never a first cell. A net that is not routed, or a cell pin that the routes do not reach, fails the check as one that could not run. The bound is 150 um, and ``core_clk`` is allowed 650 um (`Suwannee-RX floorplan`, section *Port buffers*). The check writes every port's figures to ``runs/checks/port_wires_table.txt``. Its test case (``tests/cases/checks/port_wires``) holds an input whose load is 400 um of wire away, which it must fail on alone, an output whose driver is 60 um away and a clock pin 39 um from its register.

On release 1.3's top it failed: 226 of the 405 signal ports lay over the bound. The ADC and host wires ran 1,321 to 1,545 um to their first cells at the hub, ``adc_clk`` 1,303 um to its root buffer, ``scan_in`` up to 1,748 um, ``scan_out`` up to 369 um, ``bist_dout`` up to 321 um and ``scan_mode`` 1,076 um. ``adc_rst_n``, buffered at its pin in that release, ran 20.9 um, and ``core_clk`` 545.5 um.

The spare check (``scripts/spare_cells.py``, ``checks-spares``) reads each level's final DEF and the list of spares that the flow wrote when it placed the groups. It fails a level in five cases: a logic cell lies more than 250 um (Manhattan, from its center to the nearest point of a group's outline) from every group; a spare's input is not on a net driven by a tie cell of its own group that reaches only that group's spares; a spare's output is on a net with any other pin; the list and the layout differ in a spare's master, place or presence, or a group has no tie cell; or the spares take more than 2% of the level's standard-cell area. Logic cells are every placed cell of class CORE but the spares, fill, decap and antenna diodes. Its test case (``tests/cases/checks/spare_cells``) holds two groups and five logic cells, with one cell 400.11 um from the nearest group, one spare input on a net that a logic cell drives and one spare output that drives a register, and the check must name all three. On release 1.3's partition, which has no spares, it fails with every logic cell too far.

Clock, scan enable and reset trees
----------------------------------

Release 2.1 holds the trees of ``core_clk``, ``scan_en`` and the released core reset to the structure that their stages plan, and gives the cell counts of both levels. ``make checks`` runs every check below on the final layouts, and ``make checks-faults`` shows each failing on a bad input. Each check finds its trees by walking connectivity from a pin (the clock port, ``scan_en`` or the synchronizer's output), so that renamed or rebuilt trees are judged alike.

The clock latency check (``checks-clock-latency``) fails over the specification's limits of 5.1 ns insertion delay and 0.7 ns skew, and also over the release's own targets of 2.90 ns and 0.62 ns, measured flat at the slow corner over every clock pin of a register or SRAM that ``core_clk`` reaches, both clock pins of each of the 16 SRAMs among them. Pins are found by their Liberty clock attribute, and the check fails if it reaches no partition register or no macro pin. The figure over registers alone is printed beside it and not judged. Its bad inputs are a source latency of 6 ns, which breaks the insertion delay limit, an SRAM clock pin made 0.9 ns early by an assigned net delay, which must break the skew limit from that pin, and a report that lies between the targets and the limits, which must fail on both targets and on no limit.

The clock cell check (`Suwannee-RX design review`, C-16; ``scripts/clock_cells.py``, ``checks-clock-cells``) walks ``core_clk`` in each level's final netlist from the port through buffers, inverters and clock gates (clock pin to GCLK) to the clock pins of registers and SRAMs. A partition's clock pin ends the walk at the top, and antenna diodes are loads, not cells on the path. Every cell on the paths must stand on the clock in the clock tree stage's netlist, which the check writes again from ``4_1_clock_tree.odb`` of each level, under the same instance name and with the same master. Tree buffers, clock gates, the partitions' feed buffers and the SRAMs' last buffers are all written by that stage. The check names every cell added, moved onto the clock, resized or removed since, and fails on any. Its test cases (``tests/cases/checks/clock_cells``) are a level with a resized leaf buffer, an added buffer and a diode on the root net, on which the check must name the two buffers and not the diode, and the same level with its leaf buffer removed, on which it must fail by the removal alone.

The reset tree check (`Suwannee-RX design review`, C-17; ``scripts/reset_tree.mk``, ``checks-reset-tree``) starts from the output of the top's core reset synchronizer, the one register named ``u_core_reset.*`` whose output reaches reset pins. It walks through every combinational cell into the partitions and fails when a reset pin lies more than 10 cells below that output, counting the cells on the longest path. Reset pins that a tie cell holds, through buffers or not, are counted apart. The timer then gives recovery and removal at every reset pin of ``srx_chan`` alone from its own constraints, of ``srx_top`` with the partition's timing models and flat, each at the slow and the fast corner in the functional mode. Any negative slack fails, and so does a reset pin of the synchronizer that has no recovery or removal check. At the top the partitions' reset pins are timed by the models' setup and hold arcs. The worst setup path of the top must leave at least 0.70 ns and the flat one at least 0.45 ns, over both corners, and each is named by its startpoint and endpoint. The bad inputs are a small top and partition whose deepest reset pin lies 11 cells below the synchronizer, with one at 10 cells that must pass, and copies of the build's reports with a negative recovery in the flat slow corner and one of the synchronizer's reset pins at the top without a recovery check.

The cell count report (``scripts/cell_counts.py``, ``checks-cell-counts``) gives each level's cells from its synthesized and its final netlist. The final cells are counted in the first group that holds them: spares (the flow's list), clock tree buffers and clock gates, the ``scan_en`` tree, the reset tree, tie cells with the buffers and inverters on their nets, hold buffers (instances named ``hold*`` and every delay cell), antenna diodes, and the other logic. Fill and decap come from the final DEF. The tree groups use the same walks as the checks above, and the ``scan_en`` and reset trees of the top and four partitions add up to the counts of those checks. The report has no bound. It fails when an input is missing or when a line of the spare list, a netlist or the DEF's components cannot be read, which its bad inputs show.

On release 2.0's layouts each new bound fails, as the reports in ``runs/checks/release_2_0/`` show:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - check
     - release 2.0
     - bound
   * - insertion delay, flat
     - 3.069 ns
     - 2.90 ns
   * - skew, flat
     - 0.697 ns
     - 0.62 ns
   * - clock tree cells changed since the clock tree stage
     - 433 at the top (resized), 0 in the partition
     - 0
   * - cells from ``scan_en`` to an SCE pin
     - 75
     - 12
   * - SCE slew, slow corner
     - 1.483 ns
     - 0.5 ns
   * - ``scan_en`` tree cells
     - 6,544
     - 5,603.4
   * - cells from the reset synchronizer to a reset pin
     - 30
     - 10
   * - top setup slack
     - +0.396 ns
     - +0.70 ns
   * - flat setup slack
     - +0.206 ns
     - +0.45 ns

On release 2.1's layouts (run r22) every bound held as the checks then measured them. The skew of run r22 was taken over registers alone. Over every sink, the SRAM clock pins among them, release 2.1.1's top gives 0.850 ns (``runs/checks/release_2_1_1/clock_latency.txt``), over both the limit and the target.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - check
     - release 2.1
     - bound
   * - insertion delay, flat
     - 2.828 ns
     - 2.90 ns
   * - skew, flat, registers alone
     - 0.463 ns
     - 0.62 ns
   * - clock tree cells changed since the clock tree stage
     - 0 at both levels
     - 0
   * - cells from ``scan_en`` to an SCE pin
     - 12
     - 12
   * - SCE slew, slow corner
     - 0.159 ns
     - 0.5 ns
   * - ``scan_en`` tree cells
     - 5,270
     - 5,603.4
   * - cells from the reset synchronizer to a reset pin
     - 9
     - 10
   * - top setup slack
     - +0.739 ns
     - +0.70 ns
   * - flat setup slack
     - +0.535 ns
     - +0.45 ns

Under the fanout limit of 8 the five ``scan_en`` trees need at least 5,094 cells. Release 2.1's 5,270 lie 3.5% above that floor and release 2.0's 6,544 lie 28.5% above it, with 1,940 cells at the top and 1,151 in each partition (release 2.0 rebuilt from commit ede9d05).

The slew bound applies to every SCE pin. The worst, 1.483 ns, is at the clock gate ``u_residual.g_macro[7].u_gate.u_cell``, while the worst setup path from ``scan_en`` ends with 1.018 ns. The top's setup figure is that of the check's own session on the flow's extracted parasitics. The sign-off command extracts the final database again and gives +0.477 ns for the same path, from the synchronizer's clock pin to ``u_chan0/core_rst_n``.

Pin-end supply
--------------

The pin-end drop check (`Suwannee-RX design review`, C-18; ``scripts/pin_end_drop.py``, ``checks-pin-end-drop``) estimates the static drop on VDD at the cells of the top's two pin-end regions while every host and ADC input toggles in every core cycle, a load that the sign-off workload never gives. It reads the regions and their cells from the top's final DEF and builds the resistor network of VDD from the layout's own supply wires and vias: the regions' rails, the Metal4 and Metal5 straps, the TopMetal1 channel and mouth straps and the stitches. The sheet and cut resistances are those of the technology LEF, which the sign-off drop analysis also takes. Each cell draws its current from the rail under its VDD pin. A cell on an input port's path charges the wire capacitance of its net, from the typical parasitics, every second core cycle (C x 1.20 V x 137 MHz / 2), and the ADC clock's root buffer charges its net once in every period at 20.46 MHz. The drivers of output ports are reported apart and not judged. The network reaches from the die's edge to the die's middle, between the TopMetal2 VDD straps on either side of the channel, and every TopMetal2 shape in it is taken as the supply pin. The rest of the grid, the cells' pin and internal capacitance and any drop inside the partitions are left out, so the figure is an estimate and not a sign-off analysis. The bound is the top's share of the static drop, 15 mV. The check also fails on a missing file, on a line of the DEF's supply nets that it cannot read and on a region without cells.

.. list-table:: Pin-end drop check (bound 15 mV)
   :header-rows: 1
   :widths: 34 33 33

   * - top
     - east region
     - west region
   * - release 2.0
     - 90.1 mV (0.875 mA, 119 ohm)
     - 20.2 mV (0.237 mA, 113 ohm)
   * - trial build with the new grid (run r21)
     - 10.6 mV (0.906 mA, 20.2 ohm)
     - 2.7 mV (0.236 mA, 21.4 ohm)
   * - release 2.1 (run r22)
     - 9.5 mV (0.908 mA, 20.5 ohm)
     - 2.8 mV (0.249 mA, 21.4 ohm)

The current is that of the whole region, and the resistance is the one from the supply pins to the worst cell alone, in the trial build the buffer of ``cfg_tdata[20]`` at the die's east edge and that of ``adc_data_i[0]`` at the west edge. The release's larger host input buffers (sg13g2_buf_8 and buf_16) draw more than their wires' charge, which the check leaves out (`Suwannee-RX design review`, R-9). With the output drivers toggling as well, the east region draws 0.052 mA more and its drop rises by 0.3 mV. The figure of release 2.0 is kept in ``runs/checks/release_2_0/pin_end_drop.txt``. ``make checks-faults`` makes its bad inputs from the build's own top: a copy without the TopVia1 cuts of the stitches inside the regions, which then reach the TopMetal1 strap only through the Metal5 strap from the channel's mouth (60.2 mV east and 15.8 mV west on the trial build), a copy whose east region is moved into the die's south-east corner, where no top cell stands, and a missing parasitics file.
