Suwannee-RX verification
========================

The top-level testbench ``tb/srx_tb.sv`` drives ``srx_top`` with the four partitions where they stand, from stimulus files, and checks every record on the measurement stream against the reference model (``model/srx_model.py``). The model follows `Suwannee-RX specification` and `Suwannee-RX interface` at word level. Test cases are written by ``tests/cases/generate.py``, which runs the model, into one folder per run under ``tests/cases/``. The generated files are committed with the generator.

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
     - a core reset in mid-packet on both host streams while capture runs, a configuration beat offered in the first cycle after the reset ends
   * - ``adc_reset``
     - an ADC reset in mid-frame while passes and reports run, a sample offered at the first ``adc_clk`` edge after the reset ends
   * - ``backpressure``
     - random ``meas_tready`` while every engine reports, with symbol blocks
   * - ``config``
     - packets across period starts, during passes and malformed (TKEEP, early and late TLAST, bad header and target)
   * - ``epoch``
     - epoch offset changes while capturing; tracking continues
   * - ``bist``
     - BIST writes and reads of all 16 macros while capture runs, entered and left, with the lost frame flagged
   * - ``overrun``
     - a long stall of ``meas_tready``, so that a frame is lost as an overrun
   * - ``drift``
     - towers whose epochs cross the frame boundary in both directions, with zero and two epochs in a frame

Stimulus and expected files
---------------------------

All files are text for ``$readmemh``, one hexadecimal number per line, and end with a line of all ``F``. Times are ADC sample slots: slot i is the i-th rising edge of ``adc_clk`` after the bench releases both resets at the start.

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
     - 96 bits: [95:92] 1 write or 2 read-and-compare, [91:88] ``bist_sel``, [87:80] ``bist_addr``, [63:0] data; used only by the ``bist`` run

.. list-table:: Events
   :header-rows: 1
   :widths: 10 90

   * - event
     - action
   * - 1
     - assert ``core_rst_n`` for the argument in core cycles, then release it between ``adc_clk`` edges
   * - 2
     - assert ``adc_rst_n`` for the argument in ``adc_clk`` cycles, then release it between edges
   * - 3
     - ``meas_tready`` mode: 0 always 1, 1 random with the argument's bits 15:0 as seed and bits 23:16 as the percentage of 1, 2 held at 0
   * - 4
     - raise ``bist_en``, play ``bist.hex`` after 16 cycles, lower ``bist_en`` 16 cycles after the last access
   * - 5
     - end of the run: wait for the outstanding records, compare, and finish

The bench sorts every received record into its queue by word 0 (type 1 goes to queue 4, types 2 to 4 to queue ``bits 27:26``) and compares each queue with the expected one. Records cut by a core reset are dropped by the bench, since the host's fabric resets with the core; the records received before a core reset must be a prefix of the expected records before it, and the expected records after it are compared in full. The model marks the split with a record of one word ``32'hFFFF_0000`` in every queue.

Bench checks
------------

Besides the records, the bench checks the AXI4-Stream rules on both streams (TVALID held with stable data until TREADY, no transfer during reset or in the first cycle after it), that ``meas_tkeep`` is ``4'hF``, that ``FIGURE eight_pass_cycles`` is at most 4,566, and that no control output is unknown after reset. Assertions in the RTL check that the pad samples of every corrected word are zero and that the replica words arrive on time.
