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
