module srx_raw_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [8:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [8:0]  read_word,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_guard,
  input  logic        bist_gates_open,
  input  logic        bist_request,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [3:0]  bist_select,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask,
  output logic [63:0] bist_read_data
);

  // macro m = 2 x bank + half, half 1 holding words 256 to 511

  // bank address and write data
  logic [1:0]       bank_access;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_word;
  logic [1:0][7:0]  address;
  logic [1:0][63:0] data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;

    assign bank_write[bank] = write_valid & (write_bank == bank[0]);
    assign bank_access[bank] = bank_write[bank] | (read_valid & (read_bank == bank[0]));
    assign bank_word[bank] = bank_write[bank] ? write_word : read_word;

    srx_clock_gate u_gate (
      .clk(clk),
      .enable(bank_access[bank]),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      address[bank] <= bank_word[bank][7:0];
      data[bank] <= write_data;
    end
  end

  // bist requests for these macros
  logic bist_here;

  assign bist_here = bist_request & (bist_select[3:2] == 2'd0) & bist_mode & ~bist_guard;

  // macros and their read data registers
  logic [3:0]       enable;
  logic [3:0]       write_enable;
  logic [3:0]       read_enable;
  logic [3:0]       read_follow;
  logic [3:0]       read_ready;
  logic [3:0]       bist_enable;
  logic [3:0]       bist_write_enable;
  logic [3:0]       bist_read_enable;
  logic [3:0]       bist_read_follow;
  logic [3:0]       bist_read_ready;
  logic [3:0][63:0] captured;

  // The port registers of a bank's macros run while the bank is accessed and until its last
  // access has passed through them, and the BIST ones while a request or its read is under way.
  logic [1:0] control_clk;
  logic       bist_control_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_control
    logic [1:0] macros_busy;

    assign macros_busy = enable[2*bank+1:2*bank] | read_follow[2*bank+1:2*bank] | read_ready[2*bank+1:2*bank];

    srx_clock_gate u_gate (
      .clk(clk),
      .enable(bank_access[bank] | (|macros_busy) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(control_clk[bank])
    );
  end

  srx_clock_gate u_bist_control_gate (
    .clk(clk),
    .enable(bist_here | (|bist_enable) | (|bist_read_follow) | (|bist_read_ready) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(bist_control_clk)
  );

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    localparam int BANK = macro / 2;
    localparam int HALF = macro % 2;
    logic        selected;
    logic        bist_selected;
    logic        macro_clk;
    logic        sram_clk;
    logic [63:0] dout;

    assign selected = bank_access[BANK] & (bank_word[BANK][8] == HALF[0]) & ~bist_guard;
    assign bist_selected = bist_here & (bist_select[1:0] == macro[1:0]);

    always_ff @(posedge control_clk[BANK] or negedge rst_n) begin
      if (!rst_n) begin
        enable[macro] <= 1'b0;
        write_enable[macro] <= 1'b0;
        read_enable[macro] <= 1'b0;
        read_follow[macro] <= 1'b0;
        read_ready[macro] <= 1'b0;
      end else begin
        enable[macro] <= selected;
        write_enable[macro] <= selected & bank_write[BANK];
        read_enable[macro] <= selected & ~bank_write[BANK];
        read_follow[macro] <= enable[macro] & read_enable[macro];
        read_ready[macro] <= read_follow[macro];
      end
    end

    always_ff @(posedge bist_control_clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_enable[macro] <= 1'b0;
        bist_write_enable[macro] <= 1'b0;
        bist_read_enable[macro] <= 1'b0;
        bist_read_follow[macro] <= 1'b0;
        bist_read_ready[macro] <= 1'b0;
      end else begin
        bist_enable[macro] <= bist_selected;
        bist_write_enable[macro] <= bist_selected & bist_write;
        bist_read_enable[macro] <= bist_selected & bist_read;
        bist_read_follow[macro] <= bist_enable[macro] & bist_read_enable[macro];
        bist_read_ready[macro] <= bist_read_follow[macro];
      end
    end

    // Each macro has BIST address, data and mask registers of its own, to be placed beside
    // it, so that the wide bus runs once to each macro row instead of along the row.
    logic        bist_clk;
    logic [7:0]  bist_address_q;
    logic [63:0] bist_data_q;
    logic [63:0] bist_mask_q;

    srx_clock_gate u_bist_gate (
      .clk(clk),
      .enable(bist_selected),
      .test_enable(scan_en),
      .gated_clk(bist_clk)
    );

    always_ff @(posedge bist_clk) begin
      bist_address_q <= bist_address;
      bist_data_q <= bist_data;
      bist_mask_q <= bist_mask;
    end

    // The macro has a clock gate of its own, with the read data register's enable, so that
    // the clock tree can feed the macro ahead of its port registers. The macro holds its inputs
    // longer past its clock than a register takes to change its output.
    srx_clock_gate u_gate (
      .clk(clk),
      .enable(enable[macro] | read_follow[macro] | bist_gates_open),
      .test_enable(scan_en),
      .gated_clk(macro_clk)
    );

    srx_clock_gate u_sram_gate (
      .clk(clk),
      .enable(enable[macro] | read_follow[macro] | bist_gates_open),
      .test_enable(scan_en),
      .gated_clk(sram_clk)
    );

    srx_sram_256x64 u_sram (
      .clk(sram_clk),
      .men(enable[macro]),
      .wen(write_enable[macro]),
      .ren(read_enable[macro]),
      .addr(address[BANK]),
      .din(data[BANK]),
      .bm({64{1'b1}}),
      .dout(dout),
      .bist_en(bist_mode),
      .bist_men(bist_enable[macro]),
      .bist_wen(bist_write_enable[macro]),
      .bist_ren(bist_read_enable[macro]),
      .bist_addr(bist_address_q),
      .bist_din(bist_data_q),
      .bist_bm(bist_mask_q)
    );

    logic [63:0] dout_q;

    always_ff @(posedge macro_clk) begin
      dout_q <= dout;
    end

    assign captured[macro] = dout_q;
  end

  // transport to the hub
  logic       transport_clk;
  logic [1:0] read_macro;

  always_comb begin
    read_macro = 2'd0;
    for (int macro = 0; macro < 4; macro++) begin
      if (read_ready[macro]) begin
        read_macro = 2'(macro);
      end
    end
  end

  srx_clock_gate u_transport_gate (
    .clk(clk),
    .enable(|read_ready),
    .test_enable(scan_en),
    .gated_clk(transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    read_data <= captured[read_macro];
  end

  // bist read data
  logic       bist_out_clk;
  logic [1:0] bist_macro;

  always_comb begin
    bist_macro = 2'd0;
    for (int macro = 0; macro < 4; macro++) begin
      if (bist_read_ready[macro]) begin
        bist_macro = 2'(macro);
      end
    end
  end

  srx_clock_gate u_bist_out_gate (
    .clk(clk),
    .enable(|bist_read_ready),
    .test_enable(scan_en),
    .gated_clk(bist_out_clk)
  );

  always_ff @(posedge bist_out_clk) begin
    bist_read_data <= captured[bist_macro];
  end

endmodule
