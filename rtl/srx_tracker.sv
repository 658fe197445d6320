module srx_tracker
  import srx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                host_write,
  input  logic [2:0]          host_slot,
  input  logic [2:0]          host_field,
  input  logic [31:0]         host_data,
  input  logic [31:0]         frame_start,
  input  logic                loop_closed,
  input  logic [3:0]          code_phase_gain,
  input  logic [4:0]          code_rate_gain,
  input  logic [3:0]          carrier_phase_gain,
  input  logic [4:0]          carrier_rate_gain,
  input  logic                prepare_start,
  input  logic [2:0]          prepare_slot,
  output logic [9:0]          prepared_chip,
  output logic [31:0]         prepared_frac,
  output logic [9:0]          prepared_g2_index,
  output logic [31:0]         prepared_code_rate,
  output logic [31:0]         prepared_carrier_phase,
  output logic [31:0]         prepared_carrier_rate,
  input  logic                despread_capture,
  input  logic [9:0]          despread_g1,
  input  logic [9:0]          despread_g2,
  output logic                replay_enable,
  output logic [2:0]          replay_slot,
  output logic                replay_contiguous,
  output logic [9:0]          replay_chip,
  output logic [31:0]         replay_frac,
  output logic [9:0]          replay_g1,
  output logic [9:0]          replay_g2,
  output logic [31:0]         replay_code_rate,
  output logic [31:0]         replay_carrier_phase,
  output logic [31:0]         replay_carrier_rate,
  input  logic                segment_valid,
  input  logic [1:0]          segment_index,
  input  logic [ACC_BITS-1:0] early_i,
  input  logic [ACC_BITS-1:0] early_q,
  input  logic [ACC_BITS-1:0] prompt_i,
  input  logic [ACC_BITS-1:0] prompt_q,
  input  logic [ACC_BITS-1:0] late_i,
  input  logic [ACC_BITS-1:0] late_q,
  output logic                update_done,
  output logic [15:0]         magnitude_report,
  output logic [15:0]         discriminator_report,
  input  logic                read_request,
  input  logic [2:0]          read_slot,
  input  logic [2:0]          read_field,
  output logic                read_grant,
  output logic [31:0]         read_data,
  output logic                busy
);

  // slot fields, numbered as the register offsets
  localparam logic [2:0] FIELD_CTRL = 3'd0;
  localparam logic [2:0] FIELD_REF = 3'd1;
  localparam logic [2:0] FIELD_CHIP = 3'd2;
  localparam logic [2:0] FIELD_FRAC = 3'd3;
  localparam logic [2:0] FIELD_RATE = 3'd4;
  localparam logic [2:0] FIELD_PHASE = 3'd5;
  localparam logic [2:0] FIELD_CARRIER_RATE = 3'd6;
  localparam logic [2:0] FIELD_REPORT_CODE = 3'd7;

  // generator lead over the prompt, in samples
  localparam logic [2:0] LEAD = 3'(8 - PROMPT_TAP);

  // write port, shared by the host and the loop update
  logic        write_valid;
  logic [2:0]  write_slot;
  logic [2:0]  write_field;
  logic [31:0] write_data;
  logic        update_write;
  logic [2:0]  update_field;
  logic [31:0] update_data;

  assign write_valid = host_write || update_write;
  assign write_slot = update_write ? replay_slot : host_slot;
  assign write_field = update_write ? update_field : host_field;
  assign write_data = update_write ? update_data : host_data;

  // slot registers, one clock gate per field
  logic [10:0] slot_ctrl [SLOTS];
  logic [31:0] slot_ref [SLOTS];
  logic [9:0]  slot_chip [SLOTS];
  logic [31:0] slot_frac [SLOTS];
  logic [31:0] slot_rate [SLOTS];
  logic [31:0] slot_phase [SLOTS];
  logic [31:0] slot_carrier_rate [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [6:0]  field_clk;
    logic [10:0] ctrl;
    logic [31:0] reference;
    logic [9:0]  chip;
    logic [31:0] frac;
    logic [31:0] rate;
    logic [31:0] phase;
    logic [31:0] carrier_rate;

    for (genvar f = 0; f < 7; f++) begin : g_field
      srx_clock_gate u_gate (
        .clk(clk),
        .enable(write_valid && (write_slot == 3'(s)) && (write_field == 3'(f))),
        .test_enable(scan_en),
        .gated_clk(field_clk[f])
      );
    end

    always_ff @(posedge field_clk[FIELD_CTRL] or negedge rst_n) begin
      if (!rst_n) begin
        ctrl <= '0;
      end else begin
        ctrl <= {write_data[31], write_data[9:0]};
      end
    end

    always_ff @(posedge field_clk[FIELD_REF] or negedge rst_n) begin
      if (!rst_n) begin
        reference <= '0;
      end else begin
        reference <= write_data;
      end
    end

    always_ff @(posedge field_clk[FIELD_CHIP] or negedge rst_n) begin
      if (!rst_n) begin
        chip <= '0;
      end else begin
        chip <= write_data[9:0];
      end
    end

    always_ff @(posedge field_clk[FIELD_FRAC] or negedge rst_n) begin
      if (!rst_n) begin
        frac <= '0;
      end else begin
        frac <= write_data;
      end
    end

    always_ff @(posedge field_clk[FIELD_RATE] or negedge rst_n) begin
      if (!rst_n) begin
        rate <= '0;
      end else begin
        rate <= write_data;
      end
    end

    always_ff @(posedge field_clk[FIELD_PHASE] or negedge rst_n) begin
      if (!rst_n) begin
        phase <= '0;
      end else begin
        phase <= write_data;
      end
    end

    always_ff @(posedge field_clk[FIELD_CARRIER_RATE] or negedge rst_n) begin
      if (!rst_n) begin
        carrier_rate <= '0;
      end else begin
        carrier_rate <= write_data;
      end
    end

    assign slot_ctrl[s] = ctrl;
    assign slot_ref[s] = reference;
    assign slot_chip[s] = chip;
    assign slot_frac[s] = frac;
    assign slot_rate[s] = rate;
    assign slot_phase[s] = phase;
    assign slot_carrier_rate[s] = carrier_rate;
  end

  // read port, the preparation first and the reporter otherwise
  logic [2:0]  prepare_slot_held;
  logic        prepare_read;
  logic [2:0]  prepare_field;
  logic [2:0]  selected_slot;
  logic [2:0]  selected_field;
  logic [31:0] selected_data;

  assign selected_slot = prepare_read ? prepare_slot_held : read_slot;
  assign selected_field = prepare_read ? prepare_field : read_field;
  assign read_grant = read_request && !prepare_read;
  assign read_data = selected_data;

  always_comb begin
    case (selected_field)
      FIELD_CTRL: selected_data = {slot_ctrl[selected_slot][10], 21'd0, slot_ctrl[selected_slot][9:0]};
      FIELD_REF: selected_data = slot_ref[selected_slot];
      FIELD_CHIP: selected_data = {22'd0, slot_chip[selected_slot]};
      FIELD_FRAC: selected_data = slot_frac[selected_slot];
      FIELD_RATE: selected_data = slot_rate[selected_slot];
      FIELD_PHASE: selected_data = slot_phase[selected_slot];
      FIELD_CARRIER_RATE: selected_data = slot_carrier_rate[selected_slot];
      FIELD_REPORT_CODE: selected_data = {6'd0, slot_chip[selected_slot], slot_frac[selected_slot][31:16]};
      default: selected_data = '0;
    endcase
  end

  // start state of the next despread slot, from registered field reads
  typedef enum logic [4:0] {
    PREPARE_IDLE,
    PREPARE_REF,
    PREPARE_RATE,
    PREPARE_CARRIER_RATE,
    PREPARE_CTRL,
    PREPARE_SELECT,
    PREPARE_MULTIPLY,
    PREPARE_PHASE,
    PREPARE_FRAC,
    PREPARE_CHIP,
    PREPARE_SUM,
    PREPARE_FOLD,
    PREPARE_REDUCE,
    PREPARE_WRAP,
    PREPARE_LEAD,
    PREPARE_START
  } prepare_state_t;

  prepare_state_t prepare_state;
  logic [31:0]    field_value;
  logic [4:0]     multiply_count;
  logic [20:0]    distance;
  logic [52:0]    code_product;
  logic [31:0]    carrier_product;
  logic [9:0]     code_select;
  logic           frac_carry;
  logic [21:0]    fold;
  logic [9:0]     phi_chip;
  logic [31:0]    phi_frac;
  logic           prepared_enable;
  logic           prepared_contiguous;
  logic [20:0]    distance_low;
  logic [34:0]    lead_product;
  logic [34:0]    lead_product_held;
  logic [32:0]    start_frac;
  logic [11:0]    start_chip;
  logic [10:0]    g2_sum;

  always_comb begin
    prepare_read = 1'b1;
    case (prepare_state)
      PREPARE_REF: prepare_field = FIELD_REF;
      PREPARE_RATE: prepare_field = FIELD_RATE;
      PREPARE_CARRIER_RATE: prepare_field = FIELD_CARRIER_RATE;
      PREPARE_CTRL: prepare_field = FIELD_CTRL;
      PREPARE_PHASE: prepare_field = FIELD_PHASE;
      PREPARE_FRAC: prepare_field = FIELD_FRAC;
      PREPARE_CHIP: prepare_field = FIELD_CHIP;
      default: begin
        prepare_read = 1'b0;
        prepare_field = FIELD_REF;
      end
    endcase
  end

  assign distance_low = frame_start[20:0] - field_value[20:0];
  assign lead_product = 35'(LEAD) * {3'd0, prepared_code_rate};
  assign start_frac = {1'b0, phi_frac} - {1'b0, lead_product_held[31:0]};
  assign start_chip = {2'd0, phi_chip} - {9'd0, lead_product_held[34:32]} - {11'd0, start_frac[32]};
  assign g2_sum = {1'b0, prepared_chip} + {1'b0, code_select};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_state <= PREPARE_IDLE;
      multiply_count <= '0;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          if (prepare_start) begin
            prepare_state <= PREPARE_REF;
          end
        end
        PREPARE_REF: prepare_state <= PREPARE_RATE;
        PREPARE_RATE: prepare_state <= PREPARE_CARRIER_RATE;
        PREPARE_CARRIER_RATE: prepare_state <= PREPARE_CTRL;
        PREPARE_CTRL: prepare_state <= PREPARE_SELECT;
        PREPARE_SELECT: begin
          prepare_state <= PREPARE_MULTIPLY;
          multiply_count <= '0;
        end
        PREPARE_MULTIPLY: begin
          multiply_count <= multiply_count + 5'd1;
          if (multiply_count == 5'd20) begin
            prepare_state <= PREPARE_PHASE;
          end
        end
        PREPARE_PHASE: prepare_state <= PREPARE_FRAC;
        PREPARE_FRAC: prepare_state <= PREPARE_CHIP;
        PREPARE_CHIP: prepare_state <= PREPARE_SUM;
        PREPARE_SUM: prepare_state <= PREPARE_FOLD;
        PREPARE_FOLD: prepare_state <= PREPARE_REDUCE;
        PREPARE_REDUCE: prepare_state <= PREPARE_WRAP;
        PREPARE_WRAP: prepare_state <= PREPARE_LEAD;
        PREPARE_LEAD: prepare_state <= PREPARE_START;
        default: prepare_state <= PREPARE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    field_value <= selected_data;
    if (prepare_start && (prepare_state == PREPARE_IDLE)) begin
      prepare_slot_held <= prepare_slot;
    end
    case (prepare_state)
      PREPARE_RATE: distance <= distance_low;
      PREPARE_CARRIER_RATE: prepared_code_rate <= field_value;
      PREPARE_CTRL: prepared_carrier_rate <= field_value;
      PREPARE_SELECT: begin
        prepared_enable <= field_value[31];
        code_select <= (field_value[9:0] == 10'd1023) ? 10'd0 : field_value[9:0];
        prepared_contiguous <= (distance == 21'd2046);
        code_product <= '0;
        carrier_product <= '0;
      end
      PREPARE_MULTIPLY: begin
        code_product <= {code_product[51:0], 1'b0} + (distance[20] ? {21'd0, prepared_code_rate} : 53'd0);
        carrier_product <= {carrier_product[30:0], 1'b0} + (distance[20] ? prepared_carrier_rate : 32'd0);
        distance <= {distance[19:0], 1'b0};
      end
      PREPARE_FRAC: prepared_carrier_phase <= field_value + carrier_product;
      PREPARE_CHIP: {frac_carry, phi_frac} <= {1'b0, field_value} + {1'b0, code_product[31:0]};
      PREPARE_SUM: begin
        fold <= {12'd0, field_value[9:0]} + {1'b0, code_product[52:32]} + {21'd0, frac_carry};
        lead_product_held <= lead_product;
      end
      PREPARE_FOLD: fold <= {10'd0, 12'({2'd0, fold[9:0]} + fold[21:10])};
      PREPARE_REDUCE: fold <= {11'd0, 11'({1'b0, fold[9:0]} + {8'd0, fold[12:10]})};
      PREPARE_WRAP: phi_chip <= (fold[10:0] >= 11'd1023) ? 10'(fold[10:0] - 11'd1023) : fold[9:0];
      PREPARE_LEAD: begin
        prepared_frac <= start_frac[31:0];
        prepared_chip <= start_chip[11] ? 10'(start_chip + 12'd1023) : start_chip[9:0];
      end
      PREPARE_START: begin
        prepared_g2_index <= (g2_sum >= 11'd1023) ? 10'(g2_sum - 11'd1023) : g2_sum[9:0];
      end
      default: begin
      end
    endcase
  end

  // copy of the despread start state, replayed in the next pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_enable <= 1'b0;
    end else if (despread_capture) begin
      replay_enable <= prepared_enable;
    end
  end

  logic [9:0]  replay_phi_chip;
  logic [31:0] replay_phi_frac;

  always_ff @(posedge clk) begin
    if (despread_capture) begin
      replay_slot <= prepare_slot_held;
      replay_contiguous <= prepared_contiguous;
      replay_chip <= prepared_chip;
      replay_frac <= prepared_frac;
      replay_g1 <= despread_g1;
      replay_g2 <= despread_g2;
      replay_code_rate <= prepared_code_rate;
      replay_carrier_phase <= prepared_carrier_phase;
      replay_carrier_rate <= prepared_carrier_rate;
      replay_phi_chip <= phi_chip;
      replay_phi_frac <= phi_frac;
    end
  end

  // discriminators over the segments
  logic signed [29:0] code_error;
  logic signed [29:0] carrier_error;
  logic signed [29:0] magnitude;

  function automatic logic signed [29:0] magnitude_of(input logic [ACC_BITS-1:0] value);
    logic signed [29:0] extended;
    extended = 30'($signed(value));
    return extended[29] ? -extended : extended;
  endfunction

  logic signed [29:0] segment_code_error;
  logic signed [29:0] segment_carrier_error;
  logic signed [29:0] segment_magnitude;

  always_comb begin
    segment_code_error = magnitude_of(early_i) + magnitude_of(early_q) - magnitude_of(late_i) - magnitude_of(late_q);
    segment_carrier_error = prompt_i[ACC_BITS-1] ? -30'($signed(prompt_q)) : 30'($signed(prompt_q));
    segment_magnitude = magnitude_of(prompt_i) + magnitude_of(prompt_q);
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      if (segment_index == 2'd0) begin
        code_error <= segment_code_error;
        carrier_error <= segment_carrier_error;
        magnitude <= segment_magnitude;
      end else begin
        code_error <= code_error + segment_code_error;
        carrier_error <= carrier_error + segment_carrier_error;
        magnitude <= magnitude + segment_magnitude;
      end
    end
  end

  // loop update, one field write per cycle
  typedef enum logic [3:0] {
    UPDATE_IDLE,
    UPDATE_SEGMENTS,
    UPDATE_REF,
    UPDATE_FRAC,
    UPDATE_CHIP,
    UPDATE_RATE,
    UPDATE_PHASE,
    UPDATE_CARRIER_RATE,
    UPDATE_DONE
  } update_state_t;

  update_state_t update_state;

  function automatic logic signed [23:0] saturate24(input logic signed [29:0] value);
    if (value > 30'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -30'sd8388608) begin
      return 24'sh800000;
    end else begin
      return 24'(value);
    end
  endfunction

  function automatic logic [15:0] saturate16_shift8(input logic signed [29:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(value >>> 8);
    if (shifted > 22'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return 16'(shifted);
    end
  endfunction

  logic signed [38:0] code_step;
  logic signed [31:0] code_rate_step;
  logic signed [31:0] carrier_step;
  logic signed [31:0] carrier_rate_step;
  logic [32:0]        frac_sum;
  logic               update_carry;
  logic signed [6:0]  chip_step;
  logic signed [11:0] chip_total;

  always_comb begin
    code_step = '0;
    code_rate_step = '0;
    carrier_step = '0;
    carrier_rate_step = '0;
    if (loop_closed) begin
      code_step = 39'(saturate24(code_error)) <<< code_phase_gain;
      code_rate_step = 32'(code_error) >>> code_rate_gain;
      carrier_step = 32'(39'(saturate24(carrier_error)) <<< carrier_phase_gain);
      carrier_rate_step = 32'(carrier_error) >>> carrier_rate_gain;
    end
    frac_sum = {1'b0, replay_phi_frac} + {1'b0, code_step[31:0]};
    chip_total = 12'({2'd0, replay_phi_chip}) + 12'(chip_step) + 12'({11'd0, update_carry});
  end

  always_comb begin
    update_write = 1'b0;
    update_field = FIELD_REF;
    update_data = frame_start;
    case (update_state)
      UPDATE_REF: begin
        update_write = 1'b1;
        update_field = FIELD_REF;
        update_data = frame_start;
      end
      UPDATE_FRAC: begin
        update_write = 1'b1;
        update_field = FIELD_FRAC;
        update_data = frac_sum[31:0];
      end
      UPDATE_CHIP: begin
        update_write = 1'b1;
        update_field = FIELD_CHIP;
        if (chip_total < 0) begin
          update_data = 32'(chip_total + 12'sd1023);
        end else if (chip_total >= 12'sd1023) begin
          update_data = 32'(chip_total - 12'sd1023);
        end else begin
          update_data = 32'(chip_total);
        end
      end
      UPDATE_RATE: begin
        update_write = 1'b1;
        update_field = FIELD_RATE;
        update_data = replay_code_rate + code_rate_step;
      end
      UPDATE_PHASE: begin
        update_write = 1'b1;
        update_field = FIELD_PHASE;
        update_data = replay_carrier_phase + carrier_step;
      end
      UPDATE_CARRIER_RATE: begin
        update_write = 1'b1;
        update_field = FIELD_CARRIER_RATE;
        update_data = replay_carrier_rate + carrier_rate_step;
      end
      default: begin
        update_write = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (segment_valid && (segment_index == 2'd0)) begin
            update_state <= UPDATE_SEGMENTS;
          end
        end
        UPDATE_SEGMENTS: begin
          if (segment_valid && (segment_index == 2'd2)) begin
            update_state <= replay_enable ? UPDATE_REF : UPDATE_DONE;
          end
        end
        UPDATE_REF: update_state <= UPDATE_FRAC;
        UPDATE_FRAC: update_state <= UPDATE_CHIP;
        UPDATE_CHIP: update_state <= UPDATE_RATE;
        UPDATE_RATE: update_state <= UPDATE_PHASE;
        UPDATE_PHASE: update_state <= UPDATE_CARRIER_RATE;
        UPDATE_CARRIER_RATE: update_state <= UPDATE_DONE;
        default: update_state <= UPDATE_IDLE;
      endcase
    end
  end

  assign update_done = (update_state == UPDATE_DONE);

  always_ff @(posedge clk) begin
    if (update_state == UPDATE_FRAC) begin
      update_carry <= frac_sum[32];
      chip_step <= code_step[38:32];
    end
    if (update_state == UPDATE_REF) begin
      magnitude_report <= saturate16_shift8(magnitude);
      discriminator_report <= saturate16_shift8(code_error);
    end
  end

  assign busy = (prepare_state != PREPARE_IDLE) || prepare_start || (update_state != UPDATE_IDLE) || segment_valid;

endmodule
