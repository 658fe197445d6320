module srx_adc_capture (
  input  logic        adc_clk,
  input  logic        adc_side_rst_n,
  input  logic [7:0]  adc_data_i,
  input  logic [7:0]  adc_data_q,
  input  logic        adc_data_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clear,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic [10:0] epoch_offset,
  input  logic        spectrum_invert,
  input  logic        bank_take,
  input  logic        take_bank,
  input  logic        bank_release,
  output logic        frame_ready,
  output logic        frame_bank,
  output logic [31:0] frame_first_sample,
  output logic [15:0] frame_period,
  output logic        write_valid,
  output logic        write_bank,
  output logic [8:0]  write_word,
  output logic [63:0] write_data,
  output logic        event_overrun,
  output logic        event_bist_loss,
  output logic        event_frame_lost,
  output logic        event_adc_reset
);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_CAPTURE = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;
  localparam logic [1:0] BANK_BUSY = 2'd3;
  localparam logic [10:0] LAST_SAMPLE = 11'd2045;

  // adc port registers
  logic        port_data_clk;
  logic        port_valid;
  logic [15:0] port_sample;

  srx_clock_gate u_port_gate (
    .clk(adc_clk),
    .enable(adc_data_valid),
    .test_enable(scan_en),
    .gated_clk(port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    port_sample <= {adc_data_q, adc_data_i};
  end

  always_ff @(posedge adc_clk or negedge adc_side_rst_n) begin
    if (!adc_side_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= adc_data_valid;
    end
  end

  // capture fifo
  logic        sample_valid;
  logic [15:0] sample;

  srx_async_fifo #(
    .WIDTH(16),
    .ADDR_BITS(3)
  ) u_fifo (
    .write_clk(adc_clk),
    .write_rst_n(adc_side_rst_n),
    .write_valid(port_valid),
    .write_data(port_sample),
    .read_clk(core_clk),
    .read_rst_n(core_rst_n),
    .read_clear(adc_clear),
    .read_valid(sample_valid),
    .read_data(sample),
    .scan_en(scan_en)
  );

  // frame detection
  // a lost frame stays open until its last sample, as a kept frame does
  logic [1:0]  bank_state [2];
  logic        older_bank;
  logic        frame_open;
  logic        frame_keep;
  logic        capture_bank;
  logic [10:0] frame_index;
  logic [31:0] sample_number;
  logic        low_half_full;
  logic [10:0] sample_phase;
  logic [15:0] period_number;
  logic        phase_match;
  logic [10:0] phase_next;
  logic [47:0] word_low;
  logic [31:0] first_sample [2];
  logic [15:0] first_period [2];
  logic        clear_seen;

  logic        bank_free_0;
  logic        bank_free_1;
  logic        sample_seen;
  logic        frame_begin;
  logic        frame_kept;
  logic        new_bank;
  logic        frame_sample;
  logic        sample_taken;
  logic [10:0] sample_index;
  logic        capture_lost;
  logic        word_complete;
  logic        frame_complete;

  assign bank_free_0 = bank_state[0] == BANK_FREE;
  assign bank_free_1 = bank_state[1] == BANK_FREE;
  assign sample_seen = sample_valid & ~adc_clear;
  assign frame_begin = sample_seen & ~frame_open & phase_match;
  assign frame_kept = frame_begin & ~bist_active & (bank_free_0 | bank_free_1);
  assign new_bank = ~bank_free_0;
  assign capture_lost = frame_open & frame_keep & (adc_clear | bist_active);
  assign frame_sample = sample_seen & (frame_open | frame_begin);
  assign sample_taken = sample_seen & ~bist_active & ((frame_open & frame_keep) | frame_kept);
  assign sample_index = frame_open ? frame_index : 11'd0;
  assign word_complete = sample_index[1:0] == 2'd3;
  assign frame_complete = sample_index == LAST_SAMPLE;

  // sample numbering and word packing
  logic capture_clk;

  srx_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(sample_valid | adc_clear),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // a sample is tested against the offset that held when the previous sample was
  // read, so a period start right after a frame end never moves the next frame,
  // and the upper half of the sample number takes its carry from a register
  assign phase_next = sample_phase == LAST_SAMPLE ? 11'd0 : sample_phase + 1'b1;

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_number <= '0;
      low_half_full <= 1'b0;
      sample_phase <= '0;
      phase_match <= 1'b1;
    end else if (adc_clear) begin
      sample_number <= '0;
      low_half_full <= 1'b0;
      sample_phase <= '0;
      phase_match <= epoch_offset == 11'd0;
    end else begin
      sample_number[15:0] <= sample_number[15:0] + 1'b1;
      sample_number[31:16] <= sample_number[31:16] + {15'd0, low_half_full};
      low_half_full <= sample_number[15:0] == 16'hfffe;
      sample_phase <= phase_next;
      phase_match <= phase_next == epoch_offset;
    end
  end

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      period_number <= '0;
    end else if (frame_begin) begin
      period_number <= period_number + 1'b1;
    end
  end

  // spectrum inversion
  // A frame keeps the setting that held when the sample before its first one was read, or
  // at an ADC clear, so no frame is captured with both settings.
  logic        frame_invert;
  logic        invert_load;
  logic [7:0]  sample_q;
  logic [7:0]  capture_q;
  logic [15:0] capture_sample;

  assign invert_load = adc_clear | frame_complete | (~frame_open & ~phase_match);

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_invert <= 1'b0;
    end else if (invert_load) begin
      frame_invert <= spectrum_invert;
    end
  end

  // -128 has no positive twin and becomes +127
  assign sample_q = sample[15:8];

  always_comb begin
    if (!frame_invert) begin
      capture_q = sample_q;
    end else if (sample_q == 8'h80) begin
      capture_q = 8'h7f;
    end else begin
      capture_q = -sample_q;
    end
  end

  assign capture_sample = {capture_q, sample[7:0]};

  // packing registers load on every sample to keep their enables shallow, and
  // write_valid alone decides what reaches the raw bank
  always_ff @(posedge capture_clk) begin
    if (sample_seen) begin
      frame_index <= sample_index + 1'b1;
      case (sample_index[1:0])
        2'd0: word_low[15:0] <= capture_sample;
        2'd1: word_low[31:16] <= capture_sample;
        2'd2: word_low[47:32] <= capture_sample;
        default: word_low <= word_low;
      endcase
      if (word_complete) begin
        write_data <= {capture_sample, word_low};
      end else if (frame_complete) begin
        write_data <= {32'd0, capture_sample, word_low[15:0]};
      end
      write_word <= sample_index[10:2];
      write_bank <= frame_open ? capture_bank : new_bank;
    end
    if (frame_kept) begin
      first_sample[new_bank] <= sample_number;
      first_period[new_bank] <= period_number;
    end
  end

  // Frame, bank and event registers run for a sample, an ADC clear, a bank hand-over, during
  // bist, for the cycle after each pulse, and in reset.
  logic state_clk;

  srx_clock_gate u_state_gate (
    .clk(core_clk),
    .enable(sample_valid | adc_clear | clear_seen | bank_take | bank_release | bist_active | write_valid |
            event_overrun | event_bist_loss | event_frame_lost | event_adc_reset | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // frame and bank state
  always_ff @(posedge state_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
      frame_keep <= 1'b0;
      capture_bank <= 1'b0;
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      older_bank <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= sample_taken & (word_complete | frame_complete);

      if (adc_clear) begin
        frame_open <= 1'b0;
      end else if (frame_sample) begin
        frame_open <= ~frame_complete;
      end

      if (capture_lost) begin
        frame_keep <= 1'b0;
        bank_state[capture_bank] <= BANK_FREE;
      end else if (frame_kept) begin
        frame_keep <= 1'b1;
        capture_bank <= new_bank;
        bank_state[new_bank] <= BANK_CAPTURE;
      end else if (frame_begin) begin
        frame_keep <= 1'b0;
      end else if (sample_taken && frame_complete) begin
        frame_keep <= 1'b0;
        bank_state[capture_bank] <= BANK_FULL;
        if (bank_state[~capture_bank] == BANK_FULL) begin
          older_bank <= ~capture_bank;
        end
      end

      if (bank_take) begin
        bank_state[take_bank] <= BANK_BUSY;
      end

      if (bank_release) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (bank_state[bank] == BANK_BUSY) begin
            bank_state[bank] <= BANK_FREE;
          end
        end
      end
    end
  end

  // waiting frame, oldest first
  logic full_0;
  logic full_1;

  assign full_0 = bank_state[0] == BANK_FULL;
  assign full_1 = bank_state[1] == BANK_FULL;
  assign frame_ready = full_0 | full_1;
  assign frame_bank = (full_0 & full_1) ? older_bank : full_1;
  assign frame_first_sample = first_sample[frame_bank];
  assign frame_period = first_period[frame_bank];

  // status events
  always_ff @(posedge state_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b1;
      event_overrun <= 1'b0;
      event_bist_loss <= 1'b0;
      event_frame_lost <= 1'b0;
      event_adc_reset <= 1'b0;
    end else begin
      clear_seen <= adc_clear;
      event_adc_reset <= adc_clear & ~clear_seen;
      event_overrun <= frame_begin & ~bist_active & ~bank_free_0 & ~bank_free_1;
      event_bist_loss <= bist_active & (frame_begin | (frame_open & frame_keep));
      event_frame_lost <= (frame_begin & ~frame_kept) | capture_lost;
    end
  end

endmodule
