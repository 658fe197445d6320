module srx_regenerator
  import srx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [9:0]          pass_cycle,
  input  logic                replay_enable,
  input  logic [9:0]          replay_chip,
  input  logic [31:0]         replay_frac,
  input  logic [31:0]         replay_code_rate,
  input  logic [9:0]          replay_g1,
  input  logic [9:0]          replay_g2,
  input  logic [31:0]         replay_carrier_phase,
  input  logic [31:0]         replay_carrier_rate,
  input  logic                divide_start,
  output logic [1:0]          amplitude_segment,
  input  logic [ACC_BITS-1:0] amplitude_i,
  input  logic [ACC_BITS-1:0] amplitude_q,
  input  logic [10:0]         segment_length [3],
  output logic                busy,
  output logic                pass_repl_valid,
  output logic [63:0]         pass_repl_data
);

  // replica word k leaves its register in cycle 40 + k
  localparam logic [9:0] CODE_LOAD = 10'd34;
  localparam logic [9:0] CARRIER_LOAD = 10'd36;
  localparam logic [9:0] SCALE_FIRST = 10'd38;
  localparam logic [9:0] SCALE_LAST = 10'd549;

  logic code_load;
  logic carrier_load;
  logic scale_valid;
  logic scale_first;
  logic scale_last;

  assign code_load = (pass_cycle == CODE_LOAD);
  assign carrier_load = (pass_cycle == CARRIER_LOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_first <= 1'b0;
      scale_last <= 1'b0;
    end else begin
      scale_valid <= (pass_cycle >= SCALE_FIRST - 10'd1) && (pass_cycle < SCALE_LAST);
      scale_first <= (pass_cycle == SCALE_FIRST - 10'd1);
      scale_last <= (pass_cycle == SCALE_LAST - 10'd1);
    end
  end

  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (code_load) begin
      active <= replay_enable;
    end
  end

  // replay NCOs
  logic [3:0]  chips;
  logic [3:0]  epochs;
  logic [15:0] carrier_index;
  logic [9:0]  unused_g1;
  logic [9:0]  unused_g2;

  srx_code_nco #(
    .HAS_JUMP(1'b0)
  ) u_code_nco (
    .clk(clk),
    .rst_n(rst_n),
    .jump_start(1'b0),
    .jump_g1_index(10'd0),
    .jump_g2_index(10'd0),
    .load(code_load),
    .load_lfsr(1'b1),
    .load_chip(replay_chip),
    .load_frac(replay_frac),
    .load_rate(replay_code_rate),
    .load_g1(replay_g1),
    .load_g2(replay_g2),
    .g1_state(unused_g1),
    .g2_state(unused_g2),
    .chips(chips),
    .epochs(epochs)
  );

  srx_carrier_nco u_carrier_nco (
    .clk(clk),
    .load(carrier_load),
    .load_phase(replay_carrier_phase),
    .load_rate(replay_carrier_rate),
    .index(carrier_index)
  );

  // amplitudes, one segment at a time in both dividers
  logic signed [7:0] level_i [3];
  logic signed [7:0] level_q [3];
  logic              divide_busy;
  logic              divider_start;
  logic              divider_done;
  logic              divider_done_q;
  logic [7:0]        quotient_i;
  logic [7:0]        quotient_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divider_start <= 1'b0;
      amplitude_segment <= '0;
    end else begin
      divider_start <= divide_start || (divide_busy && divider_done && (amplitude_segment != 2'd2));
      if (divide_start) begin
        divide_busy <= 1'b1;
        amplitude_segment <= '0;
      end else if (divide_busy && divider_done) begin
        if (amplitude_segment == 2'd2) begin
          divide_busy <= 1'b0;
        end else begin
          amplitude_segment <= amplitude_segment + 2'd1;
        end
      end
    end
  end

  logic [10:0] divisor;
  logic        divider_done_i;

  always_comb begin
    case (amplitude_segment)
      2'd0: divisor = segment_length[0];
      2'd1: divisor = segment_length[1];
      default: divisor = segment_length[2];
    endcase
  end

  assign divider_done = divider_done_i && divider_done_q;

  srx_divider u_divider_i (
    .clk(clk),
    .rst_n(rst_n),
    .start(divider_start),
    .dividend(amplitude_i),
    .divisor(divisor),
    .done(divider_done_i),
    .quotient(quotient_i)
  );

  srx_divider u_divider_q (
    .clk(clk),
    .rst_n(rst_n),
    .start(divider_start),
    .dividend(amplitude_q),
    .divisor(divisor),
    .done(divider_done_q),
    .quotient(quotient_q)
  );

  always_ff @(posedge clk) begin
    if (divide_busy && divider_done) begin
      case (amplitude_segment)
        2'd0: begin
          level_i[0] <= quotient_i;
          level_q[0] <= quotient_q;
        end
        2'd1: begin
          level_i[1] <= quotient_i;
          level_q[1] <= quotient_q;
        end
        default: begin
          level_i[2] <= quotient_i;
          level_q[2] <= quotient_q;
        end
      endcase
    end
  end

  assign busy = divide_busy || divide_start;

  // segments of the replay, from its own prompt epochs
  logic [3:0]  chips_late;
  logic [3:0]  epochs_late;
  logic [7:0]  chip_history;
  logic [7:0]  epoch_history;

  always_ff @(posedge clk) begin
    chips_late <= chips;
    epochs_late <= epochs;
  end

  assign chip_history = {chips, chips_late};
  assign epoch_history = {epochs, epochs_late};

  logic [3:0] lane_real;
  logic [3:0] lane_high;
  logic [3:0] lane_chip;
  logic       word_split;
  logic [1:0] split_lane;
  logic [1:0] count;
  logic [1:0] count_before;
  logic [1:0] segment;
  logic [1:0] segment_before;

  assign lane_real = scale_last ? 4'b0011 : 4'b1111;
  assign count_before = scale_first ? 2'd0 : count;
  assign segment_before = scale_first ? 2'd0 : segment;

  always_comb begin
    word_split = 1'b0;
    split_lane = '0;
    for (int j = 3; j >= 0; j--) begin
      if (epoch_history[4 + j - PROMPT_TAP] && lane_real[j]) begin
        word_split = 1'b1;
        split_lane = 2'(j);
      end
    end
    if (count_before == 2'd2) begin
      word_split = 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      lane_high[j] = word_split && (2'(j) >= split_lane);
      lane_chip[j] = chip_history[4 + j - PROMPT_TAP];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      segment <= '0;
    end else if (scale_valid) begin
      count <= count_before + {1'b0, word_split};
      segment <= segment_before + {1'b0, word_split};
    end
  end

  // scale the carrier by the segment's amplitude, the table entry at -phase
  logic signed [7:0]  lane_level_i [4];
  logic signed [7:0]  lane_level_q [4];
  logic [1:0]         lane_segment [4];
  logic [13:0]        rotated_i [4];
  logic [13:0]        rotated_q [4];
  logic signed [9:0]  value_i [4];
  logic signed [9:0]  value_q [4];
  logic [3:0]         value_chip;
  logic [3:0]         value_real;
  logic               value_valid;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_segment[j] = lane_high[j] ? segment_before + 2'd1 : segment_before;
      case (lane_segment[j])
        2'd0: begin
          lane_level_i[j] = level_i[0];
          lane_level_q[j] = level_q[0];
        end
        2'd1: begin
          lane_level_i[j] = level_i[1];
          lane_level_q[j] = level_q[1];
        end
        default: begin
          lane_level_i[j] = level_i[2];
          lane_level_q[j] = level_q[2];
        end
      endcase
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    srx_rotator #(
      .WIDTH(8)
    ) u_rotator (
      .x(lane_level_i[j]),
      .y(lane_level_q[j]),
      .index(~carrier_index[4*j +: 4]),
      .rotated_x(rotated_i[j]),
      .rotated_y(rotated_q[j])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      value_i[j] <= 10'($signed(rotated_i[j]) >>> 3);
      value_q[j] <= 10'($signed(rotated_q[j]) >>> 3);
    end
    value_chip <= lane_chip;
    value_real <= lane_real & {4{active && scale_valid}};
  end

  // chip sign and saturation into the port register
  function automatic logic [7:0] replica_sample(input logic signed [9:0] value, input logic chip, input logic real_lane);
    logic signed [10:0] signed_value;
    signed_value = chip ? -11'(value) : 11'(value);
    if (!real_lane) begin
      return '0;
    end else if (signed_value > 11'sd127) begin
      return 8'h7f;
    end else if (signed_value < -11'sd128) begin
      return 8'h80;
    end else begin
      return 8'(signed_value);
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_repl_valid <= 1'b0;
    end else begin
      pass_repl_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pass_repl_data[16*j +: 8] <= replica_sample(value_i[j], value_chip[j], value_real[j]);
      pass_repl_data[16*j + 8 +: 8] <= replica_sample(value_q[j], value_chip[j], value_real[j]);
    end
  end

endmodule
