module srx_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam int ADC_LINES = 1 << 20;
  localparam int CFG_LINES = 1 << 14;
  localparam int EVENT_LINES = 1 << 10;
  localparam int EXPECT_LINES = 1 << 18;
  localparam int BIST_LINES = 1 << 14;
  localparam int QUEUES = 5;
  localparam int STATUS_QUEUE = 4;
  localparam int MAX_RECORD_WORDS = 33;
  localparam int PASS_CYCLES_LIMIT = 4566;
  localparam int BIST_READ_LATENCY = 8;
  localparam int BIST_GUARD_CYCLES = 16;
  localparam int RESET_CHECK_DELAY = 16;
  localparam logic [31:0] SPLIT_MARKER = 32'hFFFF_0000;

  // the adc clock is offset by 0.2 ps so that its edges and quarter points never meet a core edge
  localparam real ADC_HALF_PS = 24437.5;
  localparam real ADC_FIRST_EDGE_PS = 10000.2;
  localparam real ADC_QUARTER_PS = 12218.7;
  localparam real ADC_PERIOD_PS = 2.0 * ADC_HALF_PS;
  localparam real PULSE_LEAD_PS = 300.0;
  localparam real PULSE_CLEARANCE_PS = 1000.0;
  localparam real END_WAIT_PS = 300.0e6;
  localparam real WATCHDOG_MARGIN_PS = 500.0e6;

  // dut ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic [7:0]  adc_data_i = '0;
  logic [7:0]  adc_data_q = '0;
  logic        adc_data_valid = 1'b0;
  logic [31:0] cfg_tdata = '0;
  logic [3:0]  cfg_tkeep = '0;
  logic        cfg_tlast = 1'b0;
  logic        cfg_tvalid = 1'b0;
  wire         cfg_tready;
  wire  [31:0] meas_tdata;
  wire  [3:0]  meas_tkeep;
  wire         meas_tlast;
  wire         meas_tvalid;
  logic        meas_tready = 1'b1;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  wire  [63:0] bist_dout;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [47:0] scan_in = '0;
  wire  [47:0] scan_out;

  srx_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data_i(adc_data_i),
    .adc_data_q(adc_data_q),
    .adc_data_valid(adc_data_valid),
    .cfg_tdata(cfg_tdata),
    .cfg_tkeep(cfg_tkeep),
    .cfg_tlast(cfg_tlast),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .meas_tdata(meas_tdata),
    .meas_tkeep(meas_tkeep),
    .meas_tlast(meas_tlast),
    .meas_tvalid(meas_tvalid),
    .meas_tready(meas_tready),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  real   period_ns = 7.299;
  real   core_half_ps = 3649.5;
  int    max_errors = 1;
  int    errors = 0;

  // stimulus and expected data
  logic [19:0] adc_mem [ADC_LINES];
  logic [63:0] cfg_mem [CFG_LINES];
  logic [63:0] event_mem [EVENT_LINES];
  logic [39:0] expect_mem [EXPECT_LINES];
  logic [95:0] bist_mem [BIST_LINES];
  int adc_count = 0;
  int cfg_count = 0;
  int event_count = 0;
  int expect_count = 0;
  int bist_count = 0;
  int core_reset_events = 0;
  bit scan_capture = 1'b0;

  // expected words of each queue, chained by entry
  int expect_first [QUEUES];
  int expect_tail [QUEUES];
  int expect_link [EXPECT_LINES];

  // time base
  bit    run_started = 1'b0;
  bit    checks_armed = 1'b0;
  int    slot = -1;
  int    edge_count = 0;
  int    run_cycles = 0;
  int    core_resets_seen = 0;
  real   end_slot_ps = 0.0;

  // configuration master
  int    cfg_next = 0;
  bit    cfg_offering = 1'b0;
  bit    cfg_accepted = 1'b0;
  real   cfg_last_accept_ns = -1.0;

  // measurement slave
  int         ready_mode = 0;
  int         ready_percent = 100;
  logic [31:0] ready_state = 32'h1;

  // stream monitors
  bit          cfg_after_reset = 1'b0;
  int          release_edges = -1;
  bit          meas_after_reset = 1'b0;
  bit          meas_hold = 1'b0;
  logic [36:0] meas_held = '0;

  // record assembly
  logic [31:0] record_words [MAX_RECORD_WORDS];
  int          record_length = 0;
  int          record_expected_length = 0;
  int          record_queue = 0;
  int          expect_position [QUEUES];
  int          records_matched [QUEUES];
  event        never;

  // figures
  int  eight_pass_cycles = -1;
  int  eight_pass_records = 0;
  real eight_pass_first_ns = -1.0;
  real eight_pass_last_ns = -1.0;
  int  status_after_config = 0;
  real status_after_config_first_ns = -1.0;
  real status_last_ns = -1.0;

  // bist
  int          bist_read_due [$];
  logic [63:0] bist_read_expected [$];
  int          bist_read_line [$];
  logic [63:0] bist_shadow [16][256];
  logic [63:0] bist_known [16][256];
  logic [63:0] bist_history [BIST_READ_LATENCY];
  int          bist_first_due = -1;
  int          bist_reads_checked = 0;

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  task automatic fail(string reason);
    errors++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, now_ns());
    if (errors >= max_errors) begin
      $finish;
      @(never);
    end
  endtask

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic [63:0] macro_mask(logic [3:0] sel);
    if (sel < 4) begin
      return {64{1'b1}};
    end
    if (sel < 12) begin
      return {16'h0, {48{1'b1}}};
    end
    return {32'h0, {32{1'b1}}};
  endfunction

  // a pulse starts 300 ps after a rising core_clk edge and ends before the next falling edge of either clock
  function automatic bit pulse_fits(logic [31:0] width_ps);
    return width_ps > 0
        && real'(width_ps) + 2.0 * PULSE_LEAD_PS <= core_half_ps
        && ADC_QUARTER_PS + 2.0 * core_half_ps + PULSE_LEAD_PS + real'(width_ps) + PULSE_CLEARANCE_PS
           <= ADC_HALF_PS;
  endfunction

  // file loading

  task automatic load_adc(string path);
    for (int i = 0; i < ADC_LINES; i++) begin
      adc_mem[i] = '0;
    end
    $readmemh(path, adc_mem);
    adc_count = -1;
    for (int i = 0; i < ADC_LINES; i++) begin
      if ($isunknown(adc_mem[i])) begin
        fail($sformatf("%s entry %0d does not parse", path, i + 1));
        return;
      end
      if (adc_mem[i] == 20'hFFFFF) begin
        adc_count = i;
        break;
      end
      if (adc_mem[i][19:17] != 3'b0) begin
        fail($sformatf("%s entry %0d has bits above 16", path, i + 1));
        return;
      end
    end
    if (adc_count < 0) begin
      fail($sformatf("%s has no end line", path));
    end
  endtask

  task automatic load_cfg(string path);
    for (int i = 0; i < CFG_LINES; i++) begin
      cfg_mem[i] = '0;
    end
    $readmemh(path, cfg_mem);
    cfg_count = -1;
    for (int i = 0; i < CFG_LINES; i++) begin
      if ($isunknown(cfg_mem[i])) begin
        fail($sformatf("%s entry %0d does not parse", path, i + 1));
        return;
      end
      if (cfg_mem[i] == 64'hFFFF_FFFF_FFFF_FFFF) begin
        cfg_count = i;
        break;
      end
    end
    if (cfg_count < 0) begin
      fail($sformatf("%s has no end line", path));
    end
  endtask

  task automatic load_events(string path);
    int previous_slot;
    int ends;
    logic [7:0] code;
    logic [31:0] argument;
    for (int i = 0; i < EVENT_LINES; i++) begin
      event_mem[i] = '0;
    end
    $readmemh(path, event_mem);
    event_count = -1;
    previous_slot = 0;
    ends = 0;
    for (int i = 0; i < EVENT_LINES; i++) begin
      if ($isunknown(event_mem[i])) begin
        fail($sformatf("%s entry %0d does not parse", path, i + 1));
        return;
      end
      if (event_mem[i] == 64'hFFFF_FFFF_FFFF_FFFF) begin
        event_count = i;
        break;
      end
      code = event_mem[i][39:32];
      argument = event_mem[i][31:0];
      if (int'(event_mem[i][63:40]) < previous_slot) begin
        fail($sformatf("%s entry %0d is out of slot order", path, i + 1));
        return;
      end
      previous_slot = int'(event_mem[i][63:40]);
      case (code)
        8'd1: begin
          core_reset_events++;
          if (argument == 0) begin
            fail($sformatf("%s entry %0d: core reset of zero cycles", path, i + 1));
          end
        end
        8'd2: begin
          if (argument == 0) begin
            fail($sformatf("%s entry %0d: adc reset of zero cycles", path, i + 1));
          end
        end
        8'd3: begin
          if (argument[31:24] > 2 || (argument[31:24] == 1 && argument[23:16] > 100)) begin
            fail($sformatf("%s entry %0d: bad meas_tready mode %h", path, i + 1, argument));
          end
        end
        8'd4: begin
        end
        8'd5: begin
          ends++;
        end
        8'd6: begin
          if (event_mem[i][63:40] != 0 || argument != 1) begin
            fail($sformatf("%s entry %0d: scan capture mode is set at slot 0 with argument 1 only", path, i + 1));
          end
          scan_capture = 1'b1;
        end
        8'd7: begin
          if (!pulse_fits(argument)) begin
            fail($sformatf("%s entry %0d: an adc reset pulse of %0d ps does not fit in a high phase of core_clk",
                           path, i + 1, argument));
          end
        end
        8'd8: begin
          core_reset_events++;
          if (!pulse_fits(argument)) begin
            fail($sformatf("%s entry %0d: a core reset pulse of %0d ps does not fit in a high phase of core_clk",
                           path, i + 1, argument));
          end
        end
        8'd9: begin
          core_reset_events++;
          if (argument == 0) begin
            fail($sformatf("%s entry %0d: core reset of zero cycles", path, i + 1));
          end
        end
        default: begin
          fail($sformatf("%s entry %0d: unknown event %0d", path, i + 1, code));
        end
      endcase
    end
    if (event_count < 0) begin
      fail($sformatf("%s has no end line", path));
    end else if (ends != 1 || event_mem[event_count - 1][39:32] != 8'd5) begin
      fail($sformatf("%s must hold exactly one end-of-run event, as its last event", path));
    end
  endtask

  task automatic load_expect(string path);
    int queue;
    int markers;
    for (int i = 0; i < EXPECT_LINES; i++) begin
      expect_mem[i] = '0;
    end
    $readmemh(path, expect_mem);
    expect_count = -1;
    for (int i = 0; i < EXPECT_LINES; i++) begin
      if ($isunknown(expect_mem[i])) begin
        fail($sformatf("%s entry %0d does not parse", path, i + 1));
        return;
      end
      if (expect_mem[i] == 40'hFF_FFFF_FFFF) begin
        expect_count = i;
        break;
      end
      queue = int'(expect_mem[i][38:36]);
      if (queue >= QUEUES) begin
        fail($sformatf("%s entry %0d: queue %0d", path, i + 1, queue));
        return;
      end
      expect_link[i] = -1;
      if (expect_first[queue] < 0) begin
        expect_first[queue] = i;
      end else begin
        expect_link[expect_tail[queue]] = i;
      end
      expect_tail[queue] = i;
    end
    if (expect_count < 0) begin
      fail($sformatf("%s has no end line", path));
      return;
    end

    // every record closes, and each queue holds one split marker per core reset
    for (int q = 0; q < QUEUES; q++) begin
      markers = 0;
      if (expect_tail[q] >= 0 && !expect_mem[expect_tail[q]][32]) begin
        fail($sformatf("%s: queue %0d ends inside a record", path, q));
      end
      for (int line = expect_first[q]; line >= 0; line = expect_link[line]) begin
        if (is_marker(line)) begin
          markers++;
          if (!expect_mem[line][32]) begin
            fail($sformatf("%s entry %0d: split marker without its last bit", path, line + 1));
          end
        end
      end
      if (markers != core_reset_events) begin
        fail($sformatf("%s: queue %0d has %0d split markers for %0d core resets", path, q, markers, core_reset_events));
      end
    end
  endtask

  task automatic load_bist(string path);
    for (int i = 0; i < BIST_LINES; i++) begin
      bist_mem[i] = '0;
    end
    $readmemh(path, bist_mem);
    bist_count = -1;
    for (int i = 0; i < BIST_LINES; i++) begin
      if ($isunknown(bist_mem[i])) begin
        fail($sformatf("%s entry %0d does not parse", path, i + 1));
        return;
      end
      if (bist_mem[i] == {96{1'b1}}) begin
        bist_count = i;
        break;
      end
      if (bist_mem[i][95:92] < 4'd1 || bist_mem[i][95:92] > 4'd3) begin
        fail($sformatf("%s entry %0d: unknown access %0d", path, i + 1, bist_mem[i][95:92]));
        return;
      end
      if (bist_mem[i][95:92] != 4'd3 && (bist_mem[i][63:0] & ~macro_mask(bist_mem[i][91:88])) != 64'h0) begin
        fail($sformatf("%s entry %0d: data wider than macro %0d", path, i + 1, bist_mem[i][91:88]));
        return;
      end
    end
    if (bist_count < 0) begin
      fail($sformatf("%s has no end line", path));
    end
  endtask

  task automatic load_case();
    string folder;
    bit has_bist;
    folder = {case_dir, "/", test_name};
    foreach (expect_position[q]) begin
      expect_first[q] = -1;
      expect_tail[q] = -1;
      records_matched[q] = 0;
    end
    foreach (bist_history[i]) begin
      bist_history[i] = '0;
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 256; j++) begin
        bist_shadow[i][j] = '0;
        bist_known[i][j] = '0;
      end
    end
    if (!file_exists({folder, "/adc.hex"})) fail({"missing ", folder, "/adc.hex"});
    if (!file_exists({folder, "/cfg.hex"})) fail({"missing ", folder, "/cfg.hex"});
    if (!file_exists({folder, "/events.hex"})) fail({"missing ", folder, "/events.hex"});
    if (!file_exists({folder, "/expect.hex"})) fail({"missing ", folder, "/expect.hex"});
    load_adc({folder, "/adc.hex"});
    load_cfg({folder, "/cfg.hex"});
    load_events({folder, "/events.hex"});
    load_expect({folder, "/expect.hex"});
    foreach (expect_position[q]) begin
      expect_position[q] = expect_first[q];
    end

    has_bist = 1'b0;
    for (int i = 0; i < event_count; i++) begin
      if (event_mem[i][39:32] == 8'd4) begin
        has_bist = 1'b1;
      end
    end
    if (has_bist) begin
      if (!file_exists({folder, "/bist.hex"})) begin
        fail({"missing ", folder, "/bist.hex"});
      end
      load_bist({folder, "/bist.hex"});
    end
    $display("case %s: %0d adc slots, %0d configuration beats, %0d events, %0d expected words, %0d bist accesses",
             folder, adc_count, cfg_count, event_count, expect_count, has_bist ? bist_count : 0);
  endtask

  // clocks and resets

  task automatic run_core_clock();
    forever begin
      #(core_half_ps);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_adc_clock();
    #(ADC_FIRST_EDGE_PS);
    adc_clk = 1'b1;
    forever begin
      #(ADC_HALF_PS);
      adc_clk = ~adc_clk;
    end
  endtask

  task automatic next_quarter_point();
    @(posedge adc_clk);
    #(ADC_QUARTER_PS);
  endtask

  task automatic wait_slot(int target);
    while (slot < target) begin
      next_quarter_point();
    end
  endtask

  always @(posedge adc_clk) begin
    if (run_started) begin
      slot <= slot + 1;
    end
  end

  // adc samples, presented half a cycle ahead of their slot
  always @(negedge adc_clk) begin
    if (run_started && slot + 1 < adc_count) begin
      {adc_data_valid, adc_data_q, adc_data_i} <= adc_mem[slot + 1][16:0];
    end else begin
      {adc_data_valid, adc_data_q, adc_data_i} <= '0;
    end
  end

  // configuration master

  // inputs change on falling edges because in Verilator a process resumed by a rising edge
  // can update an input before the dut's gated clocks have sampled it
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      cfg_tvalid <= 1'b0;
    end else if (run_started) begin
      if (cfg_offering && cfg_accepted) begin
        cfg_next++;
        cfg_offering = 1'b0;
      end
      cfg_accepted = 1'b0;
      if (!cfg_offering && cfg_next < cfg_count && slot >= int'(cfg_mem[cfg_next][63:40])) begin
        cfg_offering = 1'b1;
        cfg_tdata <= cfg_mem[cfg_next][31:0];
        cfg_tkeep <= cfg_mem[cfg_next][35:32];
        cfg_tlast <= cfg_mem[cfg_next][36];
      end
      cfg_tvalid <= cfg_offering;
    end
  end

  // measurement tready

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always @(negedge core_clk) begin
    if (run_started) begin
      case (ready_mode)
        1: begin
          ready_state = xorshift(ready_state);
          meas_tready <= (ready_state % 100) < ready_percent;
        end
        2: meas_tready <= 1'b0;
        default: meas_tready <= 1'b1;
      endcase
    end
  end

  // core reset cuts the open record and the expected records up to the split marker
  always @(negedge core_rst_n) begin
    if (run_started) begin
      cfg_tvalid = 1'b0;
      core_resets_seen++;
      bist_first_due = -1;
      record_length = 0;
      meas_hold = 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        while (expect_position[q] >= 0 && !is_marker(expect_position[q])) begin
          expect_position[q] = expect_link[expect_position[q]];
        end
        if (expect_position[q] < 0) begin
          fail($sformatf("core reset %0d has no split marker left in queue %0d", core_resets_seen, q));
        end else begin
          expect_position[q] = expect_link[expect_position[q]];
        end
      end
    end
  end

  // record checking

  function automatic bit is_marker(int line);
    return expect_mem[line][31:0] == SPLIT_MARKER;
  endfunction

  task automatic note_status_record();
    int passes;
    int cycles;
    passes = int'(record_words[0][19:16]);
    cycles = int'(record_words[2][15:0]);
    if (passes == 8) begin
      eight_pass_records++;
      if (cycles > eight_pass_cycles) begin
        eight_pass_cycles = cycles;
      end
      if (eight_pass_first_ns < 0.0) begin
        eight_pass_first_ns = now_ns();
      end
      eight_pass_last_ns = now_ns();
      if (cycles > PASS_CYCLES_LIMIT) begin
        fail($sformatf("eight passes took %0d cycles, limit %0d", cycles, PASS_CYCLES_LIMIT));
      end
    end
    if (cfg_next >= cfg_count && cfg_last_accept_ns >= 0.0) begin
      status_after_config++;
      if (status_after_config_first_ns < 0.0) begin
        status_after_config_first_ns = now_ns();
      end
    end
    status_last_ns = now_ns();
  endtask

  task automatic check_record();
    int q;
    int line;
    int w;
    bit reported;
    q = record_queue;
    line = expect_position[q];
    if (line < 0 || is_marker(line)) begin
      fail($sformatf("extra record in queue %0d after %0d records: word 0 %h, %0d words",
                     q, records_matched[q], record_words[0], record_length));
      return;
    end

    // walk the expected record to its last word
    w = 0;
    reported = 1'b0;
    forever begin
      if (w < record_length && record_words[w] !== expect_mem[line][31:0] && !reported) begin
        fail($sformatf("record mismatch: queue %0d record %0d word %0d expected %h got %h (expect.hex entry %0d)",
                       q, records_matched[q], w, expect_mem[line][31:0], record_words[w], line + 1));
        reported = 1'b1;
      end
      w++;
      if (expect_mem[line][32] || expect_link[line] < 0) begin
        break;
      end
      line = expect_link[line];
    end
    if (w != record_length && !reported) begin
      fail($sformatf("record length: queue %0d record %0d expected %0d words, got %0d",
                     q, records_matched[q], w, record_length));
    end
    expect_position[q] = expect_link[line];
    records_matched[q]++;
    if (q == STATUS_QUEUE) begin
      note_status_record();
    end
  endtask

  task automatic take_beat();
    logic [31:0] word;
    word = meas_tdata;
    if (record_length == 0) begin
      case (word[31:28])
        4'd1: begin
          record_queue = STATUS_QUEUE;
          record_expected_length = 4;
        end
        4'd2: begin
          record_queue = int'(word[27:26]);
          record_expected_length = 6 + srx_pkg::TAPS;
        end
        4'd3: begin
          record_queue = int'(word[27:26]);
          record_expected_length = 33 - int'(word[20:16]);
        end
        4'd4: begin
          record_queue = int'(word[27:26]);
          record_expected_length = 2;
        end
        default: begin
          fail($sformatf("record of unknown type %0d, word 0 %h", word[31:28], word));
          record_queue = -1;
          record_expected_length = MAX_RECORD_WORDS;
        end
      endcase
    end
    record_words[record_length] = word;
    record_length++;
    if (meas_tlast) begin
      if (record_length != record_expected_length) begin
        fail($sformatf("TLAST on word %0d of a type %0d record of %0d words",
                       record_length - 1, record_words[0][31:28], record_expected_length));
      end else if (record_queue >= 0) begin
        check_record();
      end
      record_length = 0;
    end else if (record_length >= record_expected_length) begin
      fail($sformatf("no TLAST on word %0d of a type %0d record", record_length - 1, record_words[0][31:28]));
      record_length = 0;
    end
  endtask

  // port monitors, sampled at the edge the dut samples

  always @(posedge core_clk) begin
    edge_count++;
    if (run_started) begin
      run_cycles++;
    end
    if (edge_count == RESET_CHECK_DELAY) begin
      checks_armed = 1'b1;
    end
    if (checks_armed) begin
      watch_release();
      watch_cfg();
      watch_meas();
      watch_bist();
    end
    if (run_started && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is unknown: %h", scan_out));
    end
  end

  always @(posedge core_rst_n) begin
    if ($realtime > 0) begin
      release_edges = 0;
    end
  end

  // the synchronized reset ends at the second edge after the pin rises, and the streams
  // wake one edge later, or at the first edge in scan capture mode
  task automatic watch_release();
    int closed_edges;
    if (release_edges < 0 || !core_rst_n) begin
      return;
    end
    release_edges++;
    closed_edges = scan_capture ? 1 : 3;
    if (release_edges <= closed_edges) begin
      if (cfg_tready !== 1'b0 || meas_tvalid !== 1'b0) begin
        fail($sformatf("cfg_tready %b, meas_tvalid %b at edge %0d after core_rst_n rose", cfg_tready, meas_tvalid,
                       release_edges));
      end
    end else begin
      if (cfg_tready !== 1'b1) begin
        fail($sformatf("cfg_tready %b at edge %0d after core_rst_n rose, 1 expected", cfg_tready, release_edges));
      end
      release_edges = -1;
    end
  endtask

  task automatic watch_cfg();
    if ($isunknown(cfg_tready)) begin
      fail("cfg_tready is unknown");
    end
    if (!core_rst_n) begin
      if (cfg_tready !== 1'b0) begin
        fail("cfg_tready high during core reset");
      end
      cfg_after_reset = 1'b1;
      return;
    end
    if (cfg_after_reset) begin
      cfg_after_reset = 1'b0;
      if (cfg_tready !== 1'b0) begin
        fail("cfg_tready high in the first cycle after core reset");
      end
      return;
    end
    if (cfg_tvalid && cfg_tready === 1'b1) begin
      cfg_accepted = 1'b1;
      cfg_last_accept_ns = now_ns();
    end
  endtask

  task automatic watch_meas();
    if ($isunknown(meas_tvalid)) begin
      fail("meas_tvalid is unknown");
      return;
    end
    if (!core_rst_n) begin
      if (meas_tvalid !== 1'b0) begin
        fail("meas_tvalid high during core reset");
      end
      meas_after_reset = 1'b1;
      meas_hold = 1'b0;
      return;
    end
    if (meas_after_reset) begin
      meas_after_reset = 1'b0;
      if (meas_tvalid !== 1'b0) begin
        fail("meas_tvalid high in the first cycle after core reset");
      end
      return;
    end
    if (meas_hold && (meas_tvalid !== 1'b1 || {meas_tlast, meas_tkeep, meas_tdata} !== meas_held)) begin
      fail($sformatf("meas stream changed before TREADY: held %h, now valid %b %h",
                     meas_held, meas_tvalid, {meas_tlast, meas_tkeep, meas_tdata}));
    end
    meas_hold = 1'b0;
    if (meas_tvalid) begin
      if ($isunknown({meas_tlast, meas_tkeep, meas_tdata})) begin
        fail($sformatf("meas stream beat with unknown bits: %h", {meas_tlast, meas_tkeep, meas_tdata}));
        return;
      end
      if (meas_tkeep !== 4'hF) begin
        fail($sformatf("meas_tkeep %h", meas_tkeep));
      end
      if (meas_tready) begin
        take_beat();
      end else begin
        meas_hold = 1'b1;
        meas_held = {meas_tlast, meas_tkeep, meas_tdata};
      end
    end
  endtask

  task automatic watch_bist();
    int early;
    if (bist_first_due >= 0 && edge_count >= bist_first_due && $isunknown(bist_dout)) begin
      fail($sformatf("bist_dout is unknown: %h", bist_dout));
    end
    if (bist_first_due >= 0 && edge_count > bist_first_due && bist_dout !== bist_history[0]
        && (bist_read_due.size() == 0 || bist_read_due[0] != edge_count)) begin
      fail($sformatf("bist_dout changed from %h to %h without a read", bist_history[0], bist_dout));
    end
    if (bist_read_due.size() > 0 && bist_read_due[0] == edge_count) begin
      if (bist_dout !== bist_read_expected[0]) begin
        early = 0;
        for (int k = 1; k < BIST_READ_LATENCY; k++) begin
          if (bist_history[k] === bist_read_expected[0] && early == 0) begin
            early = k;
          end
        end
        fail($sformatf("bist read mismatch: bist.hex entry %0d expected %h got %h%s",
                       bist_read_line[0] + 1, bist_read_expected[0], bist_dout,
                       early > 0 ? $sformatf(" (the word was on bist_dout %0d cycles earlier)", early) : ""));
      end
      bist_reads_checked++;
      void'(bist_read_due.pop_front());
      void'(bist_read_expected.pop_front());
      void'(bist_read_line.pop_front());
    end
    for (int k = BIST_READ_LATENCY - 1; k > 0; k--) begin
      bist_history[k] = bist_history[k - 1];
    end
    bist_history[0] = bist_dout;
  endtask

  // events

  task automatic core_reset(int cycles);
    core_rst_n = 1'b0;
    cfg_tvalid = 1'b0;
    #(cycles * 2.0 * core_half_ps);
    next_quarter_point();
    core_rst_n = 1'b1;
  endtask

  task automatic adc_reset(int cycles);
    adc_rst_n = 1'b0;
    repeat (cycles) @(posedge adc_clk);
    #(ADC_QUARTER_PS);
    adc_rst_n = 1'b1;
  endtask

  // no core_clk edge samples the pin while it is low
  task automatic adc_reset_pulse(int width_ps);
    @(posedge core_clk);
    #(PULSE_LEAD_PS);
    adc_rst_n = 1'b0;
    #(width_ps);
    adc_rst_n = 1'b1;
  endtask

  // no monitor edge sees this reset, so the checks of the first cycle after it are armed here
  task automatic core_reset_pulse(int width_ps);
    @(posedge core_clk);
    #(PULSE_LEAD_PS);
    core_rst_n = 1'b0;
    cfg_tvalid = 1'b0;
    #(width_ps);
    core_rst_n = 1'b1;
    cfg_after_reset = 1'b1;
    meas_after_reset = 1'b1;
  endtask

  task automatic both_resets(int cycles);
    adc_rst_n = 1'b0;
    next_quarter_point();
    core_reset(cycles);
    repeat (2) next_quarter_point();
    adc_rst_n = 1'b1;
  endtask

  task automatic set_ready_mode(logic [31:0] argument);
    ready_mode = int'(argument[31:24]);
    ready_percent = int'(argument[23:16]);
    ready_state = {16'h9E37, argument[15:0]};
  endtask

  task automatic bist_session();
    logic [3:0]  sel;
    logic [7:0]  addr;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] write_mask;
    bit          write;
    @(negedge core_clk);
    bist_en <= 1'b1;
    repeat (BIST_GUARD_CYCLES) @(negedge core_clk);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 256; j++) begin
        bist_known[i][j] = '0;
      end
    end
    write_mask = {64{1'b1}};
    for (int i = 0; i < bist_count; i++) begin
      // a mask line sets the bit mask of the writes that follow and takes no cycle
      if (bist_mem[i][95:92] == 4'd3) begin
        write_mask = bist_mem[i][63:0];
        continue;
      end
      write = bist_mem[i][95:92] == 4'd1;
      sel = bist_mem[i][91:88];
      addr = bist_mem[i][87:80];
      data = bist_mem[i][63:0];
      mask = write_mask & macro_mask(sel);
      bist_sel <= sel;
      bist_addr <= addr;
      bist_men <= 1'b1;
      bist_wen <= write;
      bist_ren <= !write;
      bist_din <= write ? data : '0;
      bist_bm <= write ? mask : '0;
      if (write) begin
        bist_shadow[sel][addr] = (bist_shadow[sel][addr] & ~mask) | (data & mask);
        bist_known[sel][addr] |= mask;
      end else begin
        if (((bist_shadow[sel][addr] ^ data) & bist_known[sel][addr]) != 64'h0) begin
          fail($sformatf("bist.hex entry %0d expects %h where the session wrote %h in the bits %h",
                         i + 1, data, bist_shadow[sel][addr], bist_known[sel][addr]));
        end
        bist_read_due.push_back(edge_count + 1 + BIST_READ_LATENCY);
        bist_read_expected.push_back(data);
        bist_read_line.push_back(i);
        if (bist_first_due < 0) begin
          bist_first_due = edge_count + 1 + BIST_READ_LATENCY;
        end
      end
      @(negedge core_clk);
    end
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    bist_din <= '0;
    bist_bm <= '0;
    repeat (BIST_GUARD_CYCLES - 1) @(negedge core_clk);
    bist_en <= 1'b0;
  endtask

  function automatic bit all_received();
    for (int q = 0; q < QUEUES; q++) begin
      if (expect_position[q] >= 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic end_of_run();
    real deadline;
    int outstanding;
    int markers;
    deadline = $realtime + END_WAIT_PS;
    while (!all_received() && $realtime < deadline) begin
      @(negedge core_clk);
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (expect_position[q] >= 0) begin
        outstanding = 0;
        markers = 0;
        for (int line = expect_position[q]; line >= 0; line = expect_link[line]) begin
          if (is_marker(line)) begin
            markers++;
          end else if (expect_mem[line][32]) begin
            outstanding++;
          end
        end
        fail($sformatf("queue %0d: %0d records and %0d split markers still expected after %0d records, next word 0 %h",
                       q, outstanding, markers, records_matched[q], expect_mem[expect_position[q]][31:0]));
      end
    end
    repeat (64) @(negedge core_clk);
    if (record_length != 0) begin
      fail($sformatf("record cut at the end of the run after %0d words", record_length));
    end
    if (cfg_next < cfg_count) begin
      fail($sformatf("configuration beat %0d of %0d never accepted", cfg_next + 1, cfg_count));
    end
    if (bist_read_due.size() > 0) begin
      fail("bist reads outstanding at the end of the run");
    end

    // figures
    $display("FIGURE cycles %0d", run_cycles);
    if (eight_pass_records > 0) begin
      $display("FIGURE eight_pass_cycles %0d", eight_pass_cycles);
    end
    if (test_name == "workload") begin
      if (eight_pass_records < 2) begin
        fail($sformatf("workload gave %0d status records with eight passes, at least two needed", eight_pass_records));
      end else begin
        $display("FIGURE workload_start_ns %0.0f", eight_pass_first_ns);
        $display("FIGURE workload_end_ns %0.0f", eight_pass_last_ns);
      end
    end
    if (test_name == "idle") begin
      if (status_after_config < 2) begin
        fail($sformatf("idle gave %0d status records after its configuration, at least two needed", status_after_config));
      end else begin
        $display("FIGURE idle_start_ns %0.0f", status_after_config_first_ns);
        $display("FIGURE idle_end_ns %0.0f", status_last_ns);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      $display("queue %0d: %0d records matched", q, records_matched[q]);
    end
    $display("%0d configuration beats accepted, %0d bist reads checked, %0d core resets", cfg_next, bist_reads_checked, core_resets_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic play_events();
    logic [7:0]  code;
    logic [31:0] argument;
    for (int i = 0; i < event_count; i++) begin
      wait_slot(int'(event_mem[i][63:40]));
      code = event_mem[i][39:32];
      argument = event_mem[i][31:0];
      case (code)
        8'd1: core_reset(int'(argument));
        8'd2: adc_reset(int'(argument));
        8'd3: set_ready_mode(argument);
        8'd4: bist_session();
        8'd6: ;
        8'd7: adc_reset_pulse(int'(argument));
        8'd8: core_reset_pulse(int'(argument));
        8'd9: both_resets(int'(argument));
        default: end_of_run();
      endcase
    end
  endtask

  task automatic watchdog();
    #(end_slot_ps + END_WAIT_PS + WATCHDOG_MARGIN_PS);
    fail("watchdog: the run did not end");
    $finish;
  endtask

  // main sequence

  initial begin
    int period_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
      core_half_ps = period_ps / 2.0;
    end
    $display("test %s, core clock %0.3f ns", test_name, 2.0 * core_half_ps / 1000.0);
    load_case();
    if (errors > 0) begin
      $finish;
    end

    // scan capture mode bypasses the reset synchronizers from before the first release
    if (scan_capture) begin
      scan_mode = 1'b1;
      $display("scan capture mode: scan_mode 1, scan_en 0");
    end
    end_slot_ps = ADC_FIRST_EDGE_PS + 1.0e6 + event_mem[event_count - 1][63:40] * ADC_PERIOD_PS;

    // a real falling edge, so that registers behind closed clock gates are reset as well
    #1;
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;

    fork
      run_core_clock();
      run_adc_clock();
      watchdog();
    join_none

    // release both resets between adc edges, so that slot 0 is the next adc edge
    repeat (24) @(posedge core_clk);
    next_quarter_point();
    core_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    run_started = 1'b1;

    play_events();
  end

endmodule
