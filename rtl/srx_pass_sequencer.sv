module srx_pass_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              frame_ready,
  input  logic              frame_bank,
  input  logic [31:0]       frame_first_sample,
  input  logic [15:0]       frame_period,
  output logic              bank_take,
  output logic              take_bank,
  output logic              bank_release,
  input  logic              bist_active,
  input  logic              event_overrun,
  input  logic              event_bist_loss,
  input  logic              event_frame_lost,
  input  logic              event_adc_reset,
  input  logic              event_malformed,
  output logic              apply_start,
  input  logic              apply_busy,
  input  logic              apply_valid,
  input  logic [3:0]        apply_target,
  input  logic [11:0]       apply_index,
  input  logic [31:0]       apply_data,
  output logic [10:0]       epoch_offset,
  output logic              spectrum_invert,
  output logic [3:0]        reg_valid,
  output logic [3:0][11:0]  reg_addr,
  output logic [3:0][31:0]  reg_wdata,
  output logic [3:0]        reg_period,
  output logic [3:0]        pass_start,
  output logic [3:0][2:0]   pass_index,
  output logic              raw_read_valid,
  output logic              raw_read_bank,
  output logic              res_read_valid,
  output logic              res_read_bank,
  output logic [8:0]        read_word,
  output logic              res_write_valid,
  output logic              res_write_bank,
  output logic [8:0]        res_write_word,
  output logic              hub_active,
  output logic              source_raw,
  output logic              corrected_valid,
  output logic              corrected_pad,
  output logic              replica_expected,
  input  logic [3:0]        engine_status_seen,
  output logic              engine_status_clear,
  output logic              status_valid,
  output logic [3:0][31:0]  status_words,
  input  logic              status_taken,
  input  logic              status_sent
);

  import srx_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    APPLY,
    APPLY_WAIT,
    FRAME_WRITE,
    PERIOD_WRITE,
    SETTLE,
    PASSES,
    DRAIN
  } state_t;

  // with pass_start at the engine pins in cycle T (pass_timer 0), word k is requested
  // in T+41+k, addressed at its macro in T+42+k, held by the read data register in
  // T+44+k, the bank transport in T+45+k, the hub in T+46+k, the subtraction in
  // T+47+k and the engine and write registers in T+48+k, so the other bank takes it
  // seven cycles after its read address (budget 11)
  // replica word k is at the pins in T+40+k, in the port register in T+41+k and in
  // the adder levels in T+42+k and T+43+k, and then waits for the residual word
  localparam logic [9:0] READ_FIRST = 10'(REPL_LEAD);
  localparam logic [9:0] READ_LAST = 10'(REPL_LEAD + FRAME_WORDS - 1);
  localparam logic [9:0] CORRECT_FIRST = 10'(CORR_LEAD - 3);
  localparam logic [9:0] CORRECT_LAST = 10'(CORR_LEAD - 3 + FRAME_WORDS - 1);
  localparam logic [9:0] WRITE_FIRST = 10'(CORR_LEAD - 2);
  localparam logic [9:0] WRITE_LAST = 10'(CORR_LEAD - 2 + FRAME_WORDS - 1);
  localparam logic [9:0] PASS_LAST = 10'(PASS_SPACING - 1);
  localparam logic [6:0] ANNOUNCE_COUNT = 7'd2;
  localparam logic [6:0] FIRST_PASS_COUNT = 7'(2 + PERIOD_START_GAP);

  state_t      state;
  logic [6:0]  settle_count;
  logic [9:0]  pass_timer;
  logic [2:0]  pass_number;
  logic [3:0]  period_passes;
  logic        period_bank;
  logic [31:0] period_first_sample;
  logic [15:0] period_number;
  logic [15:0] pass_cycles;
  logic        record_outstanding;
  logic [3:0]  pass_count;

  logic start_period;
  logic begin_pass;
  logic last_pass;
  logic pass_end;
  logic period_done;

  assign start_period = state == IDLE && frame_ready && !record_outstanding && !bist_active;
  assign last_pass = pass_number == 3'(period_passes - 4'd1);
  assign pass_end = hub_active && pass_timer == PASS_LAST;
  assign begin_pass = (state == SETTLE && settle_count == FIRST_PASS_COUNT) || (pass_end && !last_pass);
  assign period_done = state == DRAIN && (period_passes == 4'd0 || engine_status_seen == 4'hf);

  // Control registers run only while a period is under way, a staged write is applied, an
  // event or a record hand-over arrives, or reset is asserted. Outside those cycles none of
  // them can change, so the clock stops between periods while capture runs.
  logic control_enable;
  logic control_clk;

  assign control_enable = state != IDLE || start_period || apply_valid || (|reg_valid) ||
                          event_overrun || event_bist_loss || event_frame_lost || event_adc_reset ||
                          event_malformed || status_taken || status_sent || !rst_n;

  srx_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // period sequence
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      bank_take <= 1'b0;
      take_bank <= 1'b0;
      bank_release <= 1'b0;
      apply_start <= 1'b0;
      engine_status_clear <= 1'b0;
      period_passes <= '0;
    end else begin
      bank_take <= 1'b0;
      bank_release <= 1'b0;
      apply_start <= 1'b0;
      engine_status_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_period) begin
            bank_take <= 1'b1;
            take_bank <= frame_bank;
            apply_start <= 1'b1;
            engine_status_clear <= 1'b1;
            state <= APPLY;
          end
        end
        APPLY: begin
          state <= APPLY_WAIT;
        end
        APPLY_WAIT: begin
          if (!apply_busy) begin
            state <= FRAME_WRITE;
          end
        end
        FRAME_WRITE: begin
          state <= PERIOD_WRITE;
          period_passes <= pass_count > 4'(MAX_PASSES) ? 4'(MAX_PASSES) : pass_count;
        end
        PERIOD_WRITE: begin
          settle_count <= '0;
          state <= SETTLE;
        end
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == ANNOUNCE_COUNT && period_passes == 4'd0) begin
            bank_release <= 1'b1;
            state <= DRAIN;
          end else if (begin_pass) begin
            state <= PASSES;
          end
        end
        PASSES: begin
          if (pass_end && pass_number == 3'd0) begin
            bank_release <= 1'b1;
          end
          if (pass_end && last_pass) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (period_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // period record fields
  logic period_clk;

  srx_clock_gate u_period_gate (
    .clk(clk),
    .enable(start_period),
    .test_enable(scan_en),
    .gated_clk(period_clk)
  );

  always_ff @(posedge period_clk) begin
    period_bank <= frame_bank;
    period_first_sample <= frame_first_sample;
    period_number <= frame_period;
  end

  // pass timer and pipeline windows
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_active <= 1'b0;
      pass_timer <= '0;
      pass_number <= '0;
      pass_start <= '0;
      pass_index <= '0;
      raw_read_valid <= 1'b0;
      res_read_valid <= 1'b0;
      read_word <= '0;
      replica_expected <= 1'b0;
      corrected_valid <= 1'b0;
      corrected_pad <= 1'b0;
      res_write_valid <= 1'b0;
      res_write_word <= '0;
    end else begin
      pass_start <= {4{begin_pass}};

      if (begin_pass) begin
        hub_active <= 1'b1;
        pass_timer <= '0;
        pass_number <= state == PASSES ? pass_number + 1'b1 : 3'd0;
      end else if (pass_end) begin
        hub_active <= 1'b0;
      end else if (hub_active) begin
        pass_timer <= pass_timer + 1'b1;
      end

      if (hub_active && pass_timer == '0) begin
        pass_index <= {4{pass_number}};
      end

      raw_read_valid <= hub_active && pass_timer >= READ_FIRST && pass_timer <= READ_LAST && pass_number == 3'd0;
      res_read_valid <= hub_active && pass_timer >= READ_FIRST && pass_timer <= READ_LAST && pass_number != 3'd0;
      replica_expected <= hub_active && pass_timer >= READ_FIRST && pass_timer <= READ_LAST;
      if (hub_active && pass_timer == READ_FIRST) begin
        read_word <= '0;
      end else if (replica_expected) begin
        read_word <= read_word + 1'b1;
      end

      corrected_valid <= hub_active && pass_timer >= CORRECT_FIRST && pass_timer <= CORRECT_LAST;
      corrected_pad <= hub_active && pass_timer == CORRECT_LAST;

      res_write_valid <= hub_active && pass_timer >= WRITE_FIRST && pass_timer <= WRITE_LAST;
      if (hub_active && pass_timer == WRITE_FIRST) begin
        res_write_word <= '0;
      end else if (res_write_valid) begin
        res_write_word <= res_write_word + 1'b1;
      end
    end
  end

  assign raw_read_bank = period_bank;
  assign res_read_bank = ~pass_number[0];
  assign res_write_bank = pass_number[0];
  assign source_raw = pass_number == 3'd0;

  // pass cycles of the period
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles <= '0;
    end else if (start_period) begin
      pass_cycles <= '0;
    end else if (hub_active) begin
      pass_cycles <= pass_cycles + 1'b1;
    end
  end

  // register writes, staged configuration first, then frame start and period
  logic        own_valid;
  logic [11:0] own_index;
  logic [31:0] own_data;
  logic        own_clk;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= state == FRAME_WRITE || state == PERIOD_WRITE;
    end
  end

  srx_clock_gate u_own_gate (
    .clk(clk),
    .enable(state == FRAME_WRITE || state == PERIOD_WRITE),
    .test_enable(scan_en),
    .gated_clk(own_clk)
  );

  always_ff @(posedge own_clk) begin
    if (state == FRAME_WRITE) begin
      own_index <= REG_FRAME_START;
      own_data <= period_first_sample;
    end else begin
      own_index <= REG_PERIOD;
      own_data <= {12'd0, period_passes, period_number};
    end
  end

  logic        request_valid;
  logic [3:0]  request_engines;
  logic [11:0] request_index;
  logic [31:0] request_data;

  always_comb begin
    request_valid = apply_valid | own_valid;
    request_index = own_valid ? own_index : apply_index;
    request_data = own_valid ? own_data : apply_data;
    if (own_valid || apply_target == CFG_TARGET_ALL) begin
      request_engines = 4'hf;
    end else if (apply_target < 4'd4) begin
      request_engines = 4'b0001 << apply_target[1:0];
    end else begin
      request_engines = 4'h0;
    end
  end

  // the engines take the strobe one cycle ahead of address and data
  logic        delayed_clk;
  logic [11:0] delayed_index;
  logic [31:0] delayed_data;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= '0;
      reg_period <= '0;
    end else begin
      reg_valid <= {4{request_valid}} & request_engines;
      reg_period <= {4{state == SETTLE && settle_count == ANNOUNCE_COUNT}};
    end
  end

  srx_clock_gate u_delayed_gate (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    delayed_index <= request_index;
    delayed_data <= request_data;
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine_port
    logic port_clk;

    srx_clock_gate u_gate (
      .clk(clk),
      .enable(reg_valid[engine]),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    logic [11:0] address_q;
    logic [31:0] data_q;

    always_ff @(posedge port_clk) begin
      address_q <= delayed_index;
      data_q <= delayed_data;
    end

    assign reg_addr[engine] = address_q;
    assign reg_wdata[engine] = data_q;
  end

  // top registers
  logic top_write;
  logic clear_write;
  logic core_reset_flag;
  logic adc_reset_flag;
  logic core_reset_new;
  logic adc_reset_new;

  // The capture takes CAPTURE_CTRL once every write of the period start has been applied, so a
  // later write to it wins for every frame.
  logic capture_ctrl;

  assign top_write = apply_valid && apply_target == CFG_TARGET_TOP;
  assign clear_write = top_write && apply_index == TOP_STATUS_CLEAR;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      epoch_offset <= '0;
      capture_ctrl <= 1'b0;
      spectrum_invert <= 1'b0;
    end else begin
      if (top_write && apply_index == TOP_PASS_COUNT) begin
        pass_count <= apply_data[3:0];
      end
      if (top_write && apply_index == TOP_EPOCH_OFFSET && apply_data < 32'(FRAME_SAMPLES)) begin
        epoch_offset <= apply_data[10:0];
      end
      if (top_write && apply_index == TOP_CAPTURE_CTRL) begin
        capture_ctrl <= apply_data[0];
      end
      if (state == FRAME_WRITE) begin
        spectrum_invert <= capture_ctrl;
      end
    end
  end

  // A clear acts only on a flag that a status record has carried. A reset since the last
  // record was formed stays new until the next record, so the host cannot lose it unseen.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
      core_reset_new <= 1'b1;
      adc_reset_flag <= 1'b0;
      adc_reset_new <= 1'b0;
    end else begin
      if (period_done) begin
        core_reset_new <= 1'b0;
      end
      if (clear_write && apply_data[0] && !core_reset_new) begin
        core_reset_flag <= 1'b0;
      end

      if (event_adc_reset) begin
        adc_reset_flag <= 1'b1;
        adc_reset_new <= 1'b1;
      end else begin
        if (period_done) begin
          adc_reset_new <= 1'b0;
        end
        if (clear_write && apply_data[1] && !adc_reset_new) begin
          adc_reset_flag <= 1'b0;
        end
      end
    end
  end

  // status since the last record
  logic       overrun_flag;
  logic       bist_flag;
  logic [7:0] malformed_count;
  logic [7:0] lost_count;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      bist_flag <= 1'b0;
      malformed_count <= '0;
      lost_count <= '0;
    end else if (period_done) begin
      overrun_flag <= event_overrun;
      bist_flag <= event_bist_loss;
      malformed_count <= {7'd0, event_malformed};
      lost_count <= {7'd0, event_frame_lost};
    end else begin
      overrun_flag <= overrun_flag | event_overrun;
      bist_flag <= bist_flag | event_bist_loss;
      if (event_malformed && malformed_count != 8'hff) begin
        malformed_count <= malformed_count + 1'b1;
      end
      if (event_frame_lost && lost_count != 8'hff) begin
        lost_count <= lost_count + 1'b1;
      end
    end
  end

  // period status record
  logic record_clk;

  srx_clock_gate u_record_gate (
    .clk(clk),
    .enable(period_done),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    status_words[0] <= {REC_PERIOD_STATUS, 8'd0, period_passes, period_number};
    status_words[1] <= period_first_sample;
    status_words[2] <= {16'd0, pass_cycles};
    status_words[3] <= {8'd0, lost_count, malformed_count, 4'd0, adc_reset_flag, core_reset_flag, bist_flag, overrun_flag};
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      record_outstanding <= 1'b0;
    end else begin
      if (period_done) begin
        status_valid <= 1'b1;
      end else if (status_taken) begin
        status_valid <= 1'b0;
      end
      if (period_done) begin
        record_outstanding <= 1'b1;
      end else if (status_sent) begin
        record_outstanding <= 1'b0;
      end
    end
  end

endmodule
