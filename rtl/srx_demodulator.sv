module srx_demodulator
  import srx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                restart,
  input  logic [2:0]          restart_slot,
  input  logic [4:0]          restart_position,
  input  logic                segment_valid,
  input  logic [1:0]          segment_index,
  input  logic [ACC_BITS-1:0] prompt_i,
  input  logic [ACC_BITS-1:0] prompt_q,
  input  logic                slot_enable,
  input  logic [2:0]          slot,
  input  logic                contiguous,
  input  logic [1:0]          epoch_count,
  output logic                symbols_done,
  output logic                block_ready,
  output logic [4:0]          block_position,
  output logic [15:0]         block_sequence,
  input  logic                read_request,
  input  logic [7:0]          read_address,
  input  logic                read_last,
  output logic                read_grant,
  output logic                read_valid,
  output logic [31:0]         read_data,
  input  logic                bist_strobe,
  input  logic [7:0]          bist_addr,
  input  logic [31:0]         bist_din,
  input  logic [31:0]         bist_bm,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  output logic [31:0]         bist_dout,
  output logic                busy
);

  localparam int OPEN_BITS = 28;

  // symbol assembly state of each slot
  logic signed [OPEN_BITS-1:0] open_i [SLOTS];
  logic signed [OPEN_BITS-1:0] open_q [SLOTS];
  logic                        whole [SLOTS];
  logic [4:0]                  position [SLOTS];
  logic [4:0]                  first [SLOTS];
  logic [15:0]                 sequence_number [SLOTS];

  // working copy while the segments are taken
  typedef enum logic [1:0] {
    SYMBOL_IDLE,
    SYMBOL_SEGMENTS,
    SYMBOL_STORE
  } symbol_state_t;

  symbol_state_t               symbol_state;
  logic signed [OPEN_BITS-1:0] work_open_i;
  logic signed [OPEN_BITS-1:0] work_open_q;
  logic                        work_whole;
  logic [4:0]                  work_position;
  logic [4:0]                  work_first;
  logic [15:0]                 work_sequence;

  logic signed [OPEN_BITS-1:0] current_open_i;
  logic signed [OPEN_BITS-1:0] current_open_q;
  logic                        current_whole;
  logic [4:0]                  current_position;
  logic [4:0]                  current_first;
  logic [15:0]                 current_sequence;

  always_comb begin
    if (segment_index == 2'd0) begin
      current_open_i = open_i[slot];
      current_open_q = open_q[slot];
      current_whole = whole[slot] && contiguous;
      current_position = position[slot];
      current_first = first[slot];
      current_sequence = sequence_number[slot];
    end else begin
      current_open_i = work_open_i;
      current_open_q = work_open_q;
      current_whole = work_whole;
      current_position = work_position;
      current_first = work_first;
      current_sequence = work_sequence;
    end
  end

  // one segment per cycle, where an epoch ends a symbol and the last segment opens one
  logic signed [OPEN_BITS-1:0] symbol_i;
  logic signed [OPEN_BITS-1:0] symbol_q;
  logic                        segment_take;
  logic                        segment_ends;
  logic                        segment_last;
  logic                        symbol_write;
  logic                        block_end;

  assign symbol_i = current_open_i + OPEN_BITS'($signed(prompt_i));
  assign symbol_q = current_open_q + OPEN_BITS'($signed(prompt_q));
  assign segment_take = segment_valid && slot_enable;
  assign segment_ends = segment_take && (segment_index < epoch_count);
  assign segment_last = segment_take && (segment_index == epoch_count);
  assign symbol_write = segment_ends && current_whole;
  assign block_end = symbol_write && (current_position == 5'd31);

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      work_open_i <= current_open_i;
      work_open_q <= current_open_q;
      work_whole <= current_whole;
      work_position <= current_position;
      work_first <= current_first;
      work_sequence <= current_sequence;
      if (symbol_write) begin
        work_position <= current_position + 5'd1;
        work_sequence <= current_sequence + 16'd1;
        if (block_end) begin
          work_first <= '0;
        end
      end
      if (segment_ends) begin
        work_open_i <= '0;
        work_open_q <= '0;
        work_whole <= 1'b1;
      end
      if (segment_last) begin
        work_open_i <= symbol_i;
        work_open_q <= symbol_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_state <= SYMBOL_IDLE;
      block_ready <= 1'b0;
    end else begin
      case (symbol_state)
        SYMBOL_IDLE: begin
          if (segment_valid) begin
            symbol_state <= SYMBOL_SEGMENTS;
            block_ready <= block_end;
          end
        end
        SYMBOL_SEGMENTS: begin
          block_ready <= block_ready || block_end;
          if (segment_index == 2'd2) begin
            symbol_state <= SYMBOL_STORE;
          end
        end
        default: symbol_state <= SYMBOL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      block_position <= current_first;
      block_sequence <= current_sequence - {11'd0, 5'd31 - current_first};
    end
  end

  assign symbols_done = (symbol_state == SYMBOL_STORE);

  // slot state written back, or restarted by a SLOT_CTRL write
  logic                        store;
  logic [2:0]                  store_slot;
  logic signed [OPEN_BITS-1:0] store_open_i;
  logic signed [OPEN_BITS-1:0] store_open_q;
  logic                        store_whole;
  logic [4:0]                  store_position;
  logic [4:0]                  store_first;
  logic [15:0]                 store_sequence;

  assign store = restart || (symbols_done && slot_enable);
  assign store_slot = restart ? restart_slot : slot;
  assign store_open_i = restart ? '0 : work_open_i;
  assign store_open_q = restart ? '0 : work_open_q;
  assign store_whole = restart ? 1'b0 : work_whole;
  assign store_position = restart ? restart_position : work_position;
  assign store_first = restart ? restart_position : work_first;
  assign store_sequence = restart ? '0 : work_sequence;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                        slot_clk;
    logic signed [OPEN_BITS-1:0] slot_open_i;
    logic signed [OPEN_BITS-1:0] slot_open_q;
    logic                        slot_whole;
    logic [4:0]                  slot_position;
    logic [4:0]                  slot_first;
    logic [15:0]                 slot_sequence;

    srx_clock_gate u_gate (
      .clk(clk),
      .enable(store && (store_slot == 3'(s))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_whole <= 1'b0;
        slot_position <= '0;
        slot_first <= '0;
        slot_sequence <= '0;
      end else begin
        slot_whole <= store_whole;
        slot_position <= store_position;
        slot_first <= store_first;
        slot_sequence <= store_sequence;
      end
    end

    always_ff @(posedge slot_clk) begin
      slot_open_i <= store_open_i;
      slot_open_q <= store_open_q;
    end

    assign open_i[s] = slot_open_i;
    assign open_q[s] = slot_open_q;
    assign whole[s] = slot_whole;
    assign position[s] = slot_position;
    assign first[s] = slot_first;
    assign sequence_number[s] = slot_sequence;
  end

  // soft-symbol words
  function automatic logic [15:0] soft_value(input logic signed [OPEN_BITS-1:0] value);
    logic signed [19:0] shifted;
    shifted = 20'(value >>> 8);
    if (shifted > 20'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return 16'(shifted);
    end
  endfunction

  // A symbol that follows a block's end in the same pass belongs to position 0 of the next
  // block. It waits in its slot's register until the block's record has read position 31,
  // because the record must still see the old position 0.
  logic             hold;
  logic             symbol_store;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] held_released;
  logic [31:0]      held_word [SLOTS];
  logic [SLOTS-1:0] held_ready;
  logic             held_write;
  logic [2:0]       held_slot;
  logic             block_read;

  assign hold = symbol_write && (symbol_state == SYMBOL_SEGMENTS) && block_ready;
  assign symbol_store = symbol_write && !hold;
  assign held_ready = held & held_released;
  assign held_write = (|held_ready) && !symbol_write && !read_request;
  assign block_read = read_request && read_last && !symbol_write;

  always_comb begin
    held_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (held_ready[s]) begin
        held_slot = 3'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_released <= '0;
    end else begin
      if (hold) begin
        held[slot] <= 1'b1;
        held_released[slot] <= 1'b0;
      end
      if (block_read) begin
        held_released[read_address[7:5]] <= held[read_address[7:5]];
      end
      if (held_write) begin
        held[held_slot] <= 1'b0;
        held_released[held_slot] <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_held
    logic        held_clk;
    logic [31:0] word;

    srx_clock_gate u_gate (
      .clk(clk),
      .enable(hold && (slot == 3'(s))),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      word <= {soft_value(symbol_i), soft_value(symbol_q)};
    end

    assign held_word[s] = word;
  end

  // macro port, symbol writes first, then report reads, then held symbols
  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;

  assign read_grant = read_request && !symbol_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
    end else begin
      memory_enable <= symbol_store || read_grant || held_write;
      memory_write <= symbol_store || held_write;
      memory_read <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_store) begin
      memory_address <= {slot, current_position};
      memory_data <= {soft_value(symbol_i), soft_value(symbol_q)};
    end else if (read_request) begin
      memory_address <= read_address;
    end else if (held_write) begin
      memory_address <= {held_slot, 5'd0};
      memory_data <= held_word[held_slot];
    end
  end

  // BIST port registers, and the mode change kept clear of accesses
  logic        bist_clk;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic [31:0] bist_bm_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic        bist_mode;
  logic        bist_mode_late;
  logic        bist_steady;
  logic        functional_steady;

  srx_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_strobe),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q <= 1'b0;
    end else begin
      bist_men_q <= bist_men;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
    bist_bm_q <= bist_bm;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_mode_late <= 1'b0;
    end else begin
      bist_mode <= bist_strobe;
      bist_mode_late <= bist_mode;
    end
  end

  assign bist_steady = bist_strobe && bist_mode && bist_mode_late;
  assign functional_steady = !(bist_strobe || bist_mode || bist_mode_late);

  // macro, its clock gate and the read capture register
  logic        macro_clk;
  logic        capture_clk;
  logic        macro_men;
  logic        macro_bist_men;
  logic        read_issued;
  logic        read_captured;
  logic        functional_issued;
  logic [31:0] macro_dout;
  logic [31:0] captured;

  assign macro_men = memory_enable && functional_steady;
  assign macro_bist_men = bist_men_q && bist_steady;

  srx_clock_gate u_macro_gate (
    .clk(clk),
    .enable(memory_enable || read_issued || bist_strobe || bist_mode || bist_mode_late),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  srx_sram_256x32 u_symbols (
    .clk(macro_clk),
    .men(macro_men),
    .wen(memory_write),
    .ren(memory_read),
    .addr(memory_address),
    .din(memory_data),
    .bm('1),
    .dout(macro_dout),
    .bist_en(bist_mode),
    .bist_men(macro_bist_men),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_din(bist_din_q),
    .bist_bm(bist_bm_q)
  );

  // read data goes straight from the macro into this register
  srx_clock_gate u_capture_gate (
    .clk(macro_clk),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= macro_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      functional_issued <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_issued <= (macro_men && memory_read) || (macro_bist_men && bist_ren_q);
      functional_issued <= macro_men && memory_read;
      read_captured <= functional_issued;
    end
  end

  assign read_valid = read_captured;
  assign read_data = captured;
  assign bist_dout = captured;

  // a held symbol is written before its slot completes another
  held_before_next_symbol : assert property (
    @(posedge clk) disable iff (!rst_n)
    symbol_write |-> !held[slot]
  ) else $error("symbol of slot %0d completed while its held symbol waits", slot);

  assign busy = segment_valid || (symbol_state != SYMBOL_IDLE) || (|held) || memory_enable || read_issued || functional_issued || read_captured || bist_strobe || bist_mode || bist_mode_late;

endmodule
