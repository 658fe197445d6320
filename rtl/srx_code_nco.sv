module srx_code_nco #(
  parameter bit HAS_JUMP = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        jump_start,
  input  logic [9:0]  jump_g1_index,
  input  logic [9:0]  jump_g2_index,
  input  logic        load,
  input  logic        load_lfsr,
  input  logic [9:0]  load_chip,
  input  logic [31:0] load_frac,
  input  logic [31:0] load_rate,
  input  logic [9:0]  load_g1,
  input  logic [9:0]  load_g2,
  output logic [9:0]  g1_state,
  output logic [9:0]  g2_state,
  output logic [3:0]  chips,
  output logic [3:0]  epochs
);

  // stage n of a generator is bit n-1, feedback enters bit 0, output is bit 9
  localparam logic [9:0] G1_TAPS = 10'b10_0000_0100;
  localparam logic [9:0] G2_TAPS = 10'b11_1010_0110;
  localparam logic [9:0] LAST_CHIP = 10'd1022;

  function automatic logic [9:0] lfsr_step(input logic [9:0] state, input logic [9:0] taps);
    return {state[8:0], ^(state & taps)};
  endfunction

  function automatic logic [9:0] jump_column(input logic [9:0] taps, input int power, input int column);
    logic [9:0] state;
    state = 10'b1 << column;
    for (int n = 0; n < (1 << power); n++) begin
      state = lfsr_step(state, taps);
    end
    return state;
  endfunction

  logic [9:0]  chip;
  logic [31:0] frac;
  logic [31:0] rate;
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic        epoch_next;
  logic        jumping;

  // phase of the four samples and the next word
  logic [33:0] lane_phase [5];
  logic [1:0]  advance [5];

  assign lane_phase[0] = {2'b00, frac};
  assign lane_phase[1] = {2'b00, frac} + {2'b00, rate};
  assign lane_phase[2] = {2'b00, frac} + {1'b0, rate, 1'b0};
  assign lane_phase[3] = {2'b00, frac} + {2'b00, rate} + {1'b0, rate, 1'b0};
  assign lane_phase[4] = {2'b00, frac} + {rate, 2'b00};

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      advance[j] = lane_phase[j][33:32];
    end
  end

  // chip index after the word, modulo 1023
  logic [10:0] chip_sum;
  logic [9:0]  chip_next;

  assign chip_sum = {1'b0, chip} + {9'd0, advance[4]};
  assign chip_next = (chip_sum > {1'b0, LAST_CHIP}) ? 10'(chip_sum - 11'd1023) : chip_sum[9:0];

  // generators stepped by 0 to 3 chips
  logic [9:0] g1_steps [4];
  logic [9:0] g2_steps [4];

  always_comb begin
    g1_steps[0] = g1;
    g2_steps[0] = g2;
    for (int n = 1; n < 4; n++) begin
      g1_steps[n] = lfsr_step(g1_steps[n-1], G1_TAPS);
      g2_steps[n] = lfsr_step(g2_steps[n-1], G2_TAPS);
    end
  end

  // chips and epochs of the word
  logic [3:0] lane_chip;
  logic [3:0] lane_epoch;
  logic       word_epoch;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_chip[j] = g1[4'd9 - {2'd0, advance[j]}] ^ g2[4'd9 - {2'd0, advance[j]}];
    end
    lane_epoch[0] = epoch_next;
    for (int j = 1; j < 4; j++) begin
      lane_epoch[j] = (advance[j] != advance[j-1]) && (({1'b0, chip} + {9'd0, advance[j]}) == 11'd1023);
    end
    word_epoch = (advance[4] != advance[3]) && (chip_sum == 11'd1023);
  end

  // generator jump by squared step matrices
  logic [9:0] g1_jumped;
  logic [9:0] g2_jumped;

  if (HAS_JUMP) begin : g_jump
    logic [3:0]  jump_power;
    logic [15:0] g1_index;
    logic [15:0] g2_index;
    logic [9:0] g1_columns [16][10];
    logic [9:0] g2_columns [16][10];

    for (genvar i = 0; i < 16; i++) begin : g_power
      for (genvar c = 0; c < 10; c++) begin : g_column
        if (i < 10) begin : g_used
          localparam logic [9:0] G1_COLUMN = jump_column(G1_TAPS, i, c);
          localparam logic [9:0] G2_COLUMN = jump_column(G2_TAPS, i, c);
          assign g1_columns[i][c] = G1_COLUMN;
          assign g2_columns[i][c] = G2_COLUMN;
        end else begin : g_unused
          assign g1_columns[i][c] = 10'b1 << c;
          assign g2_columns[i][c] = 10'b1 << c;
        end
      end
    end

    always_comb begin
      g1_jumped = '0;
      g2_jumped = '0;
      for (int c = 0; c < 10; c++) begin
        if (g1[c]) begin
          g1_jumped = g1_jumped ^ g1_columns[jump_power][c];
        end
        if (g2[c]) begin
          g2_jumped = g2_jumped ^ g2_columns[jump_power][c];
        end
      end
      if (!g1_index[jump_power]) begin
        g1_jumped = g1;
      end
      if (!g2_index[jump_power]) begin
        g2_jumped = g2;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        jumping <= 1'b0;
        jump_power <= '0;
      end else if (jump_start) begin
        jumping <= 1'b1;
        jump_power <= '0;
      end else if (jumping) begin
        jumping <= (jump_power != 4'd9);
        jump_power <= jump_power + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (jump_start) begin
        g1_index <= {6'd0, jump_g1_index};
        g2_index <= {6'd0, jump_g2_index};
      end
    end
  end else begin : g_no_jump
    logic unused_jump;

    assign unused_jump = ^{jump_g1_index, jump_g2_index};
    assign jumping = 1'b0;
    assign g1_jumped = g1;
    assign g2_jumped = g2;
  end

  // phase accumulator, one word per cycle from the load until the next jump
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (jump_start) begin
      running <= 1'b0;
    end else if (load) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (jump_start) begin
      g1 <= '1;
      g2 <= '1;
    end else if (jumping) begin
      g1 <= g1_jumped;
      g2 <= g2_jumped;
    end else if (load) begin
      chip <= load_chip;
      frac <= load_frac;
      rate <= load_rate;
      epoch_next <= 1'b0;
      if (load_lfsr) begin
        g1 <= load_g1;
        g2 <= load_g2;
      end
    end else if (running) begin
      chip <= chip_next;
      frac <= lane_phase[4][31:0];
      epoch_next <= word_epoch;
      g1 <= g1_steps[advance[4]];
      g2 <= g2_steps[advance[4]];
    end
  end

  always_ff @(posedge clk) begin
    chips <= lane_chip;
    epochs <= lane_epoch;
  end

  assign g1_state = g1;
  assign g2_state = g2;

endmodule
