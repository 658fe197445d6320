Design review
=============

The plan was reviewed against the requirements before design work, and again for a second set of cases. Each row gives the case that fails, its severity, the change that answers it, and the test or run that covers it. Runs are those of `Suwannee-RX verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The partition's root clock gate, closed after reset, also closes the port registers that would wake it, and a reporter freezes mid-handshake when its tracker goes idle.
     - serious
     - Strobe input registers and the gate's enable logic on the ungated clock; strobes arrive one cycle ahead of their data; pending report, demodulator and tracker work hold the gate open.
     - ``workload`` (engines woken from idle by configuration and passes; every record of a period before its status record)
   * - DR-2
     - With one frame epoch for all towers, a data transition at a tower's own epoch cancels its prompt and spoils its replica.
     - serious
     - Correlation in segments split at each tower's prompt epochs; each segment's amplitude from its own prompt; symbols formed across frames from epoch to epoch.
     - ``workload`` and ``drift`` (towers at several epochs with data transitions; records and replicas against the model)
   * - DR-3
     - A core reset alone cuts a measurement packet or a configuration packet in mid-transfer.
     - serious
     - ``core_rst_n`` is ARESETn of both host streams; the status records carry a core reset flag until the host clears it.
     - ``core_reset`` (reset in mid-packet on both streams, a beat offered in the first cycle after the reset)
   * - DR-4
     - Raising ``bist_en`` switches a macro's clock select between different clocks and allows an access next to the change.
     - serious
     - A_CLK and A_BIST_CLK on one gated net; all macro gates open in BIST; A_MEN and A_BIST_MEN low one cycle on each side of an A_BIST_EN change; BIST stops capture and periods and flags the frame.
     - ``bist`` (all 16 macros written and read while capture runs)
   * - DR-5
     - Too few vertical tracks past a residual macro row in a 1,250 um center column.
     - serious
     - Center column about 1,400 um wide; a crossing budget for each macro row in the floorplan document.
     - first placement and global route of the top, with the crossing count and congestion map in a run record
   * - DR-6
     - Rail via stacks land on reserved Metal5 tracks for two of every five rail phases.
     - serious
     - Narrow Metal4 straps under the TopMetal1 straps take every rail up; Metal4 joins Metal5 and TopMetal1 only where the landing is clear.
     - the grid check (every rail connected) and the reserved-track report at both levels
   * - DR-7
     - One NCO pair per engine cannot serve the despread tower and the regenerated tower in one pass.
     - moderate
     - The regenerator has its own carrier and code NCOs and replays the start state saved when the despread began.
     - ``workload`` (replica words with Doppler against the model)
   * - DR-8
     - Registered ready on both sides of the report interface loses or repeats words.
     - moderate
     - Credit rule; see the second review, case 4, for the depth.
     - ``backpressure``
   * - DR-9
     - Configuration swapped register by register at the period boundary mixes old and new tower parameters.
     - moderate
     - Packets are staged and count only at TLAST; complete packets take effect together when a processed period starts.
     - ``config`` (packets across period starts and during passes)
   * - DR-10
     - Counting samples on both sides of the capture FIFO lets a half-updated offset stop frames or shorten one.
     - moderate
     - Samples are numbered at the FIFO's read side; a new offset applies at a frame boundary by discarding samples up to the new epoch.
     - ``epoch`` (offset changes while capturing; frame starts in the status records)
   * - DR-11
     - A 1.48 um Metal5 strap between reserved tracks breaks the 0.24 um wide-metal spacing.
     - moderate
     - Metal5 straps at most 1.42 um wide; the keep-out uses the width-dependent spacing.
     - the reserved-track report, seen to fail once on a strap 0.21 um from a reserved track
   * - DR-12
     - 390,000 um2 for 18,000 cells assumes too few flops.
     - moderate
     - First partition size about 960 x 1,058 um, corrected from the first synthesis.
     - cell and area count of the first synthesis and the utilization check
   * - DR-13
     - Pad samples carry the negative of every cancelled replica into later passes.
     - minor
     - Pad samples written as zero in every pass, zero replicas there, correlators skip them.
     - an RTL assertion on every corrected word, in every run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A tower's epoch drifting across the frame boundary gives frames with zero or two epochs, merging two symbols or adding an empty one.
     - serious
     - Up to three segments per frame; a symbol completes at every prompt epoch, so a frame yields zero, one or two symbols.
     - ``drift``
   * - 2
     - A new epoch offset and its tower parameters take effect on different frames, and untouched towers lose their code phase.
     - serious
     - Tower phases are held against an absolute sample number (REF_SAMPLE), and every pass derives its start state from the frame's own start sample, so an offset change moves no tower.
     - ``epoch``
   * - 3
     - A partly received packet overwrites a complete one in the staging copy and is applied with it.
     - serious
     - Packets are received into the staging queue uncommitted and committed only at a well-formed TLAST; the writes are applied at a period start only from committed entries.
     - ``config`` (a complete packet and a later one for the same registers that straddles the period start)
   * - 4
     - Four or five report words can be in flight for a three-word buffer.
     - moderate
     - Buffer of eight words per partition; ``rpt_ready`` only while at least five entries were free in the cycle before.
     - ``backpressure``
   * - 5
     - An ADC reset asynchronously clears core-side FIFO state that running core logic samples.
     - serious
     - The ADC reset state reaches the core through ``srx_sync`` and clears the FIFO's read side and the capture state synchronously.
     - ``adc_reset``
   * - 6
     - A stalled measurement stream lets new symbols overwrite a block being sent.
     - moderate
     - A period starts only after the previous period's records have been sent, so no symbol is written while a block is unsent; frames that find no free raw bank are lost and flagged as overruns.
     - ``overrun``

Review of the changed plan
--------------------------

The plan changed after the first synthesis (outline, column, raw rows, scan chains, tower state against sample numbers, report and configuration rules, resets), and the changed plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A frame with two prompt epochs completes a block at its first epoch and writes the next block's position 0 at its second, before the reporter has read the block.
     - moderate
     - The later symbol waits in a one-word register of the slot until the block's record has read the block.
     - ``drift`` (a block completed at the first of two epochs) and a partition-level check
   * - R-2
     - A second packet's header is accepted with 16 entries free, and its first data beat drops ``cfg_tready``, so the packet stalls for a period.
     - moderate
     - The free entries are tested before a header only; ``cfg_tready`` stays 1 from an accepted header to the packet's last beat.
     - ``config`` (back-to-back packets at exactly 16 free entries)
   * - R-3
     - A pulse on ``adc_rst_n`` shorter than a core cycle is missed by a level synchronizer on the core side.
     - moderate
     - No change: the core side synchronizes the ADC domain's synchronized reset, which lasts until the second ``adc_clk`` edge after the pin rises, however short the pulse. The interface now says so.
     - ``adc_reset`` (a 3 ns pulse between core clock edges)
   * - R-4
     - STATUS_CLEAR, applied at the next period start, erases an ADC reset that came after the record the host read.
     - moderate
     - A clear covers only resets that a status record has already reported.
     - ``adc_reset`` (a reset between a record and the clear's period start)
   * - R-5
     - Channel pins alternating Metal3 and Metal5 do not fit the free Metal5 tracks of the east and west channels.
     - minor
     - Channel pins are assigned by free tracks of each layer.
     - the top's floorplan check
   * - R-6
     - Partition utilization is above 50% already after placement, before the tree and hold repair.
     - moderate
     - No change: the outline is sized for 50% utilization of the synthesized area with scan flops, as the floorplan document derives it; placed and routed utilization are reported in the run table.
     - utilization check and run records
   * - R-7
     - The crossing budget counts TopMetal1 at a 3.28 um pitch, but the platform's technology view has 2.28 um tracks, so either DRC fails or there are fewer tracks than counted.
     - moderate
     - TopMetal1 signal tracks at the kit's 3.28 um pitch, and the crossing budget recounted with them.
     - the top's global route and DRC
   * - R-8
     - The widened column still overflows at global route beside the south residual rows, where the residual BIST buses run along each row, and in the east channel.
     - serious
     - Each residual and raw macro's BIST data, mask and address pins are driven from registers of its own next to it, so the wide bus reaches each row once; no repair buffers in the east channel.
     - the top's global route, with the overflow in a run record

Floorplan of the second outline
-------------------------------

The partition outline was sized again from the routed layout, and the die, the center column and the macro rows from it. Before the final layout, the changed floorplan was reviewed against the requirements on the trial layouts of run r09: the derivation of the outline, the pin bands against the hub, the crossing budget of every macro row, the channels, the reserved tracks and the grid. Each figure was recomputed from the DEF files.

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - finding
     - checked
     - result
     - outcome
   * - F-1
     - Routed partition utilization, cells, diodes and the SRAM over the core, fill aside
     - Holds: 789,116 um2 over 1,630,304 um2, 48.40%.
     - none needed
   * - F-2
     - Derivation of the core width
     - The text gave 3% over the 50% core, rounded up to a site (2,579 sites), where the core has 2,582 sites, 3.2% over.
     - ``doc/floorplan.rst`` states 3.2%
   * - F-3
     - Rounding to rows and sites at both levels
     - Holds: 2,602 sites by 70 x 18.90 um; the top's core 707 rows of 8,424 sites; every cut row on the grid.
     - none needed
   * - F-4
     - Die-area goals and aspect
     - Holds: 1,652,374 and 10,963,250 um2 against 1,680,000 and 11,200,000 um2, aspect 1.506:1. The document gave the top's area as 10,963,367 um2.
     - area corrected
   * - F-5
     - Partition signal pins against the hub band, in every orientation
     - Holds: 374 pins within 376.74 um of the corner, 10.58 um (south) and 8.82 um (north) inside the hub band's halos.
     - none needed
   * - F-6
     - Partition clock pins in the channels between the residual rows
     - Hold in the layout, at 661.92 um from the corner (675.78 and 2,022.72 um in the top); the document gave positions on reserved tracks. The north pins lay 0.18 um inside the far residual row's mouth.
     - figures corrected; the residual pitch became 81 rows for another reason (r09), which moves the far rows 3.78 um away
   * - F-7
     - Top-level pins
     - Holds: channel pins clear of reserved tracks and of the channel's strap pair, south pins beside the south raw macros.
     - none needed
   * - F-8
     - Crossing budget of every macro row
     - Holds: the worst row takes 54% of its tracks, 61% after straps and the router's margin. The new pitches widen the channels where the far rows' wires turn.
     - none needed
   * - F-9
     - Plain channels between partitions
     - Holds: 23.10 um, no cell.
     - none needed
   * - F-10
     - Macro channels and halos
     - Holds: residual channels 183.62 um, raw channels 130.70 um, no cell in a halo, passage or mouth.
     - none needed
   * - F-11
     - Reserved Metal5 tracks and the partitions' grid
     - Holds: partitions on the site grid and on the 2.10 um period in every orientation; no partition Metal5 segment within a keep-out.
     - none needed
   * - F-12
     - Figures of the first outline left in ``doc/floorplan.rst``
     - The Placement, Routing capacity and Top layout sections gave figures of earlier runs without saying so.
     - each now names its run

Read-through of the interface
-----------------------------

After RTL freeze, the interface and the specification were read on their own for every place where two requests meet on one address or resource, and for contradictions, missing numbers and unclear terms. Each gap was answered from the frozen RTL, and the documents now state what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 6 30 42 22

   * - case
     - finding
     - outcome, where stated
     - covered by
   * - I-1
     - The advice to clear both flags with the first configuration cannot work.
     - A clear applied at the first period start comes before any record and has no effect. The host clears the core reset flag after the first period has started. Suwannee-RX interface, *Resets* and *Register map* (STATUS_CLEAR).
     - every run (first configuration carries a clear, records keep the flag); ``core_reset`` (clear after the first record)
   * - I-2
     - Resets and the stream sections disagree on the first cycle after reset.
     - ``cfg_tready`` and ``meas_tvalid`` are 0 until the edge after the synchronized reset ends, the third rising edge after the pin rises. Suwannee-RX interface, *Resets*.
     - every run (each rise of ``core_rst_n``: streams closed for three edges, or one in scan capture mode, and ``cfg_tready`` at 1 on the next); ``core_reset`` also after a pulse between two edges
   * - I-3
     - "Accesses outside these windows are ignored" against undefined data in overlapping passes.
     - BIST accesses are taken only after two cycles of ``bist_en``; earlier ones are dropped and a dropped read loads undefined data. Passes that overlap BIST carry undefined data, and a symbol block read that meets BIST stops the engine's records until a core reset. Suwannee-RX interface, *BIST*.
     - none yet
   * - I-4
     - At most one frame seems to wait, but both banks can hold one.
     - The older frame is processed first; frames that start while no bank is free are lost as overruns. Suwannee-RX interface, *Frames and periods*.
     - ``overrun``
   * - I-5
     - Report buffer of eight words and threshold of five against the plan's three words.
     - The reason is the second review, case 4. Suwannee-RX interface, *Report credit*.
     - ``backpressure``
   * - I-6
     - Cut-off for a packet to join a period, and the period start's timing, not given.
     - A packet whose TLAST is accepted in cycle s-1 or earlier joins the period starting in cycle s. Cycle s and the cycles of the writes, ``reg_period`` and ``pass_start`` are tabled. Suwannee-RX interface, *Configuration stream* and *Frames and periods*.
     - none yet (the generator keeps TLAST 40 slots from a period start)
   * - I-7
     - Whether a PASS_COUNT applied at a period start governs that period.
     - It does. Suwannee-RX interface, *Register map*.
     - ``config``, ``overrun``
   * - I-8
     - Register index past ``0xFFF``.
     - The index wraps to ``0x000`` within the packet. Suwannee-RX interface, *Configuration stream*.
     - ``config`` (a top packet from ``0xFFF`` that sets PASS_COUNT)
   * - I-9
     - Other top indices, reset values and reserved bits.
     - Other top indices have no effect, PASS_COUNT and EPOCH_OFFSET reset to 0 with the core only, unlisted bits are ignored (a PASS_COUNT of 16 gives no passes), EPOCH_OFFSET tests its whole word, host writes to FRAME_START and PERIOD are overwritten. Suwannee-RX interface, *Register map*.
     - ``config`` (top index ``0x004``, PASS_COUNT of 16, EPOCH_OFFSET of ``0x0001_0005``, host FRAME_START and PERIOD, LOOP with unlisted bits set); ``epoch`` (offset kept through an ADC reset); a nonzero EPOCH_OFFSET cleared by a core reset none yet
   * - I-10
     - CODE_CHIP of 1023 and CODE_RATE out of range.
     - 1023 is taken as chip 0; larger rates are not rejected and are not verified. Suwannee-RX interface, *Register map*.
     - none yet
   * - I-11
     - Exact condition for ``cfg_tready``.
     - Stated once, with every entry that counts as used, a dropped packet's data beats among them. Suwannee-RX interface, *Configuration stream*.
     - ``config`` (back-to-back packets at exactly 16 free entries)
   * - I-12
     - Where an engine's records wait while ``rpt_ready`` is low.
     - One measurement and one block record per slot wait in the engine; passes never wait. Suwannee-RX interface, *Order of records*.
     - ``backpressure``
   * - I-13
     - Whether ``meas_tvalid`` can fall inside a record, and fairness between engines.
     - It can; records are never interleaved, and engines are served in turn by whole records. Suwannee-RX interface, *Measurement stream* and *Order of records*.
     - gaps in ``workload``; the turn order none yet
   * - I-14
     - Event or STATUS_CLEAR in the cycle of a record's formation or of a reset.
     - An event in the cycle of formation counts in the next record; an ADC reset in the cycle of a clear keeps its flag. Suwannee-RX interface, *Measurement stream*, *Register map* and *Where requests meet*.
     - none yet
   * - I-15
     - Unlisted bits of record types 2, 3 and 4.
     - Zero in every record; the tap profile uses bits 23:0. Suwannee-RX interface, *Measurement stream*.
     - every run (whole words compared)
   * - I-16
     - When a raw bank is free with a pass count of 0.
     - In the cycle after ``reg_period``. Suwannee-RX interface, *Frames and periods*.
     - ``idle``
   * - I-17
     - SLOT_CTRL written over a partly filled block or a held symbol.
     - The open symbol and the partly filled block are discarded without a record; a held symbol is always stored before a period start. Suwannee-RX interface, *Register map*.
     - ``adc_reset``, ``bist`` (slots restarted in mid-block)
   * - I-18
     - ``bist_en`` rising as a period starts, BIST against a core reset, ``bist_dout`` in reset.
     - A period started in or before the cycle of the rise runs; a core reset ends BIST at once and leaves an access's word undefined; ``bist_dout`` is not reset. Suwannee-RX interface, *BIST* and *Core reset*.
     - none yet
   * - I-19
     - Read after write, write with read, write without ``bist_men``, ``bist_sel`` changing before data returns.
     - The written word is read back; write-through returns the word as stored; without ``bist_men`` nothing happens; every access keeps its own select. Suwannee-RX interface, *BIST*.
     - ``bist`` (one access per cycle, read after write); write-through and ``bist_men`` at 0 none yet
   * - I-20
     - BIST against the host streams.
     - Packets are received and wait for the next period start; queued records leave; lost frames are counted in the next record and advance the period number. Suwannee-RX interface, *BIST*.
     - ``bist`` (lost frame flagged); packets during BIST none yet
   * - I-21
     - Meaning of resets released together.
     - The ADC reset flag is set only by an ADC reset after the core side has seen the ADC domain running since the core reset. Suwannee-RX interface, *Core reset*.
     - every run (power-up shows only the core flag); ``core_reset`` (an ADC reset that begins before a core reset and ends after it); an ADC reset that begins inside a core reset none yet
   * - I-22
     - Whether an ADC reset clears EPOCH_OFFSET.
     - It does not; the first frame after it starts at sample number O. Suwannee-RX interface, *ADC reset*.
     - ``epoch`` (ADC reset in mid-frame with an offset of 1000)
   * - I-23
     - A frame completing as the ADC reset's clear arrives.
     - Kept if ``adc_rst_n`` falls more than four core cycles after the edge that follows the last sample's, lost if less than one. Suwannee-RX interface, *ADC reset*.
     - none yet
   * - I-24
     - Partition port behaviour.
     - Pass spacing, register writes outside passes, ``reg_period`` spacing, outputs in reset and the partition's BIST guard. Suwannee-RX interface, *Partition port rules*.
     - RTL assertions on spacing in every run; outputs in reset none yet
   * - I-25
     - ``scan_en`` and ``scan_mode`` against functional traffic.
     - Traffic during ``scan_en`` is lost and both resets must follow; scan capture mode works functionally with the synchronizers bypassed. Suwannee-RX interface, *Scan*.
     - ``scan`` (capture mode); ``scan_en`` during traffic none yet
   * - I-26
     - Sample-number wrap at 2^32.
     - Frames stay on their grid, but frame starts move by 4 in sample number modulo 2046 at each wrap, about every 210 s. Suwannee-RX interface, *Frames and periods*.
     - none yet
   * - I-27
     - Missing numbers: synchronizer depth and pulse, first BIST access, chain lengths, ``TAPS``, ``meas_tready`` throughput, BIST address map, port budgets.
     - Suwannee-RX interface, *Resets*, *BIST*, *Scan* and *Top-level ports*; Suwannee-RX specification, *Numbers* and *Measurement stream load*.
     - ``bist`` (soft symbols); partition shift simulation; sign-off port budgets; first access, raw and residual address map and the throughput limit none yet
   * - I-28
     - Unclear terms: sent, formed, synchronized reset end, pass count 0, scan capture mode, end of the last pass, bank halves, epochs field, early TLAST, lost frames and the period number, reset pin near a clock edge.
     - Each defined once: Suwannee-RX interface, *Measurement stream*, *Resets*, *BIST*, *Scan*, *Configuration stream* and *Frames and periods*.
     - ``config`` (early TLAST), ``overrun`` and ``bist`` (period numbers), ``drift`` (epochs), ``workload`` (pass cycles)

Clock gates of the top's control registers
------------------------------------------

The idle power target was missed with release 1.0 because 446 control registers of the top ran on the free core clock. They were put behind 14 clock gates whose enables are every condition under which one of their registers can change, with reset and scan shift added (run r11). The changed clock structure was reviewed on the first layout with it, before its final routing, against the requirements and the plan. Each case was worked through cycle by cycle on the RTL, and the timing cases were read from flat timing of both levels on that layout, at the slow and fast corners with OCV. No fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - finding
     - case worked through
     - result
     - outcome
   * - C-1
     - A frame completes while the sequencer is idle and its gate is closed.
     - Holds. ``start_period`` is a term of the sequencer's enable, so the edge that ends that cycle loads ``bank_take``, ``apply_start`` and APPLY and clears ``pass_cycles``. The state then stays away from IDLE up to the end of DRAIN, and ``begin_pass`` occurs only in SETTLE and PASSES, so the pass timer and every window register always find the gate open.
     - none needed
   * - C-2
     - First access of a pass in the raw and residual banks, and the canceller's first corrected word.
     - Holds. A bank's access is a term of its gate's enable in the cycle it is registered, and ``enable``, ``read_follow`` and ``read_ready`` keep the gate open until the last word has left them. ``corrected_valid`` opens the canceller's strobe gate for the edge that sets ``corr_valid``, and ``valid_out`` for the edge that clears it.
     - none needed
   * - C-3
     - An event or strobe in the cycle in which a gate closes.
     - Holds. An event in the DRAIN cycle with ``period_done`` is loaded into the next record's flags, as specified. In every later cycle each event, ``status_taken``, ``status_sent``, ``apply_valid`` and ``reg_valid`` open the sequencer's gate for their own edge. Every one-cycle pulse register is a term of its own gate's enable, so it always clears.
     - none needed
   * - C-4
     - Scan shift, then capture.
     - Holds. Each new gate's test enable traces to ``scan_en`` in the routed netlist through buffers and an even number of inverters. Shift-mode hold at the fast corner is +0.063 ns, flat. From any reachable state a closed gate's registers would have reloaded their own value. From a shifted-in state that the logic cannot reach they now hold where the free clock loaded them, which test patterns made on the netlist expect.
     - none needed
   * - C-5
     - Core reset in mid-pass, its release, and ``cfg_tready`` and ``rpt_ready`` after it.
     - Holds. Every new gated register has an asynchronous reset, and the gates open in reset only so that a reset that is asserted from power-up reaches them at a clock edge in simulation (``make sim-powerup`` passes in both simulators). ``cfg_tready`` and ``rpt_ready`` stay 0 in reset, and at the first edge after the synchronized release their ready terms open the gates, so they rise at the third edge after the pin, as specified.
     - none needed
   * - C-6
     - ADC reset in mid-frame.
     - Holds. ``adc_clear`` opens capture's state gate, its sample gate and the FIFO's read pointer gate, ``clear_seen`` keeps the state gate open for the cycle after the clear, and the event opens the sequencer's gate for its flag.
     - none needed
   * - C-7
     - BIST entry and exit, and a BIST read in flight when ``bist_en`` falls.
     - Holds. ``bist_active`` includes the free-running ``enable_q``, so ``enable_seen`` and ``bist_mode`` keep their timing and the guard cycles of A_BIST_EN are unchanged. ``read_stage`` is a term of the BIST gate's enable, so it drains as before.
     - none needed
   * - C-8
     - Hold between the top and the partitions at the fast corner, flat.
     - Holds. The worst path from the top into a partition has +0.208 ns and the worst from a partition into the top +0.235 ns, with the partitions' registers at 0.91 to 1.07 ns and the hub's at 0.88 to 1.05 ns. The partitions' arrival is set by the two feed buffers and their own tree. The hub's follows the depth that the tree builder gives it, which the new gates did not move apart from the partitions'.
     - none needed
   * - C-9
     - Setup of the enables, whose gates stand above their registers in the tree.
     - Holds. The worst enable path is ``cfg_tvalid`` into the configuration receiver's gate, +1.522 ns at the slow corner with the gate's clock 0.82 ns ahead of the port registers'. The sequencer's enable has +2.182 ns, the banks' +2.69 ns and more. Every gate enable has at least +0.329 ns of hold at the fast corner.
     - none needed
   * - C-10
     - Each gated block's next-state logic against its gate's enable, and reads of gated registers while the gate is closed.
     - Holds for all 14 gates. Registers read while their gate is closed (``pass_count``, ``epoch_offset``, the bank states, ``rpt_ready``, ``cfg_tready``, ``read_ready``) hold what the free clock would have reloaded.
     - none needed
   * - C-11
     - A later change to a gated block.
     - Weakness. Nothing checks that an enable covers every change of its registers. A register added to a gated block, or a term dropped from an enable, is caught only where a run needs that edge. An assertion that the registers are stable after a closed enable would be vacuous, since the gate itself holds them.
     - closed in release 1.2 by the clock gate enable check (`Suwannee-RX verification`, *Own checks of release 1.2*), which compares every top register with a copy whose power gates are open over every run
   * - C-12
     - The fall of ``scan_en`` from shift to capture.
     - Unchecked. Both modes hold ``scan_en`` constant, so its path to the gates' test enables and the scan flops is not timed at that turn, at either level and for every gate, not only the new ones.
     - timed from release 1.2 by the scan enable check (`Suwannee-RX verification`, *Own checks of release 1.2*); the shift simulation still shifts without a capture. Release 2.1 builds ``scan_en``'s trees on the placed loads and adds bounds on their depth (12 cells), slew (0.5 ns) and size (2,500 cells, missed, R-1)
   * - C-13
     - Crosstalk on the asynchronous resets and clocks of both levels.
     - Fault, found by run r15 on release 1.2.1. The port wire of ``adc_rst_n`` ran 1.3 mm unbuffered two tracks from ``adc_clk``, with 42% of its capacitance coupled to that clock, and the router's repair gave it 0.72 of the supply. A spurious ADC reset clears both sides of the capture FIFO. No limit of the specification and no check of the project judged crosstalk.
     - Release 1.3 buffers the reset at its pin and routes its wire away from the clock (run r17). The crosstalk check (`Suwannee-RX verification`, *Crosstalk check*) fails a level on any net that the router's trial repair names and on any reset or clock net whose held-node estimate exceeds the input threshold of its loads. It fails on release 1.2.1's changed top and passes at both levels of release 1.3
   * - C-14
     - The wire from each of the top's pins to its first cell.
     - Weakness, found in release 1.3's top, where 226 of the 405 signal ports ran more than 150 um to their first cell: the ADC and host wires the length of the channels (1.3 to 1.5 mm), scan inputs up to 1.7 mm and ``scan_mode`` 1.1 mm. The chip then drove those wires itself, and the crosstalk of ``adc_rst_n`` (C-13) came from one of them.
     - Release 2.0 gives every port a buffer within 150 um of its pin (`Suwannee-RX floorplan`, section *Port buffers*). The port wire check (``scripts/port_wires.py``) measures the routed path from every pin to its first cell and fails over 150 um, ``core_clk`` allowed 650 um. It fails on release 1.3's top and on its test case
   * - C-15
     - Spare cells for a metal-only change.
     - Weakness. Neither level had a spare cell, so any later logic change needed new base layers.
     - Release 2.0 places spare groups at both levels (`Suwannee-RX floorplan`, section *Spare cells*). The spare check (``scripts/spare_cells.py``) fails where a logic cell lies more than 250 um from a group, a spare input is not tied within its group, a spare output drives anything, the layout and the list of spares differ, or spares take more than 2% of the cell area. It fails on its test case
   * - C-16
     - The core clock's tree after the clock tree stage.
     - Weakness, found in release 2.0's records. The tree builder spent its skew bound on purpose and hung chains of small buffers below leaves, and the top's global-route stage resized 433 of its 1,779 tree cells to even out the skew on the routes. The flat skew was 0.697 ns against the limit of 0.7 ns, so a spare flop joined to a leaf by a metal-only change could put the block over it. No check compared the final tree with the one that the tree stage built.
     - Release 2.1 bounds the tree builder's skew at 0.15 ns (top) and 0.12 ns (partition), keeps every tree cell from later repair and leaves the tree alone on the routes (`Suwannee-RX floorplan`, section *Clock structure*). The clock cell check (``scripts/clock_cells.py``) fails on any cell on a core-clock path that the tree stage did not place with the same master. It fails on release 2.0's top (433 resized) and on its test case. The clock latency check also holds the release's own targets of 0.62 ns skew and 2.90 ns insertion delay
   * - C-17
     - The released core reset from its synchronizer to every reset pin.
     - Weakness, found in release 2.0's records. The synchronizer stood beside the south pins, and timing-driven placement and repair built the reset's fanout of small buffers, 30 cells deep. The top's worst setup path was that reset into ``u_chan0``'s pin through 20 repair buffers.
     - Release 2.1 places the synchronizer at the middle of the partitions' reset pins and builds the reset's tree on the placed loads, kept from repair (`Suwannee-RX floorplan`, section *Scan enable and reset trees*). The reset tree check (``scripts/reset_tree.py``) fails over 10 cells from the synchronizer to a reset pin, on any negative recovery or removal at either level or flat, and under +0.70 ns of setup at the top or +0.45 ns flat. It fails on release 2.0's layouts and on its test cases
   * - C-18
     - The drop on VDD in the top's pin-end regions while every host and ADC input toggles in every core cycle.
     - Weakness, from B-3. The regions' VDD came only along the channel's Metal5 strap and two rails. On release 2.0's top the estimate is 90.1 mV east and 20.2 mV west against the top's 15 mV share, with 119 ohm from the supply pins to the worst east cell. The sign-off workload never gives this load, and no check of the project judged it.
     - Release 2.1 adds a TopMetal1 VDD strap along each channel and a mouth strap onto the TopMetal2 straps, with stitches every 25 um in the regions, and the supply pins stay as they were (`Suwannee-RX floorplan`, section *Power grid*). The pin-end drop check (``scripts/pin_end_drop.py``) builds the regions' VDD network from the final layout and fails over 15 mV. It fails on release 2.0's top and on the build's top without the stitches' vias

Spectrum inversion of release 1.2
---------------------------------

Release 1.2 adds CAPTURE_CTRL, whose bit 0 negates the Q samples of a frame as they leave the capture FIFO, as an ECO on the routed top of release 1.1. Before any layout work, the change and its RTL patch were reviewed against the requirements, the plan and the release 1.1 interface. The cases were worked through cycle by cycle on the patched RTL, with the locked bench and a unit bench of the capture logic in the simulator. The review found three faults. Two changed the patch or the interface before the layout work, and the third, a conflict with a locked test case, stood as a listed miss of release 1.2 and is resolved in release 1.2.1 by the records of the ECO's test patch.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - finding
     - case worked through
     - result
     - outcome
   * - S-1
     - The locked ``config`` case writes 1 to target 4, index ``0x003``, to show that writes to unlisted indices have no effect.
     - Fault, serious for sign-off. On the patched RTL that write sets CAPTURE_CTRL at period 1, frames 3 to 5 of the run are captured inverted, and the run fails at the first measurement record of period 3 (queue 0, record 8, word 1, expected ``03a50bd7``, got ``03a50bbe``). The same RTL with the register at ``0x005`` passes, so the index alone is the cause. The change request places the register at ``0x003``, and the locked case cannot be changed by the project.
     - Release 1.2 kept the case and listed its run as a miss. From release 1.2.1 the ECO's test patch carries the records that the patched generator writes, so the patched tree's ``config`` run expects frames 3 to 5 inverted, and the frozen tree keeps release 1.1's case. The probe of an ignored top index rests on ``0x004`` and on the index that wraps from ``0xFFF`` (`Suwannee-RX verification`, *Directed cases*); ``config`` run on the release 1.2 RTL (run r16)
   * - S-2
     - A write applied at a period start that waited for its frame, the next frame starting right after.
     - Holds. The period's frame loads its setting at its last sample, before cycle s, so the next frame keeps the old value and the frame after it takes the new one.
     - none needed; ``spectrum`` run, period 0
   * - S-3
     - A write applied at a period start that began with a waiting frame while another is captured, that frame ending within the apply cycles, and a write that lands between two discarded samples just before a frame start.
     - Fault in the proposed text. Its rule by periods named a frame one too early in both cases, where the RTL follows the rule by cycles.
     - `Suwannee-RX interface` gives the rule in cycles only, with the periods as its consequence; the model refuses scenarios within 40 slots of such a moment, unless the writes of the period start leave the setting as it was or, from release 1.2.1, the period waited for its frame, where the model places the setting against the sample reads by cycles; ``spectrum`` run, period 1 after the core reset, whose setting takes effect between the reads of the last discarded sample and of frame 2's first sample
   * - S-4
     - Two packets write 1 and then 0 to CAPTURE_CTRL, applied at one period start.
     - Fault. The register held 1 between the two apply cycles, and a frame whose last sample was read then would have been captured wholly inverted, although the later write wins.
     - CAPTURE_CTRL is now staged and reaches the capture once, in cycle s+5+W, after the last write of the period start; ``spectrum`` run, period 4, whose writes of 1 and 0 enclose the read of the sample before frame 5
   * - S-5
     - Two writes to CAPTURE_CTRL in one packet.
     - Cannot occur. The register index advances with every data beat.
     - none needed
   * - S-6
     - A malformed packet carrying CAPTURE_CTRL (early TLAST, TKEEP, bad header, missing TLAST).
     - Holds. The receiver drops the packet whole, and only complete packets are applied.
     - none needed; ``config`` run's malformed packets exercise the receiver, which is unchanged
   * - S-7
     - A core reset in mid-frame with the setting at 1.
     - Holds. The three new registers reset asynchronously to 0, the frame is lost, and frames use 0 until a write is applied. The frames of periods 0 and 1 after a core reset are therefore never inverted, which the interface states.
     - four-state reset check; from release 1.2.1 the ``spectrum`` run resets the core in an inverted frame, and copies whose CAPTURE_CTRL or staged setting keeps its value through the reset fail it
   * - S-8
     - An ADC reset in mid-frame, also with a write just applied.
     - Holds. The setting is kept, the capture's copy reloads in every cycle of the ADC clear and at every discarded sample, and a staged write waits in the queue as before.
     - none needed; ``spectrum`` run, period 5, whose writes wait behind frame 6, which an ADC reset cuts
   * - S-9
     - ``bist_en`` rising and falling around a write and a frame start.
     - Holds. No period starts during BIST, so no write lands then, and lost frames reload the setting at their ends like kept ones. Raw banks read through BIST hold the samples after inversion, which the interface now says.
     - none needed; ``bist`` run with the setting at 0
   * - S-10
     - Scan capture and scan shift.
     - Holds. In capture the gates follow their functional enables. In shift the three registers shift in two top chains, each right after a register of its own clock leaf, and the chain list and the interface's chain table follow.
     - scan shift check on the release 1.2 top; ``scan`` and ``scan_bist`` runs
   * - S-11
     - The gates of the new registers.
     - Holds. The sequencer's registers change only while a staged write is applied or in FRAME_WRITE, and both open the sequencer's gate. The capture's copy loads only at a sample read or an ADC clear, and both open the capture's sample gate.
     - clock gate enable check on the release 1.2 RTL
   * - S-12
     - The negation of -128, -127, -1, 0 and +127, I unchanged, and the half-filled last word of a frame.
     - Holds. -128 and -127 both become +127, -1 becomes +1, 0 stays 0 and +127 becomes -127, and the last word carries the negated Q of both its samples. A unit bench checked 8,192 samples with 80 full-scale values.
     - ``spectrum`` run, whose frames hold -128, -127, +127 and an I of -128
   * - S-13
     - What the host can observe of the first inverted frame.
     - Weakness. No record carries the setting. When the measurement stream stalls, the first frame with a new value depends on cycles that the host sees only through its own stream. A copy of the setting per bank, reported in the period status record, would show it, at the cost of a changed record format.
     - none in release 1.2; stated in `Suwannee-RX interface`, *Frames and periods*
   * - S-14
     - EPOCH_OFFSET and CAPTURE_CTRL applied at one period start, and EPOCH_OFFSET written twice there.
     - Weakness. The offset takes effect in the cycle after its entry and the inversion in cycle s+5+W, so a frame whose preceding sample is read between the two has the new offset and the old inversion. The second case is release 1.1's own window, in which the first of two offsets can set one frame's start.
     - stated in `Suwannee-RX interface`, *Where requests meet*; EPOCH_OFFSET is frozen RTL

Base revision of release 2.0
----------------------------

Release 2.0 folds the spectrum inversion into the sources, gives every port of the top a buffer beside its pin and adds spare groups at both levels, on release 1.3's outline and pins. The changes were reviewed on the first routed layout of both levels against the requirements and the plan, by working the ports' budgets, the ADC clock's moved root, the fences, the spares, the supply of the pin-end regions and the frozen interface through that layout at the slow and fast corners. Every port budget, hold at the ports, the electrical limits, the partition's utilization, the manufacturability rules and the frozen interface held. The review found two faults and three smaller ones, and each was fixed before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - finding
     - case worked through
     - result
     - outcome
   * - B-1
     - The spare flip-flops in the continuous-integration check of the placed partition.
     - Fault, serious for CI. Their clocks are tied, and the check required the timer's setup check to be clean, which reported 50 unclocked register pins, every one a spare's.
     - The check now fails on any register pin without a clock but those of spares whose clock is on a tie cell of their group, and it was seen to fail on a copy in which one spare was renamed (run r19). The sign-off command's ``constrained`` check passes with the spares
   * - B-2
     - Repair after the pin-end regions were fenced.
     - Fault. A cell that repair adds joins the fence of its driver, so three delay cells stood behind the buffers of ``adc_data_i[0]``, ``[3]`` and ``[6]`` in the west region and drove their channel wires, 0.18 to 0.20 pF at slews up to 1.28 ns, in place of the buffers.
     - Every stage that repairs now takes such cells out of the fences before it legalizes, and the legalizer puts them in the column (run r19). The fences then hold only the port buffers, spares, diodes and the ADC clock's root
   * - B-3
     - The supply of the pin-end regions.
     - Weakness. VSS reaches the regions' rails through a TopMetal1 stub onto the channel's TopMetal2 strap, but VDD only along the channel's 1.42 um Metal5 strap and two Metal1 rails from the column, about 60 ohm. The input buffers charge the channel wires from that supply: about 12 uA for an input toggling at random every core cycle, 0.46 mA for the whole host input stream, which would drop about 27 mV against the top's share of 15 mV. The sign-off run's workload sends configuration packets in bursts and passes.
     - None in release 2.0. A VDD strap on TopMetal2 in the channel would change the top's supply pins, which the chip's floorplan holds. Listed in the integration notes and under *Open* in the README. Closed in release 2.1 by a TopMetal1 strap, which the abstract does not expose as a pin (C-18). The row's 27 mV assumed random data, half the inputs toggling in a cycle, and a single 60 ohm path. With every input toggling, the layout's rails and vias give about 90 mV
   * - B-4
     - The spread of each channel's buffers over its pin-end region.
     - Fault, minor. The script counted six rows from the channel's height, where the region holds four, so the legalizer piled the rest into the north row, and one output buffer stood 129 um from the die's edge.
     - The rows are now taken from the database (run r19)
   * - B-5
     - The spare groups' reach and its sampling margin.
     - Fault, minor. Points were taken every 20 um and stopped short of a row's end, so a cell's center could lie 14 to 24 um from the nearest point, more than the 12 um margin.
     - Each row's end is a point too, and the reach is 236 um. The spare check measures every cell, and passes at both levels

Margin revision of release 2.1
------------------------------

Release 2.1 revises the base layers of release 2.0 for margin: the core clock's tree is kept as the tree stage builds it, ``scan_en`` and the released core reset get trees of the project's own on the placed loads, the synchronizer moves to the middle of the column, and the pin-end regions' VDD gets a TopMetal1 strap. The changes were reviewed on the first routed layout of both levels that joined them, against the requirements and the release's own targets, by working the trees and the supply through that layout at the slow and fast corners: tree structure and sizes, electrical limits, hold and shift timing on the trees, recovery and removal, crosstalk and antennas on the long tree nets, placement of the tree cells, the synchronizer's clock and its raw reset, the input buffers, the reserved tracks and the supply pins. Every tree cell and net was as the tree stage left it, every clock gate's test enable was reached, placement was legal with no tree cell in a fence or blockage, no electrical limit was broken, recovery, removal, shift timing and ``scan_en``'s turn held at both corners, and the supply pins were release 2.0's. The review found two faults, one moderate fault and seven smaller findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - finding
     - case worked through
     - result
     - outcome
   * - R-1
     - The size of ``scan_en``'s trees over the top and the four partition instances.
     - Fault in the bound, not in the trees: 5,329 cells (5,273 sg13g2_buf_4, 50 buf_8, 2 buf_16 and the partitions' four test enable gates) against the release's own 2,500. The bound was set without the library's fanout limit of 8, which sign-off's electrical check holds, and the 35,578 test enable pins alone need at least 4,448 leaf drivers.
     - Fixed in the scan enable check (`Suwannee-RX verification`, *Own checks of release 1.2*). The bound is 1.10 times the fewest cells that a fanout of 8 allows for the loads of each tree, summed over the top's tree and the four partition instances' trees. The top's tree has 9,094 loads (9,090 SCE pins and the partitions' four ``scan_en`` pins), a floor of 1,302 cells and a bound of 1,432.2. Each partition instance's has 6,622 loads, a floor of 948 and a bound of 1,042.8. In all, 35,582 loads give a floor of 5,094 and a bound of 5,603.4. Release 2.1 holds 5,270 cells (1,418 at the top and 963 in each partition, as in run r22) and passes
   * - R-2
     - The input buffers sized for their loads at the top.
     - Fault, serious. The test that keeps the ADC inputs on the small buffer had its pattern and name reversed and never matched, so all 17 ADC data inputs took sg13g2_buf_8. The ADC clock root's held-node estimate rose from 0.312 to 0.377 of the supply, with 53.65 fF from ``adc_data_i[0]``'s buffer.
     - Fixed: each pattern is matched against the port's name (run r21)
   * - R-3
     - The top's setup slack against the release's +0.70 ns.
     - Fault, moderate. With the flow's parasitics two scan outputs from ``u_chan0`` had +0.624 and +0.644 ns in the functional mode, after the partition's 3.70 ns to its pin and eight repair inverters. Sign-off's own extraction gave +0.875 ns.
     - The routed repair of the top now aims for the same +0.75 ns as the repairs before it (run r21)
   * - R-4
     - The partitions' pins on the top's trees.
     - Weakness. The top's trees reach the partitions' ``scan_en`` and reset pins from their leaves, so the flat ``scan_en`` path is exactly 12 cells (bound 12) and the reset 9 (bound 10). Four leaf nets also carry an antenna diode beside their eight pins.
     - Open. Hanging the partitions' pins near the roots would save about five levels
   * - R-5
     - The raw core reset from the south pin to the synchronizer in the column.
     - Weakness. With the synchronizer at the middle of the column, repair strung 20 cells (nine of them sg13g2_buf_1) on the raw reset over 2.95 ns, a net that asserts asynchronously. Its recovery held with 4.13 ns.
     - Fixed: the raw reset behind its port buffer is a planned tree too (run r21)
   * - R-6
     - Crosstalk on the long upper nets of the trees.
     - Weakness. The router warned during the flow of 0.78 of the supply on ``core_rst_n_tree_3_0_net`` (2,478 um) and 0.63 on ``core_rst_sync_n_tree_1_0_net``, which repair leaves alone because the nets are kept. The crosstalk check's trial lifts the keep marks and names no net. The check's held-node estimates are 0.130 and 0.231, under the bound of 0.50.
     - Open. Listed in the verification notes as a gap of the crosstalk check
   * - R-7
     - The synchronizer's own clock.
     - Holds. ``u_core_reset.u_sync`` is clocked 11 cells from the port, through a leaf that drives three more tree buffers. This is the tree builder's balancing behind the clock gates, which cannot be turned off, and the flat skew and insertion delay meet the release's targets.
     - none needed
   * - R-8
     - The partition's utilization.
     - Weakness. 49.7% routed against the limit of 50%, from 48.9%, mostly the 1,291 tree cells of each partition.
     - Open. sg13g2_buf_2 for the trees' lightest leaves would give some back
   * - R-9
     - The pin-end drop model with the new input buffers.
     - Weakness, minor. The check counts the channel wires' capacitance and leaves out the cells' own, which the larger host input buffers raised.
     - Open. The check's figures are marked as estimates
   * - R-10
     - The top's hold buffers.
     - Minor. 7.43% of the cell area against 5.42%, under the 10% target. The cells at the SRAM inputs doubled (1,883 to 3,781), because the SRAMs' clock led their port registers by less than in release 2.0, where the route stage's tree repair had slowed the registers' leaves. The lead of the delivered layout is given in `Suwannee-RX floorplan`, section *Clock structure*.
     - none needed

Metal-only change of release 2.1.1
----------------------------------

Release 2.1.1 sends CAPTURE_CTRL bit 0 in bit 24 of the period status record's word 0, as a change in the metal of release 2.1's routed top. Release 2.1's top already holds the register of that bit (``u_sequencer.status_words[24]``), which synthesis keeps with its input on a tie net and whose output already reaches the transmitter's word selection. The change moves that input onto the output of CAPTURE_CTRL's register and uses no spare cell. The change was reviewed on its first routed layout, before its sign-off runs, against the requirements, the interface and the release's own targets. The cases were worked cycle by cycle on the patched RTL, and the layout cases were read from the change's record, its path report and the timing of both corners on the extracted layout. The review found two faults, both fixed before the sign-off runs, and three smaller findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - finding
     - case worked through
     - result
     - outcome
   * - M-1
     - The first RTL patch, which read CAPTURE_CTRL combinationally in the transmitter as word 0 left.
     - Fault, found by reading the routed netlist, not by a run. The gate change stores the bit in the record's register, whose next state the first patch left at the constant 0. Equivalence compares register by register, so that register would differ, although both designs send the same bit.
     - Fixed: the patch stores CAPTURE_CTRL with the record, in the register that the layout has
   * - M-2
     - The bit in every state of the transmitter: idle, an engine's record, and each of the four words of the status record, with ``meas_tready`` low while the word stands in the port or the skid register.
     - Holds. The bit is stored at formation with the other fields and is selected only with word 0 of a status record. In the layout, the register's output reaches the word selection through release 2.1's cells, since the register and its path already existed. An engine record's word 0 bit 24 is the partition's and comes through unchanged. Equivalence of the changed netlist with the patched RTL's synthesis covers the selection.
     - none needed
   * - M-3
     - The sources' stability from formation to transfer.
     - Holds. The record's registers load only in the cycle of formation (the record clock's enable is ``period_done``). CAPTURE_CTRL changes only by a write applied after ``apply_start``, which comes only with ``start_period``, and a period starts only once ``record_outstanding`` has fallen with the record's last beat. A core reset clears CAPTURE_CTRL and the transmitter together, so the record in flight is dropped and the next one carries 0 and the core reset flag. The bit therefore equals CAPTURE_CTRL from formation to the last beat.
     - none needed
   * - M-4
     - The new nets' loads, slew and crosstalk.
     - Minor. CAPTURE_CTRL's net goes from three loads and 0.030 pF to four loads and 0.071 pF at the slow corner, and its slew at the register's output from 0.179 to 0.453 ns (limits 0.3 pF and 2.507 ns). Its path to ``spectrum_invert`` arrives 0.249 ns later, with +5.690 ns of setup slack. The new path has +5.834 / +6.622 ns setup and +0.724 / +0.217 ns hold at the slow / fast corner. The tie net loses one load (0.0193 to 0.0155 pF). CAPTURE_CTRL's net is a data net into data pins, which the crosstalk check does not judge, and the hold slack above is its margin against coupling. On the changed top the check gives release 2.1's figures: the router's trial finds 16 nets at risk and names none, and the worst held-node estimates are 0.427 of the supply on a reset net and 0.289 on a clock net.
     - none needed
   * - M-5
     - The layers of the change's route.
     - Fault. The router joined the new branch to the Metal5 wire of CAPTURE_CTRL's net through two new Via4 cuts, and a layer range on the net made it route the whole net again without its three Metal5 wires. Either would change the Via4 and Metal5 masks.
     - Fixed: obstructions on Via4 around the net, with holes round the cuts already there, for the route alone. The change is Metal1 to Metal4 and Via1 to Via3 only, and sign-off's frozen check holds Via4 to TopMetal2
   * - M-6
     - The tie cells that the change leaves behind.
     - Minor. No spare is used, so no spare's tie cell is freed. The constant reached the register through repair's buffers on the tie net (``rebuffer5``, behind ``rebuffer2``), which keep the other four registers of the constant fields.
     - none needed. Listed with the tie-net buffering of release 2.1
   * - M-7
     - Whether a change that needs a gate can reach a spare within Metal1 to Metal4.
     - Minor. This change needs none. A trial on a copy of the changed top (``make spare-use-trial``) puts the nearest spare sg13g2_buf_1 (``spare_g21_buf_1_0``, 162.9 um away) between the two registers and routes it in the same way, with no wiring fault, antenna or router violation and shapes on Metal1 to Metal4 and Via1 to Via3 only.
     - none needed

Core clock tree of release 2.2
------------------------------

Release 2.2 builds the top's core clock tree again, so that its skew, taken over every clock pin of a register or SRAM as the specification's limit reads, is at most 0.7 ns. Release 2.1.1's top gave 0.850 ns over every sink (0.463 ns over registers alone), because each SRAM's gate hung two tree levels above its leaf. In release 2.2 each SRAM's gate hangs one level above its leaf, the delay buffer beside ``u_chan1``'s clock pin is gone, and the south partitions' first feed buffer is an sg13g2_buf_8 (`Suwannee-RX floorplan`, section *Clock structure*). The partition is release 2.1's. The tree was reviewed on the routed development build of run r24, before the release run, by working the cases below through the flat timing at both corners, the project's own checks and the layout's reports. A second reading, apart from the tree's design, worked the timing across the partitions' boundary, the SRAMs' inputs and read paths, their gates' enables, the layers of the new clock nets and the joins of spare flops at both levels. It found K-4, K-7 and K-8, and the rest holding: hold across the boundary +0.139 ns at the fast corner, SRAM gate enables +2.456 ns setup and +0.432 ns hold, and the new trunk nets on Metal4 and above but for pin access.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - finding
     - case worked through
     - result
     - outcome
   * - K-1
     - Skew over every sink, flat at the slow corner.
     - Weakness. 0.655 ns, from ``u_chan3``'s SRAM at 2.067 ns to the north partitions' registers at 2.722 ns. The partition alone spans 0.607 ns from its SRAM's clock pin, which leads its port registers by the lead that `Suwannee-RX floorplan`, section *Clock structure*, gives, to its last register, so the four feeds may differ by at most 93 ps. The south partitions' registers arrive 36 and 48 ps before the north ones'. The release's own target of 0.62 ns is missed by 35 ps.
     - Open. The target needs the four partitions' sinks within 13 ps, or a partition with a smaller SRAM lead
   * - K-2
     - Hold at the top's SRAM inputs with the smaller lead.
     - Minor. The top's SRAMs lead their port registers by less than before (`Suwannee-RX floorplan`, section *Clock structure*). Hold repair adds 657 cells, to 4,476 hold cells and 7.21% of the top's cell area against the 10% target. Flat hold at the fast corner is +0.027 ns.
     - none needed
   * - K-3
     - The SRAMs' read paths, whose clock now comes later against the read registers.
     - Holds. The worst setup slack from an SRAM's data output is +1.182 ns (``u_residual.g_macro[1].dout_q[7]``), against +1.243 ns in release 2.1.1.
     - none needed
   * - K-4
     - A spare flop's clock joined to its nearest leaf, as a later metal-only change would do, routed by the spare clock trial's procedure and timed flat.
     - Weakness. ``spare_east_dfrbpq_1_0`` on its nearest leaf, ``clknet_leaf_5__01260_`` (sg13g2_buf_4, five loads, 1,148.9 um away), adds 296.9 fF on Metal2 and Metal3, slows the leaf's edge from 0.084 to 0.571 ns (limit 0.5952 ns) and delays its sinks by 0.30 to 0.40 ns. The skew over every sink rises from 0.650 ns on that trial's extraction to 0.851 ns, and to 0.759 ns without the spare's own pin. An sg13g2_buf_16 leaf at the same distance (``clknet_leaf_91__01218_``) adds 0.151 ns. ``make spare-clock-trial`` takes the spare farthest from a leaf, the west group's, which adds only 108.1 fF and 0.155 ns, so the farthest spare is not the worst case. In the partition the join of ``spare_g23_dfrbpq_1_1`` nearest the latest leaf adds 0.030 ns, about 0.686 ns flat (scaled from the partition alone, not timed flat).
     - Open. A change must pick a leaf with room and drive and pass the clock latency check (`Suwannee-RX floorplan`, section *Spare cells*)
   * - K-7
     - The fanout of the spare clock trial's join.
     - Minor. The trial joins the west spare to ``clknet_leaf_13__01217_``, which then drives 9 loads against the fanout limit of 8 that sign-off holds. The nearest leaf of 36 of the top's 47 spare flops and of 37 of the partition's 50 already has eight loads, so a legal join there needs 330 to 1,190 um of wire.
     - Open. The trial's join could not be signed off as it stands
   * - K-8
     - The figures that K-4's first reading compared.
     - Minor. The trial times the level alone on its own extraction, which puts the top's registers at 2.220 to 2.549 ns, about 0.1 ns earlier than the flat timing on the final parasitics (2.316 to 2.672 ns). Its arrivals must be compared with the level's own window, not with the flat one.
     - none needed. K-4 above is timed flat
   * - K-5
     - The route of the center column with other feeds.
     - Weakness. Trials with an sg13g2_buf_8 as the south feeds' last buffer, an sg13g2_buf_2 as their first, or a buffer beside the south partitions' pins left 71 to 124 faults of the detailed route on TopMetal1 over the raw and residual rows. The delivered feeds route with none, but a later change of the tree may meet the same crowding.
     - Open. Listed in run r24
   * - K-6
     - The change of release 2.1.1 made on the rebuilt top.
     - Holds. The same script moves the record register's input onto CAPTURE_CTRL's net and adds, moves or resizes no cell. The router moved the wires of two neighbouring nets on Via4 and Metal5, which are new layers in this release. Sign-off holds the outline, ports, pins and pin order to release 1.3's, and equivalence holds the changed top to the patched RTL.
     - none needed
