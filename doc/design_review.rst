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
     - ``config``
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
