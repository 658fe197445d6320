module srx_correlator
  import srx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [9:0]          pass_cycle,
  input  logic [55:0]         wiped_i,
  input  logic [55:0]         wiped_q,
  input  logic [3:0]          chips,
  input  logic [3:0]          epochs,
  input  logic [1:0]          read_segment,
  output logic [ACC_BITS-1:0] early_i,
  output logic [ACC_BITS-1:0] early_q,
  output logic [ACC_BITS-1:0] prompt_i,
  output logic [ACC_BITS-1:0] prompt_q,
  output logic [ACC_BITS-1:0] late_i,
  output logic [ACC_BITS-1:0] late_q,
  input  logic [1:0]          amplitude_segment,
  output logic [ACC_BITS-1:0] amplitude_i,
  output logic [ACC_BITS-1:0] amplitude_q,
  output logic [1:0]          epoch_count,
  output logic [10:0]         segment_length [3],
  input  logic                profile_start,
  output logic                profile_valid,
  output logic [23:0]         profile_sum,
  output logic                profile_done
);

  // the tap stage sees word k in cycle 50 + k, with the generator two words ahead
  localparam logic [9:0] TAP_FIRST = 10'd50;
  localparam logic [9:0] TAP_LAST = 10'd561;

  logic       tap_valid;
  logic       tap_first;
  logic       tap_last;
  logic [8:0] word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      word_index <= '0;
    end else begin
      tap_valid <= (pass_cycle >= TAP_FIRST - 10'd1) && (pass_cycle < TAP_LAST);
      tap_first <= (pass_cycle == TAP_FIRST - 10'd1);
      tap_last <= (pass_cycle == TAP_LAST - 10'd1);
      word_index <= tap_valid ? word_index + 9'd1 : '0;
    end
  end

  // generator history, samples 4k-8 to 4k+3
  logic [3:0]  chips_late;
  logic [3:0]  chips_later;
  logic [3:0]  epochs_late;
  logic [11:0] chip_history;
  logic [11:0] epoch_history;

  always_ff @(posedge clk) begin
    chips_late <= chips;
    chips_later <= chips_late;
    epochs_late <= epochs;
  end

  assign chip_history = {chips, chips_late, chips_later};
  assign epoch_history = {epochs, epochs_late, 4'd0};

  // prompt epochs of the word, pads excluded
  logic [3:0] lane_real;
  logic [3:0] lane_epoch;
  logic [3:0] lane_high;
  logic [1:0] split_lane;
  logic       word_split;
  logic [1:0] count;

  assign lane_real = tap_last ? 4'b0011 : 4'b1111;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_epoch[j] = epoch_history[8 + j - PROMPT_TAP] && lane_real[j];
    end
    word_split = 1'b0;
    split_lane = '0;
    for (int j = 3; j >= 0; j--) begin
      if (lane_epoch[j]) begin
        word_split = 1'b1;
        split_lane = 2'(j);
      end
    end
    if (!tap_first && (count == 2'd2)) begin
      word_split = 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      lane_high[j] = word_split && (2'(j) >= split_lane);
    end
  end

  // epoch count and positions
  logic [10:0] first_epoch;
  logic [10:0] second_epoch;
  logic [1:0]  count_before;

  assign count_before = tap_first ? 2'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (tap_valid) begin
      count <= count_before + {1'b0, word_split};
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid && word_split && (count_before == 2'd0)) begin
      first_epoch <= {word_index, split_lane};
    end
    if (tap_valid && word_split && (count_before == 2'd1)) begin
      second_epoch <= {word_index, split_lane};
    end
  end

  assign epoch_count = count;

  always_comb begin
    segment_length[0] = 11'd2046;
    segment_length[1] = 11'd0;
    segment_length[2] = 11'd0;
    if (count != 2'd0) begin
      segment_length[0] = first_epoch;
      segment_length[1] = 11'd2046 - first_epoch;
    end
    if (count == 2'd2) begin
      segment_length[1] = second_epoch - first_epoch;
      segment_length[2] = 11'd2046 - second_epoch;
    end
  end

  // despread lanes, one chip sign per tap
  logic signed [13:0] lane_i [4];
  logic signed [13:0] lane_q [4];
  logic signed [13:0] negated_i [4];
  logic signed [13:0] negated_q [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_i[j] = wiped_i[14*j +: 14];
      lane_q[j] = wiped_q[14*j +: 14];
      negated_i[j] = -lane_i[j];
      negated_q[j] = -lane_q[j];
    end
  end

  // tap adder trees, split at the epoch
  logic signed [15:0] low_i [TAPS];
  logic signed [15:0] low_q [TAPS];
  logic signed [15:0] high_i [TAPS];
  logic signed [15:0] high_q [TAPS];
  logic signed [15:0] tree_low_i [TAPS];
  logic signed [15:0] tree_low_q [TAPS];
  logic signed [15:0] tree_high_i [TAPS];
  logic signed [15:0] tree_high_q [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tree_low_i[t] = '0;
      tree_low_q[t] = '0;
      tree_high_i[t] = '0;
      tree_high_q[t] = '0;
      for (int j = 0; j < 4; j++) begin
        if (lane_real[j] && !lane_high[j]) begin
          tree_low_i[t] = tree_low_i[t] + 16'(chip_history[8 + j - t] ? negated_i[j] : lane_i[j]);
          tree_low_q[t] = tree_low_q[t] + 16'(chip_history[8 + j - t] ? negated_q[j] : lane_q[j]);
        end
        if (lane_real[j] && lane_high[j]) begin
          tree_high_i[t] = tree_high_i[t] + 16'(chip_history[8 + j - t] ? negated_i[j] : lane_i[j]);
          tree_high_q[t] = tree_high_q[t] + 16'(chip_history[8 + j - t] ? negated_q[j] : lane_q[j]);
        end
      end
    end
  end

  logic accumulate;
  logic accumulate_first;
  logic accumulate_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
    end else begin
      accumulate <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_first <= tap_first;
    accumulate_split <= word_split;
    low_i <= tree_low_i;
    low_q <= tree_low_q;
    high_i <= tree_high_i;
    high_q <= tree_high_q;
  end

  // segment accumulators, the open one adding and the closed ones held
  logic [1:0] segment;
  logic [1:0] segment_before;

  assign segment_before = accumulate_first ? 2'd0 : segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (accumulate) begin
      segment <= segment_before + {1'b0, accumulate_split};
    end
  end

  logic signed [ACC_BITS-1:0] open_i [TAPS];
  logic signed [ACC_BITS-1:0] open_q [TAPS];
  logic signed [ACC_BITS-1:0] closed_i [TAPS][2];
  logic signed [ACC_BITS-1:0] closed_q [TAPS][2];
  logic signed [ACC_BITS-1:0] sum_i [TAPS];
  logic signed [ACC_BITS-1:0] sum_q [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      sum_i[t] = (accumulate_first ? '0 : open_i[t]) + ACC_BITS'(low_i[t]);
      sum_q[t] = (accumulate_first ? '0 : open_q[t]) + ACC_BITS'(low_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      for (int t = 0; t < TAPS; t++) begin
        if (accumulate_split) begin
          closed_i[t][segment_before[0]] <= sum_i[t];
          closed_q[t][segment_before[0]] <= sum_q[t];
          open_i[t] <= ACC_BITS'(high_i[t]);
          open_q[t] <= ACC_BITS'(high_q[t]);
        end else begin
          open_i[t] <= sum_i[t];
          open_q[t] <= sum_q[t];
        end
      end
    end
  end

  // read ports
  function automatic logic [ACC_BITS-1:0] segment_value(
    input logic [ACC_BITS-1:0] closed_low,
    input logic [ACC_BITS-1:0] closed_high,
    input logic [ACC_BITS-1:0] open,
    input logic [1:0]          current,
    input logic [1:0]          wanted
  );
    if (wanted == current) begin
      return open;
    end else if (wanted > current) begin
      return '0;
    end else if (wanted == 2'd0) begin
      return closed_low;
    end else begin
      return closed_high;
    end
  endfunction

  localparam int EARLY_TAP = PROMPT_TAP - 1;
  localparam int LATE_TAP = PROMPT_TAP + 1;

  always_ff @(posedge clk) begin
    early_i <= segment_value(closed_i[EARLY_TAP][0], closed_i[EARLY_TAP][1], open_i[EARLY_TAP], segment, read_segment);
    early_q <= segment_value(closed_q[EARLY_TAP][0], closed_q[EARLY_TAP][1], open_q[EARLY_TAP], segment, read_segment);
    prompt_i <= segment_value(closed_i[PROMPT_TAP][0], closed_i[PROMPT_TAP][1], open_i[PROMPT_TAP], segment, read_segment);
    prompt_q <= segment_value(closed_q[PROMPT_TAP][0], closed_q[PROMPT_TAP][1], open_q[PROMPT_TAP], segment, read_segment);
    late_i <= segment_value(closed_i[LATE_TAP][0], closed_i[LATE_TAP][1], open_i[LATE_TAP], segment, read_segment);
    late_q <= segment_value(closed_q[LATE_TAP][0], closed_q[LATE_TAP][1], open_q[LATE_TAP], segment, read_segment);
  end
  assign amplitude_i = segment_value(closed_i[PROMPT_TAP][0], closed_i[PROMPT_TAP][1], open_i[PROMPT_TAP], segment, amplitude_segment);
  assign amplitude_q = segment_value(closed_q[PROMPT_TAP][0], closed_q[PROMPT_TAP][1], open_q[PROMPT_TAP], segment, amplitude_segment);

  // tap profile, one segment sum a cycle, I before Q
  localparam int TAP_BITS = $clog2(TAPS);

  logic                walk_active;
  logic [TAP_BITS-1:0] walk_tap;
  logic [1:0]          walk_segment;
  logic                walk_quadrature;
  logic                walk_tap_end;
  logic                walk_end;

  assign walk_tap_end = (walk_segment == 2'd2) && walk_quadrature;
  assign walk_end = walk_tap_end && (walk_tap == TAP_BITS'(TAPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_tap <= '0;
      walk_segment <= '0;
      walk_quadrature <= 1'b0;
    end else if (profile_start) begin
      walk_active <= 1'b1;
      walk_tap <= '0;
      walk_segment <= '0;
      walk_quadrature <= 1'b0;
    end else if (walk_active) begin
      walk_quadrature <= !walk_quadrature;
      if (walk_quadrature) begin
        walk_segment <= walk_tap_end ? 2'd0 : walk_segment + 2'd1;
      end
      if (walk_tap_end) begin
        walk_tap <= walk_tap + TAP_BITS'(1);
      end
      if (walk_end) begin
        walk_active <= 1'b0;
      end
    end
  end

  // Only the low 24 bits of a segment sum are read, because 2,046 wiped samples of at most 2,816
  // in magnitude keep a segment sum within 24 bits signed and a tap's total within 24 bits unsigned.
  logic [ACC_BITS-1:0] walk_i;
  logic [ACC_BITS-1:0] walk_q;
  logic [23:0]         walk_value;
  logic [23:0]         walk_magnitude;
  logic                walk_read;
  logic                walk_first;
  logic                walk_last;
  logic                walk_final;

  always_comb begin
    walk_i = '0;
    walk_q = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (walk_tap == TAP_BITS'(t)) begin
        walk_i = segment_value(closed_i[t][0], closed_i[t][1], open_i[t], segment, walk_segment);
        walk_q = segment_value(closed_q[t][0], closed_q[t][1], open_q[t], segment, walk_segment);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_read <= 1'b0;
      walk_last <= 1'b0;
      walk_final <= 1'b0;
      profile_valid <= 1'b0;
      profile_done <= 1'b0;
    end else begin
      walk_read <= walk_active;
      walk_last <= walk_active && walk_tap_end;
      walk_final <= walk_active && walk_end;
      profile_valid <= walk_last;
      profile_done <= walk_final;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_active) begin
      walk_value <= 24'(walk_quadrature ? walk_q : walk_i);
      walk_first <= (walk_segment == 2'd0) && !walk_quadrature;
    end
  end

  // absolute value as ones' complement and carry
  assign walk_magnitude = walk_value[23] ? ~walk_value : walk_value;

  always_ff @(posedge clk) begin
    if (walk_read) begin
      profile_sum <= (walk_first ? 24'd0 : profile_sum) + walk_magnitude + 24'(walk_value[23]);
    end
  end

endmodule
