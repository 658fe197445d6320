module srx_async_fifo #(
  parameter int WIDTH = 16,
  parameter int ADDR_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             scan_en
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_synced;
  logic               full;
  logic               push;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_synced;
  logic [ADDR_BITS:0] write_gray_seen;
  logic               pop;
  logic               read_data_clk;

  // write side
  assign full = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]};
  assign push = write_valid & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    srx_clock_gate u_gate (
      .clk(write_clk),
      .enable(push && write_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  srx_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  // read side
  srx_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // the write pointer takes one stage more than the reset-state synchronizer, so
  // the pointer reset of an adc reset never reaches the read side before its clear
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign pop = ~read_clear & (read_gray != write_gray_seen);
  assign read_binary_next = read_binary + 1'b1;

  // the read pointer runs only for a word, a clear or the cycle after a word
  logic read_pointer_clk;

  srx_clock_gate u_read_pointer_gate (
    .clk(read_clk),
    .enable(pop | read_clear | read_valid | ~read_rst_n),
    .test_enable(scan_en),
    .gated_clk(read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      if (pop) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  srx_clock_gate u_read_data_gate (
    .clk(read_clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= storage[read_binary[ADDR_BITS-1:0]];
  end

endmodule
