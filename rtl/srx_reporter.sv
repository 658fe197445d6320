module srx_reporter
  import srx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready_strobe,
  input  logic [15:0] period_number,
  input  logic        record_ready,
  input  logic [2:0]  record_slot,
  input  logic [1:0]  record_epochs,
  input  logic [15:0] record_magnitude,
  input  logic [15:0] record_discriminator,
  input  logic        profile_load,
  input  logic [23:0] profile_sum,
  input  logic        record_block,
  input  logic [4:0]  record_position,
  input  logic [15:0] record_sequence,
  input  logic        status_ready,
  input  logic [7:0]  despread_mask,
  output logic        field_request,
  output logic [2:0]  field_slot,
  output logic [2:0]  field_select,
  input  logic        field_grant,
  input  logic [31:0] field_data,
  output logic        memory_request,
  output logic [7:0]  memory_address,
  output logic        memory_last,
  input  logic        memory_grant,
  input  logic        memory_valid,
  input  logic [31:0] memory_data,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  output logic        rpt_last,
  output logic        busy
);

  // slot fields of the measurement words 1 to 4
  localparam logic [2:0] FIELD_REPORT_CODE = 3'd7;
  localparam logic [2:0] FIELD_RATE = 3'd4;
  localparam logic [2:0] FIELD_PHASE = 3'd5;
  localparam logic [2:0] FIELD_CARRIER_RATE = 3'd6;

  // queued records of each slot
  logic [SLOTS-1:0] measurement_pending;
  logic [SLOTS-1:0] block_pending;
  logic             status_pending;
  logic [1:0]       slot_epochs [SLOTS];
  logic [15:0]      slot_magnitude [SLOTS];
  logic [15:0]      slot_discriminator [SLOTS];
  logic [4:0]       slot_position [SLOTS];
  logic [15:0]      slot_sequence [SLOTS];
  logic [23:0]      slot_profile [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [1:0]  epochs;
    logic [15:0] magnitude;
    logic [15:0] discriminator;
    logic [4:0]  position;
    logic [15:0] sequence_number;

    srx_clock_gate u_gate (
      .clk(clk),
      .enable(record_ready && (record_slot == 3'(s))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      epochs <= record_epochs;
      magnitude <= record_magnitude;
      discriminator <= record_discriminator;
      position <= record_position;
      sequence_number <= record_sequence;
    end

    assign slot_epochs[s] = epochs;
    assign slot_magnitude[s] = magnitude;
    assign slot_discriminator[s] = discriminator;
    assign slot_position[s] = position;
    assign slot_sequence[s] = sequence_number;
  end

  // oldest record first, by slot, with a measurement ahead of its block and the status last
  typedef enum logic [1:0] {
    RECORD_NONE,
    RECORD_MEASUREMENT,
    RECORD_BLOCK,
    RECORD_STATUS
  } record_t;

  record_t     record;
  logic [2:0]  slot;
  logic [5:0]  word;
  logic [5:0]  last_word;
  logic        pick_found;
  logic [2:0]  pick_slot;

  always_comb begin
    pick_found = 1'b0;
    pick_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (measurement_pending[s] || block_pending[s]) begin
        pick_found = 1'b1;
        pick_slot = 3'(s);
      end
    end
  end

  // one staged word ahead of the port register
  logic        staged_valid;
  logic [31:0] staged_data;
  logic        staged_last;
  logic        send;
  logic        fill;
  logic [31:0] fill_data;
  logic        memory_waiting;

  assign send = ready_strobe && staged_valid;

  logic stage_free;
  logic field_word;
  logic memory_word;
  logic profile_shift;

  assign stage_free = !staged_valid || send;
  assign field_word = (record == RECORD_MEASUREMENT) && (word >= 6'd1) && (word <= 6'd4);
  assign profile_shift = (record == RECORD_MEASUREMENT) && (word >= 6'd6) && fill;
  assign memory_word = (record == RECORD_BLOCK) && (word != 6'd0);
  assign field_request = field_word && stage_free;
  assign memory_request = memory_word && stage_free && !memory_waiting;

  always_comb begin
    case (word[2:0])
      3'd1: field_select = FIELD_REPORT_CODE;
      3'd2: field_select = FIELD_RATE;
      3'd3: field_select = FIELD_PHASE;
      default: field_select = FIELD_CARRIER_RATE;
    endcase
  end

  always_comb begin
    fill = 1'b0;
    fill_data = '0;
    case (record)
      RECORD_MEASUREMENT: begin
        if (word == 6'd0) begin
          fill = stage_free;
          fill_data = {REC_MEASUREMENT, 2'd0, slot, 1'b0, slot_epochs[slot], 4'd0, period_number};
        end else if (field_word) begin
          fill = field_grant;
          fill_data = field_data;
        end else if (word == 6'd5) begin
          fill = stage_free;
          fill_data = {slot_magnitude[slot], slot_discriminator[slot]};
        end else begin
          fill = stage_free;
          fill_data = {8'd0, slot_profile[slot]};
        end
      end
      RECORD_BLOCK: begin
        if (word == 6'd0) begin
          fill = stage_free;
          fill_data = {REC_SYMBOL_BLOCK, 2'd0, slot, 2'd0, slot_position[slot], slot_sequence[slot]};
        end else begin
          fill = memory_valid;
          fill_data = memory_data;
        end
      end
      RECORD_STATUS: begin
        fill = stage_free;
        if (word == 6'd0) begin
          fill_data = {REC_ENGINE_STATUS, 2'd0, 10'd0, period_number};
        end else begin
          fill_data = {24'd0, despread_mask};
        end
      end
      default: begin
        fill = 1'b0;
      end
    endcase
  end

  // Each slot keeps its own tap profile, because the records of several passes can wait for
  // credit. The profile enters at the tail one tap at a time and leaves from the head as it is sent.
  for (genvar s = 0; s < SLOTS; s++) begin : g_profile
    logic        profile_clk;
    logic [23:0] profile [TAPS];

    srx_clock_gate u_gate (
      .clk(clk),
      .enable((profile_load && (record_slot == 3'(s))) || (profile_shift && (slot == 3'(s)))),
      .test_enable(scan_en),
      .gated_clk(profile_clk)
    );

    always_ff @(posedge profile_clk) begin
      for (int t = 0; t < TAPS - 1; t++) begin
        profile[t] <= profile[t + 1];
      end
      profile[TAPS - 1] <= profile_sum;
    end

    assign slot_profile[s] = profile[0];
  end

  assign field_slot = slot;
  assign memory_address = {slot, 5'(slot_position[slot] + 5'(word - 6'd1))};
  assign memory_last = (word == last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= RECORD_NONE;
      slot <= '0;
      word <= '0;
      last_word <= '0;
      measurement_pending <= '0;
      block_pending <= '0;
      status_pending <= 1'b0;
      staged_valid <= 1'b0;
      memory_waiting <= 1'b0;
    end else begin
      if (record_ready) begin
        measurement_pending[record_slot] <= 1'b1;
        block_pending[record_slot] <= record_block;
      end
      if (status_ready) begin
        status_pending <= 1'b1;
      end

      if (memory_request && memory_grant) begin
        memory_waiting <= 1'b1;
      end else if (memory_valid) begin
        memory_waiting <= 1'b0;
      end

      if (fill) begin
        staged_valid <= 1'b1;
      end else if (send) begin
        staged_valid <= 1'b0;
      end

      case (record)
        RECORD_NONE: begin
          word <= '0;
          if (pick_found) begin
            slot <= pick_slot;
            if (measurement_pending[pick_slot]) begin
              record <= RECORD_MEASUREMENT;
              last_word <= 6'(5 + TAPS);
              measurement_pending[pick_slot] <= 1'b0;
            end else begin
              record <= RECORD_BLOCK;
              last_word <= 6'd32 - {1'b0, slot_position[pick_slot]};
              block_pending[pick_slot] <= 1'b0;
            end
          end else if (status_pending) begin
            record <= RECORD_STATUS;
            last_word <= 6'd1;
            status_pending <= 1'b0;
          end
        end
        default: begin
          if (fill) begin
            word <= word + 6'd1;
            if (word == last_word) begin
              record <= RECORD_NONE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      staged_data <= fill_data;
      staged_last <= (word == last_word);
    end
  end

  // report port, one word for each credit
  logic port_clk;

  srx_clock_gate u_port_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= send;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= '0;
      rpt_last <= 1'b0;
    end else begin
      rpt_data <= staged_data;
      rpt_last <= staged_last;
    end
  end

  // a profile is loaded only into a slot with no record waiting
  profile_overwrite : assert property (
    @(posedge clk) disable iff (!rst_n)
    profile_load |-> !measurement_pending[record_slot] && !((record == RECORD_MEASUREMENT) && (slot == record_slot))
  ) else $error("tap profile of slot %0d loaded while its record waits", record_slot);

  assign busy = (|measurement_pending) || (|block_pending) || status_pending || (record != RECORD_NONE) || staged_valid || rpt_valid;

endmodule
